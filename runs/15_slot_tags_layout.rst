Slot tags, layout on the frozen outline
=======================================

The RTL of second review finding SR-1 (slot tags in the deskew, ``fire_first``
and ``window_running`` from the sequencer, the slot in header word 3 and three
new registers) synthesizes to 113,149 cells, 880 more than the frozen netlist,
with 120 more flip-flops (19,674). The layout was built at commit f5a32ee with
``make THREADS=8 gds``.

Outline
-------

The floorplan sized the die from the netlist, so the larger netlist gave
3,160.32 x 2,105.46 um (6,653,987 um2), over the limits' goal of 6,630,000 um2.
The die is now fixed in the settings at the outline of RTL freeze,
3,154.08 x 2,101.68 um, and the floorplan check reads 62.5% utilization
(62.3% in run 12).

Hold at the fast corner
-----------------------

On the grown outline the routes left 0.010 ns of hold at the fast corner in
the flow's extraction (0.038 ns at sign-off, on a scan path into
``u_avg_ping.read_data[11]``), under run 12's 0.044 ns. The ECO stage now
repairs every end whose hold slack on the extracted wires is under 0.03 ns,
aimed at the flow's 0.1 ns margin. On that layout it changed 10 cells and
routed 20 nets again, and the fast-corner hold went from 0.010 to 0.032 ns in
the flow's figures. On the frozen outline the routes left 0.037 ns, so the ECO
stage found nothing under its floor and passed the database on unchanged.

Results
-------

Sign-off with ``--only slack,electrical,clocks,routing,goals,placement`` on
this layout passed every check that it ran except ``goals``, whose
``bench_frame_cycles`` is measured only by the bench::

    PASS  placement    3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       25 of 25 items passed
    figures: die_area_um2=6.6289e+06 setup_slack_ns=0.32882 hold_slack_ns=0.061141 die_aspect=1.5007

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (frozen RTL)
     - Run 15 (slot tags)
   * - synthesized cells
     - 112,269
     - 113,149
   * - utilization (floorplan check)
     - 62.3%
     - 62.5%
   * - setup, func slow (sign-off)
     - +0.131 ns
     - +0.329 ns
   * - hold, fast (sign-off)
     - +0.044 ns
     - +0.061 ns
   * - core_clk insertion and skew, slow (clock report)
     - 2.570 / 0.346 ns
     - 2.467 / 0.292 ns
   * - macro offset, slow
     - -0.071 ns
     - -0.079 ns
   * - lane clocks, slow
     - 1.12 to 1.29 / 0.03 to 0.11 ns
     - 1.20 to 1.39 / 0.03 to 0.16 ns
   * - Gray spread and delay (worst)
     - 0.069 / 0.429 ns
     - 0.072 / 0.411 ns

The own checks passed on the same layout: routed-design check, equivalence of
the routed netlist with the RTL, clock and Gray pointer reports, floorplan
check, check_trunk, scan shift of 20 chains (19,674 flops), four-state, unit
testbenches, macro inputs and TopMetal2. The bench was not run on this RTL in
this record; the whole sign-off of run 16 runs it.
