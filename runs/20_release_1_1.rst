Release 1.1
===========

``signoff run signoff/abraxas_acq_1_1.toml --release`` ran on run 19's
layout, in the same clone of commit 54c43d6, and passed all of the release
bars, the record check against run 19's figures included::

    PASS  frozen       7 of 7 items passed, 506 s
    PASS  drc          3 of 3 items passed, 1552 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2234 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS abraxas_acq-1.1: 31 passed; not applicable: rebuilt, levels, faults

The figures are run 19's: setup +0.329 ns, hold +0.061 ns, power 127.5 mW.

Hand-off views
--------------

``make THREADS=4 release_views VIEW_TARGETS="views check_views check_models"``
made the views of the patched layout in ``build/eco/views`` and read each
mode at each corner alone, with the slack of the routed database::

    PASS slack: func slow setup slack 0.2816 ns, routed database 0.2816 ns, difference +0.0000 ns
    PASS slack: func fast hold slack 0.0368 ns, routed database 0.0368 ns, difference +0.0000 ns
    PASS slack: shift fast hold slack 0.0312 ns, routed database 0.0312 ns, difference +0.0000 ns
    check_views: PASS

``check_models`` gave the single miss of release 1.0 on the same arc::

    fast   res_ready    setup      1 res_ready            0.0227   0.0222  -0.0005  res_ready  -0.0005  over 0.5 ps
    compare_models fast sg13g2_buf_4: 1 arcs over 5 ps or 2%

The block's figure is 22.7 ps, where 2% allows 0.45 ps, and the model is
0.5 ps under it. Run 17 traced the cause: the model's input pin holds the
port's net as one capacitor and keeps that wire's delay for a step at every
slew, which no option of the model writer changes. The other 39 comparisons
agree within 3.6 ps, and the model's port arcs are within 0.4 ps of 1.0's.

Against release 1.0's views, the abstract and the shift constraints are the
same files. The func constraints differ in the register that the core-clock
port budgets count from. The timing models show the lane clocks' minimum
period 0.03 to 0.09 ns shorter at the slow corner (lane_clk2 8.668 ns
against 8.758 ns), since the lane's full-check logic lost its fill compare.
The clock report matches 1.0's within 1 ps. The Gray pointer report shows the
release pointers, whose wires were routed again, at a spread of 0.023 ns and
a delay of 0.393 ns at most, under the write pointers' 0.072 and 0.411 ns.

The kit's extra DRC rules ran on the 1.1 GDS with
``signoff run signoff/abraxas_acq_1_1.extra_drc.toml --only drc`` (patience
9), in the same clone at commit 84bb677, whose configuration differs from
54c43d6's only by its split into parts::

    PASS  drc          3 of 3 items passed, 7133 s
            note: density was not checked

Not run: the density rules, and ``check_views_broken`` on the 1.1 views.
