Abraxas-ACQ interface
=====================

Abraxas-ACQ is seen by its neighbors through five port groups: four receive
lanes on the west edge, the transmit outputs on the north edge, the result
stream on the east edge, and the APB slave with the clock, reset and test pins
on the south edge. This document gives what is seen at those ports and in the
registers, fully enough to verify the block from. ``TAPS`` is the filter
length, a parameter of the top (13 in the delivered design).

Numbers in this document are decimal unless written as ``0x``. A bit range
``[h:l]`` counts from the least significant bit. A cycle is a core_clk cycle
unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 128 MHz; 25 MHz test clock in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     -
     - recovered lane clocks, 40 MHz
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 25
     - lane_clkN
     - lane words, one per lane clock cycle
   * - ``tx_trigger``
     - in
     - 1
     - core_clk
     - firing trigger
   * - ``tx_fire``
     - out
     - 16
     - core_clk
     - fire strobe per pulser, one cycle
   * - ``tx_delay``
     - out
     - 96
     - core_clk
     - fine-delay code per pulser, 6 bits each
   * - ``tx_mux_sel``
     - out
     - 48
     - core_clk
     - element group per pulser, 3 bits each
   * - ``tx_mux_en``
     - out
     - 16
     - core_clk
     - multiplexer enable per pulser
   * - ``tx_armed``
     - out
     - 1
     - core_clk
     - a slot is armed and a trigger will fire it
   * - ``res_data``
     - out
     - 32
     - core_clk
     - result word
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - result word valid
   * - ``res_last``
     - out
     - 1
     - core_clk
     - last word of a record
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - the DMA neighbor takes the word
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 14
     - pclk
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - access refused
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - core_clk
     - scan chain outputs

Every output except ``irq`` comes straight from a register of its clock
domain, or from such a register through the test-mode gate described under
Test mode. ``irq`` is registered in the pclk domain.

Reset values of the outputs: ``tx_fire``, ``tx_delay``, ``tx_mux_sel``,
``tx_mux_en``, ``tx_armed``, ``res_valid``, ``res_last``, ``res_data``,
``pready``, ``pslverr`` and ``irq`` are 0 while their domain is in reset.
``prdata`` is not reset and is defined only while ``pready`` is 1 in the
access phase.

Receive lanes
-------------

Each lane delivers one 25-bit word on every rising edge of its lane clock.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - first sample, two's complement
   * - [23:12]
     - second sample, two's complement
   * - [24]
     - frame marker, set on the first word of a frame

A lane carries four channels. Lane L channel c is global channel 4L + c. A
frame is 128 sample indices of the four channels, in the order channel 0, 1,
2, 3 of index 0, then of index 1 and so on, two samples per word. Word 2n
holds channels 0 and 1 of index n in its first and second sample, and word
2n + 1 holds channels 2 and 3. A frame is therefore 256 words, and its word 0
carries the marker. Words after the 256th of a frame, up to the next marker,
are idle and are discarded. The front end leaves at least one idle word
between frames, so the frame period is at least 257 lane clock cycles.

The four lanes are aligned on their markers. Up to 16 words of skew between
lanes are absorbed. A frame is taken when all four lanes present a marker
word at the head of their buffers within 64 cycles of each other. Each word
then passes from all four lanes together.

Frames and firings
~~~~~~~~~~~~~~~~~~

The front end answers every firing with one frame, which it sends after its
own latency. The lanes carry no slot, so the block relates frames to firings
by time. The time of a firing is edge t + 2 of its trigger (see Firing
sequencer), at which ``tx_armed`` falls. That edge exists for every firing,
also for a slot with no pulser enabled and in test mode, where ``tx_fire``
stays 0.

A frame starts when its markers are aligned while ``acq_run`` is 1, whether it
is then averaged, skipped or abandoned. Each firing made while ``acq_run`` is 1
is seen by one frame, the first to start after it. The edge at which the block
counts a firing is internal, and at the ports the rule shows as a window. A
firing made 8 cycles or more before a frame's marker arrives on the last of the
four lanes is seen by that frame or an earlier one. A firing made more than 64
cycles after that arrival is seen by a later frame. In between, either can
happen. Firings made while ``acq_run`` is 0 are seen by no frame, except as
given under Run control and settings for a firing whose receive window runs
when ``acq_run`` rises.

A frame that sees no firing is a frame without firing. A frame that sees one
or more firings answers the last of them and is tagged with its slot and
repeat number (see Firing sequencer). Averaging also uses how many firings the
frame saw.

Front end timing
~~~~~~~~~~~~~~~~

