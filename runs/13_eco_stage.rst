ECO stage after detailed routing
================================

The flow has an ECO stage (``flow/eco.tcl``, ``make eco``) between detailed
routing and the final stage. It extracts the routed database with the
platform's extraction rules and the technology LEF's cut resistances, reads
the constraints again, and judges setup, hold, slew, capacitance and fanout at
both corners against the constraints and the libraries' limits. A layout that
fails nothing is passed on as the same file. Otherwise the stage repairs in
rounds: electrical repair under the flow's 1.0 ns slew limit, setup repair
with the setup margin, and hold repair on the ends that miss hold, aimed at
the hold margin. Only new, resized or moved cells are legalized, with every
other cell locked, and only the nets whose pins changed or moved lose their
wires and are routed again, incrementally. Fill cells are taken out for the
repair and put back before the route, as in the routed stage. The report
``build/flow/eco.rpt`` gives the figures before and after, the failing pins
and the worst paths. Cells and nets that the flow holds (``dont_touch``, the
core clock trunk) are left alone and listed.

Clean layout
------------

The build folder of run 12 (commit 4a9a251) was copied and ``make THREADS=6
gds`` run. Every stage up to detailed routing was up to date. The ECO stage
took 9 s and wrote::

    setup slow               0.099
    hold fast                0.025
    slew over 1.0 slow          17
    nothing to repair, the routed database is passed on unchanged

``eco.odb`` is the same file as ``detail_route.odb``. The final stage then
wrote a database byte for byte equal to run 12's, the same DEF and the same
report (setup +0.10 ns, hold +0.02 ns, 4,094,500 um2), and the GDS had the same
cells and shapes (only its time stamps differ). The 17 pins over the flow's
slew limit (1.25 ns at most) are under the library's 2.5 ns, and sign-off
passed with them in run 12, so they do not start a repair.

Run 10's layout
---------------

Commit d1e9970 was built again through detailed routing in a worktree of its
own (about 3 minutes on six threads), and gave run 10's figures (setup
+0.17 ns, hold +0.09 ns, 4,055,675 um2). Its sign-off (``--only
slack,electrical``) failed as in run 10::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer22402/X 317.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst core_trunk_repeater_0/X 9 (at most 8), core_trunk_repeater_1/X 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.20172 ns (at least 0), u_record.word_count_q[3]$_DFFE_PN0P_/Q to u_record.write_data_q[15]$_DFF_P_/D; 2 of 39962 endpoints miss, by 0.3192 ns in all

The current ``eco.tcl``, ``rc.tcl`` and settings then ran on its
``detail_route.odb`` and the final stage and GDS followed (``eco`` 42 s,
``final`` 12 s, ``gds`` 28 s). The flow's extraction is nominal, and sign-off
extracts the slow corner with the kit's rules at their maximum, about 11%
above nominal, so the ECO saw only the trunk's fanout: the setup paths had +0.21 and +0.18 ns,
and ``rebuffer22402/X`` drove 286 fF. The fanout failure started the first
round, whose electrical repair took down the slews over the flow's limit,
1,550 pins at the slow corner. ``rebuffer22402/X`` had a 1.81 ns edge on its
286 fF, and the failing path ran through a ``nand4_1`` and a ``buf_1`` with
1.1 to 1.4 ns edges. The second round mended one hold miss at the fast corner
that the new wires had made::

    round 1: 445 cells new, resized or moved, 0 removed, 917 nets routed again
    round 2: 1 cells new, resized or moved, 0 removed, 2 nets routed again
    left on held cells and nets: core_trunk_repeater_0/X (fanout, slow), core_trunk_repeater_1/X (fanout, slow), ...

.. list-table:: The ECO's own figures, on its extraction
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, slow (ns)
     - 0.143
     - 0.180
   * - Hold, fast (ns)
     - 0.002
     - 0.001
   * - Fanout over 8 (held trunk pins)
     - 2
     - 2
   * - Slew, capacitance over the limits
     - 0
     - 0
   * - Slews over 1.0 ns, slow corner
     - 1,550
     - 142

Against the DEF of the same layout without the ECO, 192 cells were added, 251
resized and 3 moved, and none of the other 131,000 cells moved. 192 nets were
added and 968 others changed, about 240 more than the ECO routed again,
because the router moves neighbouring wires to make way. The router ended with
no violations, the routed-design check found every net routed, and the design
area grew by 2,239 um2. Sign-off's routing check (its own router checker,
opens, shorts) and antenna check passed on the result::

    PASS  antenna      1 of 1 items passed, 108 s
    PASS  routing      6 of 6 items passed, 688 s

.. list-table:: Sign-off, slack and electrical, before and after the ECO
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, ``word_count_q[3]`` to ``write_data_q[15]`` (ns)
     - -0.202
     - +1.254 (worst path to that register)
   * - Setup, ``word_count_q[3]`` to ``write_data_q[12]`` (ns)
     - -0.118
     - +1.568
   * - Worst setup, func slow (ns)
     - -0.202
     - +0.276 (an averaging buffer's read)
   * - Worst hold (ns)
     - +0.027
     - +0.025
   * - Capacitance, ``rebuffer22402/X`` (fF, at most 300)
     - 317.3
     - passed (31 fF in the flow's extraction)
   * - Fanout, ``core_trunk_repeater_0/X`` and ``_1/X`` (at most 8)
     - 9, 9
     - 9, 9

::

    FAIL  electrical   13 of 19 items passed, 335 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst core_trunk_repeater_0/X 9 (at most 8), core_trunk_repeater_1/X 9 (at most 8)
    PASS  slack        36 of 36 items passed, 336 s
    figures: period_ns=7.8125 setup_slack_ns=0.27641 hold_slack_ns=0.02538

Setup repair
------------

Neither layout missed setup in the flow's extraction, so the setup repair was
tried on run 12's routed database with core_clk at 7.6 ns in a copy of the
constraints outside the repository. Twelve ends missed, by 0.114 ns at worst
(TNS -0.218 ns). The first round resized two cells and routed three nets again
with no router violations, which mended the filter lane's ends. An averaging
buffer's read stayed at -0.094 ns, since the macro's own delay makes most of
that path, and the second round changed nothing. The stage passed on the first
round's database with the miss in its report.

The trunk repeaters
-------------------

The two repeaters are placed trunk cells, and their cells and nets are
``dont_touch``, so the ECO's repair leaves them as they are and the report
lists them. Buffering a trunk net would move the arrival at every tap behind
it and undo the balance of the taps. The cause was in the tree stage: up to
run 10 a feeder could join a trunk net that already had a cluster's load.
Commit 2f0aa44 lets a feeder take a trunk net only while it has fewer loads
than a cluster, and runs 11 and 12 had no fanout over 8. The limit and the held
set stay as they are.

Not checked
-----------

Only the slack, electrical, routing and antenna checks of sign-off ran on the
ECO'd layout of run 10, not DRC, LVS, the clock checks or the equivalence
check. The ECO's repairs keep the logic (resizing and buffers only), but no
proof was run on the result.

The routed-design check first gave -0.024 ns of hold on that layout, on the
path from ``tx_trigger`` to ``u_sequencer.trigger_q``, because it read the
constraints before the wires and so picked the port budgets' register
without them. It now reads them again after the wires, as the final stage
does, and passes (hold +0.001 ns at the fast corner). Note that the final
stage and that check keep the cut resistances stored in the database, which
in run 10's database are still the platform's 2 ohm, where the ECO takes the
LEF's (20 ohm on Via1 to Via4).
