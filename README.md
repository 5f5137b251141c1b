# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 93,922 synthesized cells at the delivered
filter length of 13 taps (run 34), and 2,033 spare cells for metal-only
changes in its layout. The current release is 2.3, on whose layout sign-off
and the release checks passed (runs 34 and 35).

![Routed layout](doc/images/layout_routed.png)

The routed block of release 2.3, 3,154 x 2,102 um (run 34's layout, `make
layout_picture`). The averaging buffers stand in pairs at the top of each lane
band, the firing table upright in the north-east, the result memory on the
east edge and the gain memory in the south-east.

## Targets and results

Every figure is from the release 2.3 layout, built in a clean clone of commit
`a35ee19` (run 34) and checked for release on the same layout (run 35);
main rebuilds the same DEF, and signs off on it with the limits as now locked
(run 37, commit `fd2fc9a`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.336 ns func, +26.8 ns shift (2.2: +0.120 ns) | run 34, sign-off |
| hold slack, fast corner | >= 0 | +0.035 ns func and shift | run 34, sign-off |
| worst macro read setup slack, slow corner | +0.3 ns (release 2.3) | +0.339 ns, lane 3's pong averaging buffer (2.2: +0.120 ns) | run 34, sign-off |
| hold-repair cells | at most half of 2.2's 5,921 | 1,088 (and 782 scan link buffers, 2.2: 207) | run 34, make hold_cells |
| core_clk insertion delay, slow corner | 3.0 ns | 2.75 ns | run 34, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.52 ns (registers alone 0.35 ns) | run 34, clock report |
| SRAM clock ahead of its read registers | 0.2 to 0.4 ns planned | 0.16 to 0.28 ns, held by the skew limit | run 34, tree stage |
| lane clock insertion delay | 2.7 ns | 1.34 to 1.44 ns | run 34, clock report |
| lane clock skew | 0.5 ns | 0.11 to 0.16 ns | run 34, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.06 ns at most | run 34, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 34, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 34, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 34, sign-off |
| utilization | 62% planned, +-3 points | 60.8% placed | run 34, floorplan check |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 34, sign-off |
| power, workload at the typical corner | 100 mW (goal); below 2.2's 93.7 mW for 2.3 | 85.3 mW | run 34, sign-off |
| power, workload at the fast corner | none set | 104.4 mW (2.2: 114.9 mW) | run 35, sign-off `--only power,ir` |
| static IR drop per rail, from the chip's feed points, typical corner | 3% | 0.060% VDD, 0.068% VSS | run 34, sign-off |
| static IR drop per rail, fast corner | 3% | 0.058% VDD, 0.066% VSS | run 35, sign-off `--only power,ir` |
| supply current density | kit's DC limits | 0.31 of the limit at most | run 34, current density check |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 34, bench workload run |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 34, check_tm2 |
| spare cells | about 1 to 2% of the cells | 2,033 in 107 groups, none used | run 34, floorplan check |
| register to the nearest spare flip-flop | 300 um (x plus y) | 287 um at most | run 34, floorplan check |

## Status

Closed in release 2.3: the hold-repair cells, cut from 5,921 to 1,088 by
fixing each class at its cause; the SRAM clocks placed by measured arrival,
with every read at +0.339 ns or more (design review DR-11); two clock gates
and smaller trunk feeders, which cut the workload power from 93.7 to 85.3 mW;
the new timing plan reviewed before the layout (RV-1 to RV-8); sign-off, every
own check and the release bars on the new layout; the IR drop at the corner
of highest power; the hand-off views read alone; the kit's extra DRC rules,
which found no marker on the 2.3 GDS (run 35).

Open, each given in full in the integration notes (Open items):

- 2.3 is a new layout and needs a full mask set.
- The SRAM clocks come 0.16 to 0.28 ns before their read registers, held
  there by the skew limit, where the plan asked 0.2 to 0.4 ns.
- 506 hold cells stay on the SRAM inputs, whose hold time the early clocks
  cannot cover, and the chain order adds link buffers (782, 2.2: 207).
- `make check_models` misses on 3 of its 40 comparisons, by 1.3 ps at most
  (2.2: 1).
- Four mutants survive, and the bench does not model some `avg_count` writes.
- Density rules and metal fill are left to the chip.
- The metal-only ECO stage cannot yet stitch scan, repair hold or build a
  synchronizer.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, OpenROAD, KLayout, Yosys, Verilator, ImageMagick
for the picture, and the sign-off command `signoff`. The team's synthesis,
layout, simulation and equivalence tools are named in tools/README.rst with
their versions and the steps each runs.

    make THREADS=8 gds      # synthesis to the merged GDS in build/flow, about 4 minutes
    make own_checks         # every own check on the routed layout
    make hold_cells         # the hold-repair cells of the routed layout by kind, unit and the mode that needs them
    make check_scan         # the scan items of the floorplan check on the routed layout
    make signoff            # the whole sign-off from the RTL: the layout, every own check, signoff run --record
                            # with signoff/abraxas_acq_2_3.toml and the supply current density, about 40 minutes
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
It then runs the same rounds in the scan shift mode.

## Test

    bash .ci/run

It runs the sign-off command's function checks, builds the layout at full
size to the merged GDS, and runs every own check, report and view on it (the
flow check fails on negative slack in the functional or the scan shift mode),
the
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