In operation every frame sees exactly one firing. Let L be the front end's
latency from the firing to the marker on the last lane. The frame then sees the
firing it answers when L is at least 8 cycles. It must not also see the next
firing, which therefore has to come more than L + 64 cycles after the firing.
The next firing comes at the earliest ``rx_window`` + 8 cycles after the
previous one, because the window itself, the return to the arming check, the
table read, the check and the arming edge come first. So tagging needs

``rx_window >= L + 57``

Where L varies, for example by one lane clock cycle, the bound of 8 applies to
its smallest value and this rule to its largest. With a front end of L = 100
cycles the rule asks for an ``rx_window`` of 157 or more.

``rx_window`` also holds ``tx_mux_sel`` and ``tx_mux_en`` on the fired
elements while their echo is received. That hold depends on the front end's
acquisition time after a firing and not on the block, and the host chooses it
as a separate lower bound on ``rx_window``. The larger of the two applies.

The front end can answer one firing per frame period, which is at least 257
lane clock cycles (822.4 cycles at 128 MHz). Firings therefore come no faster
than that, which the trigger's period sets together with ``rx_window`` + 8.
All the bounds above are counted in core cycles and hold at any core clock. At
80 MHz the frame period is 514 cycles.

The front end sends exactly one frame for each firing, also for a firing of a
slot with no pulser enabled, and none for a trigger that the block drops. It
tells a firing from a stop by the trigger: at a firing ``tx_armed`` falls two
edges after the trigger is sampled, while clearing ``seq_run`` lowers it
without a trigger. A frame that the front end sends without a firing, for a
dropped trigger or while the sequencer is stopped, is a frame without firing.
When the front end leaves out the frame of a firing, the next frame sees two
firings.

Lane errors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - a word with the marker set at word 1 to 255 of a frame
     - the frame is abandoned, the set in progress is discarded,
       ``marker_errors`` and ``restarts`` count one; the marker word is kept
       and starts the next alignment
   * - a lane buffer overflows (32 words held and another arrives)
     - the arriving word is lost, the lane is flushed and searches for a new
       marker, ``overflows`` and ``restarts`` count one, and the frame and set
       in progress are abandoned
   * - marker words held on some lanes for 64 cycles without a marker on all
       four
     - the held markers are discarded, each lane searches for its next
       marker, ``restarts`` counts one and the set in progress is discarded
   * - a lane leaves reset (``lane_rst_nN`` or ``core_rst_n``)
     - the lane is rebased once its pointer has been stable for the
       synchronizer depth, ``restarts`` counts one, the set in progress is
       discarded, and every lane realigns at its next marker

A word counts as held from the lane edge that writes it until the core has
read it, or discarded it at a flush or rebase, and that release has crossed
back into the lane domain. A read crosses back within 5.0 ns plus three lane
cycles. Words discarded together are released one per core cycle, the k-th of
them k core cycles later. The overflow
rule holds for every word that arrives from the eighth lane clock edge after
``lane_rst_nN`` or ``core_rst_n`` rises, whether or not the lane is read
meanwhile. Words
that arrive before the rebase are discarded by it and count as held until then.
Release 1.0 armed the rule only once the lane had held fewer than 16 words
after a lane reset, so a lane left unread through the rebase could lose words
without an overflow.

While ``acq_run`` is 0 and no frame is in progress, lane errors and lane
resets count nothing and set no ``STATUS`` bit.

Held marker words wait for the 64-cycle timeout while the other lanes keep
receiving, and a kept stray marker waits for it on its own lane while that
lane keeps receiving, so a lane that leads the others can overflow meanwhile.
With the core at 128 MHz, a lost marker overflows the leading lane from a lead
of 11 words with one idle word between frames (10 in some phases of the lane
clocks to the core clock), and from 16 words with nine (run 38). A stray
marker overflows its own lane when that lane leads the latest lane by 10 words
or more, and by 9 in some lane phases, never when it is the latest. For a
stray marker at word 100 of a frame with ``avg_count`` 1, ``marker_errors``
then counts one, ``overflows`` one and ``restarts`` two or three, where a
smaller lead gives the counts of the Averaging example. With the core at
80 MHz the 64-cycle wait lasts 32 lane cycles, so a lost marker always
overflows the leading lane and a stray marker the lane that carries it. The
outcome is the same, since the frame is lost either way, but ``overflows`` and
``restarts`` count the overflow too.

Each of these is a restart. A frame that had started before a restart
abandoned it has still seen its firings, which no later frame sees again. The
next set begins as given under Averaging. No frame is ever added partly or out
of step with the other lanes.

Signal processing
-----------------

Every frame averaged passes, sample by sample and channel by channel, through
three stages in each filter lane.

Time-gain compensation
~~~~~~~~~~~~~~~~~~~~~~

