Interface probes for the documents
==================================

Ten statements of the interface, the specification and the design review
were held against the RTL of release 2.3 (``TAPS`` 13) before the documents
were changed. Each was read in the RTL, and all but the macro clock floor
were also run in the simulator on short probe benches: one that drives the
whole block through its ports and one that drives the sequencer alone, with
the kit's memory models and behavioural models of the clock gate and clock
multiplexer cells. The probes were written for this run in a build folder and
are not kept in the repository. No RTL changed, and the lane error counts
became a unit test (below).

Findings
--------

- A trigger sampled at the edge at which ``tx_armed`` rises fires, with
  ``tx_fire`` two edges later and no missed trigger. A trigger sampled at
  edge t + 2 of a firing, where ``tx_armed`` falls, is dropped and counted.
- ``COEF0`` .. ``COEF6`` read back what was written in bits [15:0], read 0 in
  [31:16] and read 0 after ``core_rst_n``. ``COEF7`` .. ``COEF15`` are refused
  with ``pslverr``, as the address map already said for a coefficient beyond
  M - 1.
- With ``start_slot`` 510 and ``end_slot`` 1 the slots 510, 511, 0 and 1 were
  fired.
- ``tx_mux_sel``, ``tx_mux_en`` and ``tx_delay`` changed only at the arming
  edges, and held through a ``seq_run`` clear and after the pass ended.
- Slot 0 at a repeat count of 10 rewritten to 3 with other enables: written in
  the window after firing 5, one more firing with the new contents (6 in all);
  written while armed, the armed firing with the old contents and one with the
  new (7 in all); written in the window of firing 10, no further firing. The
  interface's sentence that a limit written below the current count ends that
  count at once held for no count: the set length is shadowed at a set's first
  frame (``avg_count`` written from 4 to 1 at frame 3 left that set at four
  frames), and the window and hold-offs are read at each firing.
- With ``acq_run`` 0, stray and lost markers and lane resets left ``STATUS``
  bits 8 to 10 and the three counters at 0.
- ``res_valid`` stayed 1 through 8,192 cycles without ``res_ready``, also with
  a random ``res_ready``.
- With ``res_ready`` 0 and the result memory full (508 words), ``acq_active``
  stayed 1 until the record's last word was in the result memory, one cycle
  after the compression unit let go of the set.
- The macro clock floor is 0.4 ns in the flow's settings, and run 33 gives the
  0.602 ns of skew that a floor of 0.5 ns left after extraction.

Markers at 128 MHz
------------------

Lanes at 40 MHz, core at 128 MHz, ``avg_count`` 1, frames of 256 words every
300 lane words, lane 1 ahead of the other three lanes by L words and a marker
bit set in word 100 of lane 1 in one frame:

.. list-table::
   :header-rows: 1

   * - L (words)
     - OVERFLOWS
     - RESTARTS
     - MARKER_ERRORS
   * - 0 to 8
     - 0
     - 2
     - 1
   * - 9
     - 1 (0 in 2 of 16 runs)
     - 3 (2 where no overflow)
     - 1
   * - 10 and 11
     - 1
     - 3
     - 1
   * - 12 to 16
     - 1
     - 2 (3 in 2 of 12 runs at 12)
     - 1

The runs at one L differ in the phases of the lane clocks and, in two of
them, a core period of 7.80 or 7.83 ns. L = 10 gave one overflow in every
run. A stray marker on the latest lane did not overflow
it at L = 8, 12 or 16. At 80 MHz the lane overflowed at L = 0.

A lost marker on lane 2, with lane 1 ahead by L words, overflowed lane 1 from
L = 10 with one idle word between frames, from 12 with three, from 16 with
nine, and not up to 16 with 44. The interface had given more than about six
words for this case.

The probe's core clock ran at 7.812 ns (its half period rounded to 1 ps), so
the phase of the lane clocks to the core clock drifted over a run. A bench
with the exact period (below) swept the five phases of that pattern, which
repeats every 125 ns, the frame of the error and eight offsets of the lane
clocks: with one idle word, L = 9 never overflowed, L = 10 overflowed in three
of the five phases at every offset, and L = 11 always; with nine idle words,
L = 15 never and L = 16 always; a stray marker overflowed at L = 9 and 10 and
never at L = 8. The interface gives 11 words, and 10 in some phases.

Test
----

``tests/unit/marker_overflow_tb.sv``, written from the interface and run
among the unit tests, keeps the figures that hold in every phase: a stray
marker at leads of 8 words (OVERFLOWS 0, RESTARTS 2, MARKER_ERRORS 1) and 10
(1, 2 or 3, 1) and on a latest lane (0, 2, 1), a lost marker at leads of 9
and 11 with one idle word and 15 and 16 with nine (0 or 1 overflow, one
restart more with it), SET_COUNT 4 of 5 frames in each, and lane events
while ``acq_run`` is 0 (never set, and cleared after a run with the sticky
bits cleared): STATUS bits 8 to 10 stay 0 and the counters hold. It passed 41
of 41 checks in the simulator (0.7 s) and in Verilator. On a copy of the RTL
whose marker timeout is 128 cycles it failed 9 checks (OVERFLOWS 1 at lead 8
and on the latest lane, 3 for the lost markers), and on a copy that counts
lane events while not running it failed 4 (STATUS bits 8 to 10 read 4).

Documents
---------

The interface now gives when ``tx_armed`` is taken, the ``COEFk`` row, the
slot order past 511, when the transmit settings change, how a lower repeat
count ends a pass (in place of the sentence above), that lane events count
nothing while not running, that ``res_valid`` holds, and the lead at which a
lost or stray marker overflows its lane at 128 MHz, with the lead under which
the Averaging example's counts hold. The specification's ``acq_active``
includes the compression unit, and the design review's RV-4 gives the 0.4 ns
floor with its reason.
