Abraxas-ACQ integration notes
=============================

Abraxas-ACQ is delivered as one flat hard block, ``abraxas_acq``, in IHP
SG13G2. These notes describe release 2.3, the function of release 2.2 on a new
layout with fewer hold-repair cells, early SRAM clocks and two more clock
gates (runs 32 to 35).
Release history lists the earlier releases and how each is rebuilt. Where a
figure differs between the releases, the older one is given in the section on
the change. The die is 3,154.08 x 2,101.68 um, a rectangle 1.5
wide to 1 high fixed at RTL freeze, with the core about 25 um inside it, and
the LEF view carries it. Signals use Metal1 to Metal5, the block's supply pins
are TopMetal1 straps, and TopMetal2 is left entirely to the chip.

The ports, formats, registers and reset behaviour are specified in the
Abraxas-ACQ interface. The block's internal budgets, trees and floorplan are in
the Abraxas-ACQ specification.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Content
     - Commit
     - Runs
   * - 2.3
     - the function of 2.2 with two more clock gates, on a new layout with
       1,088 hold-repair cells (2.2: 5,921) and the SRAM clocks ahead of
       their read registers
     - ``a35ee19``
     - 32 to 35
   * - 2.2
     - the function of 2.1 with averaging sets that begin at set boundaries
       and ``ID`` version 3, on a new layout with spare cells
     - ``8e35cc7``
     - 29 to 31
   * - 2.1
     - the function of 2.0 on a new layout with 109 groups of spare cells
     - ``8acbc36``
     - 26 to 28
   * - 2.0
     - the function of 1.1 with clock gates, which cut the workload power from
       127.5 to 91.1 mW, on a new layout without spares
     - ``6709a91``
     - 21 to 25
   * - 1.1
     - the layout of 1.0 with a functional patch of the lane buffers and the
       sequencer
     - ``d251cca``, layout ``54c43d6``
     - 18 to 20
   * - 1.0
     - the first released layout, ``ID`` version 2
     - ``3acadd8``
     - 16 and 17

A release is rebuilt in a clean clone of its commit with an empty build
folder by ``make THREADS=8 signoff``, which runs sign-off with that commit's
own configuration (``signoff/abraxas_acq_2_3.toml`` for 2.3). Runs repeat
exactly at a fixed thread count, and the release figures are from
``THREADS=8``.

For release 2.3, in a clean clone of ``a35ee19`` with an empty build folder
under ``/var/cache`` and an empty home, ``make THREADS=8 signoff`` rebuilt the
layout, ran every own check and ``signoff run --record`` with
``signoff/abraxas_acq_2_3.toml``, and ended with SIGNOFF PASS (29 passed; not
applicable: frozen, rebuilt, levels, faults, record) in 39 minutes (run 34).
On the same layout ``signoff run --release`` gave SIGNOFF PASS (30 passed),
the power and IR drop were measured at the fast corner, ``make views
check_views`` read each mode at each corner alone, and the kit's extra DRC
rules passed on the 2.3 GDS with no marker in 9,964 s (run 35).
The commits after ``a35ee19`` change documents, records and pictures, gather
code that several flow and check scripts repeated (``444c285``), make CI time
the scan shift mode as well and take the limits as now locked, with 110,000
planned cells (``ca35896``, ``87558b1``), and add a unit test of the lane
error counts (``fd2fc9a``). The layout rebuilds to the same DEF and signs off
again after each (runs 36 and 37).
Release 2.2 is rebuilt in a clean clone of ``8e35cc7`` or ``1e09c55`` with
``signoff/abraxas_acq_2_2.toml`` of that commit.

For release 2.2, in a clean clone of ``8e35cc7`` with an empty build folder
under ``/var/cache``, ``make THREADS=8 signoff`` rebuilt the layout, ran every
own check, the project's equivalence check included, and ``signoff run
--record`` with ``signoff/abraxas_acq_2_2.toml``. It ended with SIGNOFF PASS
(29 passed; not applicable: frozen, rebuilt, levels, faults) in 37 minutes
(run 30). The bench's 12 runs, coverage and mutants passed on the 2.2 RTL, and
21 hand-made mutants of the new terms were run through the bench. On the same
layout ``signoff run --release`` gave SIGNOFF PASS (30 passed; not applicable:
frozen, rebuilt, levels, faults), the power and IR drop were measured at the
fast corner, ``make views check_views`` built the hand-off views and read each
mode at each corner alone, and the kit's extra DRC rules passed on the 2.2
GDS with no marker in 7,938 s (run 31). In a clean clone of ``43755a7``, with
an empty home and build folder, CI passed all 21 steps in 17 minutes, rebuilt
run 30's DEF byte for byte and ran the metal-only stage on the drill's change
on the 2.2 layout (run 31). The commits from ``8e35cc7`` to ``1e09c55`` change
documents, records, pictures and the pending list only.

Release 2.1 is rebuilt in a clean clone of ``8acbc36``, or of ``919f617``,
whose later commits change documents and records, with
``signoff/abraxas_acq_2_1.toml`` of that commit. This took 44 minutes in run
26, and run 29 rebuilt its DEF byte for byte. The metal-only ECO drill
(``make drill``) and the attempt at 2.2 as a metal-only change (``make
metal_eco ECO_NAME=set_boundary`` at ``c13c516``) run on that layout.

Release 2.0 is rebuilt in a clean clone of ``6709a91`` with
``signoff/abraxas_acq_2_0.toml`` of that commit, which took 29 minutes in run
24.

The sources of release 1.1 are folded into ``rtl/``, ``tb/`` and ``tests/``
from release 2.0 on, and its patch flow is gone from main. A clean clone of
``d251cca`` or ``54c43d6`` rebuilds it, in 53 minutes in run 19 and about 45
minutes beside other runs in run 21. Release 1.1 synthesizes to 113,150 cells
(run 19) and draws 127.5 mW. Release 1.0 is rebuilt the same way in a clone of
``3acadd8``.