The gain memory holds for each global channel ch 32 segments k = 0 .. 31, one
per four sample indices. Segment k covers indices 4k to 4k + 3. Each entry
holds a gain ``G`` (unsigned, 4.12 fixed point) and a slope ``S`` (two's
complement, same unit per sample). For sample index n = 4k + j the gain is

``g = clamp(G + j * S, 0, 65535)``

and the compensated sample is

``t = clamp((x * g) >>> 12, -32768, 32767)``

where x is the 12-bit sample, ``>>>`` is an arithmetic shift (rounding towards
minus infinity), and clamp limits the value to the range given.

Filter
~~~~~~

The band-pass filter is symmetric with ``TAPS`` taps. The coefficient
registers ``COEF0`` .. ``COEF{M-1}``, M = (``TAPS`` + 1) / 2 rounded down, hold
the two's-complement coefficients c\ :sub:`0` .. c\ :sub:`M-1` in 1.15 fixed
point, and tap k uses h\ :sub:`k` = c\ :sub:`min(k, TAPS-1-k)`. The output for
index n of a channel is

``y[n] = (sum over k = 0 .. TAPS-1 of h[k] * t[n-k]) >>> 15``

with t[m] = 0 for m < 0, so every output depends on its own frame only. The
output index is the input index. The filter's group delay of (``TAPS`` - 1) / 2
samples (11.5 at 24 taps) therefore shows in the gate indices. y fits in 22
bits and is sign-extended to 32 bits.

Averaging
~~~~~~~~~

An averaging set is ``avg_count`` frames that answer consecutive firings of
one slot, or ``avg_count`` consecutive frames without firing, taken without a
restart. The first frame of a set writes y into the accumulator of address
4n + c of the lane's active buffer, and each later frame adds y to it (32-bit
two's complement). A set is complete when the last write of its last frame has
retired. Each lane has two buffers, used in turn. The averaged value is not
divided; the host scales it by ``avg_count``.

Sets of a slot are laid on a grid of set boundaries, so that every set of a
slot covers the same repeat numbers in every pass. Each firing is at a
boundary or not, whether a run is on or not and whether a frame answers it or
not. The first firing after ``core_rst_n`` and the first firing after
``seq_run`` is set are boundaries. The first firing of a slot (repeat number 0)
is a boundary, unless the firing before it was of the same slot. Any other
firing is a boundary when it comes n firings after the last boundary, where n
is ``avg_count`` as it stood at the firing of that boundary (0 counts as 1).
With ``avg_count`` unchanged over a pass, the boundaries of a slot are
therefore the repeat numbers 0, ``avg_count``, 2 ``avg_count`` and so on. A
slot that follows itself, with ``start_slot`` equal to ``end_slot`` and
``seq_loop`` 1, carries the count into its next pass, and its boundaries keep
their spacing across the passes.

When a frame starts, the block decides whether it continues the set in
progress, begins a new set or is skipped. A frame continues when the frame
that started before it was averaged and either

- both answer firings, the frame saw exactly one firing, and that firing is
  not the first of its slot or is the first of the set's own slot, or
- neither answers a firing.

In the first case the sequencer's order makes the frame the next firing of the
same slot. The first firing of the set's own slot follows that slot's last
firing only when the slot follows itself. The first firing after ``seq_run`` is
set counts as two firings for its frame, so that frame never continues a set
from before the stop, even on the same slot. A frame can begin a set when it is
without firing, when the firing that it answers is at a boundary, or, whatever
it answers, when ``avg_count`` is 0 or 1.

A frame that continues the set in progress is added to it. A frame that does
not breaks the set: the set's frames are discarded, ``broken_sets`` counts one,
and the frame begins a new set if it can and is skipped otherwise. With no set
in progress (after a completed set, a restart or the start of the run) a frame
that continues or can begin starts a new set, and any other frame is skipped.
A skipped frame is received and checked for lane errors like any other but is
not averaged, and ``skipped_frames`` counts it, also when a restart then
abandons it. A frame that was averaged and is abandoned is not counted as
skipped. No frame continues after a restart or the start of a run. Every set
that begins takes its length from ``avg_count`` (0 counts as 1) at its first
frame, also a set begun by a break, and keeps it to its end.

After a restart, a break or a lost frame with ``avg_count`` above 1, the
frames up to the next boundary of the slot are skipped, and a set begins at
that boundary. For example, slot 5 at a repeat count of 64 with ``avg_count``
4 and a stray marker in the frame of repeat 1 abandons that frame and
discards the set of repeats 0 and 1. The frames of repeats 2 and 3 are
skipped (``skipped_frames`` counts 2 and ``broken_sets`` nothing;
``marker_errors`` counts one, and ``restarts`` two, since the kept marker
word then times out, with the core at 128 MHz and the marker's lane at most
8 words ahead of the latest lane, see Lane errors), and the sets of repeats 4
to 7 and on to 60 to 63 are averaged, so the error costs one set of four frames. Release
2.1 and earlier began a set only at a slot's first firing, so the same error
lost repeats 2 to 63 (62 frames skipped, 16 sets lost). The ``ID`` register's
version field tells the two rules apart (3 for the boundaries given here).
At ``avg_count`` 0 or 1 every frame can begin a set, as before, so only the
abandoned frame is lost.

