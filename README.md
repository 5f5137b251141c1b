# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 113,149 synthesized cells at the delivered
filter length of 13 taps. The current release is 1.1.

![Routed layout](doc/images/layout_routed.png)

The routed block of release 1.1, 3,154 x 2,102 um (run 19). The averaging
buffers stand in pairs at the top of each lane band, the firing table upright
in the north-east, the result memory on the east edge and the gain memory in
the south-east. The picture is made by `make layout_picture`.

## Release 1.1

Release 1.1 is the layout of release 1.0 with a functional patch, from commit
`54c43d6`; later commits change documents, records, the wording of the
pending list and the split of the 1.1 sign-off configuration into parts only. It fixes two data faults of 1.0 that the bench found:

- After a lane reset, a lane left unread while the core rebased it could
  overwrite its storage without an overflow (design review TB-1). The core
  now holds the lane's release pointer at 0 while the lane is in reset, and
  the lane's overflow check arms three lane cycles after the reset.
- A host write to the firing-table slot whose arming waited for the
  hold-offs was not seen, and the slot was armed with its old contents (TB-2).
  Such a write now makes the sequencer read the slot again.

The released RTL, testbench and flow stay as they are, so that `make gds`
rebuilds the 1.0 layout. The RTL and test changes are patches in `eco/` that
`make eco_sources` applies to a copy in `build/eco/src`. `make eco_gds`
synthesizes the copy, compares its netlist with the released one endpoint by
endpoint, brings the cones of the 68 endpoints that differ into the released
routed database (293 cells added, 258 removed, no flop added or removed),
reroutes only the touched nets, and runs the ECO and final stages on it. The
ECO stage sized up one repair buffer and moved it by a site; no other
released cell moved. The ports, pins, outline, placement and clock tree are
those of 1.0, which sign-off's frozen check holds (runs 18 and 19). The
integration notes list what the chip reads again.

