# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 94,626 synthesized cells at the delivered
filter length of 13 taps (run 30), and 1,995 spare cells for metal-only
changes in its layout. The current release is 2.2, on whose layout sign-off
and the release checks passed (runs 30 and 31).

![Routed layout](doc/images/layout_routed.png)

The routed block of release 2.2, 3,154 x 2,102 um (run 30, `make
layout_picture`). The averaging buffers stand in pairs at the top of each lane
band, the firing table upright in the north-east, the result memory on the
east edge and the gain memory in the south-east.

## Targets and results

Every figure is from the release 2.2 layout, built in a clean clone of commit
`8e35cc7` (run 30) and checked for release on the same layout (run 31).

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.120 ns func, +26.4 ns shift | run 30, sign-off |
| hold slack | >= 0 | +0.047 ns func and shift (fast corner) | run 30, sign-off |
| worst macro read setup slack, slow corner | >= 0 | +0.120 ns, lane 1's ping averaging buffer | run 30, sign-off timing report |
| hold-repair cells | none set | 5,921 (4,224 buffers, 1,697 delay cells) | run 30, routed DEF |
| core_clk insertion delay, slow corner | 3.0 ns | 2.79 ns | run 30, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.31 ns | run 30, clock report |
| lane clock insertion delay | 2.7 ns | 1.42 to 1.58 ns | run 30, clock report |
| lane clock skew | 0.5 ns | 0.11 to 0.17 ns | run 30, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.05 ns at most | run 30, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 30, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 30, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 30, sign-off |
| utilization | 62% planned, +-3 points | 60.8% placed | run 30, floorplan check |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 30, sign-off |
| power, workload at the typical corner | 100 mW (goal) | 93.7 mW (2.1: 92.1 mW) | run 30, sign-off |
| power, workload at the fast corner | none set | 114.9 mW | run 31, sign-off `--only power,ir` |
| static IR drop per rail, from the chip's feed points, typical corner | 3% | 0.073% VDD, 0.064% VSS | run 30, sign-off |
| static IR drop per rail, fast corner | 3% | 0.073% VDD, 0.064% VSS | run 31, sign-off `--only power,ir` |
| supply current density | kit's DC limits | 0.32 of the limit at most | run 30, current density check |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 30, bench workload run |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 30, check_tm2 |
| spare cells | about 1 to 2% of the cells | 1,995 in 105 groups, none used | run 30, floorplan check |
| register to the nearest spare flip-flop | 300 um (x plus y) | 264 um at most | run 30, floorplan check |

## Status

Closed in release 2.2: the set-boundary rule of averaging (design review
SR-1b), reviewed and checked by the bench; sign-off, every own check and the
release bars on the new layout; the power goal; the kit's extra DRC rules; the
IR drop at the corner of highest power; the hand-off views read alone.

Open, each given in full in the integration notes (Open items):

- 2.2 needs a full mask set, since the spares could not carry it (run 29).
- `make check_models` misses on 1 of its 40 comparisons, by 1.2 ps.
- Four mutants survive, and the bench does not model some `avg_count` writes.
- The macro clocks arrive 0.028 ns early on average, short of the plan's 0.2
  to 0.4 ns.
- Density rules and metal fill are left to the chip.
- The metal-only ECO stage cannot yet stitch scan, repair hold or build a
  synchronizer.
- Three power savings are untried, and `signoff/pending` lists the locked
  cell count.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, OpenROAD, KLayout, Yosys, Verilator, ImageMagick
for the picture, and the sign-off command `signoff`. The team's synthesis,
layout, simulation and equivalence tools are named in tools/README.rst with
their versions and the steps each runs.

    make THREADS=8 gds      # synthesis to the merged GDS in build/flow, about 4 minutes
    make own_checks         # every own check on the routed layout
    make signoff            # the whole sign-off from the RTL: the layout, every own check, signoff run --record
                            # with signoff/abraxas_acq_2_2.toml and the supply current density, 35 to 45 minutes
    make spare_picture      # the routed layout with the spare groups circled, in doc/images
    make metal_eco ECO_NAME=NAME
                            # the patches in eco/NAME put on the spares of the routed layout, in build/NAME/flow
    make drill              # the drill's change through that stage, its GDS, checks and testbench
    make views check_views check_models
                            # hand-off views in build/views, read alone and against the block
    make power_sources      # sign-off's feed points from the routed straps and the chip's TopMetal2 pitch
    make mask_list MASK_BEFORE=OLD.gds
                            # the layers that differ from an earlier release's GDS, failing below Metal1

Every stage keeps its database and DEF in its folder and reruns only when the
content of its inputs changes. After detailed routing, the ECO stage extracts
the layout, sizes down cells on paths with more than 0.1 ns of setup slack
(`ECO_RECOVER_POWER`, the share of those paths, 0 by default since run 22
measured under 0.1 mW for it), repairs in place what fails at either corner,
mends ends with under 0.03 ns of hold and routes only the changed nets again.
It then runs the same rounds in the scan shift mode. `CORE_TRUNK=0` builds
core_clk with the tree builder alone, as up to run 09.

## Test

    bash .ci/run

It runs the sign-off command's function checks, builds the layout at full
size to the merged GDS, and runs every own check, report and view on it, the
equivalence with the RTL, the metal-only ECO drill and the early sign-off. It
ends with a line `ci: N passed, N failed`. The current density check on the
real supply currents needs the full sign-off, so it runs in `make signoff`
only.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, clock gates, spare cells and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration, with the release history, the changes of each release and the open items
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- eco/: changes kept outside the RTL for the metal-only ECO stage: the drill
- tools/: the tools, their versions and which step each runs