A frame that sees two or more firings (a lost frame) answers the last of them
and breaks the set in progress. It begins a set when that last firing is at a
boundary. When the frame of a boundary is itself lost or abandoned, or a
restart lasts past a boundary, the frames are skipped up to the boundary after
it. Frames lost past the slot's last repeat are skipped up to the first firing
of the next slot, which is a boundary, or, for a slot that follows itself, up
to the next boundary of the carried count.

A slot with repeat count r gives r / ``avg_count`` sets in each pass when r is
a multiple of ``avg_count``. Otherwise the last r mod ``avg_count`` frames of
the pass begin a set at the last boundary, which the next slot's first frame
breaks when that slot is another one, and a slot with r below ``avg_count``
then gives no set. A slot that follows itself continues its sets from one pass
into the next, so there r need not be a multiple. With r = 6 and
``avg_count`` 4, for example, its sets take repeats 0 to 3, then 4, 5, 0 and 1
of the next pass, then 2 to 5, and a restart in any of them skips to the next
of those three starts. In the example of the finding, with slots 0 and 1 at a
repeat count of 4 and ``avg_count`` 4, a marker error in the third frame of
slot 0 abandons that frame and discards the set. The fourth frame of slot 0 is
skipped, and the four frames of slot 1 form the next set, whose header
carries slot 1.

A write of ``avg_count`` in mid-pass leaves the set in progress at its length
and moves the boundaries from the next boundary on. That boundary still lies
at the spacing read at the last one, and from it the new value applies. A set
that begins at it takes the new value, so the sets stay on the boundaries. A
write that lands between a boundary's firing and the start of that firing's
frame gives the set begun there the new length while the boundaries keep the
old spacing up to the next one. The sets of the rest of that pass then run off
the boundaries, since a frame that follows a completed set begins the next one,
until a restart, a break or the next slot's first firing, and a set still in
progress at the slot's last repeat is broken by the next slot. The host avoids
this by writing ``avg_count`` while the sequencer is stopped. Clearing
``seq_run`` changes no boundary, and setting it again makes the first firing
a boundary, on whichever slot.

The old rule is not kept as a choice. A host that wants whole passes drops
the sets of a pass after an error itself, since each record carries its slot
and the counters show the loss, and a mode bit would add a register, its
decode and a second decision path to the deskew for no gain in data.

When a set completes and the compression unit is free, the set is compressed,
and the next set accumulates in the other buffer. When the compression unit
still holds the other buffer at the moment the last sample of the set enters
the filter lanes, the set is dropped: it is counted in ``dropped_sets`` and
the next set accumulates in the same buffer. Accumulation never stalls. A
dropped set ends like a completed one, so the frame after it can continue into
a new set.

.. list-table:: Events and their effect on tags and sets
   :header-rows: 1

   * - Event
     - Tags
     - Sets
   * - ``avg_count`` written
     - none
     - taken by the next set that begins, whatever begins it, and by the
       boundaries from the next one on; the set in progress keeps its length
   * - decimation or another compression setting written
     - none
     - none
   * - ``seq_run`` set
     - the sequencer starts at ``start_slot`` with repeat number 0
     - that firing is a boundary and counts as two firings for its frame,
       which breaks a set in progress and begins a new set
   * - ``seq_run`` cleared
     - no firing after the one in progress
     - a frame without firing that follows breaks a set of frames with
       firings
   * - return to ``start_slot`` with ``seq_loop`` 1
     - repeat number 0 of ``start_slot``, also when it equals ``end_slot``
     - that firing is a boundary, unless ``start_slot`` equals ``end_slot``,
       whose count carries on; its frame breaks a set of another slot
   * - ``acq_run`` set
     - firings made before are seen by no frame, except the firing whose
       receive window runs, which counts as two
     - no set in progress
   * - ``acq_run`` cleared
     - none
     - the frame in progress completes; when it is the last frame of its set,
       the set completes and is compressed, and otherwise the set is
       discarded
   * - a restart (Lane errors)
     - none
     - the set in progress is discarded, and no frame continues
   * - a missed trigger
     - none, since no firing is made
     - none, when the front end sends no frame for it
   * - ``core_rst_n``
     - the sequencer and the firings seen clear
     - as at power-up
   * - ``lane_rst_nN``
     - as for a restart
     - as for a restart
   * - ``presetn``
     - none
     - none

