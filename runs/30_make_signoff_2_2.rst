Make signoff of release 2.2
===========================

Release 2.2 is the RTL of 2.1 with the set boundaries (design review SR-1b and
SB-1 to SB-6) and ``ID`` version 3, on a new layout from the 2.1 flow, since
the spare cells of 2.1 could not carry the change (run 29). In a clean clone
of commit 8e35cc7 with an empty build folder under ``/var/cache`` and an empty
home, ``make THREADS=8 signoff`` rebuilt the layout in about four minutes, ran
every own check and ``signoff run signoff/abraxas_acq_2_2.toml --record``, and
ended::

    SIGNOFF PASS abraxas_acq-2.2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current_density: PASS, 0 of 1721401 segments over their limit, worst ratio 0.3248 on Metal1
    make signoff: own checks and sign-off passed

    real    37m28.285s

The run shared the machine with the kit's extra DRC rules on the same GDS,
which the kernel stopped for memory while sign-off ran its DRC and LVS (the
extra rules were given up first on purpose, and started again once sign-off's
DRC and LVS were done; run 31). The routed DEF equals that of the layout built
beforehand in the working folder (``557deac1d8af...``), on which the run 29
record's comparisons and the mask list were made.

Sign-off
--------

Every group passed, the function group on the 2.2 RTL included: the bench's 12
runs (51 s in Verilator, over the 40 s after which the command notes that
gate-level simulation and mutants run slower), coverage (99.2% lines, 99.0%
branches), mutants (90.0% over all modules and 90.0% in control, the four
survivors of the specification's list, at lines moved by the new code) and
gate-level simulation (24 items). The rtl check ended last, 31 minutes in;
it rests 192 of 55,507 compare points on 20,000 random cycles, as before.

.. list-table:: Sign-off figures of 2.1 (run 26) and 2.2
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - synthesized cells
     - 93,815
     - 94,626
   * - cell area
     - 2,340,413 um2
     - 2,353,630 um2
   * - setup slack, slow corner
     - +0.207 ns
     - +0.120 ns
   * - hold slack, fast corner
     - +0.051 ns
     - +0.047 ns
   * - workload power, typical corner
     - 92.09 mW
     - 93.74 mW (clock 32.65, flip-flops 44.23, other logic 13.34, memories 3.52)
   * - static IR drop, VDD and VSS
     - 0.06%, 0.07%
     - 0.073%, 0.064%
   * - wire length
     - 7.51 m
     - 7.42 m

The power goal (100 mW) holds with 6.3 mW to spare. The flow's own figures
after routing were +0.085 ns setup and +0.035 ns hold, as in the layout built
beforehand.

Own checks
----------

Every own check passed on the new layout::

    flow_slack: setup slack at the slow corner 0.085 ns ... hold slack at the fast corner 0.035 ns
    utilization: 60.8% of the core (cells 2133611 um2, macros 1735776 um2, core 6359679 um2), target 62% +-3
    spare_groups: 105 spare groups, 1995 cells, 0 in use; of the free ones 210 flip-flops, 0 not dont_touch
    spare_reach: farthest register from a free spare flip-flop: 263.82 um ... 300 um at most
    scan_lengths: core chains of 1084 to 1085 flops (1300 at most), lane and pclk chains 832 832 832 832 91
    scan shift PASS: 20 chains, 19684 flops, 2170 cycles
    equivalence of the routed netlist with the RTL: equivalent (exit 0)
    fourstate: PASS, 11 outputs known after reset
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
     - Limits
   * - ``core_clk`` (16,265 sinks, 21 macro pins)
     - 2.789
     - 0.308
     - 3.0 and 0.6
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.420 to 1.582
     - 0.111 to 0.170
     - 2.7 and 0.5

The core tree's mean insertion is 2.605 ns at the slow corner and 1.188 ns at
the fast one (2.1: 2.590 and 1.187), and the memory clock pins arrive 0.028 ns
before the registers' mean. The Gray pointers spread by 0.048 ns at most and
arrive within 0.412 ns. The new layout has 105 spare groups (2.1: 109) of the
same make-up, since the groups follow the placed cell area. The scan chains
hold 19,684 flip-flops, nine more than 2.1 for the eight bits of
``grid_count_q`` and ``fresh_q``.