A clone of 1.1 or 1.0 placed beside the lock of the specification's limits
fails the sign-off's lock item, because the lock now holds the 1.1 testbench
with its 1.1 parts at ``tb/`` and the clone's ``tb/`` is older. Run 21 ended
with SIGNOFF FAIL on that item alone, every other check passing with run 19's
figures, and ``signoff lock`` in a clone of ``3acadd8`` fails on the same
file.

Changes from release 2.2 to 2.3
-------------------------------

Release 2.3 keeps the function of 2.2, its ports, pins, clocks, port budgets,
the outline, the locked limits and the ``ID`` register (version 3). The
bench and the model are those of 2.2 and are held by the lock. It is a new
layout from a changed flow, with two more clock gates in the RTL, so the chip
reads every view again and needs a full mask set.

- Two clock gates save power without a change at the ports: ``u_sum_gate``
  holds the sequencer's end-time sums between firings, and ``u_merge_gate``
  the record's merge buffer between groups, for which the record unit now
  takes ``scan_en`` (specification, Clock gates; design review CG-5 and
  CG-6).
- The functional constraints cut hold into the scan data pins of every
  flip-flop but the spares, since no flip-flop reads that pin while
  ``scan_en`` is low. A chip that times the block flat in the functional
  mode needs the same cut, because the block's scan links are no longer
  padded for functional hold (Test mode and scan). The scan shift mode times
  them.
- The scan chains are ordered after the clock tree, by clock source and
  arrival, so that a shift link captures no later than the flip-flop before
  it launches, to within 0.05 ns. The chain counts and lengths are
  unchanged, and the chain report names the new first and last flip-flops.
- Each SRAM clock pin arrives 0.16 to 0.28 ns ahead of the registers that
  read it, on the tree stage's estimates: the plan's 0.3 ns where the skew
  limit allows it, and 0.4 ns before the latest core register where it does
  not, which held every pin of this layout. The core tree's skew with the SRAM clock pins rose from 0.31 to
  0.52 ns at the slow corner (limit 0.6), while the registers' own spread is
  0.35 ns; the insertion delay is 2.75 ns at most (2.2: 2.79).
- The flow repairs hold to 0.05 ns after the tree and after global routing
  (0.1 ns in 2.2), without extra hold uncertainty on the SRAM clock pins.
- The feeders from the core trunk to the slow clock gates use
  ``sg13g2_buf_8``.

The timing models moved with the new trees; the SRAM clocks' new place shows
in the core clock's minimum period. The figures are the largest of each arc's
table over the ports of the group, read from the slow-corner models of the
2.2 and 2.3 layouts (``make views``, runs 31 and 35) by the same script, so
the 2.2 column can differ from the table under the change from 2.1 by a few
picoseconds:

.. list-table:: Timing model figures, slow corner (ns)
   :header-rows: 1

   * - Ports and arc
     - 2.2
     - 2.3
   * - ``core_clk`` clock tree path, latest
     - 3.057
     - 3.015
   * - ``core_clk`` minimum period
     - 7.727
     - 7.598
   * - ``tx_fire``, ``tx_delay``, clock to output
     - 5.173, 5.152
     - 4.989, 4.947
   * - ``tx_mux_sel``, ``tx_mux_en``, clock to output
     - 5.921, 6.097
     - 5.810, 5.574
   * - ``res_data``, ``res_valid``, ``res_last``, clock to output
     - 5.132, 5.173, 5.026
     - 4.705, 5.114, 4.646
   * - ``tx_trigger`` setup, hold
     - -0.650, 2.212
     - -0.627, 2.068
   * - ``res_ready`` setup, hold
     - 0.458, 2.118
     - 0.710, 2.185
   * - ``lane_data0`` .. ``lane_data3`` setup, hold
     - 2.367, 1.399
     - 2.011, 1.403
   * - ``prdata`` clock to output
     - 3.329
     - 3.306

Every layer below TopVia1 differs from the 2.2 GDS (``make mask_list``,
run 35): Activ, GatPoly, Cont, pSD and NWell, Metal1 to Metal5 and Via1 to
Via4. TopVia1, TopMetal1 and the outline are the same.

The workload draws 85.3 mW at the typical corner (2.2: 93.7), of which the
sum gate saves 2.8 mW, the merge-buffer gate 1.1 mW and the smaller feeders
1.9 mW (run 34, Power by change). Setup slack at the slow corner is +0.336 ns
(2.2: +0.120), and every SRAM read meets setup with +0.339 ns or more; hold
slack is +0.035 ns at the fast corner. The block holds 1,088 hold-repair cells
where 2.2 held 5,921, and 782 scan link buffers where it held 207 (run 34,
Hold-repair cells). The scan chains hold the same 19,684 flip-flops in chains
of 1,084 and 1,085 (core), 832 (lanes) and 91 (pclk). The 2.3 layout holds
2,033 spare cells in 107 groups, none used, and every register lies within
287 um (x plus y) of a spare flip-flop.

Changes from release 2.1 to 2.2
-------------------------------

Release 2.2 changes the averaging-set decision, so that an error costs the
set it hits and not the rest of the slot's pass (design review SR-1b), and the
``ID`` register's version field. Nothing else of the function, ports, pins,
clocks, port budgets, the five-cycle trigger-to-strobe latency or the outline
changes, and the locked limits and the power goal are those of 2.1. Sets of a
slot are laid on set boundaries, the repeat numbers that are multiples of
``avg_count`` or the count that a slot following itself carries into its next
pass. The rule is specified in the interface (Averaging) and was reviewed
before the layout work (design review SB-1 to SB-6), and the model and the
bench's ``slot_mixing`` run check it. A host driver sees:

- After a restart, a break or a lost frame with ``avg_count`` above 1, only
  the frames up to the slot's next set boundary are skipped, and sets resume
  there (interface, Averaging). At a repeat count of 64 and ``avg_count`` 4 a
  lane error in repeat 1 costs one set of 4 frames, where 2.1 lost all 16 sets
  of the pass.
  ``SKIPPED_FRAMES`` and ``BROKEN_SETS`` count as before, and a frame that is
  skipped and then abandoned stays counted.
