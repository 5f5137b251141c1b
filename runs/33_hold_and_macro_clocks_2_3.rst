Hold repair, chain order and macro clocks for release 2.3
==========================================================

Release 2.2 carried 5,921 hold-repair cells, and 4,293 of them ended on scan
data pins (run 32). Its macro clock pins came 0.028 ns early on average, some
late, and the worst macro read met setup by +0.120 ns (run 30). This run
records the development layouts that led to the 2.3 flow, each a full layout
to GDS at ``THREADS=8`` in a clone of main with the changes named, in a build
folder of its own under ``/var/cache``. A layout took about four minutes.

Hold margin by stage
--------------------

On the routed 2.2 layout (the working folder's build of ``8e35cc7``, with run
30's DEF), hold slack at the fast corner in the functional mode was timed
twice on the same netlist, once on wires estimated from the placement and once
on the extracted wires, for the 29,919 ends within 0.4 ns of failing. The
estimate minus the extraction:

.. list-table::
   :header-rows: 1

   * - Share of ends
     - 50%
     - 90%
     - 99%
     - 99.9%
     - all
   * - loss (ns)
     - 0.00
     - 0.01
     - 0.05
     - 0.11
     - 0.19

The session printed slack to 10 ps. After global routing the 2.2 flow had
repaired every end to +0.10 ns, and the worst end read -0.001 ns on the
extracted wires before the ECO. The margin of both stages went from 0.1 to
0.05 ns, the 99th percentile; the ECO stage mends what is left, to its floor
of 0.03 ns. On every development layout below, the worst functional hold on
the extracted wires before the ECO was +0.034 to +0.044 ns, so the ECO made no
functional hold repair.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 12

   * - Layout
     - Change
     - Hold cells
     - On scan data
     - ECO, shift
     - Link buffers
   * - 2.2
     - run 30
     - 5,921
     - 4,293
     - 42 ends
     - 207
   * - a
     - scan data hold cut in func; chains in bands of 0.15 ns of slow-corner
       arrival; macro clocks by measured arrival; margins 0.05 ns; feeders on
       ``sg13g2_buf_8``
     - 2,131
     - 668
     - 694 cells
     - 276
   * - b
     - bands of 0.05 ns of early arrival at the fast corner; spares kept out
       of the cut
     - 1,872
     - 485
     - 511
     - 335
   * - c
     - bands inside each clock source, sources by mean arrival
     - 1,365
     - 14
     - 65
     - 1,018
   * - d
     - sources taken nearest first among those within a band of the latest
     - 1,489
     - 29
     - 55
     - 784
   * - e
     - RTL with the sum and merge-buffer gates (``27b9056``); macro clock
       search over nets tried, with delay cells
     - 1,035
     - 30
     - 35
     - 757
   * - f
     - macro clock floor 0.4 ns before the latest register (0.5 before)
     - 1,041
     - 
     - 
     - 
   * - g
     - scan link buffers kept from resizing; the flow of run 34
     - 1,088
     - 13
     - 
     - 782

The hold cells are counted by ``make hold_cells`` on each routed design.
"Link buffers" are the scan link buffers that the stitch and the chain order
put on links longer than 100 um; the order by source trades hold cells for
longer chains, and d keeps most of c's gain with a quarter fewer link buffers.
Layouts b to e vary also in the repair's own choices, which is why c and d
differ in cells on data pins (e.g. 703 and 728).

Findings on the way
-------------------

Layout a: with bands of slow-corner arrival, 737 shift ends still failed hold
at the fast corner before the ECO, the worst by -0.113 ns, and the ECO put in
694 cells. The review of the plan (design review RV-1) relinked the 2.2 chains
in that order and found the same: a capture 0.117 ns later at the slow corner
was 0.33 ns later at the fast one, across a delay cell and a feeder. Bands at
the fast corner (b) were not enough either: between a trunk tap's tree and a
feeder's gate, the estimates at the tree stage were 0.05 to 0.13 ns off the
extraction at the fast corner (``capture_valid_q`` of lane 3: 1.000 ns at the
order, 1.051 ns after the stage's repair, 1.135 ns extracted, against 0.969,
0.972 and 0.999 ns for the flip-flop before it). Comparing arrivals only
inside a clock source (c, d) removed that error from the links.

Layout a in sign-off (``--only slack,clocks,electrical``, and ``--only
sdc,constrained,exceptions``): every item passed. Setup +0.385 ns at the slow
corner, the worst end a read of the result memory, and every other macro read
above it; hold +0.047 ns in func and +0.023 ns in shift at the fast corner;
hold into the macro inputs +0.059 ns at the fast corner without the 0.1 ns of
extra hold uncertainty of 2.2 (design review RV-5). The exceptions passed with
22 exceptions and 20,519 excepted ends (855 in 2.2).

Layout e: the macro clock search of a to d, which moved a pin to another net
with the pin's mean error, stopped the tree stage on the new RTL's tree: a pin
alternated between two nets 0.33 ns apart, before and after a delay cell of
the trunk. The stage now tries, round by round, the untried net predicted
nearest, with the mean error of the nets tried with the same delay cell, and
may put ``sg13g2_dlygate4sd1_1`` or ``sd2_1`` ahead of the buffer; every pin
then settled 0.25 to 0.35 ns ahead of its earliest read register within five
rounds. The clock report failed core_clk skew at the slow corner, 0.602 ns
against 0.6: the stage held the macro pins to 0.5 ns before the latest
register on estimated wires (0.48 ns at the most), but extraction moved the
latest register 0.2 ns later and the macro pins 0.08 ns. The floor went to
0.4 ns. The routed design's scan check (``make check_scan``) failed at first
on e: its chain walk stopped at inverter pairs that the repair had put on
scan links, and its clock walk at the trunk's delay cells, neither of which
exists at detailed placement, where the check had run so far. Both walks now
follow them. The scan shift simulation passed on e's routed netlist (20
chains, 19,684 flip-flops, 2,170 cycles).

Layout e in sign-off (``--only slack,clocks,electrical,power``): 85.1 mW at the
typical corner, setup +0.418 ns, hold +0.037 ns, and one failure: a scan link
buffer that repair had sized down to ``sg13g2_buf_1`` drove 331 fF in scan
shift against its 300 fF limit. In the functional mode the scan_out path is
constant and the links carry no hold check, so nothing there held the buffer
to the link; the flow's own extraction saw no violation in the ECO's shift
rounds. The link buffers are now kept from resizing, and layout f's floor and
g's buffers gave the flow of run 34. Layout g in sign-off (``--only
electrical,slack,clocks``) passed every item with setup +0.336 ns and hold
+0.035 ns; its DEF equals run 34's.

Not checked here: the full sign-off of any of these layouts; density and
fill.