Compression
~~~~~~~~~~~

A compressed set is read in the order index 0 to 127, channels 0 to 3 of each
lane in parallel. For each global channel the value v read is taken as its
magnitude ``m = |v|`` (32 bits unsigned, so -2\ :sup:`31` gives 2\ :sup:`31`).

.. list-table::
   :header-rows: 1

   * - Result
     - Rule
   * - peak magnitude, peak index
     - the largest m for n from ``peak_start`` to ``peak_end`` inclusive, and
       the first index at which it occurs; 0 and 0 if the gate is empty
   * - time of flight
     - the first n from ``tof_start`` to ``tof_end`` inclusive with
       m >= ``tof_threshold``; found flag 0 and index 0 if none
   * - A-scan value of group g
     - ``min(max(m over n = D*g .. D*g + D - 1) >> ascan_shift, 65535)``

D is the decimation (1, 2, 4 or 8), so a channel has 128 / D A-scan values.

Result records
--------------

Each compressed set gives one record on the result stream. The link moves a
word when ``res_valid`` and ``res_ready`` are both 1 at a rising edge of
core_clk. While ``res_valid`` is 1 and ``res_ready`` is 0, ``res_valid``,
``res_data`` and ``res_last`` hold. Only ``core_rst_n`` and test mode take
``res_valid`` to 0 before its word is taken. ``res_valid`` may rise whenever a
word is available and does not wait for ``res_ready``.

A record is a header of 4 words, then 1024 / D A-scan words, then 32 gate
words, so its length is 36 + 1024 / D words (1060, 548, 292 or 164).

.. list-table:: Header
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:16]
     - sync value 0xACA5
   * -
     - [15:0]
     - record length in words, header included
   * - 1
     - [31:0]
     - set number: sets completed since the run started, dropped ones
       included, the first being 0
   * - 2
     - [7:0]
     - ``restarts`` modulo 256 when the set completed
   * -
     - [15:8]
     - ``dropped_sets`` modulo 256
   * -
     - [23:16]
     - ``overflows`` modulo 256
   * -
     - [31:24]
     - ``marker_errors`` modulo 256
   * - 3
     - [15:0]
     - largest count, over the frames of the set, of cycles from the frame's
       first sample to its last in which a filter lane's input was not ready
   * -
     - [17:16]
     - decimation code of the record
   * -
     - [26:18]
     - slot of the set's frames, 0 for a set without firing
   * -
     - [27]
     - 1 when the set's frames answer firings
   * -
     - [31:28]
     - 0

The header counts neither the frames of the set nor the frames skipped or
sets broken before it. ``SKIPPED_FRAMES`` and ``BROKEN_SETS`` give those for
the whole run.

A-scan word w of group g holds global channels 2i and 2i + 1 for i = w mod 8,
the even channel in bits [15:0]. The groups follow in order, 8 words each.

Gate word 2ch holds the peak magnitude of global channel ch. Gate word 2ch + 1
holds the peak index in bits [6:0], the time-of-flight index in bits [14:8]
and the found flag in bit 15; bits [31:16] are 0. ``res_last`` is 1 on gate
word 31 only.

A record is written in full unless ``core_rst_n`` cuts it short, in which case
it ends without ``res_last``, and the next record starts with its header. The
result memory holds 512 words. Compression waits while it is full, so
back-pressure never loses a word. The link moves at most one word a cycle, so
a record must fit, on average, into ``avg_count`` frame periods (819 cycles
each): decimation 1 needs ``avg_count`` of 2 or more.

Firing sequencer
----------------

The firing table holds 512 slots of 128 bits.

.. list-table:: Slot format
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - fine-delay code of pulser p in bits [6p+5:6p]
   * - [111:96]
     - pulser enables, pulser p in bit 96 + p
   * - [118:112]
     - aperture start element a, 0 to 127
   * - [126:119]
     - repeat count r, 0 counts as 1
   * - [127]
     - reserved, stored and read back

Element e is wired to pulser e mod 16. The aperture of a slot is the 16
elements a .. a + 15, taken modulo 128. Pulser p drives the element
e\ :sub:`p` = (a + ((p - a) mod 16)) mod 128 of that aperture, so
``tx_mux_sel`` bits [3p+2:3p] are e\ :sub:`p` / 16 rounded down.

Setting ``seq_run`` starts the sequencer at ``start_slot``. Each slot is fired
r times, then the next slot follows, slot 0 after slot 511, so with
``start_slot`` above ``end_slot`` a pass runs from ``start_slot`` through 511
and on from 0 to ``end_slot``. The r firings of a slot in one pass are
numbered 0 to r - 1, which is their repeat number. Every pass begins at 0,
also on a return to ``start_slot`` and when ``seq_run`` is set. After ``end_slot`` the sequencer starts
again at ``start_slot`` when ``seq_loop`` is 1, or stops and clears
``seq_active``. Clearing ``seq_run`` stops it after the firing in progress and
its receive window.

