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
changes in its layout. The current release is 2.2.

![Routed layout](doc/images/layout_routed.png)

The routed block of release 2.2, 3,154 x 2,102 um (run 30). The averaging
buffers stand in pairs at the top of each lane band, the firing table upright
in the north-east, the result memory on the east edge and the gain memory in
the south-east. The picture is made by `make layout_picture`.

## Release 2.2

Release 2.2 changes the averaging-set decision so that an error costs the set
it hits and not the rest of the slot's pass (design review SR-1b). Sets of a
slot are laid on set boundaries, the repeat numbers that are multiples of
`avg_count` or the count that a slot following itself carries into its next
pass. After a restart, a break or a lost frame only the frames up to the next
boundary are skipped: at a repeat count of 64 and `avg_count` 4 a lane error
in repeat 1 now costs one set of 4 frames, where 2.1 lost all 16 sets of the
pass. The first firing after `seq_run` is set
is a boundary on any slot and counts as two firings for its frame. The `ID`
register's version field reads 3. The rule is in the interface (Averaging);
it was reviewed before the layout work (design review SB-1 to SB-6), and the
model and the bench's `slot_mixing` run check it. The ports, clocks, port
budgets, the five-cycle trigger-to-strobe latency, the outline, the locked
limits and the power goal are those of 2.1.

The change was first put onto the spare cells of the rebuilt 2.1 layout (run
29, whose start DEF equals run 26's). It needs about 160 spare gates and 9
flip-flops next to the deskew's tag registers, where 8 groups lie within
500 um, and placed on the nearest 32 groups it missed setup by 21 ns. Release
2.2 is therefore a new layout of the changed RTL from the 2.1 flow, spares
included, and every mask changes. The attempt's patches stay at commit
`c13c516`, and the improvements it brought to the metal-only stage stay in
the flow.

In a clean clone of `8e35cc7` with an empty build folder under `/var/cache`,
`make THREADS=8 signoff` rebuilt the layout, ran every own check and
`signoff run --record` with `signoff/abraxas_acq_2_2.toml`, and ended with
SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels, faults) and
every own check passing, the project's equivalence check included, in 37
minutes (run 30). On the same layout `signoff run --release` gave SIGNOFF PASS
(30 passed; not applicable: frozen, rebuilt, levels, faults), the power and IR
drop were measured at the fast corner, `make views check_views` built the
hand-off views and read each mode at each corner alone, CI passed all 21 steps
on a clean clone of `43755a7` with the same DEF, and the kit's extra DRC rules
passed on the 2.2 GDS with no marker in 7,938 s (run 31). Later commits change
documents, records and the pictures only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.120 ns func, +26.4 ns shift | run 30, sign-off |
| hold slack | >= 0 | +0.047 ns func and shift (fast corner) | run 30, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.79 ns | run 30, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.31 ns | run 30, clock report |
| lane clock insertion delay | 2.7 ns | 1.42 to 1.58 ns | run 30, clock report |
| lane clock skew | 0.5 ns | 0.11 to 0.17 ns | run 30, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.05 ns at most | run 30, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 30, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 30, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 30, sign-off |
| utilization | 62% planned, +-3 points | 60.8% placed | run 30, floorplan check |
| static IR drop per rail, from the chip's feed points, typical corner | 3% | 0.073% VDD, 0.064% VSS | run 30, sign-off |
| static IR drop per rail, fast corner (highest power, 114.9 mW) | 3% | 0.073% VDD, 0.064% VSS | run 31, sign-off `--only power,ir` |
| supply current density | kit's DC limits | 0.32 of the limit at most | run 30, current density check |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 30, bench workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 30, sign-off |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 30, check_tm2 |
| power, workload at the typical corner | 100 mW (goal) | 93.7 mW (2.1: 92.1 mW) | run 30, sign-off |
| spare cells | about 1 to 2% of the cells | 1,995 in 105 groups, none used | run 30, floorplan check |
| register to the nearest spare flip-flop | 300 um (x plus y) | 264 um at most | run 30, floorplan check |

Layers that differ between the 2.1 and the 2.2 GDS (`make mask_list`,
KLayout, merged XOR polygons): Activ, GatPoly, Cont, pSD, NWell, Recog.diode,
Metal1 to Metal5 and Via1 to Via4; TopVia1 and TopMetal1 are unchanged. The
mask list's rule that no layer below Metal1 may differ therefore fails, as it
must for a new layout (integration notes, Changes from release 2.1 to 2.2).

