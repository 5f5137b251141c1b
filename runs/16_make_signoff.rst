Whole sign-off from a clean clone
=================================

``make THREADS=8 signoff`` ran once in a fresh clone of commit 3acadd8, with
the build folder a new, empty folder under /var/cache. It synthesized the RTL
with the slot tags, laid it out to the merged GDS (the ECO stage found nothing
under its limits and passed the routed database on unchanged), ran every own
check and then ``signoff run signoff/abraxas_acq.toml --record``. It took 29
minutes and ended with::

    make signoff: own checks and sign-off passed

This was the first try; no earlier try failed. The layout is the same as run
15's (the DEF is byte for byte the same).

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  placement    3 of 3 items passed, 121 s
    PASS  bench        20 of 20 items passed, 150 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  crossings    12 of 12 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  electrical   19 of 19 items passed, 522 s
    PASS  slack        36 of 36 items passed, 529 s
    PASS  corners      12 of 12 items passed, 534 s
    PASS  macros       15 of 15 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 815 s
    PASS  clocks       25 of 25 items passed, 816 s
    PASS  exceptions   3 of 3 items passed, 816 s
    PASS  sdc          27 of 27 items passed, 816 s
    PASS  power        8 of 8 items passed, 858 s
    PASS  gatesim      24 of 24 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  rtl          7 of 7 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1417 s
    PASS  lvs          12 of 12 items passed, 1458 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=512 bench_frame_period_cycles=831 synth_cells=1.1314e+05 die_area_um2=6.6289e+06 core_area_um2=6.3597e+06 cell_area_um2=2.3618e+06 wire_length_um=7.7154e+06 power_mw=127.44 period_ns=7.8125 setup_slack_ns=0.32882 hold_slack_ns=0.061141 timed_endpoints=82767 exceptions=21 excepted_endpoints=855 max_delays_ns=5 die_aspect=1.5007
    SIGNOFF PASS abraxas_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both modes are judged. Setup is +0.329 ns (func, slow corner, a read of lane
3's pong memory) and hold +0.061 ns (fast corner, func and shift, a scan path
into compression slice 3), above run 12's +0.044 ns. Power is 127.4 mW on the
workload run at the typical corner, 4.8 mW over run 12 with the slot-tag logic
and the new workload (a firing answered by every frame). Static IR drop is
0.049% on VDD and 0.057% on VSS. Coverage is 99.2% of lines and 99.0% of
branches, and mutants 27 of 30 and 19 of 20 in control logic. The command
wrote runs/signoff.csv.

Own checks
----------

Every own check passed on the same layout::

    check_flow: 0 failed, 0 listed
    equivalence of the routed netlist with the RTL: proved, exit 0
    clock report: PASS  (func and shift)
    Gray pointer report: PASS
    floorplan check: 0 failed
    check_trunk: all passed
    scan shift PASS: 20 chains, 19674 flops, 2168 cycles
    fourstate: PASS, 11 outputs known after reset
    unit testbenches: filter_lane, lane_deskew, sequencer, apb_regfile, record passed
    check_macro_inputs: PASS
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 16
   * - core_clk insertion and skew, slow corner
     - 3.0 / 0.6 ns
     - 2.467 / 0.292 ns
   * - core_clk insertion and skew, fast corner
     - 3.0 / 0.6 ns
     - 1.205 / 0.233 ns
   * - macro clock offset, slow corner (mean)
     - 
     - -0.079 ns
   * - lane clocks, slow corner
     - 2.7 / 0.5 ns
     - 1.204 to 1.394 / 0.034 to 0.158 ns
   * - Gray pointer spread and delay, worst of both corners
     - 1.0 / 5.0 ns
     - 0.072 / 0.411 ns
   * - utilization (floorplan check)
     - 62% +-3
     - 62.5%
   * - die
     - 6,630,000 um2, aspect 1.49 to 1.51
     - 6,628,867 um2, 1.5007

Not run here: the kit's extra DRC rules and the density rules
(``[decks] extra_rules = false``, no fill drawn); run 17 runs the extra rules
and the release bars on this layout.
