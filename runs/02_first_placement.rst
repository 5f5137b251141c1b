First placement and the RTL timing fixes
========================================

The first full placement (24 taps, 142,734 cells, 8 threads, slow corner with
scan flops, 5% derates and the specification's uncertainty) ended at WNS
-0.96 ns and TNS -17.18 ns, against the milestone's limit of -0.39 ns.
Utilization was 61.6% on a die of 3,297 x 2,196 um.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
     - Fix
   * - ``u_apb_bridge.held_addr_q`` (pclk) to ``u_regfile.host_rdata``
     - -0.96
     - the 5.0 ns crossing bound ran through the whole read decoder
     - the bridge copies the request into core registers first
   * - filter lane ``pair_q`` to ``group_q``
     - -0.64
     - 4.6 ns of logic in one stage
     - the products are split over two stages (2.9 ns deepest)
   * - ``u_regfile.coef_q`` to the filter lanes
     - -0.47
     - one coefficient set drives four bands up to 1.2 mm away
     - each lane registers its own copy
   * - compression slice, ``res_ready`` into the record unit
     - -0.11, -0.04
     - logic
     - left; the routed pass met timing

Two floorplan changes came from the same run: ``core_rst_n`` moved to the
middle of the south edge (it had been 2.6 mm from the APB reset synchronizer,
-0.23 ns), and the placement density went from 0.60 to 0.70, which cut TNS
from 47-82 ns to 12-22 ns over three seeds. Placement regions for the
coefficient registers and the compression slices made things worse (WNS -2.5
to -6.1 ns) and were dropped.

After the fixes, the same placement with scan chains stitched ended at WNS
-0.01 ns and TNS -0.03 ns (24 taps). Stitching itself cost 0.01 ns, once long
links were given a buffer beside the flop.