- The first firing after ``seq_run`` is set is a set boundary on any slot and
  counts as two firings for its frame, which therefore never continues a set
  from before the stop and is not taken into ``FIRE_LATENCY``.
- A write of ``avg_count`` takes effect for the boundaries at the next
  boundary. Written while the sequencer runs, within a frame's latency of a
  boundary's firing, it can leave the rest of that pass's sets off the
  boundaries, so a driver writes it while the sequencer is stopped.
- ``ID`` bits [7:0] read 3. A driver that follows the 2.1 rule can tell the
  blocks apart there. The old rule is not selectable.

The change did not fit the spare cells of the 2.1 layout (runs 29 and 30): it
needs about 160 gates and 9 flip-flops next to the deskew's tag registers,
where eight spare groups lie within 500 um. Run 29 put it on the rebuilt 2.1
layout, whose start DEF equals run 26's, and placed on the nearest 32 groups
it missed setup by 21 ns. The patches of that attempt stay at commit
``c13c516``, and what it added to the metal-only stage stays in the flow.
Release 2.2 is therefore a new synthesis, placement, clock tree and route of
the changed RTL with the 2.1 flow, spares included, in the same outline with
the same pins. Every mask changes, and the chip reads every view again. The
layer-by-layer comparison of the two GDS files (``make mask_list``, KLayout)
finds these layers different:

.. list-table:: Layers that differ between the 2.1 and 2.2 GDS (polygons of the merged XOR)
   :header-rows: 1

   * - Layers
     - Differing polygons
   * - Activ, GatPoly, Cont
     - 764,851; 884,317; 6,626,682
   * - pSD, NWell
     - 40,642; 40,299
   * - Metal1 (drawing, pin), Metal2, Metal3, Metal4, Metal5
     - 1,206,675 and 763,148; 725,480; 415,720; 122,106; 39,557
   * - Via1, Via2, Via3, Via4
     - 788,780; 795,475; 174,315; 86,904
   * - Recog.diode
     - 2

TopVia1, TopMetal1 and the block's outline are the same in both. The mask
list's rule that no layer below Metal1 may differ therefore fails, as it must
for a new layout.

The timing models moved with the new placement and trees. The figures are the
largest of each arc's table over the ports of the group, from the models of
the two releases (``make views``, runs 28 and 31):

.. list-table:: Timing model figures, slow corner (ns)
   :header-rows: 1

   * - Ports and arc
     - 2.1
     - 2.2
   * - ``core_clk`` clock tree path, latest
     - 3.014
     - 3.057
   * - ``core_clk`` minimum period
     - 7.635
     - 7.727
   * - ``tx_fire``, ``tx_delay``, clock to output
     - 4.945, 4.993
     - 5.173, 5.152
   * - ``tx_mux_sel``, ``tx_mux_en``, clock to output
     - 6.077, 5.606
     - 5.921, 6.097
   * - ``res_data``, ``res_valid``, ``res_last``, clock to output
     - 4.876, 5.187, 4.900
     - 5.132, 5.173, 5.026
   * - ``tx_trigger`` setup, hold
     - -0.714, 2.186
     - -0.650, 2.241
   * - ``res_ready`` setup, hold
     - 0.326, 2.220
     - 0.458, 2.118
   * - ``lane_data0`` .. ``lane_data3`` setup, hold
     - 2.140, 1.406
     - 2.371, 1.442
   * - lane clocks' minimum period
     - 6.185 to 7.071
     - 6.710 to 7.126
   * - ``prdata`` clock to output
     - 3.374
     - 3.329

Every port stays inside its budget at both corners (sign-off's slack and port
checks, run 30). The core tree's mean insertion is 2.605 ns at the slow corner
and 1.188 ns at the fast one (2.1: 2.590 and 1.187), which the pulser and DMA
neighbors balance to. The scan chains hold 19,684 flip-flops, nine more than
2.1, in chains of at most 1,085. The workload draws 93.7 mW at the typical
corner and 114.9 mW at the fast one (2.1: 92.1 and 112.9).

The 2.2 layout holds 1,995 spare cells in 105 groups of the same make-up as
in 2.1, none of them used, since the groups follow the placed cell area. Every
register lies within 264 um (x plus y) of a spare flip-flop (run 30).

.. figure:: images/layout_spares.png
   :width: 100%

   The 2.2 layout with a circle round each spare group (``make
   spare_picture``, run 30).

Changes from release 2.0 to 2.1
-------------------------------

Release 2.1 has the function, ports, pins, registers, clocks and timing
budgets of release 2.0, and the same outline. It is a new placement, clock
tree and route of the same netlist with 109 groups of spare cells among the
logic (specification, Spare cells), so the chip reads every view again.

.. list-table:: What the spares cost (sign-off, runs 24 and 26)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - spare cells
     - none
     - 2,071 in 109 groups, 218 of them flip-flops, 33,621 um2
   * - utilization
     - 60.2%
     - 60.8%
   * - setup slack, slow corner
     - +0.150 ns
     - +0.207 ns
   * - hold slack, fast corner
     - +0.054 ns
     - +0.051 ns
   * - workload power, typical corner
     - 91.11 mW
     - 92.09 mW

A group holds an inverter and a buffer of two drives each, a NAND, a NOR, an
AOI, an OAI, an XOR, a multiplexer, a delay cell, a flip-flop with reset, a
scan flip-flop with reset, a clock gate and its own tie cells. The groups
follow the placed logic, one or more to each 300 um tile that holds any: 7 in
the west strip, 15 to 20 in each lane band, 13 by the sequencer, 4 by the
record and 10 in the south-east by the register file, bridge and gain fetch.
Every register lies within 273 um (x plus y) of a spare flip-flop. Their
inputs are tied, their outputs open and their clocks tied low, so they draw
no switching power and add nothing to the clock trees.

