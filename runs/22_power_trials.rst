Power trials of release 2.0
===========================

Each idea was judged on a trial layout of its own folder with
``signoff run CONFIG --only power`` (a scratch configuration naming the trial's
netlist and routed DEF, its own ``--out``), whose figure is the whole workload
run at the typical corner, as in the full sign-off. Sign-off's power check
needs routed nets: on the tree stage's DEF it stopped with "extraction found no
routed net", so the trials were routed in full (about 4 to 8 minutes each at 8
threads) and the power check took 6 to 13 minutes beside other runs.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Flow
     - Power (mW)
     - Flow's slack, setup / hold (ns)
     - Clock report, slow corner
   * - release 1.1 (run 21)
     - 1.1
     - 1.0 layout with the functional patch
     - 127.45
     - 
     - core 2.47 ns, lanes skew 0.03 to 0.16 ns
   * - base, no recovery
     - 1.1
     - new layout, ``ECO_RECOVER_POWER=0``
     - 127.47
     - +0.017 / +0.029
     - 
   * - base
     - 1.1
     - ECO power recovery with a margin of 0.25 ns (1,681 cells down, 176 up)
     - 127.42
     - +0.177 / +0.050
     - 
   * - t1
     - 2.0, lane words named ``word_q``
     - as base
     - 93.27
     - -0.005 / -0.239
     - not run
   * - t2
     - 2.0
     - as base; the recovery was taken back (worst slack 0.134 under its
       0.25 margin)
     - 91.19
     - +0.134 / +0.032
     - core 2.72 ns; lane skew 0.59 to 0.65 ns, FAIL
   * - A
     - 2.0
     - trees behind gates from a buf_4 with buffers up to buf_4, recovery
       margin 0.1 ns (1,471 cells down)
     - 90.35
     - +0.062 / +0.030
     - core 2.91 ns; lane skew 0.57 to 0.66 ns, FAIL
   * - B
     - 2.0
     - A, and trees below the taps with buffers up to buf_8 (2,239 down)
     - 90.10
     - +0.091 / +0.033
     - core 2.94 ns; lane skew 0.57 to 0.65 ns, FAIL
   * - C
     - 2.0
     - full buffer list; trees behind gates before those behind the clock
       multiplexers; ECO rounds in scan shift after the functional ones;
       recovery margin 0.1 ns
     - 91.11
     - +0.110 / +0.044
     - core 2.72 ns, skew 0.28 ns; lanes 1.34 to 1.56 ns, skew 0.11 to 0.21 ns

Trial t1 named the lane buffer words ``word_q``, which the constraints' set of
lane words (``*storage*``) no longer matched, so their crossing into the head
register was timed as a synchronous path and missed hold by 0.24 ns. The words
are named ``storage_q`` from t2 on.

The clock gates gave 36.3 mW of the 48 mW estimated in run 21. By unit, the
registers' power changed as below (breakdown of trial C, the layout that C's
flow rebuilds):

.. list-table::
   :header-rows: 1

   * - Unit or part
     - 1.1 (mW)
     - 2.0, trial C (mW)
   * - sequencer registers
     - 25.33
     - 7.09
   * - filter lane registers
     - 24.29
     - 21.70
   * - lane buffer registers
     - 6.37
     - 4.60
   * - compression slice registers
     - 6.29
     - 1.70
   * - register file registers
     - 2.50
     - 1.10
   * - clock network
     - 38.05
     - 30.55
   * - other logic
     - 13.19
     - 12.93
   * - memories
     - 3.52
     - 3.52

Two things fell short of the estimate. A gated register that holds still
costs about 0.65 uW, not nothing: the sequencer's 4,096 end-time bits take
2.65 mW because their inputs, the end-time sums, change in every cycle. And the
clock network fell by 7.5 mW where 15 were estimated: 394 new gates, each a
sink of the core tree with a tree of its own, and 52 feeders from the trunk
(about 200 repeaters that toggle in every cycle, 4.6 mW) for the gates whose
trees take over 0.4 ns.

Smaller buffers in the trees (A and B) saved 0.25 to 0.8 mW, but took the
core tree's insertion delay to 2.91 and 2.94 ns against its limit of 3.0 ns,
so C keeps the full list. In A, B and t2 each lane's tree missed the 0.5 ns
skew limit: the lane's clock multiplexer and its 32 word gates got their trees
in one call of the tree builder, which then could not count the time behind
the gates. C builds the gates' trees first. The gated words' later clock also
made the lane inputs miss hold in scan shift at sign-off (by 0.088 ns at the
slow corner in B's full sign-off), which the functional constraints of the
flow do not show; C's ECO stage runs its rounds in the shift mode too, and
mended them with 34 cells (shift hold at the fast corner from -0.051 to
+0.031 ns in the flow).

The ECO stage's power recovery, given all the slack over 0.1 ns, resized about
1,500 to 2,200 cells down but gained under 0.1 mW on C against t2 (and
0.05 mW on the 1.1 RTL): the switching power of the logic is small, 12.9 mW
in all, and most of it is in the filter lanes' adders, which have no slack to
give.

Not tried: a clock gate for the end-time sums of the sequencer (about 2.6 mW)
or for the record's merge buffer (about 1 mW), since both are RTL changes
beyond the reviewed set, and buf_8 repeaters on the feeders (about 2 mW).