In a clean clone of `54c43d6` with an empty build folder, `make signoff`
rebuilt the 1.0 layout, made the patch, ran every own check on the patched
layout and `signoff run --record` with the 1.1 configuration as one command,
and gave SIGNOFF PASS with every own check passing (run 19). On the same layout
`signoff run --release` gave SIGNOFF PASS (31 passed; not applicable: rebuilt,
levels, faults), and `make release_views` built the hand-off views of the
patched layout and read each mode at each corner alone with the routed slack
(run 20).

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.329 ns func, +25.8 ns shift | run 19, sign-off |
| hold slack | >= 0 | +0.061 ns func and shift (fast corner) | run 19, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.47 ns | run 19, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.29 ns | run 19, clock report |
| lane clock insertion delay | 2.7 ns | 1.20 to 1.39 ns | run 19, clock report |
| lane clock skew | 0.5 ns | 0.03 to 0.16 ns | run 19, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.07 ns at most | run 19, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 19, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 19, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 19, sign-off |
| utilization | 62% | 62.5% placed (1.0's placement) | run 19, floorplan check |
| static IR drop per rail | 3% | 0.049% VDD, 0.057% VSS | run 19, sign-off |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 19, bench workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 19, sign-off |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 19, check_tm2 |
| power, workload at the typical corner | none | 127.5 mW | run 19, sign-off |

Closed: the fixes of TB-1 and TB-2, each reviewed before its RTL change
(design review TB-1a to TB-1d and TB-2a to TB-2e); the bench (12 runs) with
its new parts, the TB-1 probe at 80 and 128 MHz, the three SR-1h cases,
frames with two firings against `FIRE_LATENCY` and the reset values after
power-up, where the TB-1 and TB-2 parts fail on the 1.0 RTL and pass on 1.1;
the unit benches of the lane deskew and the sequencer; coverage (99.2% of
lines, 99.0% of branches); mutants (27 of 30, and 19 of 20 in control logic);
the functional patch and its frozen check; equivalence of the patched layout
with the 1.1 netlist and RTL; DRC (main rules) and LVS; the clock and Gray
pointer reports; the hand-off views read alone; and the project's own checks.
Open:

- `make check_models` misses on one of its 40 comparisons, as in 1.0: at the
  fast corner, with the input driven by `sg13g2_buf_4`, the model's
  `res_ready` setup is 0.5 ps under the block's 22.7 ps, where 2% of the
  figure allows 0.45 ps (run 20). The model keeps the port wire's delay for a
  step at every slew (0.19 ps on 1.0's layout) and holds the port net as one
  capacitor (0.30 ps), and no option of the model writer changes either
  (run 17).
- With `avg_count` above 1, a lane error or a lost frame leaves the rest of
  that slot's pass without records (design review SR-1b).
- Four mutants survive: a gain-fetch clock-gate clock inverted, bit 14 of the
  not-ready count, which no frame can reach, the skip and break event register
  without reset, whose difference no port can show, and the saturation of the
  skipped-frame count, which needs 65,535 skipped frames (specification,
  Verification).
- The macro clocks arrive 0.08 ns before their registers on average, short of
  the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same.
- The density rules were not run and no metal fill is drawn; the chip fills
  over the block (integration notes). The kit's extra DRC rules passed on the
  1.1 GDS (run 20).
- The locked limits plan 220,000 cells where the requirements plan 110,000;
  `signoff/pending` lists it.

## Release 1.0

Release 1.0 is the layout built from commit `3acadd8` (runs 16 and 17). In a
clean clone of that commit `make THREADS=8 signoff` rebuilds and signs it off.
On later commits `make THREADS=8 gds` still rebuilds the same 1.0 layout in
`build/flow` (the same DEF, run 19), and `signoff run
signoff/abraxas_acq.toml` judges it with the released sources.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, OpenROAD, KLayout, Yosys with its ABC
(`yosys-abc`, which the functional patch uses to prove cones equal), Verilator,
`patch`, the sign-off command `signoff`, and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and the
steps each runs.

    make THREADS=8 gds      # release 1.0: synthesis to the merged GDS in build/flow, about 4 minutes
    make THREADS=8 eco_gds  # release 1.1: the patched sources, their netlist and the functional patch of
                            # the 1.0 layout to the merged GDS in build/eco, about 2 minutes more
    make release_checks     # every own check of release 1.1, in the patched copy on the patched layout
    make release_views VIEW_TARGETS="views check_views check_models"
                            # hand-off views of release 1.1 in build/eco/views, read alone and against
                            # the block
    make signoff            # release 1.1 from the RTL: both layouts, every own check and signoff run --record
                            # with signoff/abraxas_acq_1_1.toml, about 30 minutes
    make views check_views check_models own_checks
                            # the same for the 1.0 layout in build/flow

Every stage keeps its database and DEF in its folder and reruns only when
the content of its inputs changes. After detailed routing, the ECO stage
extracts the layout, repairs in place what fails at either corner and routes
only the changed nets again, and also mends ends with under 0.03 ns of hold.
A layout that needs nothing goes on to the final stage unchanged. The
functional patch of release 1.1 runs the same ECO stage after its own.
`CORE_TRUNK=0` builds core_clk with the tree builder alone, as up to run 09.

## Test

    bash .ci/run

It applies the release 1.1 patches to a copy of the sources, runs the sign-off
command's lock, design, bench, coverage and mutation checks on it, builds the
1.0 layout at full size to the merged GDS and the functional patch of 1.1, and
on the patched layout runs the check of the routed design (constraints,
macros, supplies, routes, router DRC, slack), the equivalence of the routed
netlist with the patched RTL, the clock and Gray pointer reports, the core
clock trunk check, the scan shift simulation, the four-state check, the unit
testbenches, the macro-input check, the TopMetal2 check, the hand-off views
read alone, the early sign-off and the floorplan check. It ends with a line
`ci: N passed, N failed`. In a clean clone of commit `d258e10`, with an empty home and build folder, it took about 25 minutes, passed all 19 steps and rebuilt both the 1.0 and the 1.1 DEF byte for byte.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and what covers each
- eco/: the RTL and test changes of release 1.1, as patches on the released sources
- runs/: the table of runs and a record of each run that decided something
- tools/: the tools, their versions and which step each runs
