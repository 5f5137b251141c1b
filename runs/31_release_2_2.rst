Release checks of release 2.2
=============================

These runs read run 30's layout (DEF ``557deac1d8af...``, GDS
``33fa61f7b180...``) in the clean clone of run 30, except where a run names
another folder.

Release bars
------------

``signoff run signoff/abraxas_acq_2_2.toml --release -j 6`` on run 30's
layout gave::

    SIGNOFF PASS abraxas_acq-2.2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    real    57m55.625s

Its figures equal run 30's. A first start, beside the kit's extra DRC rules,
was stopped by the kernel for memory after six minutes; the start that passed
ran beside the last hour of those rules with six cores.

Hand-off views
--------------

``make views check_views`` built the views in about a minute and read each
mode at each corner alone; every slack equals the routed database's::

    PASS slack: shift fast setup slack 28.2793 ns, routed database 28.2793 ns, difference +0.0000 ns
    PASS slack: shift fast hold slack 0.0313 ns, routed database 0.0313 ns, difference +0.0000 ns
    check_views: PASS

``make check_models`` misses on 1 of its 40 comparisons (2.1: 2), the same
family as before, at the fast corner with the input driven by
``sg13g2_buf_4``::

    fast   lane_data0*  setup     25 lane_data0[10]       0.6948   0.6937  -0.0011  lane_data0[1]       -0.0012  over 0.6 ps
    compare_models fast sg13g2_buf_4: 1 arcs over 5 ps or 2%

The model's figures that moved against 2.1 are in the integration notes.

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of commit 43755a7 (run 30's sources and
flow), with an empty home and an empty build folder under ``/var/cache``,
passed all 21 steps in 16.6 minutes and rebuilt run 30's DEF byte for byte.
The function step (lock, design, bench, coverage, mutants) took 573 s and the
flow to the merged GDS 185 s. The metal-only stage ran there on the drill's
change on the 2.2 layout (51 s), and the drill's testbench passed on its
changed copy and failed on main's sources, as it must.

Mask list
---------

``scripts/mask_list.py`` (KLayout, tiled over four threads, merged XOR
polygons with the cells flattened) was run on four pairs:

.. list-table::
   :header-rows: 1

   * - Pair
     - Outcome
     - Time
   * - 2.1 against itself
     - PASS, no layer differs
     - 207 s
   * - 2.1 against the drill on 2.1
     - PASS, Metal2 to Metal5 and Via1 to Via4 differ, no base layer
     - 213 s
   * - 2.0 against 2.1 (the bad input)
     - FAIL, 6 base layers differ: Activ, GatPoly, Cont, pSD, NWell,
       Recog.diode
     - 377 s
   * - 2.1 against 2.2
     - FAIL, the same 6 base layers and Metal1 to Metal5, Via1 to Via4;
       TopVia1 and TopMetal1 unchanged
     - 482 s

The last is the mask list of release 2.2: a new layout, so every mask below
TopVia1 changes (integration notes, Changes from release 2.1 to 2.2)::

    mask list: FAIL, 6 base layers differ: Activ.drawing 1/0 (764851 polygons, 0 labels); GatPoly.drawing 5/0 (884317 polygons, 0 labels); Cont.drawing 6/0 (6626682 polygons, 0 labels); pSD.drawing 14/0 (40642 polygons, 0 labels); NWell.drawing 31/0 (40299 polygons, 0 labels); Recog.diode 99/31 (2 polygons, 0 labels)

Power and IR drop at the fast corner
------------------------------------

``signoff run signoff/abraxas_acq_2_2.power_fast.toml --only power,ir -j 4``
took the workload run's activity at the fast corner (1.32 V, -40 C), where it
draws the most, and measured the drop from the chip's feed points::

    power total | 114.9 mW on the run test=workload, mode func, corner fast_1p32V_m40C
    ir drop/VDD | 0.073182 % (at most 3), 0.966 mV at core_trunk_feeder_13_0 (1031.28, 1081.59)
    ir drop/VSS | 0.064015 % (at most 3), 0.845 mV at core_trunk_feeder_25_0 (1033.2, 1077.69)

2.1 read 112.9 mW and 0.059% and 0.070% there (run 28). The slow corner, which
draws the least, was not run.

The kit's extra DRC rules
-------------------------

``signoff run signoff/abraxas_acq_2_2.extra_drc.toml --only drc`` passed on
the 2.2 GDS with no marker::

    PASS  drc          3 of 3 items passed, 7938 s
            note: density was not checked

It ran in a scratch clone on the GDS of the layout built in the working folder
before run 30. That file differs from run 30's GDS only in the dates of its 372
library and cell header records: every other one of its 18,540,124 GDS records
is equal, by a record-by-record comparison. The first start of these rules was
stopped by the kernel for memory while run 30 ran its DRC and LVS, since it had
been set to go first.
