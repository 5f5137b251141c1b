Release 2.0
===========

``signoff run signoff/abraxas_acq_2_0.toml --release`` ran in the clean clone
of run 24, on its layout and with the figures that run 24 had recorded, in
1,504 s::

    SIGNOFF PASS abraxas_acq-2.0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts only the bench's own runs, so lane 0's clock multiplexer
select, which only the extra testbench catches, is a survivor there: 27 of 30
mutants over all modules and 18 of 20 in control logic are caught, above the
bars of 26 and 14. The record check found every figure within 2% of run 24's.
DRC ran the kit's main rules (extra rules are left out of a release above
10,000 cells) and LVS passed with the memories as black boxes. Sign-off's RTL
check passed with 1,656 of 62,788 compare points, the filter lanes' delay line,
resting on 20,000 random cycles rather than a proof; the project's own
equivalence check proved the routed netlist equal to the RTL (run 24).

Continuous integration
----------------------

``.ci/run`` in a clean clone of 99aa0bd, with an empty home and build folder,
passed all 19 steps in 1,121 s, the function checks (lock, design, bench,
coverage, mutants) 545 s and the flow 362 s of them. Its DEF is byte for byte
run 24's.

Hand-off views
--------------

``make THREADS=4 views check_views check_models`` ran on the same layout (its
DEF byte for byte run 24's). The views built, and ``check_views`` read each
mode at each corner alone with no warning, no unconstrained endpoint and the
routed slack to the picosecond. ``check_models`` misses on 3 of its 40
comparisons, all with the input driven by ``sg13g2_buf_4``::

    slow   lane_data0*  setup     25 lane_data0[2]        0.9395   0.9380  -0.0015  lane_data0[20]      -0.0018  over 0.8 ps
    fast   lane_data0*  setup     25 lane_data0[2]        0.3456   0.3443  -0.0014  lane_data0[20]      -0.0014  over 0.7 ps
    fast   res_ready    setup      1 res_ready           -0.0065  -0.0069  -0.0004  res_ready           -0.0004  over 0.1 ps

The allowance is 2% of the block's figure at the port with the largest
difference, and these figures are small (about 40 ps at ``lane_data0[20]``,
6.5 ps at ``res_ready``). The model holds the input's net from the port to its
first cell as one capacitor, with that wire's delay as for a step, as in
release 1.1 (run 17), where one comparison of 40 missed by 0.5 ps. With ideal
inputs every arc agrees.

The timing models of 1.1 (built again in run 21's clone) and 2.0 were compared
arc by arc for the integration notes (Changes from release 1.1): the later
core tree moves the clock-to-output arcs by up to 0.33 ns at the slow corner,
and the gated lane words move the lane inputs' hold by up to 0.4 ns.

Extra DRC rules
---------------

``signoff run signoff/abraxas_acq_2_0.extra_drc.toml --only drc`` (extra rules
on, patience 9) ran on the release GDS after the release run, alone on the
machine, and passed in 7,904 s::

    PASS  drc          3 of 3 items passed, 7904 s
            note: density was not checked

Each of the deck's parts (the main tables, the wells, the front and back end,
and six parts of extra rules, each on one core) ended with no error: all 292
rule lines of their logs count 0 errors. The longest part took 7,442 s.
