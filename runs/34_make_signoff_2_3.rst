Make signoff of release 2.3
===========================

Release 2.3 is the function of 2.2 with two more clock gates (the sequencer's
end-time sums and the record's merge buffer), on a new layout from the flow of
run 33: hold into the scan data pins cut in the functional mode, the scan
chains ordered after the clock tree, the macro clock pins placed by measured
arrival, hold margins of 0.05 ns and smaller feeder buffers. In a clean clone
of commit ``a35ee19`` with an empty build folder under ``/var/cache`` and an
empty home, ``make THREADS=8 signoff`` rebuilt the layout, ran every own
check and ``signoff run signoff/abraxas_acq_2_3.toml --record``, and ended::

    SIGNOFF PASS abraxas_acq-2.3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current_density: PASS, 0 of 1692965 segments over their limit, worst ratio 0.3078 on Metal1
    make signoff: own checks and sign-off passed

    real    38m43.123s

The routed DEF (``4e4f363b1e35...``) equals that of the development layout g of
run 33, built from the same flow files beforehand. The kit's extra DRC rules
passed on this run's GDS (run 35). The record item compares nothing on a
configuration's first run; its 16 figures are the baseline of 2.3 (design
review RV-8).

Sign-off
--------

Every group passed. The bench's 12 runs took 68 s in Verilator, over the 40 s
after which the command notes that gate-level simulation and mutants run
slower; coverage 99.2% of lines and 99.0% of branches; mutants 90.0%, the four
survivors of the specification's list; gate-level simulation 24 items. The rtl
check compares with ``scan_en`` at 0 and rests 1,656 of 62,815 compare points
on 20,000 random cycles. The exceptions item notes that the false path into
the scan data pins (``constraints/func.sdc``, line 80) and the three of the
shift mode are for the project to prove; the specification (Test mode and
scan) gives the proof: the floorplan check's ``scan_enable`` item on the routed
design, seen failing on a tied enable, and the equivalence check with
``scan_en`` at 0.