A metal-only change of the block (specification, Spare cells) joins spare
cells to the logic and reroutes the changed nets on Metal1 to Metal5 and
Via1 to Via4. It leaves every cell, filler and tap where it is, so the masks
of the wells, active areas, gate poly, implants and contacts are unchanged,
and so are TopVia1 and TopMetal1, which carry the block's supply straps, and
the chip's TopVia2 and TopMetal2. The block's pins, outline and ports stay as
they are, and so does its LEF. Its timing models and SPEF change with the
rerouted nets and must be read again, and a change that adds a clock sink
moves that clock's figures slightly. The drill of run 27 changed 25 nets and
moved the ``pclk`` insertion by 4 ps.

The timing models moved with the new placement and trees. The figures below
are the largest of each arc's table over the ports of the group, from the
models of the two releases (``make views``, runs 25 and 28):

.. list-table:: Timing model figures, slow corner (ns)
   :header-rows: 1

   * - Ports and arc
     - 2.0
     - 2.1
   * - ``core_clk`` clock tree path, latest
     - 2.985
     - 3.014
   * - ``tx_fire``, ``tx_delay``, clock to output
     - 5.116, 5.165
     - 4.945, 4.993
   * - ``tx_mux_sel``, ``tx_mux_en``, clock to output
     - 5.924, 5.630
     - 6.077, 5.606
   * - ``res_data``, ``res_valid``, ``res_last``, clock to output
     - 5.076, 5.044, 4.941
     - 4.876, 5.187, 4.900
   * - ``tx_trigger`` setup, hold
     - -0.787, 2.231
     - -0.714, 2.186
   * - ``res_ready`` setup, hold
     - 0.837, 2.063
     - 0.326, 2.220
   * - ``lane_data0`` .. ``lane_data3`` setup, hold
     - 2.277, 1.454
     - 2.140, 1.406
   * - lane clocks' minimum period
     - 6.156 to 6.924
     - 6.185 to 7.071
   * - ``prdata`` clock to output
     - 3.387
     - 3.374

Every port stays inside its budget at both corners (sign-off's slack and port
checks, run 26). The core tree's mean insertion is 2.590 ns at the slow corner
and 1.187 ns at the fast one (2.0: 2.558 and 1.173), which the pulser and DMA
neighbors balance to. The scan chains are those of 2.0 in length and count.

Changes from release 1.1 to 2.0
-------------------------------

Release 2.0 has the function, ports, pins, registers and timing budgets of
release 1.1, and the ``ID`` register still reads version 2. Registers that
hold their value in most cycles now sit behind clock gates: the sequencer's
end times, the lane buffers' words, the coefficient copies, the register
file's coefficients and settings, and the compression slices' trackers
(specification, Clock gates). It is a new synthesis, placement, clock tree and
route in the same outline, so the chip reads every view again.

.. list-table:: Workload power at the typical corner (sign-off)
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 2.0 (mW)
   * - flip-flops
     - 72.70
     - 44.11
   * - clock network
     - 38.05
     - 30.55
   * - other logic
     - 13.19
     - 12.93
   * - memories
     - 3.52
     - 3.52
   * - total
     - 127.45
     - 91.11

By unit, the sequencer's registers went from 25.3 to 7.1 mW, the compression
slices' from 6.3 to 1.7 mW, the lane buffers' from 6.4 to 4.6 mW and the
register file's from 2.5 to 1.1 mW; the filter lanes (21.7 mW) are the
largest part left (runs 21 and 22).

.. list-table:: Clock latencies, release 1.1 and 2.0 (ns)
   :header-rows: 1

   * - Clock and corner
     - Mean insertion, 1.1
     - Mean insertion, 2.0
     - Latest, 2.0
     - Skew, 2.0
   * - ``core_clk``, slow
     - 2.341
     - 2.558
     - 2.715
     - 0.279
   * - ``core_clk``, fast
     - 1.079
     - 1.173
     - 1.272
     - 0.201
   * - lane clocks, slow
     - 1.184 to 1.329
     - 1.288 to 1.512
     - 1.338 to 1.561
     - 0.105 to 0.207
   * - lane clocks, fast
     - 0.534 to 0.607
     - 0.571 to 0.670
     - 0.593 to 0.698
     - 0.046 to 0.091
   * - ``pclk``, slow
     - 1.005
     - 0.956
     - 0.961
     - 0.010

