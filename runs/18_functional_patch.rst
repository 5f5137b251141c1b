Functional patch of the released layout
=======================================

Release 1.1 changes the lane buffer (design review TB-1): while a lane is in
reset the core holds its release pointer at 0, and the lane's full check arms
after the three settle bits. Release 1.0 is signed off, so the change is made
as a functional ECO on its routed database and not as a new layout. The
released RTL and flow stay as they are and rebuild the 1.0 database. The RTL
change is ``eco/lane_full_check.patch``, which ``make eco_sources`` applies to
a copy of the sources in ``build/eco/src``.

The patch
---------

``make eco_gds`` synthesizes the copy with the released synthesis script and
settings. Synthesis does not keep the rest of the netlist as it was: 10,869 of
63,006 endpoints (register, clock-gate and macro inputs, output ports) have a
cone of another structure than in the released netlist, most of them far from
the lane buffers. ``scripts/eco_cones.py`` therefore compares only the
endpoints in the lane buffers or fed through them, first by structure (cell
functions, with buffers and drive strengths left out) and then, where the
structure differs, by 4,096 random patterns on the registers, macros and
ports. Of 3,614 restructured endpoints 52 differ, 13 in each lane buffer::

    endpoints: 63006, in or fed through the changed units: 10908, of these restructured: 3614,
      and differing on 4096 random patterns: 52
    cells in the new cones: 224, nets inside them: 224, nets at their edge: 84

They are ``full_check_q``, ``release_pointer_q[5:0]`` and
``release_gray_q[5:0]`` of each lane, as the RTL change gives. The patterns
cannot prove that the other 3,562 endpoints are unchanged, and the equivalence
checks of the patched layout do.

The patch stage (``flow/eco_patch.tcl``) reads the released ``final.odb``,
disconnects the 52 endpoints, builds the new cones from the new netlist with
their edges on the released drivers, sweeps the cells left without a load, and
places the new cells at the mean place of what they connect to. Detailed
placement then legalizes them with every other cell locked, the touched nets
lose their wires and are routed again incrementally, and fill goes back in
before the route::

    52 endpoints disconnected from their released cones
    224 cells added in 224 new nets
    203 cells of the released cones removed
    new cells legalized, largest move 18.0 um
    349 nets to be routed again

The router ended with 0 violations after its second pass, and
``check_antennas`` found none. No flop was added or removed, so no scan chain
changed. The whole patch took about 10 s on 8 threads, and the ECO stage after
it found nothing to repair::

    setup slow               0.282
    hold fast                0.037
    nothing to repair, the routed database is passed on unchanged

These are the flow's figures of the released layout too.

Sign-off of the patched layout
------------------------------

``signoff run signoff/abraxas_acq_1_1.toml`` on this layout, with the 1.1
sources and the release 1.0 bench (the new bench runs were not yet in), gave
30 passed and one error: ``record`` had no row for ``abraxas_acq-1.1`` yet.
The frozen check against the released DEF::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=224 cells_removed=203 cells_resized=0 cells_moved=0 nets_rerouted=577

The 203 removed cells are named under ``except`` in the 1.1 configuration. The
sign-off command counts 577 rerouted nets against the patch stage's 349, since
the router also moved wires of nets beside the new ones.

.. list-table:: Sign-off figures, release 1.0 (run 16) and the patched layout
   :header-rows: 1

   * - Figure
     - Run 16
     - Patched
   * - Setup slack, func slow (ns)
     - +0.329
     - +0.329
   * - Hold slack, func fast (ns)
     - +0.061
     - +0.061
   * - Hold slack, shift fast (ns)
     - +0.061
     - +0.061
   * - Core clock insertion and skew (ns)
     - 2.467 / 0.292
     - 2.467 / 0.292
   * - Power (mW)
     - 127.4
     - 127.4
   * - IR drop (%)
     - 0.057
     - 0.057
   * - Cell area (um2)
     - 2,361,750
     - 2,361,848

``equiv`` proved the patched layout against the new netlist and ``rtl``
against the patched RTL, with the same 1,655 filter-lane points on random
cycles as before. The mutant check drew the same four survivors as run 16.

The own checks on the patched layout (``make release_checks``): the
equivalence check of the routed netlist against the patched RTL gave
EQUIVALENT, and both reports, the floorplan, trunk, scan shift, four-state,
macro-input and TopMetal2 checks passed. Two failed:

- the routed-design check looked for the router's log of the released flow,
  which the patch stage replaces; it now reads the patch stage's log when
  given;
- the lane deskew unit bench failed at the intended jump of the release
  pointer to 0 (``lane 3 read pointer jumped``), design review TB-1a. The
  bench change is ``eco/lane_deskew_unit.patch``: a jump is allowed only while
  the lane's synchronized reset is low, and the pointer must stand at 0 through
  the reset. The changed bench passes on the patched RTL and fails on the 1.0
  RTL (8 errors, ``lane 3 release pointer 001100 in reset``).

The hand-off views of the patched layout passed ``check_views``.
``check_models`` gave the same single miss as release 1.0 (``res_ready``
setup at the fast corner with a driven input, 0.5 ps, whose cause run 17
gives). The abstract and the shift constraints are the same files as 1.0's.
The func constraints differ in one line, the register that the core-clock port
budgets refer to, which the constraints choose as the one nearest the tree's
mean arrival.

With the sequencer change
-------------------------

The sequencer change of design review TB-2 (``eco/slot_reread.patch``) was
added to the patch after this run. Its difference shows only when a host write
hits the slot under check, a nine-bit address match with the write flag and
``host_done``, which none of the 4,096 random patterns drew: the first try
found the same 52 endpoints as before and left the sequencer out, which only
the equivalence checks would then have caught. The comparison now proves the
endpoints that the patterns do not tell apart with ABC's SAT sweep on a miter
of both cones, and takes the ones it cannot reduce to 0 as changed::

    endpoints: 63006, in or fed through the changed units: 26465, of these restructured: 9116
    restructured endpoints differing on 4096 random patterns: 52, proved equal by the SAT sweep: 9048,
      not proved and taken as changed: 16

The 16 are the sequencer's ``slot_valid_q``, ``read1_seq_q``,
``host_pending_q``, ``host_done``, ``table_write_q``, both table enables and
the nine bits of ``table_addr_q``, which all depend on the re-read. The patch
then gave::

    68 endpoints disconnected from their released cones
    293 cells added in 293 new nets
    258 cells of the released cones removed
    new cells legalized, largest move 149.1 um
    467 nets to be routed again

The largest move is a cell of the sequencer's new cones whose starting place,
the mean of its neighbours, lay where the rows near the table memories are
full. The new cones took three nets over the library's fanout limit of 8
(``u_sequencer.state_q[0]``, ``u_sequencer.slot_q[0]`` and
``u_regfile.table_host_req``), and the ECO stage repaired them in one round:
9 cells new, resized or moved and 18 nets routed again, with setup and hold
unchanged (+0.282 ns and +0.037 ns in the flow). Sign-off's frozen check
counts 300 cells added, 258 removed, 2 resized and 1 moved: the repair buffer
``load_slew25955``, sized up from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and
moved by one site, and ``u_record._3489_``, sized down from ``sg13g2_nand2_2``
to ``sg13g2_nand2_1`` in place. The 258 removed cells and the moved buffer are
named under ``except``. A cell resized in place is not a placement change.
