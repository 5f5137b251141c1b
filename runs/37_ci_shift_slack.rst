Slack in scan shift in CI, and the locked cell count
====================================================

Since release 2.3 the functional constraints cut hold into the scan data pin
of every flip-flop but the spares, so the scan links are held only by the
shift mode's hold checks. CI's flow check read the functional constraints
alone, and no other CI step failed on negative slack in shift: the view check
compares each mode's slack with the routed database's whatever its sign, the
hold-cell table prints its worst slack, the early sign-off judges no slack,
and the ECO stage ends its shift rounds without an error when violations
remain. A link left failing in shift would have passed CI and been found only
by ``make signoff``.

Fix
---

``scripts/check_flow.tcl`` now times the scan shift mode after the functional
one, in a mode of its own (the timer drops the functional constraints there),
with the same extracted wires at both corners. It checks that every object of
the shift constraints matches, and fails on negative setup or hold of either
mode under the keys ``flow_slack_func`` and ``flow_slack_shift`` unless
``signoff/pending`` lists them, printing the worst endpoints of a failing
check.

``make check_flow_shift_bad`` (in CI and in ``make signoff``) builds a copy of
the routed design in which the hold cells of one scan link are taken out. Of
the links whose hold cells load only scan data pins, it takes the one whose
shift hold slack at the fast corner less the delay of its hold cells is the
lowest, and stops when none would go below zero. The copy is timed with the
routed wires and must fail ``flow_slack_shift`` on hold, and nothing else.

Results on the 2.3 layout
-------------------------

The routed DEF is run 34's (``4e4f363b1e35...``), rebuilt in the working tree
and in the clean clone below.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.3 layout
     - Copy without ``hold28661``
   * - setup, func, slow / fast (ns)
     - +0.214 / +2.158
     - +0.214 / +2.158
   * - hold, func, slow / fast (ns)
     - +0.177 / +0.033
     - +0.177 / +0.033
   * - setup, shift, slow / fast (ns)
     - +26.764 / +28.502
     - +26.764 / +28.502
   * - hold, shift, slow / fast (ns)
     - +0.143 / +0.031
     - +0.053 / -0.062
   * - check_flow before the change
     - passed
     - passed (functional slack only)
   * - check_flow after the change
     - passed, 0 failed
     - failed, 1 failed

The copy's lines::

    shift hold case: hold28661 (sg13g2_dlygate4sd2_1) taken out before
      u_gain_fetch.g_bank\[0\].g_channel\[7\].word_q\[13\]$_DFF_P_/SCD, whose hold
      slack in shift at the fast corner is 0.064 ns with them and about -0.062 ns without
    FAIL flow_slack_shift: hold slack in shift at the fast corner -0.062 ns, tns -0.062 ns
    check_flow_shift_bad: PASS, check_flow failed on shift hold alone

On this layout 13 scan links carry a hold cell, one each, and three more a
delay cell that the repair named as a port buffer. All 16 were put in by the
ECO stage's shift rounds (shift hold at the fast corner -0.092 ns before them,
+0.031 ns after). The case takes only cells of the hold cells' name. The first choice of the case, the first such link by name,
kept +0.017 ns without its ``sg13g2_buf_1``, since the ECO mends ends with
under 0.03 ns, so the case now chooses the link by its slack and the cells'
delay.

Locked limits
-------------

The locked limits now plan 110,000 cells, where they planned 220,000. Copied
into ``signoff/abraxas_acq.limits.toml``, they pass the lock check, and the
size check passes on 2.3's netlist: "89365 cells (at most 1.65e+05), buffers
and ties aside; 110000 planned" (93,922 synthesized). The pending row
``limits_cells`` is removed, and ``signoff/pending`` is empty.

Continuous integration from a clean clone
-----------------------------------------

``bash .ci/run`` in a clean clone of ``87558b1``, with an empty home and an
empty build folder under ``/var/cache``, passed 26 of 26 steps in 20.4
minutes. The flow built the layout from synthesis in 236 s to run 34's DEF.
The new step ``check_flow_shift_bad`` passed in 24 s, the function group's
lock check passed with the copied limits, and every other step passed as in
run 36.

Sign-off
--------

In the same clone, with an empty home, ``make THREADS=8 signoff`` found the
layout up to date, ran every own check (the new bad case among them) and the
sign-off with the copied limits, and ended::

    PASS  size         2 of 2 items passed, 24 s
    figures: ... power_mw=85.285 period_ns=7.8125 setup_slack_ns=0.33576 hold_slack_ns=0.035286 ...
    SIGNOFF PASS abraxas_acq-2.3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current_density: PASS, 0 of 1692965 segments over their limit, worst ratio 0.3078 on Metal1
    make signoff: own checks and sign-off passed

    real    36m50.063s

The figures equal run 34's. The own checks' log holds the two expected FAIL
lines of the bad cases (the current density case and the copy without
``hold28661``), each followed by its case's PASS.

Again with the marker unit test
-------------------------------

After the unit test of the lane error counts was added (run 38), a clean
clone of ``fd2fc9a`` with an empty home and build folder ran ``bash .ci/run``
and then ``make THREADS=8 signoff``: CI passed 26 of 26 steps (24 minutes of
steps, ``marker_overflow_tb: PASS, 41 checks`` among the unit tests, run 34's
DEF again), and sign-off ended with SIGNOFF PASS abraxas_acq-2.3 (29 passed),
every own check passing and the same figures, 61.7 minutes for both.
