# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 93,815 synthesized cells at the delivered
filter length of 13 taps (run 26), and 2,071 spare cells for metal-only
changes in its layout. The current release is 2.1.

![Routed layout](doc/images/layout_routed.png)

The routed block of release 2.1, 3,154 x 2,102 um (run 26). The averaging
buffers stand in pairs at the top of each lane band, the firing table upright
in the north-east, the result memory on the east edge and the gain memory in
the south-east. The picture is made by `make layout_picture`.

## Release 2.1

Release 2.1 is the function of release 2.0 on a new layout with spare cells
for metal-only changes, from commit `8acbc36`. After global placement, a stage
of the flow puts 109 groups of spare cells among the logic, one or more to each
300 um tile by its cell area: an inverter and a buffer of two drives each, a
NAND, a NOR, an AOI, an OAI, an XOR, a multiplexer, a delay cell, a flip-flop
with reset, a scan flip-flop with reset, a clock gate, and the group's own tie
cells (specification, Spare cells). The plan was reviewed before the layout
change (design review SP-1 to SP-18). The ports, registers, function, clocks,
port budgets, the five-cycle trigger-to-strobe latency, the outline and the
power goal are those of 2.0. A metal-only ECO stage (`make metal_eco`) puts a
changed RTL onto those spares in the routed layout, and a drill of it is kept
in `eco/drill` (`make drill`).

In a clean clone of `8acbc36` with an empty build folder under `/var/cache`,
`make THREADS=8 signoff` rebuilt the layout, ran every own check and
`signoff run --record` with `signoff/abraxas_acq_2_1.toml`, and ended with
SIGNOFF PASS and every own check passing, in 44 minutes beside other runs
(run 26). On the same layout `signoff run --release` gave SIGNOFF PASS (30
passed; not applicable: frozen, rebuilt, levels, faults), the power and IR
drop were measured at the fast corner, where the workload draws the most,
`make views check_views` built the hand-off views and read each mode at each
corner alone, CI passed all 21 steps on a clean clone of `d389dd2` with the
same DEF, and the kit's extra DRC rules passed on the release GDS with no
marker in 8,005 s (run 28). Later commits change documents,
records, the pending list, the drill's configuration, the view check's
handling of the spares' tied clocks and the pictures only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.207 ns func, +26.3 ns shift | run 26, sign-off |
| hold slack | >= 0 | +0.051 ns func and shift (fast corner) | run 26, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.75 ns | run 26, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.32 ns | run 26, clock report |
| lane clock insertion delay | 2.7 ns | 1.36 to 1.56 ns | run 26, clock report |
| lane clock skew | 0.5 ns | 0.11 to 0.23 ns | run 26, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.05 ns at most | run 26, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 26, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 26, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 26, sign-off |
| utilization | 62% planned, +-3 points | 60.8% placed | run 26, floorplan check |
| static IR drop per rail, from the chip's feed points, typical corner | 3% | 0.06% VDD, 0.07% VSS | run 26, sign-off |
| static IR drop per rail, fast corner (highest power, 112.9 mW) | 3% | 0.059% VDD, 0.070% VSS | run 28, sign-off `--only power,ir` |
| supply current density | kit's DC limits | 0.40 of the limit at most | run 26, current density check |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 26, bench workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 26, sign-off |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 26, check_tm2 |
| power, workload at the typical corner | 100 mW (goal) | 92.1 mW (2.0: 91.1 mW) | run 26, sign-off |
| spare cells | about 1 to 2% of the cells | 2,071 (2.0% of the placed cells, 2.2% of the synthesized) | run 26, floorplan check |
| register to the nearest spare flip-flop | 300 um (x plus y) | 272 um at most | run 26, floorplan check |

What the spares cost, from sign-off (runs 24 and 26):

| Figure | 2.0 | 2.1 |
|---|---|---|
| cells in the layout | no spares | 2,071 spare cells, 33,621 um2 |
| utilization | 60.2% | 60.8% |
| cell area | 2,299,200 um2 | 2,340,413 um2 |
| setup slack, slow corner | +0.150 ns | +0.207 ns |
| hold slack, fast corner | +0.054 ns | +0.051 ns |
| power (clock network, flip-flops, other logic, memories) | 91.1 mW (30.5, 44.1, 12.9, 3.5) | 92.1 mW (31.3, 44.1, 13.1, 3.5) |

The spares draw no clock power; the extra milliwatt is the new placement's
trees and wires. Setup is better because the placement differs and the ECO
stage's power recovery is now off (run 22 measured under 0.1 mW for it), and
run 26 does not separate the two.

![Spare groups](doc/images/layout_spares.png)

The 2.1 layout with a circle round each spare group (`make spare_picture`,
run 26).

