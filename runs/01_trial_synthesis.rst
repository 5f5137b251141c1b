Trial synthesis and the filter length
=====================================

The first synthesis of the complete RTL at 24 taps gave 142,734 cells against
the planned 110,000. The filter lanes were the largest part (about 19,900
cells each, at about 790 cells per tap), and the sequencer came to 27,700
cells against 15,000, because its 4,096 bits of hold-off state each need a
hold multiplexer in a library without enable flip-flops.

``TAPS`` is the sizing parameter, so synthesis was run at every value the
architects accept, at the slow corner with 8 threads, on the RTL after the
filter-lane timing fix (run 02).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
   * - 8
     - 92,991
     - 16,937
   * - 11
     - 105,626
     - 18,558
   * - 12
     - 106,423
     - 18,814
   * - 13
     - 112,444
     - 19,554
   * - 14
     - 113,644
     - 19,810
   * - 16
     - 119,820
     - 20,670
   * - 20
     - 133,572
     - 22,526
   * - 24
     - 147,615
     - 24,382
   * - 32
     - 174,910
     - 28,094

13 taps comes nearest 110,000 (2,444 over, against 3,577 under at 12) and is
the delivered value. On the RTL of 11:12 the counts were 106,363, 112,266 and
113,606 at 12, 13 and 14, so the choice holds, but 700 more cells would make
12 the nearest. The sweep is repeated at RTL freeze.

Cells by unit at 13 taps: filter lanes 4 x 12,887, sequencer 27,712, lane
buffers about 3,980 each, gain fetch 3,148, record 3,000, register file
2,256, deskew 1,507, compression slices about 1,590 each, APB bridge 572.

The odd length is legal: the filter is symmetric with 7 coefficient registers,
and the bench reads the length from the ``ID`` register.
