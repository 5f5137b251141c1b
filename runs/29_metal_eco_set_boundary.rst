Metal-only attempt of release 2.2 on the 2.1 layout
===================================================

Release 2.2 changes the averaging-set decision (sets begin at set boundaries,
design review SR-1b) and the ``ID`` register's version field. The change was
first tried as a metal-only ECO on the spare cells of the 2.1 layout, with the
patches in ``eco/set_boundary`` (commit c13c516). It could not be carried
there, and 2.2 is released on a new layout from the 2.1 flow instead (run 30).
This record keeps the attempt.

The start layout
----------------

``make THREADS=8 gds`` at commit 919f617 rebuilt the 2.1 layout from committed
files into an empty build folder in about 3 minutes. Its routed DEF equals
run 26's::

    9b8876393d1255cb8c98ff7476d75174addf176b944ae7f888028ef96c3eebe7  build/flow/final.def (this run)
    9b8876393d1255cb8c98ff7476d75174addf176b944ae7f888028ef96c3eebe7  build/flow/final.def (run 26)

The count before layout
-----------------------

The first draft of the change added ``grid_count_q`` and ``tag_boundary_q``
and let a fired frame begin a set only at a boundary. The stage's random
patterns found only the 27 pins of the nine added registers. An endpoint whose
cone differs in structure but not on the patterns is now proved by the SAT
sweep, which found 24 more: the decision registers behind the frame start
(``step_set_first_q``, ``set_length_q``, ``set_slot_q``, ``chain_q``,
``skip_q`` and others) and ``host_rdata[0]``, the ID read. Their cones came to
250 spare cells, since synthesis had rebuilt the decision logic, and each
endpoint's multiplexer was built again.

Two changes brought that down. The stage now puts a change in where the cones
of the released and changed netlists first differ and moves the loads of that
released net, once a SAT sweep of every endpoint it reaches passes. The RTL
was recast so that the released registers keep their roles: ``tag_first_q``
takes the boundary flag, the continue rule stays as in 2.1, and the fix of
review findings SB-1 and SB-2 counts the first firing after a start as two.
The stage also maps the cones with every kind at unit cost and raises the cost
of the kind in shortest supply, over eight mappings, and keeps the one that
needs the fewest groups. The final patch::

    endpoints: 64215, differing or added: 31, of another structure but equal on the random patterns: 2977, of which the SAT sweep did not prove equal: 1
    added registers: u_deskew.fresh_q u_deskew.grid_count_q[0] .. u_deskew.grid_count_q[7]
    cells in the new cones below the cut: 94, nets cut at released nets: 37 (proved equal), rejected by the proof: 6
    mapping 7: 160 cells, 27 groups at least, sg13g2_inv_1 52 sg13g2_nand2_1 17 sg13g2_nor2_1 27 sg13g2_a21oi_1 27 sg13g2_o21ai_1 23 sg13g2_xor2_1 12 sg13g2_mux2_1 2

The logic joins the deskew's tag registers, whose centre the stage put at
(2,240, 976) um. Against the spare groups around it:

.. list-table:: The change's cells by kind against the spares near the deskew's tag registers
   :header-rows: 1

   * - Kind
     - Needed
     - Within 300 um (2 groups)
     - Within 500 um (8 groups)
     - Missing within 500 um
   * - inverter (``inv_1`` or ``inv_4``)
     - 52
     - 4
     - 16
     - 36
   * - ``nor2_1``
     - 27
     - 2
     - 8
     - 19
   * - ``a21oi_1``
     - 27
     - 2
     - 8
     - 19
   * - ``o21ai_1``
     - 23
     - 2
     - 8
     - 15
   * - ``nand2_1``
     - 17
     - 2
     - 8
     - 9
   * - ``xor2_1``
     - 12
     - 2
     - 8
     - 4
   * - ``mux2_1``
     - 2
     - 2
     - 8
     - 0
   * - flip-flops (``sdfrbp_1``, or ``dfrbp_1`` off scan)
     - 9
     - 4
     - 16
     - 0

The grid counter alone (an 8-bit down-counter with load and enable and a
9-bit slot comparison) is about 110 of those cells, the ID bit about 40 (the
read multiplexer of bit 0, which synthesis had rebuilt), and the firing count
and start flag the rest. The count showed the change to be about ten times
the size that the spare plan was made for (specification, Spare cells,
Capacity). The stage was run all the same, to see what a layout would give.

The layout stage
----------------

``make metal_eco ECO_NAME=set_boundary`` took 3 minutes. It used 226 spares
from 32 groups, up to 995 um from the patch's centre: the 169 of the change
and 57 buffers that the stage now puts on a net whose nearest pin lies
beyond 300 um or that has eight loads. It rerouted 420 nets, moved no cell,
and stopped on its slack check::

    before setup slow 0.178, hold slow 0.280; setup fast 2.237, hold fast 0.033
    after  setup slow -21.213, hold slow 0.222; setup fast -4.030, hold fast 0.033
    Error: eco_metal.tcl, 634 eco_metal: slack is negative after the patch

The worst path runs from ``u_sequencer.seq_slot[0]`` through the slot
comparison and the counter's load multiplexer to ``grid_count_q[2]``, twelve
spare cells in six groups, each stage 0.9 to 3.8 ns on the slow corner with
wires of 300 to 1,000 um on the smallest drives::

    0.69    3.39 ^ u_sequencer.seq_slot[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.61    3.99 ^ spare_g091_buf_1/X (sg13g2_buf_1)
    1.16    5.16 v spare_g092_xor2_1/X (sg13g2_xor2_1)
    1.78    6.93 ^ spare_g071_nor2_1/Y (sg13g2_nor2_1)
    ...
    3.83   20.44 v spare_g072_inv_1/Y (sg13g2_inv_1)
    1.41   21.85 v spare_g081_mux2_1/X (sg13g2_mux2_1)
    1.17   23.02 ^ spare_g061_o21ai_1/Y (sg13g2_o21ai_1)
           -13.68   slack (VIOLATED)

Seventy-three of the paths that the stage reports miss, and slew and
capacitance limits are broken on the long nets. Pipelining would need more
flip-flops and cells than are there, and no placement of 160 cells in groups
of one per kind comes within the 7.8 ns of the core clock.

Outcome
-------

The spares within reach cannot carry the change: the kinds and counts above
are missing within 500 um of the deskew's tag registers, and the cells that
the die has elsewhere miss setup by up to 21 ns. Release 2.2 is therefore
built as a new layout from the 2.1 flow, spares included (run 30). The
attempt left these improvements in the stage, which the drill still passes
(10 spares, no far net, slack unchanged): the SAT check of endpoints that
random patterns leave equal, the change put in where the cones first differ,
the kind-balanced mapping, spare buffers for far or full nets, the other size
of a group's inverter or buffer, and names with bus brackets. Not done,
because the change no longer needed them: a new register on a scan spare
stitched into a chain, hold repair with a spare delay cell, and a check of the
clock report with the new sinks. The floorplan check now fails a layout with a
used plain spare flip-flop (seen on the drill's layout), so the first of those
is needed before any metal-only change with a register is signed off.