The drill (run 27): an APB access refused because the core is in reset now
raises `irq` until an access completes without error, one new `pclk`
register and a changed `irq` term. The stage found four changed endpoints,
put the change on 8 spares (the flip-flop and seven gates from four groups,
all within 247 um of the patch's centre), rerouted 25 nets and moved no cell;
slack was unchanged (+0.178 ns setup, +0.033 ns hold in the flow's figures).
Sign-off of the drill (`signoff/abraxas_acq_2_1_drill.toml`, without the
function group) passed every logic, timing, layout and deck check: the frozen
check held the base layers, placement, pins, pin order, outline, TopVia1 and
TopMetal1 against run 26's DEF, and equivalence proved the patched layout
equal to the changed RTL. Its verdict is SIGNOFF FAIL on two items that the
left-out bench and the unrecorded figures leave open (`goals`, `record`). The
drill's own testbench passes on the changed sources and fails on main's.

Closed: the spare-cell plan and its review; the 2.1 layout with every own
check and sign-off passing; the power goal; the metal-only ECO stage and its
drill with the frozen check and equivalence against the changed RTL; the IR
drop at the corner of highest power; the bench (12 runs) on the locked 1.1
testbench, coverage and mutants; DRC (main rules) and LVS; the release bars;
the kit's extra DRC rules; the hand-off views read alone.

Open:

- `make check_models` misses on 2 of its 40 comparisons, both at the fast
  corner with the input driven by `sg13g2_buf_4`: `lane_data0` and
  `lane_data3` setup (1.4 and 1.9 ps on figures whose 2% allows 0.9 ps). The
  model holds a port's net as one capacitor and its wire's delay as for a
  step, and no option of the model writer changes either (runs 17, 25 and 28).
- Four mutants survive (specification, Mutants that no run catches): bit 14
  of the not-ready count, the skipped-frame saturation, and two registers
  without reset whose difference no port can show (`break_event_q` and the
  filter lane's `line_valid_q`); a fifth, lane 0's clock multiplexer select,
  is caught only by the extra testbench, which a release does not count.
- With `avg_count` above 1, a lane error or a lost frame leaves the rest of
  that slot's pass without records (design review SR-1b).
- The macro clocks arrive 0.065 ns before their registers on average, short
  of the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same.
- The density rules were not run and no metal fill is drawn; the chip fills
  over the block (integration notes). The chip's own drop along its straps is
  an estimate, and the IR drop was measured at the typical and fast corners,
  not at the slow one, which draws the least power (76.7 mW).
- The metal-only ECO stage maps cones onto the groups' smallest drives and
  picks spares by distance alone. It finds changed endpoints by random
  simulation, so a change seen on none of 4,096 patterns would be missed, and
  then caught only by sign-off's equivalence. It repairs no hold itself
  (a spare delay cell would be wired by hand) and fails on negative slack. It
  does not build a synchronizer for a new crossing. The drill joined one NOR to
  a `test_mode` net whose driver is 2.2 mm away.
- The drill's sign-off left out the function group, because the locked bench
  checks 2.0's function; the project's own equivalence check was not run on
  the patched layout (run 27).
- The farthest register lies 272 um from a spare flip-flop, against the
  floorplan check's limit of 300 um. The densest filter-lane tile keeps one
  group, since its cells grew after global placement, where the groups are
  counted (specification, Spare cells, Placement; design review SP-7).
- Not tried for power: a gate for the sequencer's end-time sums (about
  2.6 mW) and for the record's merge buffer (about 1 mW), and smaller feeder
  repeaters (about 2 mW) (run 22).
- The locked limits plan 220,000 cells where the requirements plan 110,000;
  `signoff/pending` lists it.

## Earlier releases

Release 2.0 is the function of release 1.1 with clock gates that cut the
workload power from 127.5 to 91.1 mW, on a layout without spares (runs 21 to
25). It is rebuilt in a clean clone of its layout commit `6709a91` by
`make THREADS=8 signoff`, which took 29 minutes in run 24, with
`signoff/abraxas_acq_2_0.toml` of that commit.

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
                            # with signoff/abraxas_acq_2_1.toml and the supply current density, 30 to 45 minutes
    make spare_picture      # the routed layout with the spare groups circled, in doc/images
    make metal_eco ECO_NAME=NAME
                            # the patches in eco/NAME put on the spares of the routed layout, in build/NAME/flow
    make drill              # the drill's change through that stage, its GDS, checks and testbench
    make views check_views check_models
                            # hand-off views in build/views, read alone and against the block
    make power_sources      # sign-off's feed points from the routed straps and the chip's TopMetal2 pitch

Runs repeat exactly at a fixed thread count; the release figures are from
`THREADS=8`. Every stage keeps its database and DEF in its folder and reruns
only when the content of its inputs changes. After detailed routing, the ECO
stage extracts the layout, sizes down cells on paths with more than 0.1 ns of
setup slack (`ECO_RECOVER_POWER`, the share of those paths, 0 by default
since run 22 measured under 0.1 mW for it), repairs in place what fails at either corner and routes only the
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
on its bad case, the hand-off views read alone, the metal-only ECO stage on
the drill's change and the drill's testbench, the early sign-off and the
floorplan check. It ends with a line `ci: N passed, N failed`. The current
density check on the real supply currents needs the full sign-off, so it runs
in `make signoff` only. In a clean clone of commit `d389dd2`, with an empty
home and build folder, it passed all 21 steps in 16 minutes and rebuilt run
26's DEF byte for byte (run 28).

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, clock gates, spare cells and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration, with the changes of each release
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- eco/: changes kept outside the RTL for the metal-only ECO stage, with the drill
- tools/: the tools, their versions and which step each runs
