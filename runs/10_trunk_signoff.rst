Core clock trunk, first sign-off
================================

The layout built from commit d1e9970 (frozen RTL, 13 taps) with the core clock
on the planned trunk (``CORE_TRUNK=1``, now the default) went through the whole
sign-off in both modes, with ``--record``.

What changed against run 08
---------------------------

Run 08 read the arrival at every tap and every clock gate. The causes of its
0.673 ns skew, and the change made for each:

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - The tree builder balances nothing across the nets it is given, and the
       tap trees were balanced to their latest gate.
     - Trees behind the gates and multiplexers first, then the tap trees, which
       count the time behind their remaining gates; then delay cells ahead of
       every tap, fed gate and multiplexer that comes early, by the middle of
       its registers' spread, sized round by round from what the cells gave.
   * - The placer left each gate at one end of its registers: the line gates'
       trees took 1.3 to 1.5 ns.
     - Each gate with more registers than a cluster goes to the median point of
       its registers before the sinks are shared among the taps.
   * - Gates with slow trees held back their whole tap.
     - Gates and clock multiplexers whose trees take over 0.4 ns hang from
       feeders (buffers at most 600 um apart) on the trunk net that reaches them
       first; 20 feeders carry them.
   * - The lane trees behind the clock multiplexers held the western taps back.
     - The multiplexers are fed and evened out like the gates, by the time from
       their functional input.
   * - Taps cut by sink count were 1,200 um wide in the sparse west.
     - A 4 x 4 grid of equal cells over the sinks.
   * - One branch buffer drove the band's whole width, with 0.4 ns edges.
     - A western and an eastern driver at each branch point.
   * - The placement estimates made the trunk up to 0.25 ns later than
       extracted, and the feeders' gates only 0.05 ns.
     - Estimates from the extraction rules in the tree and route stages.
   * - The port budgets refer to the register nearest the mean arrival when the
       constraints are read; read before any wire was estimated, the route stage
       padded res_ready with 1 ns of hold cells and lost 0.45 ns of setup.
     - The constraints are read again once wires are estimated or extracted.

The flow's own figures after routing: setup +0.17 ns, hold +0.09 ns, design area
4,055,675 um2; 228 trunk cells (repeaters, root, branch drivers, taps, feeders
and delay cells), 2,377 hold buffers. Own checks on the same layout, all passed:
clock report, core_clk 2.303 ns insertion and 0.313 ns skew at the slow corner
(1.043 and 0.180 ns at the fast one), macro offset -0.061 ns, lane clocks 1.09
to 1.20 ns and 0.01 to 0.08 ns; Gray pointer report, spread 0.105 ns and delay
0.428 ns at most; check_trunk (228 of 228 cells on legal sites, 13 trunk nets on
the double rule), shown to fail on a layout without the trunk (3 of 3 items);
floorplan check (62.1%); scan shift (20 chains, 19,554 flops); four-state;
macro inputs; TopMetal2; routed-design check; equivalence of the routed netlist
with the RTL. A clean clone of d1e9970 passed all 15 CI steps in about 13
minutes.

The verdict
-----------

::

    FAIL  electrical   11 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer22402/X 317.3 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst core_trunk_repeater_0/X 9 (at most 8), core_trunk_repeater_1/X 9 (at most 8)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.20172 ns (at least 0), u_record.word_count_q[3]$_DFFE_PN0P_/Q to u_record.write_data_q[15]$_DFF_P_/D; 2 of 39962 endpoints miss, by 0.3192 ns in all
    PASS  clocks       25 of 25 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF FAIL abraxas_acq (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

(The fanout and capacitance lines repeat for the typical and fast corners and
the shift mode.) Hold was +0.027 ns, power 121.0 mW.

Why, and what followed
----------------------

- Fanout: each trunk net took up to 8 feeders besides its own load. A feeder
  now takes a trunk net only while it has fewer loads than a cluster.
- Setup and capacitance: the failing path ran through a ``buf_1`` driving
  0.22 pF and a ``nand4_1`` with 1.1 to 1.4 ns edges; the flow's extraction
  made it +0.17 ns and sign-off's -0.20 ns. The flow left 1,485 pins with edges
  over 1.0 ns. It now holds every slew under 1.0 ns (a flow setting, not a
  constraint) from detailed placement on, with electrical repair ahead of
  timing repair in the tree and route stages.

On the same netlist that gave 11 pins over 1.0 ns, 0.7% more design area, and
sign-off's slack and electrical checks passed on their own (``--only
slack,electrical``: setup +0.196 ns, hold +0.008 ns in shift at the fast corner);
run 11 is the whole sign-off of that layout.