Before a slot is armed, each element that it enables must have its
repetition counter and its crosstalk counter at 0. Both counters of every
element count down by one each cycle to 0. A firing loads ``rep_holdoff`` into
the repetition counter of each fired element, and ``xt_holdoff`` into the
crosstalk counter of each element whose circular distance
``min(|e - f|, 128 - |e - f|)`` to a fired element f is at most ``xt_distance``.
The fired elements themselves are included.

When a slot is armed, ``tx_mux_sel``, ``tx_mux_en`` (the enables) and
``tx_delay`` take its values and ``tx_armed`` rises, all at the same edge. A
trigger is a rising edge of ``tx_trigger``: a 1 sampled at edge t after a 0 at
edge t - 1. A trigger at edge t while ``tx_armed`` is 1 gives ``tx_fire`` equal
to the enables from edge t + 2 to edge t + 3 and 0 otherwise. ``tx_armed``
falls at edge t + 2. The hold-off counters are loaded at edge t + 2. After the
firing, ``tx_mux_sel``, ``tx_mux_en`` and ``tx_delay`` hold, and no slot is
armed, until ``rx_window`` cycles after edge t + 2. Outside test mode they
change only when a slot is armed and at ``core_rst_n``, so they also hold
after the receive window and after ``seq_run`` is cleared. A trigger while
``tx_armed`` is 0 is dropped and counted in ``missed_triggers``. ``tx_armed``
at edge t is its value after that edge, so a trigger at the edge at which it
rises fires, and one at edge t + 2 of a firing is dropped. Edge t + 2 is
the time of the firing (Frames and firings). When ``seq_run`` is cleared while
a slot is armed and no trigger comes, ``tx_armed`` also falls, without a
firing.

Registers
---------

All registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. Writes to read-only registers are ignored without an error.
The address space is 16 KB.

.. list-table:: Address map
   :header-rows: 1

   * - Offset
     - Size
     - Content
   * - 0x0000 .. 0x00FF
     - 256 B
     - control and status registers
   * - 0x0100 .. 0x013F
     - 64 B
     - filter coefficients ``COEF0`` .. ``COEF{M-1}`` (Filter)
   * - 0x0800 .. 0x0FFF
     - 2 KB
     - gain memory, word 32 ch + k is segment k of global channel ch, with
       ``G`` in bits [15:0] and ``S`` in bits [31:16]
   * - 0x2000 .. 0x3FFF
     - 8 KB
     - firing table, word 4s + i is bits [32i+31:32i] of slot s

Any other address, and a coefficient beyond M - 1, is refused with
``pslverr``.