![Spare groups](doc/images/layout_spares.png)

The 2.2 layout with a circle round each spare group (`make spare_picture`,
run 30).

Closed: SR-1b, with the set boundaries specified, reviewed (SB-1 to SB-6) and
checked by the bench on the 2.2 RTL; the 2.2 layout with every own check and
sign-off passing; the power goal; the bench (12 runs), coverage and mutants on
the 2.2 RTL, with 21 hand-made mutants of the new terms run through it;
DRC (main rules) and LVS; the release bars; the kit's extra DRC rules; the IR
drop at the corner of highest power; the hand-off views read alone.

Open:

- Release 2.2 is not a metal-only change: the spares near the deskew could
  not carry it (run 29), so it needs a full mask set.
- `make check_models` misses on 1 of its 40 comparisons on the 2.2 layout
  (2.1: 2): `lane_data0` setup at the fast corner with the input driven by
  `sg13g2_buf_4`, 1.2 ps on a figure whose 2% allows 0.6 ps. The model holds
  a port's net as one capacitor and its wire's delay as for a step, and no
  option of the model writer changes either (runs 17, 25, 28 and 31).
- Four mutants survive (specification, Mutants that no run catches): bit 14
  of the not-ready count, the skipped-frame saturation, and two registers
  without reset whose difference no port can show (`break_event_q` and the
  filter lane's `line_valid_q`); a fifth, lane 0's clock multiplexer select,
  is caught only by the extra testbench, which a release does not count.
  Three hand-made mutants of the new terms are equal at the ports (the reset
  values of `fresh_q` and `grid_count_q`, and `fire_first` in the slot term).
- The bench fails a run rather than model an `avg_count` write that lands
  near a boundary's firing or a frame start, or a firing while a write that
  sets `seq_run` is on its way; the outcome of review finding SB-6 (a set
  ending past a slot's last repeat) is not reached. One part catches its
  mutant only while the frame start stays within a cycle of where it is now.
- The bench takes 51 s in Verilator, over the 40 s after which sign-off notes
  that gate-level simulation and mutants run slower.
- The macro clocks arrive 0.028 ns before their registers on average, short
  of the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same.
- The density rules were not run and no metal fill is drawn; the chip fills
  over the block (integration notes). The chip's own drop along its straps is
  an estimate, and the IR drop was measured at the typical and fast corners,
  not at the slow one, which draws the least power.
- The metal-only ECO stage now proves unsettled endpoints with a SAT sweep,
  puts a change in where the cones first differ, balances the kinds and
  buffers far or full nets, but it still does not stitch a new register into
  a scan chain, repair hold with a spare delay cell or build a synchronizer
  for a new crossing, and the floorplan check fails a layout with a used plain
  spare flip-flop. The drill still puts its register on a plain spare
  flip-flop, and its sign-off (run 27) left out the function group.
- The densest filter-lane tile keeps one group, since its cells grew after
  global placement, where the groups are counted (specification, Spare cells,
  Placement; design review SP-7).
- Not tried for power: a gate for the sequencer's end-time sums (about
  2.6 mW) and for the record's merge buffer (about 1 mW), and smaller feeder
  repeaters (about 2 mW) (run 22).
- The locked limits plan 220,000 cells where the requirements plan 110,000;
  `signoff/pending` lists it.

## Earlier releases

Release 2.1 is the function of release 2.0 on a layout with 109 groups of
spare cells (runs 26 to 28). It is rebuilt in a clean clone of its layout
commit `8acbc36` (or of `919f617`, whose later commits change documents and
records) by `make THREADS=8 signoff`, which took 44 minutes in run 26, with
`signoff/abraxas_acq_2_1.toml` of that commit; run 29 rebuilt its DEF byte for
byte. Its drill (`make drill`) and the 2.2 attempt (`make metal_eco
ECO_NAME=set_boundary` at `c13c516`) run on that layout.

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
in `make signoff` only. In a clean clone of commit `43755a7`, with an empty
home and build folder, it passed all 21 steps in 17 minutes and rebuilt run
30's DEF byte for byte (run 31). The metal-only stage runs there on the
drill's change, on the 2.2 layout.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, clock gates, spare cells and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration, with the changes of each release
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- eco/: changes kept outside the RTL for the metal-only ECO stage: the drill
- tools/: the tools, their versions and which step each runs