The pulser and DMA neighbors balance their trees to the new mean insertion of
the core tree, about 0.22 ns (slow) and 0.09 ns (fast) later than in 1.1. The
memory clock pins arrive 0.048 ns (slow) and 0.012 ns (fast) before the core
registers' mean. The lane trees grew by about 0.1 to 0.2 ns behind the word
gates, and the lane data window at the pins (2 to 10 ns) is unchanged. The
scan chains hold 19,675 flip-flops, one more in the core domain (the register
file's coefficient load register), with the same chain lengths of at most
1,084.

The timing models moved with the later core tree and the gated lane words.
The figures below are the largest of each arc's table over the ports of the
group, from the models of the two releases (``make views``):

.. list-table:: Timing model figures that moved, slow corner (ns)
   :header-rows: 1

   * - Ports and arc
     - 1.1
     - 2.0
   * - ``core_clk`` clock tree path, latest
     - 2.748
     - 2.985
   * - ``tx_fire``, ``tx_delay``, clock to output
     - 4.785, 4.836
     - 5.116, 5.165
   * - ``tx_mux_sel``, ``tx_mux_en``, clock to output
     - 5.647, 5.594
     - 5.924, 5.630
   * - ``res_data``, ``res_valid``, ``res_last``, clock to output
     - 4.806, 4.962, 4.715
     - 5.076, 5.044, 4.941
   * - ``tx_trigger`` setup, hold
     - -0.480, 1.912
     - -0.787, 2.231
   * - ``res_ready`` setup, hold
     - 0.819, 1.915
     - 0.837, 2.063
   * - ``lane_data0`` .. ``lane_data3`` hold
     - 0.910 to 1.224
     - 1.128 to 1.454
   * - ``lane_data0`` .. ``lane_data3`` setup
     - 2.086 to 2.916
     - 1.420 to 2.277
   * - lane clocks' minimum period
     - 8.579 to 9.492
     - 6.156 to 6.924
   * - ``prdata`` clock to output
     - 4.043
     - 3.387

Every port stays inside its budget at both corners (sign-off's slack and
port checks, run 24). At the fast corner the same arcs moved by half as much
or less.

The chip must now also provide the block's supply straps on TopMetal2 as the
Power section gives, since the block's IR drop is measured from their
crossings with its TopMetal1 straps.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 fixes two data faults of release 1.0. After a lane reset, 1.0
armed a lane's overflow check only once the lane had held fewer than 16 words,
so a lane left unread while the core rebased it could overwrite its storage
without reporting an overflow (design review TB-1). In 1.1 the core holds the
lane's release pointer at 0 while the lane is in reset, and the check arms
three lane cycles after the lane leaves reset. The overflow rule of the
interface (Lane errors) now holds from the eighth lane clock edge after
``lane_rst_nN`` or ``core_rst_n`` rises. A host write to the firing-table slot
whose arming waited for the hold-offs was not seen in 1.0, and the slot was
armed with its old contents (TB-2). In 1.1 such a write makes the sequencer
read the slot again, and each word written is fired from the first arming
after its write completes (interface, Access outcomes). Nothing else at the
ports changes, and the ``ID`` register still reads version 2.

The change was made on the released database. The ports, pins, outline,
placement and clock tree are those of 1.0, as the sign-off's frozen check
shows. 68 register inputs took new logic cones: the full check, the release
pointer and its Gray code in each of the four lane buffers, and the slot's
valid flag, the table address, enables and write, and the host handshake in
the sequencer. 293 cells were added and 258 cells of the old cones removed.
No flop was added or removed, so the scan chains and their lengths are
unchanged. The ECO stage, which repaired the fanout that the new cones added
to three nets, sized up one repair buffer and moved it by one site, and sized
down one gate of the record unit in place. No other cell of 1.0 was moved or
resized. The patch routed 467 nets again, and the router moved the wires of
767 nets in all.

.. list-table:: Views and what the chip reads again
   :header-rows: 1

   * - View
     - Release 1.1 against 1.0
   * - abstract (LEF), shift constraints
     - the same files
   * - func constraints
     - one line differs, the register that the core-clock port budgets count
       from, chosen again as the one nearest the tree's mean arrival
   * - layout (GDS), netlist, parasitics
     - changed in the lane buffers, read again
   * - timing models
     - port arcs within 0.4 ps of 1.0's, the lane clocks' minimum period
       0.03 to 0.09 ns shorter, read again
   * - clock and Gray pointer reports
     - core and lane clocks as in 1.0 within 1 ps; the release pointers'
       wires were routed again, and their Gray spread and delay moved by up
       to 0.02 and 0.05 ns (0.023 and 0.393 ns at most, under the write
       pointers' 0.072 and 0.411 ns)

The chip reads the GDS, netlist, parasitics, timing models and func
constraints of 1.1 again. The clock latencies that the neighbors balance to,
in Clocks below, are unchanged.

Ports
-----

The table gives each group's edge and the neighbor's share of the cycle. For a
core-clock input the share is the time after the clock edge at which the value
reaches the port. For a core-clock output it is the time the neighbor needs
from the port to its own register. Core-clock shares count from the mean clock
arrival at the block's registers, which the neighbors match with their own
trees. Lane shares count from the lane clock at the port. Every port is timed
with an ``sg13g2_buf_4`` driving it and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Clock
     - Neighbor's share
   * - west
     - ``lane_clk0`` .. ``lane_clk3``, ``lane_rst_n0`` .. ``lane_rst_n3``,
       ``lane_data0`` .. ``lane_data3``
     - 108
     - Metal3
     - own lane clock
     - data valid 2 ns min and 10 ns max after the lane clock at the port
   * - north
     - ``tx_trigger``, ``tx_fire``, ``tx_delay``, ``tx_mux_sel``,
       ``tx_mux_en``, ``tx_armed``
     - 178
     - Metal2
     - core_clk
     - 3.5 ns in and out
   * - east
     - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - 35
     - Metal3
     - core_clk
     - 4.3 ns in and out
   * - south
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 86
     - Metal2
     - pclk
     - 8 ns in and out
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 44
     - Metal2
     - test clock on ``core_clk`` in scan shift
     - ``scan_in`` and ``scan_out`` 10 ns in and out on the test clock.
       ``test_mode`` and ``scan_en`` are static.

In scan shift the tester drives and strobes every other port with the same
10 ns budget as the scan ports.

Pins on the west and east edges are Metal3, those on the north and south
edges Metal2, each on the routing grid at the die's edge. The block's LEF gives
every pin's place. Each lane's pins lie on the west edge within the height of
that lane's band,
lane 0 northmost. The transmit pins lie on the north edge between the two
firing-table memories, the result pins on the east edge beside the result
memory, the APB pins on the south edge at the east end, and the clock and test
pins on the south edge at the west end, ``core_clk`` among them.

Every output comes from a register, except that ``tx_fire``, ``tx_mux_en``,
``res_valid``, ``irq`` and ``scan_out`` pass a gate with ``test_mode`` after it.
``irq`` is registered in the pclk domain.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion delay, slow corner
     - Skew
   * - ``core_clk``
     - 128 MHz in functional operation, 25 MHz test clock in scan shift
     - at most 3.0 ns, target 2.6 ns
     - at most 0.6 ns, memory clock pins included
   * - ``lane_clk0`` .. ``lane_clk3``
     - 40 MHz, within 200 ppm of each other, asynchronous to core_clk
     - at most 2.7 ns, target 1.2 ns
     - at most 0.5 ns
   * - ``pclk``
     - 50 MHz, asynchronous
     - local tree
     -

The pulser and DMA neighbors time their core-clock interfaces against the
block's core tree latency. They balance their own trees to the mean insertion
delay of the block's core tree at each corner. The release 2.0 layout's clock
report (run 24) gives, from the clock port to the registers' clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``core_clk``
     - slow
     - 2.558
     - 2.715
     - 0.279
   * - ``core_clk``
     - fast
     - 1.173
     - 1.272
     - 0.201
   * - ``lane_clk0`` .. ``lane_clk3``
     - slow
     - 1.288 to 1.512
     - 1.338 to 1.561
     - 0.105 to 0.207
   * - ``lane_clk0`` .. ``lane_clk3``
     - fast
     - 0.571 to 0.670
     - 0.593 to 0.698
     - 0.046 to 0.091
   * - ``pclk``
     - slow
     - 0.956
     - 0.961
     - 0.010
   * - ``pclk``
     - fast
     - 0.419
     - 0.423
     - 0.012

The memory clock pins arrive 0.048 ns (slow) and 0.012 ns (fast) before the
core registers' mean, inside the block's skew. The hand-off view
``abraxas_acq_clocks.rpt`` holds the same report for both modes.

The lane clocks come from the deserializer neighbor with the lane data, and the
lane timing is referenced to each lane clock at its port, so the lane trees'
latency does not enter the neighbor's budget. The neighbor must hold each
``lane_dataN`` valid from 2 ns to 10 ns after the rising edge of
``lane_clkN`` at the block's pins, at both corners. The block's capture
registers see that edge 1.3 to 1.6 ns later at the slow corner and 0.57 to
0.70 ns later at the fast corner, which the block's own budgets already hold. In scan shift the block ignores
``lane_clkN`` and ``pclk``, and the test clock on ``core_clk`` drives every
chain.

Resets
------

Every reset is active low, may assert at any time without a clock, and is
released through a synchronizer inside the block. The resets may assert and
release in any order and may overlap. The minimum length of each is given in
the Resets table of the Abraxas-ACQ interface and derived in the
Abraxas-ACQ specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Notes for the chip
   * - ``core_rst_n``
     - core_clk
     - Also resets the write side of every lane buffer. A record in transfer
       ends without ``res_last``. The memories keep their contents. During
       scan shift it is the reset of every domain and must be held inactive.
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - lane_clkN
     - May be asserted while the recovered clock is not yet stable. The block
       realigns all lanes after it. Ignored while ``test_mode`` is 1.
   * - ``presetn``
     - pclk
     - An access in progress is lost on the APB side. Ignored while
       ``test_mode`` is 1.

Each reset must be held low at least as long as the table gives, alone or
with the others. No order is required, and a reset may be asserted while its
clock is stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 100 ns (4 lane clock cycles)
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - 100 ns (4 lane clock cycles)
   * - ``presetn``
     - 100 ns (5 pclk cycles)

While the core is in reset the block refuses every APB access with
``pslverr``, offers no result word and arms no slot. After ``core_rst_n`` the
host waits the front end's latency plus 64 core cycles before it sets
``acq_run`` (Front end and host).

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in functional operation and both 1 in scan
shift, with the 25 MHz test clock on ``core_clk``. While ``test_mode`` is 1
the block holds ``tx_fire``, ``tx_mux_en``, ``res_valid`` and ``irq`` at 0 and
ignores ``res_ready``, so shifting never fires a pulser or offers a word to the
DMA neighbor. ``scan_out`` is 0 in functional operation.

There are 20 chains of 19,684 flip-flops in all: ``scan_in[0]`` to
``scan_in[14]`` and the matching outputs hold the core domain in chains of
1,084 or 1,085, chains 15 to 18 hold lanes 0 to 3 with 832 each, and chain 19
the pclk domain with 91. At the 25 MHz shift rate one load of the longest chain
takes 1,085 cycles, 43.4 us. The chains are ordered after the clock tree. The
chain report of the layout (``scan_chains.txt``) gives each chain's domain,
length and first and last flip-flop in that order, the routed netlist gives
the links, and ``make scan_sim`` shifts every chain of the routed netlist.

The block's functional constraints cut hold into the scan data pin of every
flip-flop but the spares, since ``scan_en`` is 0 in operation. A chip that
times the block flat in the functional mode needs the same cut, or it will
see the scan links fail hold by up to about 0.1 ns at the fast corner; the
scan shift mode times them and meets them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
memories' array supply is joined to ``VDD`` inside the block. The supply pins
are upright TopMetal1 straps across the block, which the chip connects from its
own grid on TopMetal2. The block has no shape on TopMetal2, so the chip's
TopMetal2 straps and rings over it keep the kit's TM2.bR spacing (5 um between
lines where one is wider than 5 um and they run side by side for over 50 um)
on their own.

Chip supply straps
~~~~~~~~~~~~~~~~~~

The chip feeds the block from its own TopMetal2 straps, which run east to west
across the whole block. A TopVia2 array joins each strap to every TopMetal1
strap of the same net that it crosses, so each TopMetal1 strap is fed every
100 um along its length. The block's static IR drop is measured from these
crossings, and the chip must provide the straps below.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - layer and direction
     - TopMetal2, horizontal, over the full width of the block
   * - width
     - 10 um
   * - pitch
     - 100 um between straps of one net, so that VDD and VSS alternate every
       50 um
   * - position
     - VDD centred at y = 50 + 100k um and VSS at y = 100 + 100k um above the
       block's origin (the lower left corner of its outline)
   * - vias
     - a TopVia2 array at every crossing with a TopMetal1 strap of the same
       net, filling the 4 x 10 um crossing (2 x 5 cuts)

Over the block this gives 21 VDD straps (y = 50 to 2,050 um) and 20 VSS
straps (y = 100 to 2,000 um) that cross its TopMetal1 straps, with 1,302 VDD
and 1,240 VSS crossings. Neighbouring straps are 40 um apart, well over the
5 um that TM2.bR asks beside a line wider than 5 um. The straps cover 20% of
the block's area on TopMetal2, so the chip's fill must make up the kit's
minimum TopMetal2 density.

The block draws about 77 mA on each rail (92 mW at 1.2 V on the workload run),
and about 86 mA at the fast corner (113 mW at 1.32 V).
A TopMetal1 strap (4 um, 5.25 mohm per um) drops only a few microvolts between
two feed rows 100 um apart, so the block's drop rests on its lower layers and
via stacks, and the pitch is set by the chip's own drop along its straps. A
10 um TopMetal2 strap fed from both ends of the block drops about 0.2% across
it (an estimate, not measured), twice that at a 200 um
pitch. Each crossing carries under 0.2 mA, far below the limit of its ten
TopVia2 cuts.

The block's static IR drop is at most 3% per rail, measured by sign-off from
these crossings (``signoff/abraxas_acq.sources.toml``, written by
``make power_sources`` from the routed DEF and held to it by ``make
check_power_sources``) at the typical corner with the activity of the bench's
workload run. Release 2.1 gives 0.06% (0.72 mV) on VDD and 0.07% (0.84 mV)
on VSS (run 26). At the fast corner, where the workload draws the most power,
it gives 0.059% (0.78 mV) and 0.070% (0.92 mV) (run 28); at the slow corner
the workload draws less. The chip's drop down to the crossings adds to it and
needs its own share of the chip's limit. No supply segment of the block is over
the kit's DC current density limit (``make check_current_density``, worst
ratio 0.40, in the Metal1 supply pin of a cell near (1,495, 1,077) um,
run 26).