.. list-table:: Control and status registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``acq_run``, [1] ``seq_run``, [2] ``seq_loop``
     - 0
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] ``acq_active``, [1] ``seq_active``, both read-only; sticky, cleared
       by writing 1: [8] overflow, [9] marker error, [10] restart, [11] set
       dropped, [12] record written, [13] missed trigger, [14] firing, [15]
       set broken or frame skipped
     - 0
   * - 0x008
     - ``IRQ_EN``
     - RW
     - [15:8] enable of the sticky bit of the same position
     - 0
   * - 0x00C
     - ``AVG``
     - RW
     - [7:0] ``avg_count``, 0 counts as 1; [9:8] decimation code, D = 2 to
       the power of the code
     - 0x204 (``avg_count`` 4, D 4)
   * - 0x010
     - ``ASCAN``
     - RW
     - [4:0] ``ascan_shift``
     - 0
   * - 0x014
     - ``PEAK_GATE``
     - RW
     - [6:0] ``peak_start``, [22:16] ``peak_end``
     - 0x7F0000
   * - 0x018
     - ``TOF_GATE``
     - RW
     - [6:0] ``tof_start``, [22:16] ``tof_end``
     - 0x7F0000
   * - 0x01C
     - ``TOF_THRESHOLD``
     - RW
     - [31:0] ``tof_threshold``
     - 0
   * - 0x020
     - ``SLOTS``
     - RW
     - [8:0] ``start_slot``, [24:16] ``end_slot``
     - 0
   * - 0x024
     - ``RX_WINDOW``
     - RW
     - [15:0] ``rx_window`` in cycles
     - 0
   * - 0x028
     - ``REP_HOLDOFF``
     - RW
     - [15:0] ``rep_holdoff`` in cycles
     - 0
   * - 0x02C
     - ``XT_HOLDOFF``
     - RW
     - [15:0] ``xt_holdoff`` in cycles
     - 0
   * - 0x030
     - ``XT_DISTANCE``
     - RW
     - [3:0] ``xt_distance`` in elements
     - 0
   * - 0x040
     - ``SET_COUNT``
     - RO
     - [31:0] sets completed, dropped ones included
     - 0
   * - 0x044
     - ``DROPPED_SETS``
     - RO
     - [15:0] ``dropped_sets``
     - 0
   * - 0x048
     - ``RESTARTS``
     - RO
     - [15:0] ``restarts``
     - 0
   * - 0x04C
     - ``OVERFLOWS``
     - RO
     - [15:0] ``overflows``, all lanes
     - 0
   * - 0x050
     - ``MARKER_ERRORS``
     - RO
     - [15:0] ``marker_errors``
     - 0
   * - 0x054
     - ``MISSED_TRIGGERS``
     - RO
     - [15:0] ``missed_triggers``
     - 0
   * - 0x058
     - ``FIRINGS``
     - RO
     - [31:0] firings since ``seq_run`` was set
     - 0
   * - 0x05C
     - ``SEQ_SLOT``
     - RO
     - [8:0] slot armed or last fired
     - 0
   * - 0x060
     - ``RECORDS``
     - RO
     - [31:0] records written to the result memory
     - 0
   * - 0x064
     - ``SKIPPED_FRAMES``
     - RO
     - [15:0] ``skipped_frames``
     - 0
   * - 0x068
     - ``BROKEN_SETS``
     - RO
     - [15:0] ``broken_sets``
     - 0
   * - 0x06C
     - ``FIRE_LATENCY``
     - RO
     - [15:0] smallest and [31:16] largest latency from a firing to the
       start of the frame that sees it, in cycles
     - 0x0000FFFF
   * - 0x0FC
     - ``ID``
     - RO
     - [31:16] 0xACA5, [15:8] ``TAPS``, [7:0] 3 (version)
     - constant
   * - 0x100 + 4k
     - ``COEFk``, k = 0 to M - 1
     - RW
     - [15:0] c\ :sub:`k` in 1.15 fixed point (Filter)
     - 0

The counters ``SET_COUNT`` to ``MARKER_ERRORS``, ``RECORDS``,
``SKIPPED_FRAMES`` and ``BROKEN_SETS`` clear when ``acq_run`` changes from 0
to 1. ``MISSED_TRIGGERS`` and ``FIRINGS`` clear when ``seq_run`` changes from
0 to 1. The 16-bit counters stop at 65535.

``FIRE_LATENCY`` takes every frame that saw exactly one firing, skipped frames
included (the frame of the first firing after ``seq_run`` is set counts that
firing twice and is not taken), and counts the cycles from edge t + 2 of that
firing to the frame's start, stopping at 65535. It returns to its reset value, which reads as no
frame yet, when ``acq_run`` rises. For a front end whose marker reaches the
last lane L cycles after the firing, both figures lie between L - 8 and
L + 64, so the host can check L against ``rx_window`` (Front end timing). A
frame tagged with a firing that it does not answer shows as a latency off by
about one firing period. The block does not compare the latency with a
programmed range and takes frames outside the expected range like any other.

``irq`` is 1 while any sticky bit of ``STATUS`` is 1 with its enable in
``IRQ_EN``. It follows a change within four pclk cycles plus four core cycles.

Run control and settings
~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``acq_run`` starts a run: the counters clear, the gain fetch preloads
segment 0 of every channel, and the lanes search for markers. Lane words that
arrive while ``acq_run`` is 0 are discarded. Firings made before are seen by no
frame, with one exception. When ``acq_run`` rises at an edge from t + 2 of a
firing to ``rx_window`` cycles later, which includes the edge of the firing
itself, that firing's receive window runs, and the first frame to start counts
it as two firings. The frame that answers it then cannot continue a set, and
either begins one with the firing's own tag or is skipped, but is never taken
as a frame without firing. When ``acq_run`` rises after the window, the front
end timing rules make the frame of that firing arrive while ``acq_run`` was 0,
so it is discarded. ``acq_run`` can therefore be set while the sequencer runs.
When it is set before ``seq_run`` or in the same write of ``CTRL``, the frame of
the first firing begins the first set.

Clearing ``acq_run`` stops the run at the next frame boundary. A frame in
progress completes and no new frame starts. When that frame is the last of its
set, the set completes and is compressed and written. Otherwise the set in
progress is discarded. ``acq_active`` stays 1 until the frame and any
compression have ended.

