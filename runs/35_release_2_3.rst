Release checks of release 2.3
=============================

These runs read run 34's layout (DEF ``4e4f363b1e35...``) in the clean clone of
run 34, or the development layout g of run 33, whose DEF is the same, where a
run names that folder.

Release bars
------------

``signoff run signoff/abraxas_acq_2_3.toml --release -j 6`` on run 34's
layout gave::

    SIGNOFF PASS abraxas_acq-2.3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    real    59m31.268s

Its figures equal run 34's. It ran beside the kit's extra DRC rules, the
hand-off views and the fast-corner power run, with six cores.

Power and IR drop at the fast corner
------------------------------------

``signoff run signoff/abraxas_acq_2_3.power_fast.toml --only power,ir`` on
layout g (1.32 V, -40 C)::

    PASS  power        8 of 8 items passed, 617 s
    PASS  ir           2 of 2 items passed, 1316 s
    figures: power_mw=104.42

The workload draws 104.4 mW there (2.2: 114.9 mW): clock network 35.5 mW,
flip-flops 48.8, other logic 15.2, memories 4.8. The worst static drop is
0.764 mV on VDD (0.058%) and 0.871 mV on VSS (0.066%) of 1.32 V, from the
chip's feed points.

Hand-off views
--------------

``make views check_views`` on layout g built the views and read each mode at
each corner alone; every slack equals the routed database's::

    PASS slack: shift fast setup slack 28.5023 ns, routed database 28.5023 ns, difference +0.0000 ns
    PASS slack: shift fast hold slack 0.0312 ns, routed database 0.0312 ns, difference -0.0000 ns
    check_views: PASS

``make check_models`` misses on 3 of its 40 comparisons (2.2: 1), all of the
known family, at the fast corner with the inputs driven by ``sg13g2_buf_4``::

    fast   lane_data0*  setup     25 lane_data0[20]       0.5245   0.5232  -0.0013  lane_data0[11]      -0.0014  over 0.5 ps
    fast   lane_data3*  setup     25 lane_data3[7]        0.5006   0.4993  -0.0013  lane_data3[0]       -0.0014  over 0.1 ps
    fast   res_ready    setup      1 res_ready           -0.0183  -0.0187  -0.0004  res_ready           -0.0004  over 0.4 ps
    compare_models fast sg13g2_buf_4: 3 arcs over 5 ps or 2%

The slow corner and the ideal drive pass. The model's figures that moved
against 2.2 are in the integration notes.

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of commit ``14c84e5`` (run 34's flow with the
chain report's fix, which leaves the DEF as it was), with an empty home and an
empty build folder under ``/var/cache``, passed all 25 steps in 21.2 minutes
and rebuilt run 34's DEF byte for byte (``4e4f363b1e35...``). The new steps
are ``hold_cells``, ``hold_cells_bad``, ``scan_items`` (``make check_scan``) and
``scan_enable_bad``. The function step took 677 s and the flow to the merged
GDS 251 s. The metal-only stage ran the drill's change on the 2.3 layout
(69 s), and the drill's testbench passed on its changed copy and failed on
main's sources, as it must.

Extra DRC rules
---------------

``signoff run signoff/abraxas_acq_2_3.extra_drc.toml --only drc -j 8`` on run
34's GDS (``1dfdca12edc7...``, the file that run 34 signed off, in its clean
clone), run alone on the machine, passed with no marker::

    PASS  drc          3 of 3 items passed, 9964 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    real    166m10.136s

The deck item ran 862 rules. Sign-off split the extra rules into six parts
beside the main, well and back-end tables; the longest part took 9,441 s on
one core, and the machine used about 21 GB at most. Two earlier starts did not
end: the first, beside run 34 and the release, was stopped by the kernel for
memory after 2,786 s (it had been set to be the one to go first); the second,
at 04:43 beside the end of the release, CI and the mask list, was still in the
extra rules three hours later and ended with that session. On 2.2 the same
rules took 7,938 s alone (run 31).

Mask list
---------

``make mask_list`` (``scripts/mask_list.py``, KLayout, tiles of 250 um on four
threads, 627 s) of run 30's GDS against run 34's fails, as it must for a new
layout::

    mask list: FAIL, 5 base layers differ: Activ.drawing 1/0 (766473 polygons, 0 labels); GatPoly.drawing 5/0 (886003 polygons, 0 labels); Cont.drawing 6/0 (6534938 polygons, 0 labels); pSD.drawing 14/0 (40544 polygons, 0 labels); NWell.drawing 31/0 (40200 polygons, 0 labels)

Metal1 to Metal5 and Via1 to Via4 differ too; TopVia1, TopMetal1 and the
outline are the same.