Fill, density and models
------------------------

The rows hold fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) between the
standard cells, and no decap cells. No metal, Activ or GatPoly fill is drawn,
and the kit's density rules have not been run on the block: the chip fills
over the block and checks density on the whole die. The kit's main DRC rules
and LVS pass on the block's GDS, and its extra rules, run once on the release
GDS, found no marker (run 17 for release 1.0, run 25 for 2.0, run 28 for 2.1,
run 31 for 2.2 and run 35 for 2.3).

The twelve SRAMs are the kit's macros, taken as black boxes: their LEF
abstracts and Liberty views at the slow, typical and fast corners, with the
fast views characterized at -55 C rather than -40 C. No figure rests on a
typical-only view. The block's own timing models are abstracts of the routed
block in functional mode, and its parasitics come from the flow's nominal
extraction rules (Hand-off views).

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``abraxas_acq.gds``
     - merged layout with the kit's cells and memories
   * - abstract
     - ``abraxas_acq.lef``
     - outline, signal pins on Metal2 and Metal3, TopMetal1 supply pins, and
       obstructions over the whole block on Metal1 to Metal5 and TopMetal1
   * - timing
     - ``abraxas_acq_slow.lib``, ``abraxas_acq_fast.lib``
     - the block at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C), functional mode
   * - netlist
     - ``abraxas_acq.v``
     - routed netlist with the scan chains stitched, without fill, decap,
       tap or antenna cells
   * - parasitics
     - ``abraxas_acq_slow.spef``, ``abraxas_acq_fast.spef``
     - the routed wires of the netlist's nets
   * - constraints
     - ``abraxas_acq_func.sdc``, ``abraxas_acq_shift.sdc``
     - the block's constraints by mode, for the netlist with its parasitics
   * - reports
     - ``abraxas_acq_clocks.rpt``, ``abraxas_acq_gray.rpt``
     - insertion delay and skew of each clock in both modes, and the Gray
       pointer spread and delay, at both corners with their limits

