# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 93,815 synthesized cells at the delivered
filter length of 13 taps (release 2.0, run 24). The current release is 2.0.

![Routed layout](doc/images/layout_routed.png)

The routed block of release 2.0, 3,154 x 2,102 um (run 24). The averaging
buffers stand in pairs at the top of each lane band, the firing table upright
in the north-east, the result memory on the east edge and the gain memory in
the south-east. The picture is made by `make layout_picture`.

## Release 2.0

Release 2.0 is the function of release 1.1 on a new layout, from commit
`6709a91`, with its workload power cut from 127.5 to 91.1 mW. Registers that
hold their value in most cycles now sit behind clock gates: the sequencer's
end times (256 gates, 4,096 flip-flops), the lane buffer words (128 gates on
the lane clocks, 3,200), the compression slices' tracker rings, and the
coefficient and settings registers (specification, Clock gates). The gating
was reviewed before the RTL change (design review CG-1 to CG-4). The ports,
registers, function, clocks, port budgets, the five-cycle trigger-to-strobe
latency and the outline are those of 1.1; the smaller netlist fills the same
outline to 60.2%. The sign-off now measures the IR drop from the feed points
of the chip's TopMetal2 straps, which the integration notes give as a
requirement on the chip.

In a clean clone of `6709a91` with an empty build folder under `/var/cache`,
`make THREADS=8 signoff` rebuilt the layout, ran every own check and
`signoff run --record` with `signoff/abraxas_acq_2_0.toml`, and ended with
SIGNOFF PASS and every own check passing, in 29 minutes (run 24). On the
same layout `signoff run --release` gave SIGNOFF PASS (30 passed; not
applicable: frozen, rebuilt, levels, faults), `make views check_views` built
the hand-off views and read each mode at each corner alone, and the kit's
extra DRC rules passed on the release GDS with no marker, in 7,904 s (run 25). Later commits change documents and
records only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.150 ns func, +26.6 ns shift | run 24, sign-off |
| hold slack | >= 0 | +0.054 ns func and shift (fast corner) | run 24, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.72 ns | run 24, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.28 ns | run 24, clock report |
| lane clock insertion delay | 2.7 ns | 1.34 to 1.56 ns | run 24, clock report |
| lane clock skew | 0.5 ns | 0.11 to 0.21 ns | run 24, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.12 ns at most | run 24, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.40 ns at most | run 24, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 24, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 24, sign-off |
| utilization | 62% planned, +-3 points | 60.2% placed | run 24, floorplan check |
| static IR drop per rail, from the chip's feed points | 3% | 0.070% VDD, 0.078% VSS | run 24, sign-off |
| supply current density | kit's DC limits | 0.42 of the limit at most | run 24, current density check |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 24, bench workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 24, sign-off |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 24, check_tm2 |
| power, workload at the typical corner | 100 mW (release 2.0 goal) | 91.1 mW (1.1: 127.5 mW) | run 24, sign-off |

Power before and after, in mW, from sign-off's power check on the workload
run (runs 21 and 24):

| Part | 1.1 | 2.0 |
|---|---|---|
| flip-flops | 72.7 | 44.1 |
| clock network | 38.0 | 30.5 |
| other logic | 13.2 | 12.9 |
| memories | 3.5 | 3.5 |
| total | 127.5 | 91.1 |

Closed: the power goal; the clock gates and their review; the bench (12 runs)
on the locked 1.1 testbench, coverage (99.2% of lines, 99.0% of branches) and
mutants (28 of 30, 18 of 20 in control logic); an extra testbench of the top
for a survivor of the 2.0 draw; equivalence of the routed netlist with the
RTL; DRC (main rules) and LVS; the release bars; the kit's extra DRC rules;
the hand-off views read alone; the clock and Gray pointer reports; the IR drop
from the chip's feed points and the current density check; the project's own
checks. Run 22 keeps the table of what each power idea gained.

Open:

- `make check_models` misses on 3 of its 40 comparisons, all with the input
  driven by `sg13g2_buf_4`: `lane_data0` setup at both corners (1.5 and
  1.4 ps on figures whose 2% allows 0.8 and 0.7 ps) and `res_ready` setup at
  the fast corner (0.4 ps against 0.1 ps). The model holds a port's net as one
  capacitor and its wire's delay as for a step, and no option of the model
  writer changes either (runs 17 and 25).