.. list-table:: Sign-off figures of 2.2 (run 30) and 2.3
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - synthesized cells
     - 94,626
     - 93,922
   * - cell area
     - 2,353,630 um2
     - 2,300,720 um2
   * - setup slack, slow corner
     - +0.120 ns (a macro read)
     - +0.336 ns (the bridge's core reset synchronizer)
   * - worst macro read, setup at the slow corner
     - +0.120 ns
     - +0.339 ns (lane 3's pong buffer)
   * - hold slack, fast corner
     - +0.047 ns
     - +0.035 ns
   * - workload power, typical corner
     - 93.74 mW
     - 85.28 mW (clock 28.87, flip-flops 40.35, other logic 12.54, memories
       3.52)
   * - static IR drop, VDD and VSS
     - 0.073%, 0.064%
     - 0.060%, 0.068% (0.72 and 0.82 mV)
   * - excepted endpoints
     - 855
     - 20,519
   * - wire length
     - 7.42 m
     - 7.61 m

The power goal of 2.3, below 2.2's 93.7 mW, holds with 8.5 mW to spare. The
flow's own figures after routing were +0.214 ns setup and +0.033 ns hold.

Power by change
---------------

Sign-off's power per instance of run 30 and of this run, summed by the cells
that each change touches (instance names; the rest is everything else):

.. list-table::
   :header-rows: 1

   * - Cells
     - 2.2 (mW)
     - 2.3 (mW)
     - Change
   * - sequencer end times and their gates (4,352 cells)
     - 3.15
     - 0.50
     - -2.65
   * - sequencer end-time sums and ``u_sum_gate``
     - 0.17
     - 0.02
     - -0.14
   * - record merge buffer and ``u_merge_gate``
     - 1.18
     - 0.06
     - -1.12
   * - trunk feeders (203 and 204 buffers)
     - 6.82
     - 4.89
     - -1.94
   * - other trunk cells (589 and 450)
     - 4.09
     - 3.28
     - -0.81
   * - macro clock buffers and delay cells (21 and 36)
     - 0.13
     - 0.43
     - +0.30
   * - hold-repair cells (5,921 and 1,088)
     - 0.64
     - 0.23
     - -0.41
   * - scan link buffers (206 and 782)
     - 0.08
     - 0.31
     - +0.23
   * - other clock tree cells
     - 20.75
     - 19.42
     - -1.33
   * - the rest
     - 56.72
     - 56.14
     - -0.59
   * - total
     - 93.74
     - 85.28
     - -8.46

The sum gate saved 2.79 mW (2.8 estimated), the merge-buffer gate 1.12 mW
(1.0 estimated), and the smaller feeders 1.94 mW (about 2 estimated in run
22). Fewer trunk delay cells (450 against 589) and the tree's other cells
follow from the new tree, not from one change alone.

Hold-repair cells
-----------------

``make hold_cells`` on this layout (before: run 32, on the 2.2 layout):

.. list-table:: Hold-repair cells by the pin that ends the chain and the mode that needs them
   :header-rows: 1

   * - Kind
     - 2.2
     - 2.3
     - 2.3: shift
     - 2.3: both
     - 2.3: neither
   * - scan data
     - 4,125
     - 13
     - 4
     - 0
     - 9
   * - data
     - 478
     - 560
     - 0
     - 50
     - 510
   * - scan data and data
     - 168
     - 0
     - 0
     - 0
     - 0
   * - macro input
     - 927
     - 506
     - 0
     - 301
     - 205
   * - output port
     - 167
     - 0
     - 0
     - 0
     - 0
   * - other
     - 56
     - 9
     - 0
     - 1
     - 8
   * - total
     - 5,921
     - 1,088
     - 4
     - 352
     - 732

1,088 cells are 18% of 2.2's count. No cell is needed in the functional mode
alone. The macro inputs keep the largest class that is needed: without their
chains, the worst end would miss hold by 0.275 ns at the fast corner and
0.655 ns at the slow one (for example ``pair_addr_q`` of a filter lane into
its averaging buffer's ``A_ADDR``), because the two-port macro's input hold
time is about 0.3 ns at the fast corner (Liberty, at 4 ps slews), more than a
flip-flop's clock-to-output less the 0.15 ns by which the macro clock now
comes early there. The data class is mostly cells that the stage margins put
in and that zero slack would not need (510 of 560); they are what the margins
of 0.05 ns buy against the routes (specification, Hold repair). The chain
order adds link buffers: 782 against 207 in 2.2, so that hold-repair and link
cells together fell from 6,128 to 1,870.

Own checks
----------

Every own check passed::

    flow_slack: setup slack at the slow corner 0.214 ns ... hold slack at the fast corner 0.033 ns
    utilization: 60.8% of the core (cells 2129853 um2, macros 1735776 um2, core 6359679 um2), target 62% +-3
    spare_groups: 107 spare groups, 2033 cells, 0 in use; of the free ones 214 flip-flops, 0 not dont_touch
    spare_reach: farthest register from a free spare flip-flop: 286.68 um ... 300 um at most
    check_scan: floorplan check: 7 items, 0 failed (scan items on the routed design)
    check_scan_enable_bad: PASS, the floorplan check failed on one tied scan enable
    scan shift PASS: 20 chains, 19684 flops, 2170 cycles
    equivalence: Verdict: EQUIVALENT (exit 0) ... scan_en=0, test_mode=0
    hold cells: PASS, 1088 hold-repair cells classified
    fourstate: PASS, 11 outputs known after reset
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
     - Limits
   * - ``core_clk`` (16,265 sinks, 21 macro pins)
     - 2.753
     - 0.524 (registers alone 0.345)
     - 3.0 and 0.6
   * - ``lane_clk0`` to ``lane_clk3``
     - 1.336 to 1.442
     - 0.112 to 0.157
     - 2.7 and 0.5

At the fast corner core_clk's insertion is 1.283 ns and its skew 0.302 ns. The
macro clock pins arrive 0.219 ns before the registers' mean at the slow corner
(2.2: 0.028 ns). The tree stage placed each 0.16 to 0.28 ns before the
earliest register that reads it, on estimated wires: every target sat on the
skew floor, 0.4 ns before the latest core register, because the registers
spread by 0.35 ns (specification, Macro read). The reads meet setup with
+0.339 ns all the same. The Gray pointers spread
by 0.062 ns at most and arrive within 0.412 ns.

Not checked in this run: the kit's extra DRC rules and the release bars (run
35); density and fill, which the chip draws.
