Runs
====

Every run that reached a stage worth recording, newest last. Timing is at the
slow corner for setup and the fast corner for hold, with 5% derates and the
specification's uncertainty; area is the design area that the flow reports
(cells and macros), and cells are the synthesized count.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - 01
     - 24 taps, first RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 142,734
   * - 02
     - 24 taps, first RTL
     - detailed placement
     - -0.96
     - -17.18
     - 
     - 
     - 
     - 4.28
     - 142,734
   * - 02b
     - 24 taps, after the fixes of run 02
     - detailed placement, chains stitched
     - -0.01
     - -0.03
     - 
     - 
     - 
     - 4.55
     - 147,615
   * - 03
     - 13 taps, 10:35 RTL
     - GDS
     - +0.09
     - 0
     - +0.04
     - 0
     - 0
     - 4.02
     - 112,444
   * - 05
     - 13 taps, 11:12 RTL
     - GDS and sign-off (stopped in DRC)
     - +0.20
     - 0
     - +0.07
     - 0
     - 0
     - 4.01
     - 112,266
   * - 06
     - 13 taps, frozen RTL
     - GDS and sign-off (stopped after timing)
     - +0.20
     - 0
     - +0.05
     - 0
     - 0
     - 4.02
     - 112,266
   * - 07
     - 13 taps, frozen RTL
     - GDS and sign-off (stopped in DRC)
     - +0.13
     - 0
     - +0.07
     - 0
     - 0
     - 4.03
     - 112,266
   * - 08
     - 13 taps, frozen RTL, core clock trunk
     - GDS
     - -0.29
     - 
     - +0.09
     - 0
     - 0
     - 
     - 112,266
   * - 09
     - 13 taps, frozen RTL
     - GDS and the whole sign-off
     - +0.13
     - 0
     - +0.04
     - 0
     - 0
     - 4.05
     - 112,266
   * - 10
     - 13 taps, frozen RTL, core clock trunk rebuilt
     - GDS and the whole sign-off (failed: slack, electrical)
     - +0.17
     - 0
     - +0.09
     - 0
     - 0
     - 4.06
     - 112,266
   * - 11
     - 13 taps, frozen RTL, core clock trunk, slews under 1.0 ns
     - GDS and the whole sign-off
     - +0.19
     - 0
     - +0.09
     - 0
     - 0
     - 4.08
     - 112,266
   * - 12
     - 13 taps, frozen RTL, core clock trunk, the LEF's cut resistances
     - GDS and the whole sign-off
     - +0.10
     - 0
     - +0.02
     - 0
     - 0
     - 4.09
     - 112,266
   * - 13
     - 13 taps, frozen RTL, run 10's layout through the ECO stage
     - GDS, sign-off's slack and electrical checks (failed: electrical)
     - +0.18
     - 0
     - 0.00
     - 0
     - 0
     - 4.06
     - 112,266
   * - 14
     - 13 taps, frozen RTL, run 12's layout
     - hand-off views, read alone and compared with the block
     - +0.10
     - 0
     - +0.02
     - 0
     - 0
     - 4.09
     - 112,266
   * - 15
     - 13 taps, slot tags, frozen outline
     - GDS, sign-off's slack, electrical, clocks and routing checks
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,149
   * - 16
     - 13 taps, slot tags, frozen outline (commit 3acadd8)
     - make signoff from a clean clone: own checks and the whole sign-off passed
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,149
   * - 17
     - run 16's layout (commit 3acadd8)
     - release bars passed, the kit's extra DRC rules passed, hand-off views read alone
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,149
   * - 18
     - release 1.1 patch on run 16's layout (commit 2900755)
     - functional patch, sign-off of the patched layout with the 1.0 bench
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,137
   * - 19
     - release 1.1, run 18's patch (commit 54c43d6)
     - make signoff from a clean clone: 1.0 layout, patch, own checks and the whole sign-off passed
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,162
   * - 20
     - run 19's layout (commit 54c43d6)
     - release bars of release 1.1, hand-off views of the patched layout
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,162
   * - 21
     - release 1.1 rebuilt in a clean clone of d251cca
     - make signoff: every figure of run 19; SIGNOFF FAIL on the lock alone; power analysis
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 4.10
     - 113,150
   * - 22
     - release 2.0 RTL (clock gates), flow trials t1, t2, A, B, C
     - power trials on routed layouts: 91.2 to 90.1 mW; C kept (91.1 mW)
     - +0.11
     - 0
     - +0.04
     - 0
     - 0
     - 3.83
     - 93,815
   * - 23
     - run 21's layout, fed at the chip's TopMetal2 crossings
     - power and IR drop only: 0.049% and 0.059%; current density checked
     - 
     - 
     - 
     - 
     - 
     - 4.10
     - 113,150
   * - 24
     - release 2.0 (commit 6709a91)
     - make signoff from a clean clone: layout, own checks and the whole sign-off passed, 91.1 mW
     - +0.11
     - 0
     - +0.04
     - 0
     - 0
     - 3.83
     - 93,815
   * - 25
     - run 24's layout (commit 6709a91)
     - release bars of release 2.0, CI from a clean clone, hand-off views, extra DRC rules
     - +0.11
     - 0
     - +0.04
     - 0
     - 0
     - 3.83
     - 93,815
   * - 26
     - release 2.1 (commit 8acbc36), 109 spare groups
     - make signoff from a clean clone: layout, own checks and the whole sign-off passed, 92.1 mW
     - +0.18
     - 0
     - +0.03
     - 0
     - 0
     - 3.86
     - 93,815
   * - 27
     - run 26's layout with the drill's change on spares
     - metal-only ECO stage, drill checks, sign-off of the drill without the function group
     - +0.18
     - 0
     - +0.03
     - 0
     - 0
     - 3.86
     - 93,885 (changed RTL)
   * - 28
     - run 26's layout (commit 8acbc36)
     - release bars of release 2.1, power and IR at the fast corner, CI from a clean clone, hand-off views, extra DRC rules
     - +0.18
     - 0
     - +0.03
     - 0
     - 0
     - 3.86
     - 93,815
   * - 29
     - run 26's layout rebuilt (same DEF) with the 2.2 change on spares
     - metal-only ECO stage: 226 spares, stopped on negative slack; 2.2 goes to a new layout
     - -21.21
     - not read
     - +0.03
     - 0
     - 0
     - 3.86
     - 94,013 (changed RTL)
   * - 30
     - release 2.2 (commit 8e35cc7), set boundaries, 105 spare groups
     - make signoff from a clean clone: layout, own checks and the whole sign-off passed, 93.7 mW
     - +0.09
     - 0
     - +0.04
     - 0
     - 0
     - 3.87
     - 94,626
   * - 31
     - run 30's layout (commit 8e35cc7)
     - release bars of release 2.2, power and IR at the fast corner, CI from a clean clone, hand-off views, mask list, extra DRC rules
     - +0.09
     - 0
     - +0.04
     - 0
     - 0
     - 3.87
     - 94,626
   * - 32
     - run 30's layout (commit 8e35cc7)
     - hold-repair cells classified (make hold_cells): 5,921, 4,293 on scan data pins
     - +0.09
     - 0
     - +0.04
     - 0
     - 0
     - 3.87
     - 94,626
   * - 33
     - development layouts a to g of the 2.3 flow (e and later with the two new clock gates)
     - GDS; hold cells from 2,131 (a) to 1,035 (e); setup +0.385 ns (a) and +0.336 ns (g) in sign-off's timing items
     - +0.21
     - 0
     - +0.03
     - 0
     - 0
     - 3.87
     - 93,922
   * - 34
     - release 2.3 (commit a35ee19), hold cells, early macro clocks, two clock gates
     - make signoff from a clean clone: layout, own checks and the whole sign-off passed, 85.3 mW
     - +0.21
     - 0
     - +0.03
     - 0
     - 0
     - 3.87
     - 93,922
   * - 35
     - run 34's layout (commit a35ee19)
     - release bars of release 2.3, power and IR at the fast corner, CI from a clean clone, hand-off views, mask list, extra DRC rules
     - +0.21
     - 0
     - +0.03
     - 0
     - 0
     - 3.87
     - 93,922
   * - 36
     - release 2.3 with the scripts' shared code gathered (commit 444c285)
     - GDS with run 34's DEF, CI 25 of 25 from a clean clone, make signoff passed
     - +0.21
     - 0
     - +0.03
     - 0
     - 0
     - 3.87
     - 93,922
   * - 37
     - release 2.3, CI timing both modes, limits planning 110,000 cells (commit 87558b1)
     - GDS with run 34's DEF, CI 26 of 26 from a clean clone, make signoff passed
     - +0.21
     - 0
     - +0.03
     - 0
     - 0
     - 3.87
     - 93,922
   * - 38
     - release 2.3 RTL, probe benches in the simulator
     - ten statements of the documents read in the RTL, nine also simulated; the lane error counts became a unit test
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records: 01_trial_synthesis.rst (the filter length), 02_first_placement.rst,
03_first_route.rst, 04_own_checks.rst (each own check seen to fail),
05_first_signoff.rst, 06_second_signoff.rst, 07_third_signoff.rst,
08_core_trunk.rst, 09_frozen_signoff.rst, 10_trunk_signoff.rst,
11_trunk_signoff.rst, 12_via_resistance_signoff.rst, 13_eco_stage.rst,
14_views.rst (the hand-off views), 15_slot_tags_layout.rst,
16_make_signoff.rst, 17_release.rst, 18_functional_patch.rst,
19_make_signoff_1_1.rst, 20_release_1_1.rst, 21_power_analysis_1_1.rst,
22_power_trials.rst, 23_grid_feed_points.rst, 24_make_signoff_2_0.rst, 25_release_2_0.rst,
26_make_signoff_2_1.rst, 27_metal_eco_drill.rst, 28_release_2_1.rst,
29_metal_eco_set_boundary.rst, 30_make_signoff_2_2.rst,
31_release_2_2.rst, 32_hold_cells_2_2.rst, 33_hold_and_macro_clocks_2_3.rst,
34_make_signoff_2_3.rst, 35_release_2_3.rst,
36_script_cleanup_same_def.rst, 37_ci_shift_slack.rst and
38_interface_probes.rst.

The WNS, TNS and hold of runs 03 to 28 are the flow's own figures after
routing (after the ECO stage from run 13 on). Up to run 11 the flow counted
every via at 2 ohm (the platform's
RC script), and its figures were optimistic: run 10's setup slack was -0.20 ns
at sign-off against the flow's +0.17 ns. From run 12 on the flow keeps the
technology LEF's cut resistances, as sign-off does. Sign-off's figures are in
the records; run 16's (``abraxas_acq``), run 19's (``abraxas_acq-1.1``) and
run 24's (``abraxas_acq-2.0``), run 26's (``abraxas_acq-2.1``), run 30's
(``abraxas_acq-2.2``) and run 34's (``abraxas_acq-2.3``) are kept in signoff.csv, written by the sign-off command's ``--record``. The
cells of runs 18 to 20 are the synthesized count of the patched sources; the
layout keeps the released netlist with 68 cones replaced.