Settings read by the data path while running are shadowed.
``avg_count`` takes effect at the first frame of the next set that begins,
and for the set boundaries at the next boundary (Averaging). Decimation,
``ascan_shift``, both gates and ``tof_threshold`` take effect at the start of
the next compression. ``start_slot``, ``end_slot`` and ``seq_loop`` are taken
when ``seq_run`` is set and each time the sequencer returns to ``start_slot``.
``rx_window``, ``rep_holdoff``, ``xt_holdoff`` and ``xt_distance`` are read at
each firing. A slot's repeat count is taken each time the slot is armed, and
the firings of its pass are compared with it at the end of each receive
window. A repeat count written below the firings already made therefore ends
the pass after the first firing armed with it, unless the count taken for the
firing in progress already ends the pass there.

Access outcomes
~~~~~~~~~~~~~~~

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host access to the gain memory while ``acq_run`` or ``acq_active``
       is 1
     - refused with ``pslverr``; a write changes nothing, a read returns 0
   * - host write to a coefficient while ``acq_run`` or ``acq_active`` is 1
     - refused with ``pslverr``, nothing changes; reads are always allowed
   * - host access to the firing table in the same cycle as a sequencer read
     - the sequencer reads first; the host access waits, with ``pready`` low,
       and completes within 8 cycles
   * - host write to the slot that is armed
     - the armed outputs do not change; the new contents are fired the next
       time the slot is read
   * - a set completes while compression holds the other buffer
     - the set is dropped and counted; the next set reuses its buffer
   * - ``res_ready`` low for a long time
     - compression waits; accumulation goes on, and later sets are dropped
       while compression waits
   * - a trigger while not armed, or inside the receive window
     - dropped, counted in ``missed_triggers``
   * - host write to a slot during its pass
     - each word written is fired from the slot's first arming after its
       write completes (``pready``), so a set in progress can average the
       contents before, between and after the writes to the slot's words
       under one slot number; the host writes a slot while the sequencer is
       stopped or outside its range to avoid that
   * - settings written while running
     - taken at the points given above
   * - any access while the core domain is in reset
     - refused with ``pslverr``

APB bridge
~~~~~~~~~~

An APB3 access is passed from pclk to core_clk by a four-phase handshake and
completes in the access phase with ``pready`` 1 for one pclk cycle, at the
earliest two pclk cycles after the setup phase. A read returns ``prdata``
with ``pready``. ``pslverr`` is valid with ``pready``.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. Each must be held low at least as long as the table gives, so
that every domain that it reaches sees it through its synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it does
   * - ``core_rst_n``
     - 100 ns (4 lane clock cycles)
     - clears the core domain and, through each lane's reset synchronizer,
       the write side of every lane buffer. Outputs go to their reset values.
       Registers, counters and the sequencer state clear; the memories keep
       their contents. The bridge refuses every APB access with ``pslverr``
       from the synchronizer delay after assertion until the synchronizer
       delay after release.
   * - ``lane_rst_nN``
     - 100 ns (4 lane clock cycles)
     - clears lane N's write side. The core side holds that lane until its
       synchronized reset state has shown the release for four core cycles,
       then rebases and realigns all lanes, as in Lane errors.
   * - ``presetn``
     - 100 ns (5 pclk cycles)
     - clears the APB side of the bridge and ``irq``. A request already
       passed to the core completes there unseen, and the bridge returns to
       idle before it takes the next access.

After a reset ends, the first access or transfer is accepted in the first
cycle that the port's protocol allows: the first APB access after
``presetn`` rises, the first result word after ``core_rst_n`` once a record
has been written, and the first lane word once the lane is rebased.

``core_rst_n`` clears the sequencer, so the block no longer knows of a firing
made before it, but the front end may still answer that firing. A frame that
answers it would be taken as a frame without firing. The host therefore sets
``acq_run`` no earlier than L + 64 cycles after ``core_rst_n`` ends (Front end
timing), which the ``rx_window`` of that rule plus 8 cycles always covers.

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift
both are 1, core_clk carries the 25 MHz test clock, and clock multiplexers at
the roots of the lane clocks and of pclk select core_clk, so that one clock
shifts all 20 chains. While ``test_mode`` is 1:

- ``tx_fire``, ``tx_mux_en``, ``res_valid`` and ``irq`` are held at 0 after
  their output registers;
- every domain's reset comes from ``core_rst_n``, and ``lane_rst_n0`` ..
  ``lane_rst_n3`` and ``presetn`` have no effect.

A shift changes every register, and through them the memories' enables and
addresses, so the contents of the gain memory and the firing table are
undefined after it. The host resets the core and loads both memories again
before functional operation.

Chains 0 to 14 hold the core domain, chains 15 to 18 lanes 0 to 3, and chain
19 the pclk domain. ``scan_out`` carries the chain ends while ``test_mode`` is
1, and is 0 otherwise.
