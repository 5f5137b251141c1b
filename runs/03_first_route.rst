First routed pass
=================

The netlist of 10:35 (13 taps, 19,554 registers) was taken from placement to
a merged GDS in a separate build folder, with 8 threads, in about 2.5 minutes:
clock trees 42 s, global route 41 s, detailed route 14 s, final 6 s, GDS
merge 25 s.

The tree builder ran with clusters of 8 and a skew bound of 0.15 ns. The
SRAM clock pins were taken off the clock before the tree was built and hung
two levels above their read registers' leaves afterwards, each through a
buffer of its own. The SDC was read again after the tree, and setup and hold
were repaired with a 0.1 ns hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - after the clock tree (estimated)
     - +0.15 / 0
     - +0.10, with 1,309 hold buffers
   * - global route, before and after repair
     - +0.11, +0.10 / 0
     - -0.06, +0.08
   * - routed, extracted
     - +0.09 / 0
     - +0.04

Global routing had no overflow once the layer adjustments were lowered to
0.1, 0.05, 0 and 0 (the values of the machine notes gave 125 tracks of
overflow). Detailed routing ended with no DRC violation, and the antenna
check with none, after the router had mended 307 with 15 diodes.

.. list-table:: Clock report (slow corner, func)
   :header-rows: 1

   * - Clock
     - Insertion, max (ns)
     - Skew (ns)
     - Limit
   * - core_clk (16,135 sinks, 21 macro pins)
     - 2.225
     - 0.460
     - 3.0 and 0.6
   * - lane_clk0 to lane_clk3
     - 1.06 to 1.13
     - 0.04 to 0.06
     - 2.7 and 0.5
   * - pclk
     - 0.976
     - 0.057
     -

The macro clocks arrive between 0.04 and 0.29 ns before their registers'
mean, 0.14 ns on average, short of the 0.2 to 0.4 ns that the plan asks for.
Hanging them one level higher without a buffer of their own gave -0.32 ns but
took the skew to 0.63 ns. The Gray pointer report gave a spread of 0.005 to
0.061 ns and a delay of 0.37 to 0.42 ns (slow) over the 8 pointer buses.

Not checked in this pass: the kit's DRC and LVS decks, the stricter antenna
deck, and sign-off. Extraction used the platform's single rule set for both
corners, where sign-off uses maximum RC at the slow corner and minimum at the
fast one.