The memories' fast views are characterized at -55 C rather than -40 C. The
fast corner uses them as they are.

The constraints name no file and are read in a timer session with the netlist,
the kit's cell and memory Liberty and the parasitics of one corner. Each port
budget counts from the clock pin of one named register, the one nearest the
mean arrival of its clock on the routed tree at both corners, and the clocks
are propagated. ``make check_views`` reads them so, mode by mode and corner by
corner, and fails on a warning, an unconstrained endpoint or a worst slack
more than 3 ps from the routed database's.

The parasitics are extracted with the flow's rules, which hold one process
corner, so the two files hold the same extraction. The sign-off extracts its
own at each corner, slow with the maximum and fast with the minimum
resistance and capacitance.

The timing models are written with the port drivers left out and one corner
loaded at a time, and they cover functional mode only. Their setup and hold
checks carry the block's 5% derates. Their clock-to-output arcs do not, and
take the chip's cell derates as any other cell does, so the chip must time
them with ``set_timing_derate -cell_delay`` at 0.95 early and 1.05 late, and
without a ``-cell_check`` derate on the block. The models hold no path
exception: the resets, which the block bounds by a 5 ns maximum delay, appear
as setup arcs to each clock that they reach. ``make check_models`` compares
the models with the netlist and parasitics at the lane, result, transmit and
APB ports.

An input pin of a model holds the block's net from the port to its first cell
as one capacitor, and that wire's delay as for a step. With a driven input the
model's setup can therefore read slightly short and its hold slightly long
(``res_ready`` at the fast corner, 0.5 ps and 0.8 ps).

Result stream
-------------

The DMA neighbor takes a word at every rising edge of core_clk at which
``res_valid`` and ``res_ready`` are both 1, and can take one word per cycle,
which is 512 MB/s at 128 MHz. Records follow the Result records section of the
interface. A record must on average fit into ``avg_count`` frame periods of
819 cycles, so the neighbor has to sustain the following average load.

.. list-table::
   :header-rows: 1

   * - Decimation
     - Record (words)
     - Smallest ``avg_count``
     - Average load at that ``avg_count`` (words per cycle)
     - MB/s at 128 MHz
   * - 1
     - 1,060
     - 2
     - 0.65
     - 331
   * - 2
     - 548
     - 1
     - 0.67
     - 343
   * - 4
     - 292
     - 1
     - 0.36
     - 183
   * - 8
     - 164
     - 1
     - 0.20
     - 103

