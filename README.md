# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan, each tagged with
its firing slot) to the host DMA neighbor. The core clock is 128 MHz. The
block holds 12 SRAM macros and 113,149 synthesized cells at the delivered
filter length of 13 taps.

![Routed layout](doc/images/layout_routed.png)

The routed block, 3,154 x 2,102 um (run 16). The averaging buffers stand in
pairs at the top of each lane band, the firing table upright in the
north-east, the result memory on the east edge and the gain memory in the
south-east. The picture is made by `make layout_picture`.

## Release 1.0

Release 1.0 is the layout built from commit `3acadd8`. Later commits change
documents, records and CI only, and rebuild the same layout. In a clean clone
of `3acadd8` with an empty build folder, `make signoff` ran synthesis to GDS,
every own check and `signoff run --record` as one command, and gave SIGNOFF
PASS in both modes with every own check passing (run 16). On the same layout
`signoff run --release` gave SIGNOFF PASS (30 passed; not applicable: frozen,
rebuilt, levels, faults), the kit's extra DRC rules (862 rules with the main
ones) found no marker, and `make views check_views` built the hand-off views
and read each mode at each corner alone with the routed slack (run 17). The
RTL has been frozen since commit `bfed268`; the slot tags of second review
finding SR-1 changed it afterwards as a data fault, with the finding named in
each commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.329 ns func, +25.8 ns shift | run 16, sign-off |
| hold slack | >= 0 | +0.061 ns func and shift (fast corner) | run 16, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.47 ns | run 16, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.29 ns | run 16, clock report |
| lane clock insertion delay | 2.7 ns | 1.20 to 1.39 ns | run 16, clock report |
| lane clock skew | 0.5 ns | 0.03 to 0.16 ns | run 16, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.07 ns at most | run 16, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.41 ns at most | run 16, Gray pointer report |
| die area | 6,630,000 um2 at most | 6,628,867 um2 | run 16, sign-off |
| die aspect | 1.49 to 1.51 | 1.5007 | run 16, sign-off |
| utilization | 62% | 62.5% placed | run 16, floorplan check |
| static IR drop per rail | 3% | 0.049% VDD, 0.057% VSS | run 16, sign-off |
| frame cycles (bench_frame_cycles) | 512 | 512 | run 16, bench workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | run 16, sign-off |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 16, check_tm2 |
| power, workload at the typical corner | none | 127.4 mW | run 16, sign-off |

Closed: every unit's RTL with the slot tags, the bench (12 runs, 19 s, two
of which fail on the 1.0 RTL as listed below),
coverage (99.2% of lines, 99.0% of branches), mutants (27 of 30, and 19 of 20
in control logic), placement on the designed floorplan and the frozen
outline, 20 scan chains shifted in simulation, the core_clk trunk of
pre-placed buffers with the tree builder below its 16 taps (`make
check_trunk`), the lane and pclk trees, routing, the ECO stage, DRC (main
and extra rules) and LVS, equivalence of the routed netlist with the RTL, the hand-off
views read alone (`make check_views`), and the project's own checks. Open:

- `make check_models` misses on one of its 40 comparisons (10 arcs at each
  corner, with ideal and driven inputs): at the fast corner, with the input
  driven by `sg13g2_buf_4`, the model's `res_ready` setup is 0.5 ps under the
  block's 22.5 ps, where 2% of the figure allows 0.45 ps. The model keeps
  the port wire's delay for a step at every slew (0.19 ps) and holds the port
  net as one capacitor (0.30 ps), and no option of the model writer changes
  either. Every other comparison agrees within 4.2 ps (run 17).
- A lane's full check can stay disarmed after a lane reset when the deskew
  holds that lane's words during the release pointer's walk back (design
  review TB-1). Within the interface's 16 words of lane skew no word is lost;
  the fix is not made. The bench run reset_lengths fails on it at 80 MHz, and
  at 128 MHz where the release pointer stands one or two words before 0.
- A slot written while its arming waits for the hold-offs is armed with its
  old contents (design review TB-2); the bench run apb fails on it.
- With `avg_count` above 1, a lane error or a lost frame leaves the rest of
  that slot's pass without records (design review SR-1b).
- Four mutants survive: a gain-fetch clock-gate clock inverted, bit 14 of the
  not-ready count, which no frame can reach, the skip and break event register
  without reset, and the saturation of the skipped-frame count, which needs
  65,535 skipped frames (specification, Verification). The
  reset_lengths run catches a lane buffer's release pointer without reset; to
  do so it sets `acq_run` before the wait that the interface asks of the host
  after `core_rst_n`, which the specification explains.
- The macro clocks arrive 0.08 ns before their registers on average, short of
  the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same.
- The density rules were not run and no metal fill is drawn; the chip fills
  over the block (integration notes).
- The locked limits plan 220,000 cells where the requirements plan 110,000;
  `signoff/pending` lists it.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, OpenROAD, KLayout, Yosys, Verilator, the
sign-off command `signoff`, and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and the
steps each runs.

    make THREADS=8 gds      # synthesis to the merged GDS, about 4 minutes
    make views              # hand-off views and clock and Gray pointer reports in build/views, about 1 minute
    make check_views        # the views read alone, each mode at each corner, against the routed slack
    make check_models       # the timing models against the routed block at four interfaces
    make own_checks         # routed-design check, equivalence, clock and Gray pointer reports, floorplan, trunk,
                            # scan, four-state, unit testbenches, macro inputs, TopMetal2
    make signoff            # synthesis to GDS, every own check and signoff run --record, about 30 minutes

Every stage keeps its database and DEF in build/flow and reruns only when
the content of its inputs changes. After detailed routing, the ECO stage
extracts the layout, repairs in place what fails at either corner and routes
only the changed nets again, and also mends ends with under 0.03 ns of hold.
A layout that needs nothing goes on to the final stage unchanged.
`CORE_TRUNK=0` builds core_clk with the tree builder alone, as up to run 09.

## Test

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutation
checks, the flow at full size to the merged GDS, a check of the routed
design (constraints, macros, supplies, routes, router DRC, slack), the
equivalence of the routed netlist with the RTL, the clock and Gray pointer
reports, the core clock trunk check, the scan shift simulation, the
four-state check, the unit testbenches, the macro-input check, the TopMetal2
check, the hand-off views read alone, the early sign-off of the placed design
and the floorplan check, and ends with a line `ci: N passed, N failed`.
In a clean clone of commit `d2d34b9`, with an empty home and build folder, it
took about 10 minutes, passed all 17 steps and rebuilt run 16's layout (the
same DEF).

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- tools/: the tools, their versions and which step each runs
