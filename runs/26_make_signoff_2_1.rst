Release 2.1 from a clean clone
==============================

``make THREADS=8 signoff`` ran in a clean clone of commit 8acbc36 with an
empty build folder under ``/var/cache``, as one command, and ended with
``make signoff: own checks and sign-off passed`` after 44 minutes. Other runs
shared the machine for most of that time, and sign-off's rtl check alone took
37 minutes (2,207 s)::

    synth: done in 15 s          spares: done in 0 s           detail_route: done in 16 s
    place: done in 13 s          cts: done in 66 s             eco: done in 35 s
    detail_place: done in 3 s    global_route: done in 34 s    final: done in 11 s

The layout is the 2.0 netlist with the spare groups of the specification
(Spare cells) placed after global placement, and the ECO stage's power
recovery off. Its DEF is the one of a trial in another folder, built from the
same commit's flow, on which the drill of run 27 was first tried.

Own checks
----------

Every own check passed::

    check_flow: 0 failed, 0 listed            (setup +0.178 ns slow, hold +0.033 ns fast, 0 router violations)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
    clock report: PASS                        (func and shift; 218 spare clock pins on their ties)
    Gray pointer report: PASS                 (spread 0.048 ns, delay 0.410 ns at most)
    floorplan check: 0 failed                 (utilization 60.8%, regions 38.8 to 66.0% of 70%)
    PASS spare_groups: 109 spare groups, 2071 cells, 218 flip-flops, 0 of them not dont_touch
    PASS spare_ties: spare inputs off their group's tie nets: none (0)
    PASS spare_reach: farthest register from a spare flip-flop: 272.46 um (g_lane_buffer\[1\]...storage_q\[23\]), 300 um at most
    check_trunk: all passed
    scan shift PASS: 20 chains, 19675 flops, 2168 cycles
    fourstate: PASS, 11 outputs known after reset
    PASS filter_lane_tb, PASS lane_deskew_tb, sequencer_tb: 1 passed, apb_regfile_tb: 1 passed, PASS record_tb
    check_macro_inputs: PASS
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites
    check_power_sources: PASS, signoff/abraxas_acq.sources.toml matches build/flow/final.def
    check_current_density_bad: PASS, the check failed on tests/cases/current_density
    current_density: PASS, 0 of 1712938 segments over their limit, worst ratio 0.3962 on Metal1

The spare reach check was seen to fail on the same placed design with its
limit set to 250 um (``FAIL spare_reach: ... 272.46 um ..., 250 um at most``).
Before legalization the registers lay 99 um from the nearest group site on
average and 241 um at most (``spares.rpt``).

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
     - Limits
   * - core_clk, 16,256 registers and 21 memory clock pins
     - 2.745
     - 0.323
     - 3.0, 0.6
   * - lane_clk0 to lane_clk3, 832 registers each
     - 1.355 to 1.563
     - 0.109 to 0.231
     - 2.7, 0.5
   * - pclk, 91 registers
     - 0.954
     - 0.008
     - 

Sign-off
--------

``signoff run signoff/abraxas_acq_2_1.toml --record``::

    SIGNOFF PASS abraxas_acq-2.1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=512 bench_frame_period_cycles=831 synth_cells=93815 die_area_um2=6.6289e+06 core_area_um2=6.3597e+06 cell_area_um2=2.3404e+06 wire_length_um=7.5061e+06 power_mw=92.087 period_ns=7.8125 setup_slack_ns=0.20693 hold_slack_ns=0.051169 timed_endpoints=83560 exceptions=21 excepted_endpoints=855 max_delays_ns=5 die_aspect=1.5007

The structure, equivalence and rtl checks needed no entry for the spares. The
IR drop from the chip's feed points is 0.06% (0.72 mV) on VDD and 0.07%
(0.84 mV) on VSS at the typical corner.

What the spares cost
--------------------

.. list-table:: Release 2.0 (run 24) against 2.1 (run 26)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - synthesized cells
     - 93,815
     - 93,815, and 2,071 spare cells in the layout
   * - utilization (floorplan check)
     - 60.2%
     - 60.8%
   * - cell area (sign-off)
     - 2,299,200 um2
     - 2,340,413 um2
   * - wire length
     - 7.304 m
     - 7.506 m
   * - setup slack, slow corner (sign-off)
     - +0.150 ns
     - +0.207 ns
   * - hold slack, fast corner (sign-off)
     - +0.054 ns
     - +0.051 ns
   * - power, workload at the typical corner
     - 91.11 mW
     - 92.09 mW (goal at most 100 mW)
   * - of it clock network, flip-flops, other logic, memories
     - 30.55, 44.11, 12.93, 3.52 mW
     - 31.31, 44.14, 13.12, 3.52 mW

The spares hold 33,621 um2; the rest of the area step is repair and tree
cells of the new placement. The spares draw no clock power, so the 0.98 mW
are those of the new placement's trees and wires (the clock network 0.76 mW of
them). Setup is 0.057 ns better. The placement differs throughout, and the ECO
stage's power recovery, which sized down cells on every path with more than
0.1 ns of slack in 2.0, is now off (run 22 measured under 0.1 mW for 1,500 to
2,200 resized cells); this run does not separate the two causes.

Not checked here: the kit's extra DRC rules (run 28).