A larger ``avg_count`` divides the load. The bench's workload setting
(``avg_count`` 4, decimation 4, with the front end's idle word between frames)
is 292 words in 4 x 822.4 cycles, 0.089 words per cycle or 45 MB/s.

The result memory holds 512 words, so the neighbor may hold ``res_ready`` low
for as long as that absorbs. A longer stall holds compression without losing a
word, and sets that complete meanwhile are dropped and counted in
``dropped_sets``. A record cut short by ``core_rst_n`` ends without
``res_last``, and the neighbor finds the next record by its header.

Front end and host
------------------

The block relates every frame to the firing that it answers by time alone, as
the Frames and firings section of the interface gives. The front end, or the
neighbor that starts its acquisition, must therefore answer each firing with
exactly one frame, also a firing of a slot with no pulser enabled, and send no
frame for a dropped trigger. A firing shows at the ports as ``tx_armed``
falling two edges after a trigger. The host sets ``rx_window`` to at least the
front end's latency to the marker on the last lane plus 57 cycles, and to at
least the time the echo needs through the multiplexer. Front end timing in the
interface derives both. After ``core_rst_n`` the host waits that latency plus
64 cycles before it sets ``acq_run``. ``FIRE_LATENCY`` shows the smallest and
largest latency seen in the run, so the host can check the front end against
its ``rx_window``. Frames that the front end sends while the sequencer is
stopped are averaged as frames without firing.

Version 2 of the block (``ID`` bits [7:0]) puts the slot of the set's frames in
header word 3, bits [26:18], with bit 27 set when the frames answer firings.
Both fields read 0 in version 1. The record's length and word order are
unchanged, and bits [31:28] stay 0. Version 2 also adds ``SKIPPED_FRAMES``,
``BROKEN_SETS``, ``FIRE_LATENCY`` and ``STATUS`` bit 15 with its enable. A set
holds the frames of one slot only, so each pass through a slot gives
r / ``avg_count`` records, and repeat counts are chosen as multiples of
``avg_count`` unless one slot is fired on its own in a loop. With
``avg_count`` above 1, a lane error or a lost frame leaves the frames up to
the slot's next set boundary without records in version 3 (release 2.2), and
the rest of the slot's pass in version 2, and the slot fields of the records
show which slot lost them. The header carries no frame, skip or break count, so the host
reads these per run from the registers.

A lane error counts in ``restarts``. A frame that the front end leaves out
makes the next frame see two firings: with ``avg_count`` above 1 it breaks the
set in progress (``BROKEN_SETS``) or is skipped (``SKIPPED_FRAMES``). With
``avg_count`` 1 it begins a set of its own and no counter moves, so a lost
frame then shows only as ``RECORDS`` and ``DROPPED_SETS`` together falling
short of ``FIRINGS``. The block has no counter of frames that saw two or more
firings.

Open items
----------

These items of release 2.3 are open:

- Release 2.3, like 2.2, is a new layout, so the chip needs a full mask set.
- The SRAM clocks come 0.16 to 0.28 ns before their read registers, on the
  tree stage's estimates, short of the plan's 0.2 to 0.4 ns for some: the
  skew limit of 0.6 ns, with the registers' own spread of 0.35 ns, holds them
  there (specification, Macro read). The reads meet setup with +0.339 ns.
- 506 hold-repair cells stay on the SRAM inputs, 301 of them needed in both
  modes: the two-port macro's input hold time (about 0.3 ns at the fast
  corner) exceeds what a flip-flop's clock-to-output and the early macro clock
  give (run 34). 510 cells on data pins are what the margins of 0.05 ns put
  in where zero slack would not need them.
- The chain order by clock source lengthens the chains: 782 scan link
  buffers against 207 in 2.2.
- Sign-off leaves the cut of hold into the scan data pins (and the three cuts
  of the shift mode) for the project to prove. The specification (Test mode
  and scan) gives the proof: the floorplan check's ``scan_enable`` item on the
  routed design and the equivalence check with ``scan_en`` at 0. The
  metal-only stage does not run that check on its patched layout; spare
  flip-flops keep their hold check for that reason.
- ``CORE_TRUNK=0`` no longer builds: the macro clock placement uses the
  trunk's site finder.
- ``make check_models`` misses on 3 of its 40 comparisons on the 2.3 layout
  (2.2: 1, 2.1: 2), all at the fast corner with the inputs driven by
  ``sg13g2_buf_4``: ``lane_data0`` and ``lane_data3`` setup by 1.3 ps, 0.5
  and 0.1 ps beyond what 2% allows, and ``res_ready`` setup by 0.4 ps on a
  figure of -0.018 ns. The model holds a port's net as one capacitor and its
  wire's delay as for a step, and no option of the model writer changes
  either (runs 17, 25, 28, 31 and 35).
- Four mutants survive (specification, Mutants that no run catches): bit 14 of
  the not-ready count, the skipped-frame saturation, and two registers without
  reset whose difference no port can show (``break_event_q`` and the filter
  lane's ``line_valid_q``). A fifth, lane 0's clock multiplexer select, is
  caught only by the extra testbench, which a release does not count. Three
  hand-made mutants of the new terms are equal at the ports (the reset values
  of ``fresh_q`` and ``grid_count_q``, and ``fire_first`` in the slot term).
- The bench fails a run rather than model an ``avg_count`` write that lands
  near a boundary's firing or a frame start, or a firing while a write that
  sets ``seq_run`` is on its way. The outcome of review finding SB-6 (a set
  ending past a slot's last repeat) is not reached. One part catches its
  mutant only while the frame start stays within a cycle of where it is now.
- The bench takes 68 s in Verilator (2.2: 51 s), over the 40 s after which
  sign-off notes that gate-level simulation and mutants run slower.
- The density rules were not run and no metal fill is drawn, because the chip
  fills over the block (Fill, density and models). The chip's own drop along
  its straps is an estimate, and the IR drop was measured at the typical and
  fast corners, not at the slow one, which draws the least power.
- The metal-only ECO stage proves unsettled endpoints with a SAT sweep, puts a
  change in where the cones first differ, balances the kinds and buffers far
  or full nets. It does not yet stitch a new register into a scan chain,
  repair hold with a spare delay cell or build a synchronizer for a new
  crossing, and the floorplan check fails a layout with a used plain spare
  flip-flop. The drill still puts its register on a plain spare flip-flop, and
  its sign-off (run 27) left out the function group.
- The densest filter-lane tile keeps one spare group, since its cells grew
  after global placement, where the groups are counted (specification, Spare
  cells, Placement; design review SP-7).
