# Abraxas-ACQ

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC, built flat in IHP SG13G2. It fires 128
transducer elements through 16 pulsers, receives 16 channels at 20 MSPS on
four recovered-clock lanes, aligns them, applies time-gain compensation, a
linear-phase band-pass filter and averaging, and streams compressed records
(peak and time-of-flight gates and a peak-decimated A-scan) to the host DMA
neighbor. The core clock is 128 MHz. The block holds 12 SRAM macros and
112,266 synthesized cells at the delivered filter length of 13 taps.

![Routed layout](doc/images/layout_routed.png)

The routed block, 3,154 x 2,102 um (run 12). The averaging buffers stand in pairs at
the top of each lane band, the firing table upright in the north-east, the
result memory on the east edge and the gain memory in the south-east. The
picture is made by `make layout_picture`.

## Status

Run 12 gave SIGNOFF PASS on the layout built from commit `5cc2961`, in both
modes, with the core clock on the plan's pre-placed trunk, and the project's
own scripts passed on the same layout (runs/ has the records). `make signoff` was not run as one command from a clean
checkout: the flow, the own checks and the sign-off were run one after the
other on the same build. The RTL is frozen at commit `bfed268`: a later RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The slot tags of the second review's case 1 changed it since
(commit `5676f57`), so run 12 and the figures below are of the RTL before
them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, slow corner | >= 0 | +0.131 ns func, +26.3 ns shift | run 12, sign-off |
| hold slack | >= 0 | +0.044 ns func and shift (fast corner) | run 12, sign-off |
| core_clk insertion delay, slow corner | 3.0 ns | 2.57 ns | run 12, clock report |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.35 ns | run 12, clock report |
| lane clock insertion delay | 2.7 ns | 1.12 to 1.29 ns | run 12, clock report |
| lane clock skew | 0.5 ns | 0.03 to 0.11 ns | run 12, clock report |
| Gray pointer arrival spread | 1.0 ns | 0.07 ns at most | run 12, Gray pointer report |
| Gray pointer delay | 5.0 ns | 0.43 ns at most | run 12, Gray pointer report |
| utilization | 62% | 62.3% placed | run 12, floorplan check |
| static IR drop per rail | 3% | 0.05% (fed at every TopMetal1 pin) | run 12, sign-off |
| frame cycles (bench_frame_cycles) | 512 | 512 | bench, workload run |
| macro area | 1,700,000 um2 at least | 1,735,776 um2 | floorplan check |
| TopMetal2 spacing (TM2.bR) | no violation | no TopMetal2 shape | run 12, check_tm2 |

Closed: every unit's RTL, the bench (12 runs, slot tags included, 18 s
together), coverage (99% of lines and branches),
mutants (27 of 30, and 18 of 20 in control logic), placement on the designed
floorplan, 20 scan chains shifted in simulation, the core_clk trunk of
pre-placed buffers with the tree builder below its 16 taps (`make
check_trunk`), the lane and pclk trees, routing, DRC and LVS, equivalence of
the routed netlist with the RTL, and the project's own checks. Open:

- Hold at the fast corner has 44 ps of margin at sign-off (8 ps in run 11,
  before the flow counted the vias' resistance; runs/12_via_resistance_signoff.rst).
- A set could mix echoes of two firing slots after a realignment (second
  review, case 1). The slot tags and set rules that fix it are in the
  specification, the model, the RTL (113,149 synthesized cells, 120
  flip-flops more) and the bench, whose front end answers each firing at a
  fixed latency and whose slot_mixing run passes. The layout has not been
  rebuilt with the change.
- The macro clocks arrive 0.07 ns before their registers on average, short of
  the plan's 0.2 to 0.4 ns; the macro reads meet setup all the same. Hanging
  them a level higher raised the skew to 0.49 ns (runs/11_trunk_signoff.rst).
- Four mutants survive: a gain-fetch clock-gate clock inverted, bit 14 of the
  not-ready count, which no frame can reach, the skip and break event register
  without reset, and the saturation of the skipped-frame count, which needs
  65,535 skipped frames (specification, Verification). A lane buffer's release
  pointer without reset is caught by the reset_lengths run.
- The kit's extra DRC rules and the density rules were not run; no metal fill
  is drawn.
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
    make own_checks         # clock and Gray pointer reports, floorplan, trunk, scan, four-state, macro inputs, TopMetal2
    make signoff            # the whole sign-off, about 45 minutes

Every stage keeps its database and DEF in build/flow and reruns only when
the content of its inputs changes. After detailed routing, the ECO stage
extracts the layout, repairs in place what fails at either corner and routes
only the changed nets again. A layout that fails nothing goes on to the final
stage unchanged. `CORE_TRUNK=0` builds core_clk with the
tree builder alone, as up to run 09.

## Test

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutation
checks, the flow at full size to the merged GDS, a check of the routed
design (constraints, macros, supplies, routes, router DRC, slack), the
equivalence of the routed netlist with the RTL, the clock and Gray pointer
reports, the core clock trunk check, the scan shift simulation, the four-state check, the unit
testbenches, the macro-input check, the TopMetal2 check, the early sign-off of the placed design and the
floorplan check, and ends with a line `ci: N passed, N failed`. In a clean
clone of commit `81c5ba7` it took about 10 minutes, passed all 16 steps and
rebuilt run 12's layout with the same slack, area and clock figures.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, formats, registers and reset behaviour
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
- tools/: the tools, their versions and which step each runs