- Four mutants survive (specification, Mutants that no run catches): bit 14
  of the not-ready count, the skipped-frame saturation, and two registers
  without reset whose difference no port can show (`break_event_q`, and the
  filter lane's `line_valid_q`, new in the 2.0 draw).
- With `avg_count` above 1, a lane error or a lost frame leaves the rest of
  that slot's pass without records (design review SR-1b).
- The macro clocks arrive 0.05 ns before their registers on average, short of
  the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same.
- The density rules were not run and no metal fill is drawn; the chip fills
  over the block (integration notes). The IR drop was measured at the typical
  corner only, and the chip's own drop along its straps is an estimate.
- Not tried for power: a gate for the sequencer's end-time sums (about
  2.6 mW) and for the record's merge buffer (about 1 mW), and smaller feeder
  repeaters (about 2 mW) (run 22).
- The locked limits plan 220,000 cells where the requirements plan 110,000;
  `signoff/pending` lists it.

## Releases 1.1 and 1.0

Release 1.1 is the layout of release 1.0 with a functional patch of the lane
buffers and the sequencer (runs 18 to 20). Its sources are folded into `rtl/`,
`tb/` and `tests/` from release 2.0 on, and the patch flow is gone from main.
It is rebuilt in a clean clone of its commit (`d251cca`, or the layout commit
`54c43d6`) by `make THREADS=8 signoff`, which took 53 minutes in run 19 and
about 45 minutes beside other runs in run 21; release 1.1 synthesizes to
113,150 cells (run 19) and draws 127.5 mW. Release 1.0 is the layout of
commit `3acadd8` (runs 16 and 17), rebuilt the same way in a clone of that
commit. In such a clone placed beside the lock of the specification's limits,
the sign-off's lock item fails, because the lock now holds the 1.1 testbench
with its 1.1 parts at `tb/` and the clone's `tb/` is older: run 21 ended with
SIGNOFF FAIL on that item alone, every other check passing with run 19's
figures, and `signoff lock` in a clone of `3acadd8` fails on the same file.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, OpenROAD, KLayout, Yosys, Verilator, ImageMagick
for the picture, the sign-off command `signoff`, and the team's synthesis,
layout, simulation and equivalence tools, which tools/README.rst names with
their versions and the steps each runs.

    make THREADS=8 gds      # synthesis to the merged GDS in build/flow, about 4 minutes
    make own_checks         # every own check on the routed layout
    make signoff            # the whole sign-off from the RTL: the layout, every own check, signoff run --record
                            # with signoff/abraxas_acq_2_0.toml and the supply current density, about 30 minutes
    make views check_views check_models
                            # hand-off views in build/views, read alone and against the block
    make power_sources      # sign-off's feed points from the routed straps and the chip's TopMetal2 pitch

Runs repeat exactly at a fixed thread count; the release figures are from
`THREADS=8`. Every stage keeps its database and DEF in its folder and reruns
only when the content of its inputs changes. After detailed routing, the ECO
stage extracts the layout, sizes down cells on paths with more than 0.1 ns of
setup slack (`ECO_RECOVER_POWER`, the share of those paths, 100 by default,
0 for none), repairs in place what fails at either corner and routes only the
changed nets again, and also mends ends with under 0.03 ns of hold; it then
runs the same rounds in the scan shift mode. `CORE_TRUNK=0` builds core_clk
with the tree builder alone, as up to run 09.

## Test

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutation
checks, builds the layout at full size to the merged GDS, and on it runs the
check of the routed design (constraints, macros, supplies, routes, router DRC,
slack), the equivalence of the routed netlist with the RTL, the clock and Gray
pointer reports, the core clock trunk check, the scan shift simulation, the
four-state check, the unit testbenches, the macro-input check, the TopMetal2
check, the feed points against the routed straps, the current density check
on its bad case, the hand-off views read alone, the early sign-off and the
floorplan check. It ends with a line `ci: N passed, N failed`. The current
density check on the real supply currents needs the full sign-off, so it runs
in `make signoff` only. In a clean clone of commit `99aa0bd`, with an empty
home and build folder, it passed all 19 steps in 19 minutes and rebuilt run
24's DEF byte for byte (run 25).

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, clock gates and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration, with the changes of each release
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- tools/: the tools, their versions and which step each runs
