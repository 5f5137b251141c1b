Abraxas-ACQ specification
=========================

Abraxas-ACQ is the pulser-receiver sequencer and acquisition core of an
ultrasonic tube-inspection ASIC. It fires 128 transducer elements through 16
pulsers and a high-voltage multiplexer, receives 16 channels at 20 MSPS on four
serial lanes, aligns the lanes on their frame markers, and passes every sample
through time-gain compensation, a linear-phase band-pass filter and averaging.
Each averaged set is compressed to peak, time-of-flight and A-scan results and
streamed as one record to the host DMA neighbor. An APB3 slave holds the
settings, the filter coefficients, the gain curves and the firing table.

The block is built flat in IHP SG13G2 as ``abraxas_acq``, which is also the
name of its sign-off configuration. It has no hardened partitions and two
modes, ``func`` and ``shift``. Port behaviour, record and slot formats and the
register map are those of the Abraxas-ACQ interface, which is cited here by
section and not repeated.

Design
------

Each lane delivers one 25-bit word per lane clock cycle at 40 MHz. A frame is
256 words per lane and lasts 6.4 us, which is 819.2 core cycles at 128 MHz.
The lane buffers carry the words into the core clock domain. The deskew aligns
the four lanes on the frame marker and turns every word into two steps. A step
is one sample of each lane, and the steps of a frame follow the order channel 0
to 3 of one sample index, then the next index, so a frame is 512 steps. Every
step goes to the four filter lanes together with one gain per lane from the
gain fetch. Each filter lane compensates, filters and accumulates its four
channels into the active one of its two averaging buffers.

When a set of ``avg_count`` frames is complete the buffers swap. The record
unit then reads the completed buffers of all four lanes at one address per
cycle, the four compression slices reduce the values, and the record is
assembled into the result memory, from which the link takes it. The firing
sequencer works from the firing table and the trigger input, independently of
the receive path.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Clock
   * - lane buffer
     - ``lane_buffer``
     - ``g_lane_buffer[0..3].u_lane_buffer``
     - lane_clkN on the write side, core_clk on the read side
   * - deskew and set control
     - ``deskew``
     - ``u_deskew``
     - core_clk
   * - gain fetch
     - ``gain_fetch``
     - ``u_gain_fetch``
     - core_clk
   * - filter-and-accumulate lane
     - ``filter_lane``
     - ``g_filter_lane[0..3].u_filter_lane``
     - core_clk
   * - compression slice
     - ``compress_slice``
     - ``g_compress_slice[0..3].u_compress_slice``
     - core_clk
   * - record assembly and result memory
     - ``record``
     - ``u_record``
     - core_clk
   * - firing sequencer
     - ``sequencer``
     - ``u_sequencer``
     - core_clk
   * - register file
     - ``regfile``
     - ``u_regfile``
     - core_clk
   * - APB bridge
     - ``apb_bridge``
     - ``u_apb_bridge``
     - pclk on the APB side, core_clk on the host side
   * - clock roots and resets
     - ``clock_mux``, ``reset_sync``
     - ``g_lane_clock[0..3].u_lane_clock_mux``, ``u_apb_clock_mux``,
       ``u_core_reset_sync``, ``g_lane_reset[0..3].u_lane_reset_sync``,
       ``u_apb_reset_sync``
     - own domain

All registers use the rising edge. Memories, clock gates, clock multiplexers
and synchronizers are instantiated only through their wrappers (``sram_sp512x64``, ``sram_sp512x32``, ``sram_tp512x32``,
``clock_gate``, ``clock_mux``, ``synchronizer``).

Lane buffers and deskew
-----------------------

Lane buffer
~~~~~~~~~~~

Each lane buffer is a 32-word FIFO of 25-bit words in flip-flops. The write
side runs on the lane clock and writes the arriving word in every cycle unless
the buffer is full. The read side runs on core_clk and presents the word at the
read pointer as ``head_data`` with ``head_valid``. Both pointers are 6-bit Gray
counts (five address bits and a wrap bit) and each crosses through a two-stage
synchronizer. A word is qualified by the write pointer, which moves in the same
edge that writes the word, so the read side never sees a pointer ahead of its
data.

The depth covers the skew and the pointer round trip. The earliest lane holds
its marker while up to 16 more words arrive on the latest lane. The write
pointer reaches the core after at most 5.0 ns plus three core cycles (one word),
and the read pointer returns after at most 5.0 ns plus three lane cycles
(three words). With the marker itself this is at most 21 words, which leaves 11
words of the 32 before an overflow.

A word that arrives while the write side sees 32 words held is dropped, and an
overflow toggle in the lane domain changes state, once per episode of
fullness. The toggle crosses through a synchronizer. On its change the read
side flushes (the read pointer takes the synchronized write pointer) and pulses
``overflow_event``. A pop and a flush in the same cycle give the flush.

A lane reset must not let the read side act on the write pointer while it
jumps back to zero, because a Gray pointer that jumps by more than one step can
be captured as any mixture of its old and new bits. The read side therefore
holds a lane-in-reset flag whose flip-flops are cleared asynchronously by the
lane's synchronized reset (which asserts asynchronously) and released through
two core-clock stages. While the flag is set, ``head_valid`` is 0 and the
pointer and the overflow toggle are ignored. Four core cycles after the flag
clears, the read side rebases: the read pointer takes the synchronized write
pointer, the toggle's synchronized value becomes the new reference, and
``rebase_event`` pulses once.

Synchronizing the lane's reset state like data and giving the pointer one more
register is not enough. The two paths may differ by up to 5.0 ns and the
state's first stage may go metastable. Each can cost the state one edge, so the
pointer's jump could be used a cycle before the state shows the reset.

After a reset the write side must not compare its write pointer with a release
pointer from before the reset, since the fill that it computes would then be
meaningless. A core reset clears both sides together. A lane reset alone
reaches the read side through the lane-in-reset flag, and while the flag is set
the read side holds its release pointer at 0. The release pointer's synchronizer
in the lane domain is cleared by the same reset, so the jump from the old value
to 0 is made while that synchronizer is held and is never sampled. The flag is
set as soon as the reset asserts, the pointer takes 0 at the next core edge,
and the flag clears only two core cycles after the write side's first settle
bit. The pointer therefore stands at 0 from long before the lane domain leaves
reset until after its synchronizer samples again.

The write side then computes its fill against a pointer of its own epoch from
the first cycle. The release pointer that it sees is never ahead of the read
side's. It lags by the crossing delay, and after a flush or a rebase by the
walk as well, since the release pointer then follows the read pointer one step
per core cycle and frees the discarded words one at a time. Either lag only
raises the fill, so the fill is never smaller than the words that the read side
still holds. The full check arms after the three settle bits. From then on the
write side drops every word that arrives while the fill is 32 and reports the
first of them as an overflow.

Release 1.0 kept the release pointer through a lane reset and armed the full
check only once the fill had been below 16. A lane whose head the deskew held
during the walk back from the old pointer could end the walk at a fill of 16 or
more, and then wrote over its storage without an overflow (design review
TB-1).

Deskew
~~~~~~

The deskew implements the receive, alignment and lane-error rules of the
Abraxas-ACQ interface (Receive lanes, Lane errors) and the run control of its
section Run control and settings.

Alignment runs per lane. A lane discards head words until a marker word is at
its head, and then holds it. A timer starts when the first lane holds a marker.
When all four lanes hold markers, ``gain_ready`` is 1 and the run is on, a frame
starts. The timer limit of 64 cycles covers 16 words of skew (16 x 25 ns =
400 ns, 51.2 cycles), the latest lane's pointer synchronization (5.0 ns plus
three cycles, 3.6 cycles) and one cycle of decision, which is 56 cycles, with 8
cycles to spare. If the timer runs out first, the held markers are popped and
discarded, a restart is counted, and every lane searches again.

During a frame all four lanes are popped together, only when all four show
``head_valid``, at most one word every two cycles. A word gives two steps.
Channels 0 and 1 of index n come from word 2n (bits [11:0], then [23:12]) and
channels 2 and 3 from word 2n + 1. ``step_sample[L]`` carries lane L's sample.
``step_frame_first`` marks index 0 channel 0. ``step_set_first``,
``step_set_last`` and ``step_buffer`` are constant over a frame. All step
outputs are registered. Because words arrive every 3.2 cycles, a frame's steps
are spread over its 819 cycles and the filter lanes take at most one step per
cycle.

Every realignment (marker error, overflow, timer, rebase) abandons the frame in
progress and discards the set in progress, and ``restart_event`` pulses once.
The alignment at the start of a run is not a restart.

Set control decides at every frame start whether the frame continues the set
in progress, begins a new set or is skipped (see Slot tags below). It counts
the frames of a set against ``avg_count``, which is shadowed into
``set_length_q`` whenever a set begins (0 counts as 1, compared with
greater-or-equal). When the last step (index 127, channel 3) of a set's last
frame is issued, the
set is claimed if ``compress_busy`` is 0: ``claim`` pulses with
``claim_buffer`` and ``set_number``, and the next set uses the other buffer.
Otherwise ``drop_event`` pulses, ``dropped_sets`` counts, and the next set
reuses the buffer. ``set_number`` counts completed sets from 0 at the run
start, dropped ones included. The counters are 16 bits and saturate, and all
clear when ``acq_run`` rises.

For each frame the deskew counts the cycles from the frame's first step to its
last in which ``gain_ready`` was 0, and keeps the largest count of the set.
``not_ready_max`` gives it for the set being claimed. This is the count of
header word 3.

When ``acq_run`` falls, a frame in progress completes and no new frame starts.
When that frame is the last of its set, the set completes as usual. Any other set in progress
is discarded when the frame ends, because the frame count clears once no frame
is in progress. ``acq_active`` is 1 while ``acq_run`` is 1, a
frame is in progress, a step was issued in the last 32 cycles, or the
compression unit holds a set, so that it covers the filter pipelines draining
and a record that waits for room in the result memory. While not running, the deskew pops and
discards every head word so that the lanes never overflow, and counts nothing.

Slot tags
~~~~~~~~~

The deskew also implements Frames and firings and the set rules of Averaging
in the interface, so that a set never mixes the echoes of two slots (finding
SR-1). It keeps no queue of firings. A frame needs only the last firing before
it and how many firings came since the frame before, so the tag is held in a
few registers that no realignment can put out of step with the lanes.

The sequencer pulses ``fire_event`` at t + 2 of each firing, the edge at which
``tx_armed`` falls, together with ``fire_first``, which is 1 when the repeat
counter was 0 at the firing. ``seq_slot`` holds the fired slot until the next
slot is armed, at least ``rx_window`` + 6 cycles later. ``window_running`` is
1 while the state is the receive window, from t + 2 to t + 2 +
``rx_window``. When ``fire_event`` is 1 the deskew takes ``seq_slot`` into
``tag_slot_q`` and whether the firing is at a set boundary into
``tag_first_q``, whether a run is on or not, and counts the firing in
``firings_q``, which stops at 2. The register keeps its name from release 2.1,
when it held ``fire_first``, because the first firing of a slot after another
slot is always a boundary. The count is
seen from t + 3. A frame start sets ``firings_q`` to 1 when ``fire_event`` is
1 in the same cycle (2 for the first firing after a start, below) and to 0
otherwise, so that firing counts for the next frame. When ``acq_run`` rises, ``firings_q`` takes 2 if ``window_running`` is
1 in that cycle and 0 otherwise. The tag registers then still hold the firing
of the window, and a frame that counts two firings can neither continue a set
nor begin one with a wrong tag.

The set boundaries of the interface are counted at the firings in
``grid_count_q`` (8 bits). When ``fire_event`` is 1, the firing is a boundary
when ``fire_first`` is 1 and ``seq_slot`` differs from ``tag_slot_q``, which
still holds the slot of the firing before, when ``grid_count_q`` is at most 1,
or when ``fresh_q`` is 1. A boundary loads ``grid_count_q`` with ``avg_count``
and any other firing counts it down by one. ``fresh_q`` follows the
sequencer's ``start_pending_q`` (1 from ``seq_run`` rising until the start is
taken) and stays 1 until the next ``fire_event``, so the first firing after a
start is a boundary on any slot. That firing also counts as two in
``firings_q``, whether or not a frame starts in the same cycle, so its frame
can neither continue a set from before the stop nor enter ``FIRE_LATENCY``.
All three registers take the core reset as 0, so the first firing after it is
a boundary. The count runs whether ``acq_run`` is 1 or not, and no restart,
break or run start touches it, since it follows the firings and not the
frames.

Two more registers describe the frame that started last: ``chain_q`` is 1 when
it was averaged, and ``chain_fired_q`` when it also answered a firing. A
restart and the start of a run clear ``chain_q``. At a frame start, with fired
meaning ``firings_q`` is not 0:

- the frame continues when ``chain_q`` is 1 and either it is not fired and
  ``chain_fired_q`` is 0, or it is fired, ``chain_fired_q`` is 1,
  ``firings_q`` is 1, and ``tag_first_q`` is 0 or ``tag_slot_q`` equals
  ``set_slot_q``;
- the frame can begin a set when it is not fired, ``tag_first_q`` is 1 or
  ``avg_count`` is at most 1.

One bit stands in for the repeat number because of the sequencer's order. A
firing that is not the first of its slot always comes directly after the
firing of the same slot with the previous repeat number, so a frame that saw
exactly one such firing, after a frame that answered the firing before it,
answers the next repeat number of the same slot. A first firing can only
follow a firing of its own slot when that slot follows itself, which the
9-bit comparison with ``set_slot_q`` finds. It is the cheapest test of the
rule: ``set_slot_q`` is already held for the header, and a flag for the last
repeat of a slot would need a register in the sequencer and in the deskew and
the comparison all the same. The boundary test compares ``seq_slot`` with
``tag_slot_q`` in the same way at the firing. With ``tag_first_q`` holding the
boundary, the continue rule stays as it was: a boundary in mid-pass is of the
set's own slot, a first firing that is not a boundary only follows its own
slot, and a first firing of another slot is always a boundary.

With ``avg_count`` unchanged, a set that began at a boundary ends at the firing
before the next one, so every set of a slot stays on its boundaries. After a
restart, a break or a lost frame the decision skips frames until a firing at a
boundary, which is the whole change of release 2.2 in this table.

.. list-table:: Decision at a frame start
   :header-rows: 1

   * - Set in progress
     - Continues
     - Can begin
     - Outcome
   * - yes
     - yes
     -
     - added to the set
   * - yes
     - no
     - yes
     - set broken, and a new set begins with the frame
   * - yes
     - no
     - no
     - set broken, and the frame is skipped
   * - no
     -
     - yes
     - a new set begins with the frame
   * - no
     -
     - no
     - the frame is skipped

A set is in progress when its frame count is not 0. A break discards the set
as a restart does, without a realignment. The frame count clears at the frame
start, the frame starts a set with ``step_set_first`` in the same buffer, and
``break_event`` pulses. Whenever a set begins, ``set_length_q`` takes
``avg_count`` (0 counts as 1), and the frame's ``step_set_last`` is
``avg_count`` at most 1. A frame added to a set compares its count with
``set_length_q`` instead.

A skipped frame sets ``skip_q`` and ``skip_event`` pulses. Its words are popped
as they arrive and checked for markers as in any frame, but the word register
is never marked full, so it issues no step, and the gain fetch and the filter
lanes see nothing of it. At every frame start ``chain_q`` takes 1 unless the
frame is skipped, and ``chain_fired_q`` takes fired. When a set begins,
``set_slot_q`` and ``set_fired_q`` take the frame's tag (slot 0 when not
fired), and the record takes them as ``claim_slot`` and ``claim_fired`` with
``claim``. A frame can start in the cycle of ``claim`` and load ``set_slot_q``
at the edge at which the record latches it, so the record still takes the
completed set's value, as it does for ``claim_buffer`` and
``not_ready_max``.

For ``FIRE_LATENCY`` the deskew counts cycles since the last ``fire_event`` in
``since_fire_q`` (1 in the cycle after it, stopping at 65535). At a frame start
with ``firings_q`` at 1 it takes that count into ``latency_min_q`` when lower
and into ``latency_max_q`` when higher. Both reset, and return when
``acq_run`` rises, to 65535 and 0. A firing in the cycle of the frame start
reloads the count only at the next edge, so the frame still sees the latency of
its own firing.

Every register of the slot tags takes the core reset: the tags, counts,
flags and set slot to 0, ``latency_min_q`` to 65535. The four-state check
needs this, since ``firings_q``, ``chain_q`` and ``skip_q`` reach the step
controls at the first frame start.

The tag path is one register in the sequencer and one in the deskew, at the
east and west ends of the core, about 2.5 mm apart. ``window_running`` is a
decode of the sequencer's state register and is used only when ``acq_run``
rises. A firing is counted in ``firings_q`` at t + 3. A frame starts no earlier
than four cycles after its marker is written on the last lane: the two
synchronizer stages of the write pointer, the pointer register and the head
register come first. So a firing at t + 2 before that marker is always counted
for that frame or an earlier one, and the 8 cycles that the interface gives
leave room for one pipeline stage on the path if the route needs it. A frame
starts at most about 30 cycles after the marker on the last lane: the pointer
synchronization (5.0 ns plus three cycles), the two registers, the words ahead
of the marker on that lane popped at one per cycle (at most the 21 of the lane
buffer's depth figure, and few on the latest lane), and one cycle of decision.
The gain preload of 18 cycles after a restart runs alongside. This is within
the 64 cycles of the interface. The figures are in core cycles except the
5.0 ns of the pointer crossing, so they hold at the 80 MHz of the capacity run
as well.

Filter-and-accumulate lanes and gain fetch
------------------------------------------

Gain fetch
~~~~~~~~~~

The gain fetch owns the gain memory (``u_gain_ram``, a ``sram_sp512x32``)
with the word layout of the interface's address map. For the step at cycle t
(channel c, index n = 4k + j), ``lane_gain[L]`` during cycle t + 1 is
clamp(G + j x S, 0, 65535) of segment k of global channel 4L + c, as in Time-gain
compensation of the interface.

It holds two banks of segment registers for the 16 channels (1,024 bits),
selected by the parity of the segment, so the bank in use is read while the
other is filled and no copy is needed. A segment covers 4 indices of 4 channels, which is 16 steps, and
the next segment of all 16 channels needs 16 reads, so one read per step keeps
the prefetch in step. Segment 0 of the next frame is fetched during
segment 31. A read takes two cycles (see Memories), which the prefetch absorbs
because every read is issued 16 steps ahead of use.

When ``acq_run`` rises and after every ``restart_event`` the gain fetch drops
whatever it was fetching and preloads segment 0 of all 16 channels, which takes
18 cycles. ``gain_ready`` is 0 during the preload, and the deskew starts no
frame while it is 0. A restart can come in mid-frame, and without this preload
the first frame after it would use the late segments of the abandoned frame
(finding SR-3).

The host reaches the gain memory through ``host_req`` only while acquisition is
stopped. The register file refuses the access otherwise, so a host access never
meets a fetch. The gain memory sits in the south-east (see Floorplan), far from
the filter lanes, so ``lane_gain`` leaves the gain fetch from registers and each
filter lane captures it in a register with no logic in front. The path between
them is wire and repeaters only.

Filter lane
~~~~~~~~~~~

Each filter lane implements Time-gain compensation, Filter and Averaging of
the interface bit-true, for its four channels, at one step per cycle sustained.
The stages are:

1. Step capture, then gain capture and the product x times g (12 by 16
   bits) with the arithmetic shift by 12. The clamp to 16 bits can never act
   for a 12-bit sample and a 16-bit gain, so it is not built.
2. The delay line of 4 (``TAPS`` - 1) + 1 16-bit entries, which advances only
   on steps. Tap k of a channel is 4k entries back, since the four channels
   interleave. Tap k reads 0 while k is greater than the step's sample index,
   so taps older than the frame never reach the sum.
3. The symmetric pre-add of tap pairs (17 bits).
4. The products of the pairs with the two bytes of each of the ``NCOEF`` =
   ``TAPS``/2 + ``TAPS`` mod 2 coefficients, the low byte unsigned and the
   high byte signed.
5. The two halves joined and the products summed in pairs.
6. The final sum, the shift by 15 and the accumulate in one adder: the
   written word is bits [46:15] of (accumulator << 15) + sum. At 32 taps y
   reaches 2 to the power of 20 and needs 22 bits.

Each lane registers its own copy of the coefficients at its input, so the
wire from the register file has a whole cycle. The copy lags by one cycle,
which does no harm because coefficients change only while acquisition is
stopped. It is clocked only when the register file's ``coef_load`` asks for it
(see Clock gates).

Every stage after the delay line carries its own valid bit, which is also the
enable of that stage's clock gate (``clock_gate``, with ``test_enable`` on
``scan_en``). The pipeline therefore drains after the last step of a frame with
no further input (finding DR-01). The buffer select, the set-first flag and the
set-last flag travel with each step.

Each lane has two ``sram_tp512x32`` buffers, ``u_avg_ping`` (buffer 0) and
``u_avg_pong`` (buffer 1), at address 4n + c. The first frame of a set writes y.
A later frame reads the accumulator on port A, adds y, and writes the sum on
port B. Two accesses to one address are at least 512 steps apart (one per
frame), so the read-modify-write needs no forwarding.
``set_done`` pulses when the write of index 127 channel 3 of a frame with
``step_set_last`` has been issued to the macro. All four lanes run in lockstep,
and the record unit uses lane 0's ``set_done``.

Port A of each buffer serves the accumulate read while the buffer is active
and the compression read otherwise. The deskew never lets the compression read
the buffer being accumulated, because a set is claimed only when the other
buffer is free.

Compression and record
----------------------

On ``claim`` the record unit latches the claimed buffer and the header fields
(set number, the low 8 bits of the four event counters, ``not_ready_max``,
``claim_slot`` and ``claim_fired``) and raises ``compress_busy``. On ``set_done`` it starts the pass. It shadows
decimation, ``ascan_shift``, the two gates and ``tof_threshold``, writes the
4 header words into the result memory, and reads addresses 4n + c in order,
one per cycle, from the claimed buffer of all four lanes. The slice control
signals are delayed two cycles to line up with the read data.

Each slice takes the four channels of its lane in read order. A first stage
forms m = \|v\|. The peak tracker of each channel compares m with its held
magnitude and updates in the same cycle, which is a one-cycle loop by
architecture and cannot be pipelined. The time-of-flight tracker keeps the
first index at or above the threshold inside its gate. The A-scan tracker keeps
the group maximum, shifts it by ``ascan_shift`` and saturates it to 16 bits.
``ascan_valid`` pulses one cycle after the input with ``group_last`` and channel
3. The gate results are final one cycle after index 127 channel 3 and hold until
the next pass.

Record writes the A-scan words of each group in the order of Result records in
the interface, through a merge buffer of at least 8 words (one group). The pass
stalls (``read_en`` low) when the next group could not be taken and when the
result memory is full, so no word is ever lost. At decimation 1 a group of 4
reads gives 8 words and the single write port takes one per cycle, so the pass
stalls every other cycle and takes 1,024 cycles. At decimation 2 it takes 512.
After the last read the 32 gate words follow. ``compress_busy`` falls and
``record_event`` pulses when the last word is in the result memory.

The result memory (``u_result_ram``, a ``sram_tp512x32``) is a 512-word FIFO
written on port B and read on port A. Because a read takes two cycles, the read
side keeps a prefetch of at least two words in registers, so that the link can
move a word in every cycle that ``res_ready`` is 1. ``res_last`` comes from
counting the words of a record against the length field of its header. A core
reset empties the FIFO.

Firing sequencer
----------------

The sequencer implements Firing sequencer of the interface. The firing table is
two ``sram_sp512x64`` instances, ``u_table_low`` (slot bits
[63:0], host words 0 and 1) and ``u_table_high`` (bits [127:64], words 2 and 3),
read together at one slot address. A host write uses the write mask for its
32-bit half.

A slot is read into a slot register. From the aperture start and the enables
the sequencer forms the element of each pulser and two 128-bit masks: the
elements that will fire, and the elements within ``xt_distance`` of them. The
slot is armed when every enabled element has both hold-off counters at 0 and
no receive window runs. The 256 hold-off counters (128 elements, 16 bits each,
repetition and crosstalk) count down every cycle.

The trigger path has three registers. The input register samples
``tx_trigger`` at edge t, the decision register takes trigger-and-armed at
t + 1, and the output register drives ``tx_fire`` from t + 2 to t + 3. The
hold-off counters load at t + 2 from the masks formed while the slot was armed,
so the load has no logic beyond a multiplexer. The trigger-to-strobe latency is
two cycles, inside the five-cycle limit of the Abraxas-ACQ requirements. ``fire_event``
pulses at t + 2, ``missed_trigger_event`` on a dropped trigger, and ``seq_slot``
shows the slot armed or last fired. ``fire_first`` is registered with
``fire_event`` from the repeat counter, and is 1 when the counter was 0 at the
firing. ``window_running`` decodes the receive-window state, and
``start_pending`` gives the deskew ``start_pending_q``, which is 1 from
``seq_run`` rising until the start is taken. The counter clears whenever a new slot is taken, on a return to
``start_slot`` and when the sequencer starts, so that every pass through a slot
begins at repeat number 0.

Sequencer reads of the table have priority. A host access waits for a read in
flight and then takes the macros. The sequencer answers a host request within
6 cycles, so that the register file can answer within its bound (see Register
file and APB bridge).

The slot register is the macros' read data, so a host access in the arming
check disturbs it. A host read replaces it with the host's word, and the
sequencer marks the slot invalid when that word arrives and reads the slot
again behind it. A host write to the slot under check changes the slot itself.
The write is done in the cycle after its grant and reaches the macros at the
end of that cycle, so the sequencer marks the slot invalid from the next cycle
on, also over a slot read in flight, and reads it again. The check then arms
only on a read that began after the write. An arming in the cycle of the grant
or the next may still use the contents read before, which is before the write
completes at the bridge. A write to another slot does not disturb the check.
Release 1.0 read the slot again only after host reads, so a write while the
check waited for the hold-offs was armed with the old contents (design review
TB-2).

Register file and APB bridge
----------------------------

The register file implements the address map, the registers and the access
outcomes of the interface (Registers, Access outcomes). It takes one
``host_req`` pulse at a time and answers with one ``host_done`` pulse, with
``host_rdata`` and ``host_error`` valid with it, within 8 cycles of
``host_req``, the firing table's wait included. Gain memory accesses go to
``gain_host_*`` and are refused while ``acq_run`` or ``acq_active`` is 1.
Firing-table accesses go to ``table_host_*``. The register file also counts
``RECORDS``, ``MISSED_TRIGGERS``, ``FIRINGS``, ``SKIPPED_FRAMES`` (from
``skip_event``) and ``BROKEN_SETS`` (from ``break_event``), sets the sticky
status bits from the event pulses (bit 15 from either of the last two), and
drives ``irq_core`` from a register. ``FIRE_LATENCY`` reads the deskew's
``fire_latency``.

The bridge passes each APB access to the core by a four-phase handshake. On the
APB side, the access's address, write data and direction are held in registers
that take no reset, and ``req`` rises. The core side synchronizes ``req`` and
pulses ``host_req`` at its rising edge. When ``host_done`` comes it holds the
read data and error in registers that take no reset and raises ``ack``. The APB
side completes the access (``pready``, with ``pslverr`` from the held error)
and drops ``req``, and the core side drops ``ack`` when it sees ``req`` low.
Only ``req``, ``ack`` and the two state machines take a reset. Each held
register changes only when its own side starts a new phase, so a reset of one
side never corrupts what the other side is about to sample (finding DR-05).

The core's reset state crosses into the pclk domain through a synchronizer.
While it shows reset, an access completes at once with ``pslverr``. An access in
flight when it appears also completes with ``pslverr``, and ``req`` is withdrawn
at once. After ``presetn`` the APB side starts idle and raises no request until
its synchronized ``ack`` is 0. ``irq_core`` crosses through a synchronizer and
is registered in the pclk domain.

Memories
--------

The twelve memories are the kit's macros behind one wrapper per type. The
wrappers tie the BIST inputs low and ``A_DLY`` and ``B_DLY`` high, and register
the read data in flip-flops beside the pins with no logic in front.

.. list-table:: Memory instances
   :header-rows: 1

   * - Instance (below the wrapper's ``u_macro``)
     - Macro
     - Size (um)
     - Area (mm2)
   * - ``u_sequencer.u_table_low``, ``u_sequencer.u_table_high``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 0.1501 each
   * - ``u_gain_fetch.u_gain_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 0.0797
   * - ``g_filter_lane[L].u_filter_lane.u_avg_ping`` and ``u_avg_pong``,
       L = 0 to 3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 0.1507 each
   * - ``u_record.u_result_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 0.1507

The macros cover 2 x 0.1501 + 0.0797 + 9 x 0.1507 = 1.736 mm2. All signal
pins of a macro lie on one long edge, on Metal2, and its supply pins are
stripes on Metal4. The macros block Metal1 to Metal4.

A read is registered at both ends. The caller's registers drive address and
enable at edge t, the macro samples them at edge t + 1, its output settles 6.4
to 6.9 ns later at the slow corner, and the wrapper's read register takes it at
edge t + 2. The data is used during cycle t + 2. The read register loads only
when the previous cycle's read enable was 1, and holds otherwise.

Every register that drives a macro input (address, enable, write data, write
mask) is reset synchronously or not at all, never asynchronously. An
asynchronous reset can assert at any time, and a macro input that moves inside
the macro's hold window can damage the addressed word (finding SR-2). With this
rule an access already set up when the reset asserts completes at the next
edge with stable inputs, and the synchronous reset clears the enables at that
same edge. A script on the synthesized netlist checks that no flip-flop with an
asynchronous clear or set drives a macro pin.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Uncertainty, setup and hold
     - Sinks
   * - core_clk
     - ``core_clk``
     - func
     - 7.8125 ns (128 MHz)
     - 250 ps, 50 ps
     - about 18,200 flip-flops and 21 macro clock pins
   * - lane_clk0 to lane_clk3
     - ``lane_clk0`` to ``lane_clk3``
     - func
     - 25 ns (40 MHz)
     - 750 ps, 50 ps
     - write side of one lane buffer each, about 800 flip-flops
   * - pclk
     - ``pclk``
     - func
     - 20 ns (50 MHz)
     - 600 ps, 50 ps
     - APB side of the bridge, about 90 flip-flops
   * - scan_clk
     - ``core_clk``
     - shift
     - 40 ns (25 MHz)
     - 250 ps, 50 ps
     - every flip-flop

The functional clocks are asynchronous to each other, and the lane clocks
differ by up to 200 ppm. There are no clock groups. Every crossing is
constrained as given under Clock-domain crossings.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - func
     - 0
     - 0
     - each tree from its own port
     - each domain from its own port through its synchronizer
   * - shift
     - 1
     - 1
     - ``clock_mux`` at the root of each lane tree and of the pclk tree selects
       core_clk, so one test clock shifts every chain
     - every domain from ``core_rst_n``, held inactive by the tester

``test_mode`` and ``scan_en`` are constant within a mode and are set by case
analysis in each mode's constraints.

Core clock ceiling
~~~~~~~~~~~~~~~~~~

The two-port memories (the averaging buffers and the result memory) set the
highest core clock of the block. A read starts at the macro's ``A_CLK``, and
the data leaves ``A_DOUT`` 6.6 ns later at the slow corner. The macro has no
output register, and the read register already stands beside the pins, so
nothing can be taken out of the path. The read takes one core cycle.

.. list-table:: Macro read at the slow corner with equal clocks at the macro and its read register
   :header-rows: 1

   * - Item
     - ns
   * - clock-to-output, ``A_CLK`` to ``A_DOUT`` rising, at 0.067 ns clock
       slew and 14.5 fF (Liberty)
     - 6.612
   * - 5% derate on it
     - 0.330
   * - wire from the pin to the read register (run 30)
     - 0.001
   * - setup of the read register, ``sg13g2_sdfrbpq_1`` at 0.061 ns data
       slew and 0.044 ns clock slew (Liberty)
     - 0.328
   * - setup uncertainty
     - 0.25
   * - minimum period
     - 7.521

The slews and the load are those of run 30's read from lane 1's ping buffer
into ``read_data[31]``, the longest of the five worst reads and the one behind
an ``sg13g2_sdfrbpq_1``. A falling output is shorter (6.49 ns from the
macro and 0.35 ns of setup), so the rising one sets the period.

A macro clock that arrives earlier than its read register's clock shortens
the period by the same amount. The skew limit bounds this offset, since the
macro clock pins count among the core tree's sinks. The offset and the
register spread together must stay within 0.6 ns. With the plan's register
spread of 0.15 ns an offset of up to 0.45 ns fits. With the spread of run 30
(0.306 ns), a macro clock may come at most 0.29 ns before the earliest
register.

.. list-table:: Ceiling by the macro clock's offset against its read register
   :header-rows: 1

   * - Offset
     - Minimum period (ns)
     - Frequency (MHz)
   * - none
     - 7.521
     - 133.0
   * - 0.2 ns early, the least of the plan
     - 7.321
     - 136.6
   * - 0.4 ns early, the most of the plan
     - 7.121
     - 140.4
   * - 0.6 ns early, the whole skew limit
     - 6.921
     - 144.5
   * - 0.171 ns late, release 2.2 (run 30)
     - 7.692
     - 130.0

The offsets in the table are those that sign-off sees, after the 5% derates on
the clock paths that the macro and its register do not share, and after the
credit for the path that they share. Paths that part one or two levels above
the pins lose under 0.03 ns of offset to the derates. Paths that part at the
trunk root lose about 0.15 ns, so a plan offset of 0.2 to 0.4 ns would give
only 133.9 to 137.6 MHz there.

In release 2.2 the macro clock pins arrive 0.028 ns before the registers'
mean on average (run 30, clock report). The worst read is of the second kind:
the clock of lane 1's ping buffer comes from trunk branch 1 and tap 1_1, and
that of its read register from branch 2 and tap 2_1. Without derates, the
macro clock arrives 0.023 ns after the register's. With derates it is
0.278 ns later, and 0.171 ns later after the credit of 0.107 ns for the trunk
that they share. Sign-off's path holds a clock-to-output of 6.942 ns, and the
read meets setup at 128 MHz with +0.121 ns (run 30). ``read_data[18]`` of the
same macro, behind an ``sg13g2_sdfrbpq_2``, has +0.120 ns, the worst setup
slack of the block. The ceiling of release 2.2 is therefore 130.0 MHz, 1.6%
above the core clock. The worst path that is not a macro read, in filter lane
0's multiplier, has +0.376 ns (134.5 MHz).

In release 2.3 the macro clock pins are placed by their measured arrival
(Clock trees) and share their read registers' clock path where they can. The
worst read, of lane 3's pong buffer, meets setup with +0.339 ns at the slow
corner, so the reads would allow a period of 7.474 ns (133.8 MHz), and the
block's worst path, +0.336 ns into the bridge's core reset synchronizer,
7.477 ns (133.7 MHz) (run 34). The skew limit holds the macro clocks to 0.16
to 0.28 ns before their read registers there, short of the table's 0.4 ns.

These figures come from the kit's slow Liberty views (the two-port macro and
the standard cells at 1.08 V and 125 C) and from run 30's sign-off at the slow
corner in functional mode: its setup report, which holds the five worst macro
reads, and its table of endpoint slacks for the other paths. No layout was
built for them.

A faster grade needs one of the following:

- A faster macro. The kit's two-port 256x32 macro has a clock-to-output of
  5.32 ns at the same slew and load, which gives 6.16 ns (162 MHz) with equal
  clocks. Two of them per 512-word buffer add about 0.04 mm2 per buffer and
  nine more macros that block Metal1 to Metal4. A macro with an output
  register would leave only that register's clock-to-output in the path, at
  one more cycle of read latency.
- A read in two cycles. The read register cannot move closer to the pins, and
  a stage after it does not shorten the path into it. A two-cycle read needs
  the macro's output held for two cycles, so each buffer is read every other
  cycle and has to be split into two banks that alternate to keep one read per
  cycle.
- A later read register clock. Delaying the read registers' clock by a
  buffer stage acts as an early macro clock, up to the skew limit. Their
  outputs then launch later into the accumulate logic, which must have the
  same amount of slack, and the macro clock and its read register have to
  share the tree down to their last levels, or the derates take the gain.

Each of these paths is also held to the plan's register-to-register budget,
and the core-clock port budgets give the neighbors a fixed share in ns, so
the block's share shrinks with the period.

Clock gates
~~~~~~~~~~~

Registers that hold their value in most cycles sit behind clock gates. Every
gate is a ``clock_gate`` (``sg13g2_slgcp_1``, whose latch takes the enable
while the clock is low) with ``test_enable`` on ``scan_en``, so every gated
flip-flop shifts in scan shift and captures under its functional enable. A
gate's enable is the condition under which its registers load, so they hold
exactly the values that an ungated design with that load condition would hold.
The latch keeps a change of the enable in the high phase of the clock away from
the gated clock, so an enable that changes at an asynchronous reset assertion
gives no glitch. A register with an asynchronous reset behind a gate has the
reset in the gate's enable, so that it sees a clock edge in reset even where
the reset is held from power-up.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 22 10 30 38

   * - Gate
     - Count
     - Registers held
     - Enable, and why it is safe
   * - ``u_input_gate`` to ``u_write_gate`` of each filter lane
     - 28
     - the stages of the filter pipeline
     - each stage's valid bit (DR-01); a stage loads only with a step
   * - gain fetch gates
     - 34
     - the gain words of each channel and the host read register
     - the fetch's word and host strobes
   * - ``g_end[e].u_rep_gate``, ``g_end[e].u_xt_gate`` of the sequencer
     - 256
     - ``rep_end_q`` and ``xt_end_q`` of element e, 16 bits each
     - FIRE with element e fired, and FIRE with e inside the crosstalk
       distance (``near_q``). These are the only cycles that write an end
       time, and the busy flag that the end time clears is set in the same
       cycle.
   * - ``u_sum_gate`` of the sequencer
     - 1
     - the end-time sums ``rep_end_time_q`` and ``xt_end_time_q``, 16 bits
       each
     - ``fire_next`` (ARMED with a trigger rise), or the core reset. Only the
       end times and busy flags of the fired and near elements read the
       sums, and only in FIRE. FIRE follows no state but ARMED with a
       trigger rise, so in every FIRE cycle each sum equals ``time_q`` plus
       its hold-off in the cycle before, as when the sums loaded in every
       cycle.
   * - ``u_merge_gate`` of the record
     - 1
     - the merge buffer ``merge_q``, seven words of 32 bits
     - a capture (``ascan_valid``), or more than one word left to drain
       (``drain_q`` above 1). Words 1 to 7 of a group enter at the capture
       and shift one place a cycle while they drain. Once at most one word
       is left, the write register takes ``merge_q[0]``, which no longer
       shifts, and the rest of the buffer is read again only after the next
       capture loads it.
   * - ``g_entry[i].u_entry_gate`` of each lane buffer, on its lane clock
     - 128
     - ``storage_q``, word i of the lane's 32
     - the lane is not full and its write pointer is at word i, the only
       cycle that writes the word. In lane reset the pointer is 0, so word 0
       keeps loading as before.
   * - ``u_coef_gate`` of each filter lane
     - 4
     - the lane's copy of the coefficients
     - ``coef_load``: the register file's ``coef_load_q``, set in the cycle
       after each coefficient write and, by the core reset, from the reset
       until one cycle after it. The register file's coefficients change
       only at such an edge, so the copy still equals them one cycle late.
   * - ``u_coef_gate`` of the register file
     - 1
     - ``coef_q``
     - a coefficient write, or the core reset
   * - ``u_settings_gate`` of the register file
     - 1
     - the settings written through the control and settings registers
       (``acq_run``, ``seq_run``, ``seq_loop``, the interrupt enables,
       averaging, decimation, A-scan shift, gates, threshold, slots, window,
       hold-offs and crosstalk distance)
     - a write to a control or settings register, or the core reset; no
       other logic writes them
   * - ``u_tracker_gate`` of each compression slice
     - 4
     - the peak, time-of-flight and A-scan rings of the four channels
     - ``stage_valid_q``; the rings turn only on a valid input. The peak
       compare and update stays one cycle from ``peak_magnitude_q[0]`` to
       the ring's input, and its hold multiplexer leaves the loop.

The new gates of release 2.0 hold about 9,000 flip-flops. Together with those
of release 1.1, about 13,100 of the 16,300 core flip-flops and 800 of the 830
of each lane sit behind a gate. The delay line, pairs, products and groups of
the filter lanes load in each cycle in which their gates open (a step, 512 in
each 831-cycle frame period), so they gain nothing from a finer gate. The
sequencer's busy flags change at every expiry and are left free. Release 2.3
adds ``u_sum_gate``, so the sums change once per firing instead of in every
cycle and the D pins of the 4,096 gated end-time bits stay still between
firings, and ``u_merge_gate``, for which the record unit takes ``scan_en``
(design review CG-6), so the merge buffer holds between groups.

Resets
------

Each domain has one ``reset_sync``: two flip-flops cleared asynchronously, the
first loading 1, so that the reset asserts at once and releases on the second
clock edge after the port rises. A lane's synchronizer is cleared by its
``lane_rst_nN`` and by ``core_rst_n``. With ``test_mode`` at 1 the clear of every
synchronizer and its output both come from ``core_rst_n``, so the synchronizer
flip-flops can sit in the scan chains without a shifted 0 resetting a domain,
and ``lane_rst_nN`` and ``presetn`` have no effect (finding DR-04).

Control registers take the asynchronous reset. Registers that drive macro
inputs are reset synchronously or not at all (see Memories). Wide data
registers take no reset where their valid bit is reset. A synchronously reset
register always sees at least one edge in reset, because the synchronizer
holds its output low through the first edge after release.

What each reset does alone is given in the Resets table of the interface. Inside
the block:

- ``core_rst_n`` clears the core domain, every lane's write side through its
  synchronizer, the record's FIFO pointers and the bridge's core side. The
  memories keep their contents. The APB side learns of it through its
  synchronizer and refuses accesses.
- ``lane_rst_nN`` clears lane N's write side. The read side holds the lane
  through its lane-in-reset flag and rebases it afterwards, which realigns all
  lanes and restarts the set.
- ``presetn`` clears the APB side of the bridge and ``irq``. A request already
  taken by the core completes there and its acknowledge returns to 0 unseen.

No port accepts a transfer while the logic behind it is in reset:

- a lane in reset takes no word (its write pointer stays at 0), and its read
  side shows ``head_valid`` 0;
- ``res_valid`` and ``tx_armed`` are 0 while the core is in reset;
- the APB side answers every access with ``pslverr`` while the core is in
  reset, and ``pready`` is 0 while the APB side itself is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every domain it reaches has seen it and every
handshake it interrupts has been cleared. The figures below use the
longest delay of a crossing (5.0 ns), the fact that a level is shown by a
two-stage synchronizer at most three destination cycles after it reaches the
first stage (one cycle to the first edge, one if that edge goes metastable, one
for the second stage), and the fact that a domain leaving reset first acts at
the third edge after its port rises.

``core_rst_n`` must last until the APB side has seen it and withdrawn a request
in flight. Otherwise the core, leaving reset, would take the same request again,
which the APB side has already refused.

.. list-table::
   :header-rows: 1

   * - Step after ``core_rst_n`` falls
     - Time (ns)
   * - core reset state shown by the APB side's synchronizer: 5.0 + 3 x 20
     - 65.0
   * - access completed with ``pslverr`` and ``req`` dropped: + 20
     - 85.0
   * - ``req`` low at the core's first synchronizer stage: + 5.0
     - 90.0
   * - first core edge that samples ``req`` after the core leaves reset:
       L + 2 x 7.8125
     - L + 15.6

So L > 90.0 - 15.6 = 74.4 ns. The lane write sides clear asynchronously and
add nothing.

``lane_rst_nN`` only has to clear the lane's write side and set the read side's
lane-in-reset flag, both asynchronously. The lane's synchronizer stretches even
the shortest pulse to at least one lane cycle (25 ns) before release, which the
read side's two stages (7.8 ns per cycle) cannot miss. The length is bound only
by the minimum pulse width of the asynchronous clear in the library, well below
1 ns.

``presetn`` must last until a request that the core had already taken is
complete and its acknowledge is back to 0. Otherwise the APB side, whose
``ack`` synchronizer restarts from 0, could raise a new request while the core
still finishes the old one and take the old acknowledge for the new access.

.. list-table::
   :header-rows: 1

   * - Step after ``presetn`` falls
     - Time (ns)
   * - ``req`` that rose just before shown by the core's synchronizer:
       5.0 + 3 x 7.8125
     - 28.4
   * - ``host_req`` taken by the register file: + 7.8
     - 36.3
   * - longest access, ``host_done`` taken by the bridge: + 8 x 7.8125
     - 98.8
   * - ``ack`` dropped, since ``req`` is already low: + 7.8
     - 106.6
   * - ``ack`` low at the APB side's first stage: + 5.0
     - 111.6
   * - first pclk edge that can raise ``req`` or sample ``ack`` after the APB
       side leaves reset: L + 2 x 20
     - L + 40

So L > 111.6 - 40 = 71.6 ns while the register file answers within 8
cycles. Forwarding to the firing table adds about two cycles to the
sequencer's own 8-cycle bound, which needs 87.2 ns, so the interface sets
``presetn`` to 100 ns (5 pclk cycles).

The minimum lengths in the Resets table of the interface cover these figures,
with 25.6 ns to spare for ``core_rst_n``, 12.8 ns for ``presetn``, and far
more for a lane reset.

Clock-domain crossings
----------------------

Every crossing goes through a ``synchronizer`` (two flip-flops, ``stage1_q``
and ``stage2_q``, nothing but the second stage reading the first) or is a data
path qualified by such a synchronized signal. Each crossing path is limited by
a set_max_delay of 5.0 ns with its hold check cut. There are no clock groups
and no blanket false paths.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Bits
     - Scheme
   * - write pointer of each lane buffer
     - lane_clkN, core_clk
     - 6
     - Gray count, two-stage synchronizer
   * - read pointer of each lane buffer
     - core_clk, lane_clkN
     - 6
     - Gray count, two-stage synchronizer
   * - lane buffer words
     - lane_clkN, core_clk
     - 32 x 25
     - qualified by the synchronized write pointer
   * - overflow toggle of each lane
     - lane_clkN, core_clk
     - 1
     - toggle, two-stage synchronizer, change detected on the read side
   * - reset state of each lane
     - lane_clkN, core_clk
     - 1
     - asynchronous assertion, release through two core-clock stages
   * - core reset state
     - core_clk, pclk
     - 1
     - two-stage synchronizer
   * - interrupt
     - core_clk, pclk
     - 1
     - level, two-stage synchronizer, then a pclk register
   * - bridge request
     - pclk, core_clk
     - 1
     - four-phase handshake, two-stage synchronizer
   * - bridge acknowledge
     - core_clk, pclk
     - 1
     - four-phase handshake, two-stage synchronizer
   * - held address, write data and direction
     - pclk, core_clk
     - 12 + 32 + 1
     - stable from before ``req`` rises until ``ack`` is seen
   * - held read data and error
     - core_clk, pclk
     - 32 + 1
     - stable from before ``ack`` rises until ``req`` falls

The Gray pointer bits of one pointer must reach their first synchronizer stage
within 1.0 ns of each other and within 5.0 ns of their launch, at both
corners, so that a sampling edge sees at most the one bit that changed. The
project's Gray pointer report measures both figures.

The lane buffer words need no tighter bound. A word changes at the same lane
edge as the pointer that covers it, and the read side uses it no earlier than
two core cycles after the first synchronizer stage has sampled that pointer,
which is at least 15.6 ns against the 5.0 ns limit. A word is not written again
until the read pointer has passed it.

The reset ports are asynchronous inputs to the clear of the reset
synchronizers and are not timed as data. The crossing constraints apply in
``func``. In ``shift`` every flip-flop runs on the test clock and takes its
scan input, so the functional crossings carry nothing.

Test mode and scan
------------------

The scan flip-flops replace the functional ones after the floorplan, and 20
chains are stitched by location after a first global placement. No chain
crosses from one clock tree to another, so no lock-up latches are needed.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops (estimate)
   * - 0 to 14
     - core_clk
     - about 1,210 each, at most 1,300
   * - 15 to 18
     - lane_clk0 to lane_clk3
     - about 800 each
   * - 19
     - pclk
     - about 90

After the clock tree is built, and before any timing repair, the tree stage
takes each chain again. A chain keeps its flip-flops, so the chain counts and
lengths stay as stitched, but it takes them by clock source (the tap of the
core trunk, or the delay cell ahead of a gate on a feeder, or the clock
multiplexer of a lane or pclk tree): the sources in order of their mean early
arrival at the fast corner, latest first, the nearest of those within 0.05 ns
of the latest next, and inside a source in bands of 0.05 ns of arrival, latest
first, each in a serpentine walk. A shift link launches at one flip-flop's
clock and captures at the next, and its hold slack at the fast corner is the
clock-to-output (0.14 ns) less the scan data hold time (about -0.1 ns), the
0.05 ns of uncertainty and the derates on the clock paths that the two do not
share, less how much later the capture clock comes. Inside a source the
capture clock comes at most a band later, and from one source to the next it
comes earlier on average. Arrivals are compared only inside a source, because
the estimates of the trunk's paths to different sources were up to 0.13 ns off
the extraction at the fast corner (run 33), more than a band. The tail stays a
flip-flop that may drive ``scan_out``: no synchronizer's first stage, and no
flip-flop whose output reaches a port through buffers. Links longer than
100 um start at a buffer beside the flip-flop, as in the stitch, and these
buffers keep their size: in the functional mode the scan_out path is
constant and the links carry no hold check, so repair there had sized one
down until it could not drive its link in scan shift (run 33). The order by
source lengthens the chains, to 782 link buffers against 207 (run 34).

The longest chain sets the shift: 1,300 cycles at 40 ns is 52 us per load at
most. No chain ends on a synchronizer's first stage. The memories' outputs are
not scanned, and their read registers are. The clock gates take ``scan_en`` as
their test enable, so every gated flip-flop shifts. ``scan_en`` is driven
through its own buffer tree.

While ``test_mode`` is 1, ``tx_fire``, ``tx_mux_en``, ``res_valid`` and ``irq``
are held at 0 after their output registers, so shifting never fires a pulser or
offers a word to the DMA neighbor, and ``res_ready`` is forced to 0 inside the
block. Each ``scan_out`` passes through a gate with ``test_mode``, so it is 0 in
functional operation as the interface requires. The scan shift simulation
shifts random data through every chain of the routed netlist and compares
what comes out.

No flip-flop reads its scan data pin while ``scan_en`` is low, and the
functional constraints hold ``scan_en`` at 0, so they cut the hold check into
the scan data pin of every flip-flop but the spares. The library's hold check
on that pin has no condition on the scan enable, and without the cut the
functional mode padded links whose data the flip-flop ignores (4,293 of the
5,921 hold-repair cells of release 2.2 ended on scan data pins, run 32). The
scan shift mode keeps the check and meets it. The flow check in CI times both
modes at both corners and fails on negative slack in either, and
``make check_flow_shift_bad`` takes the hold cells of one scan link out of a
copy of the routed design and sees that check fail on shift hold alone. The premise is that every scan
enable is on the ``scan_en`` tree, through buffers and pairs of inverters
alone, which the floorplan check's item ``scan_enable`` proves on the routed
design (``make check_scan``; ``make check_scan_enable_bad`` ties one scan
enable high on a copy and sees the item fail). The project's equivalence check
also proves the routed netlist, with ``scan_en`` held at 0, equal to the RTL,
which has no scan path, so no scan data pin reaches the state in this mode. Spare flip-flops keep the
check, because a metal-only change may use a spare's scan multiplexer as
logic, with its scan data pin as a functional input.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.5 wide to 1 high with the core 25 um inside the die, and at
RTL freeze it is sized for 62% utilization, counting cells and macros over the
core. Until then the first die is used.

The first estimate of the cell area counts every flip-flop as the scan
flip-flop with reset (16.8 x 3.78 um, 63.5 um2) and every other cell as a
three-input cell (9.07 um2):

- flip-flops: 21,500 x 63.5 um2 = 1.365 mm2;
- other cells: 88,500 x 9.07 um2 = 0.803 mm2;
- cells in all: 2.168 mm2, against about 2.0 mm2 in the requirements.

At 62% the core must be (2.168 + 1.736) / 0.62 = 6.30 mm2. With the die at
1.5 to 1 this gives a die of 3,136 x 2,090 um and a core of 3,086 x 2,040 um.
The first die is 3,150 x 2,100 um with a core of 3,100 x 2,050 um (6.355 mm2),
which is 61.4% for this estimate and reaches 62% at 2.204 mm2 of cells. With
the requirements' 2.0 mm2 the die would be 3,069 x 2,046 um. These figures
are estimates. The first synthesis run replaces the cell area, and the
placement run at RTL freeze fixes the final outline.

At RTL freeze the placed design (run 09) holds 2.216 mm2 of cells, with scan
flip-flops, port buffers and repair buffers, and the memories 1.736 mm2. The
outline at 62% is a die of 3,154.08 x 2,101.68 um (6.629 mm2) with a core of
6.360 mm2 (542 rows of 3.78 um), and the placed utilization is 62.1%. The
settings hold this outline from then on, and the limits hold it as goals.

The floorplan scripts derive every position from the core size and the
macros' own sizes, so a new outline needs no edited coordinates. The positions
below are those of the first die, in microns from the core's south-west corner.

Macros
~~~~~~

.. list-table:: Macro placement on the first die
   :header-rows: 1

   * - Macros
     - Position
     - Pins face
   * - ping and pong of lane L
     - side by side, 40 um apart, tops at the top edge of band L, east end at
       the east column's west keep-out (pong x 1,535.5 to 2,221.0, ping
       x 809.8 to 1,495.3). Lane 0's pair is flush with the north edge.
     - south (R0)
   * - firing table, low half
     - upright at the top of the east column, x 2,261.3 to 2,452.6, y 1,265.5
       to 2,050
     - east (R90)
   * - firing table, high half
     - upright against the north-east corner, x 2,908.7 to 3,100
     - west (R270)
   * - result memory
     - upright against the east edge, 40 um below the firing table, y 540.0
       to 1,225.5
     - west (R270)
   * - gain memory
     - flush with the south edge at the west end of the east column, x 2,261.3
       to 2,677.9
     - north (MX)

The east column is as wide as the two upright firing-table macros plus a
channel of 14.7% of the core width (455.7 um between the macros, 375.7 um of it
outside their pin keep-outs), which holds the sequencer.

Every macro has a keep-out of 20 um on three sides and 40 um on its pin side.
Cells and clock buffers stay out of the keep-outs. Signals route on
Metal1 to Metal5 and cross the macros on Metal5 only.

The gain memory stands beside the register file in the south-east and not
under lane 3's macros. Under lane 3's pair it would leave, between the two pin
keep-outs, a band height less 219.77 + 40 um above and 191.34 + 40 um below:
21 um on the first die and 8 um at the 62% outline for 2.0 mm2 of cells,
which is two placement rows for the memory's 120 or so pipeline registers and
both macros' pin escapes (finding SR-4). In the south-east its registered
outputs run to the filter lanes as described under Gain fetch.

Regions
~~~~~~~

.. list-table:: Regions on the first die
   :header-rows: 1

   * - Region
     - Extent (x, y)
     - Units
     - Free area (mm2)
     - Cell area, estimate (mm2)
     - Share
   * - west strip
     - 0 to 200, full height
     - lane buffers, lane trees, deskew, reset synchronizers
     - 0.410
     - 0.278
     - 68%
   * - lane bands 0 to 2
     - 200 to 2,241.3, a quarter of the height each, lane 0 north
     - filter lane L, compression slice L
     - 0.640 each
     - 0.295 each
     - 46%
   * - lane band 3
     - 200 to 2,241.3, 0 to 512.5
     - filter lane 3, compression slice 3
     - 0.669
     - 0.295
     - 44%
   * - north-east
     - 2,241.3 to 3,100, 860 to 2,050
     - sequencer
     - 0.533
     - 0.370
     - 69%
   * - east
     - 2,241.3 to 3,100, 620 to 860
     - record
     - 0.144
     - 0.069
     - 48%
   * - south-east
     - 2,241.3 to 3,100, 0 to 620
     - register file, bridge, gain fetch
     - 0.401
     - 0.272
     - 68%
   * - core
     -
     -
     - 4.078
     - 2.168
     - 53%

Free area is the region less the macros and their keep-outs. A lane band is
1.046 mm2 less its macro pair with keep-outs (0.377 mm2) and, for bands 0 to 2,
the 20 um top keep-out of the pair below. Each filter lane has its west part
(x 200 to 790) for the front of its pipeline, and continues under its macros
below their pin keep-out, where the accumulate stage and the compression slice
sit next to the pins. Its west part alone is 0.302 mm2, too small for its 0.263
mm2 of cells (finding DR-09).

The floorplan check fails when the placed cell area of a region exceeds 70% of
its free area, which keeps routing room for the buses that cross the regions
on Metal1 to Metal5. The west strip, the north-east and the south-east are
within two points of that limit on the estimate. If the first synthesis puts
one of them over, the lane bands give up area: the west strip widens, or the
east column's channel does.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - west
     - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``
     - 108
     - each lane inside its own band's height
   * - north
     - ``tx_*``
     - 178
     - between the two firing-table macros, 2.1 um apart on average
   * - east
     - ``res_*``
     - 35
     - beside the result memory
   * - south
     - APB ports
     - 86
     - east of the gain memory, below the register file
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 44
     - between the west strip and the lane macros, ``core_clk`` at the foot
       of the filter column

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps that also cross the
Metal4 supply stripes of each flat macro, and upright TopMetal1 straps, which
are the block's supply pins. The three upright macros have their Metal4
stripes running east to west, parallel to Metal5, so each gets a grid of Metal5
straps over its stripes, ``VDDARRAY!`` included, joined to TopMetal1 straps at
a pitch of 60 um or less (finding DR-13). TopMetal2 is left to the chip, which
feeds the block from horizontal TopMetal2 straps through TopVia2 arrays where
they cross the TopMetal1 straps (integration notes, Power). The static IR drop
is at most 3% per rail, measured from those crossings.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check reads the placed design and the flow's settings and fails
on any of the following:

- an outline other than 1.5 to 1, or a utilization more than 3 points away
  from 62%;
- a macro away from its planned place, orientation or pin side, or a cell in a
  keep-out;
- a region over its share;
- a port on the wrong edge or outside its span;
- a routing layer above Metal5;
- a planned clock buffer site on a macro or in a keep-out;
- a scan chain that crosses trees or ends on a synchronizer's first stage.

``make check_scan`` holds the routed design to the scan items alone (every
flip-flop a scan flip-flop, every scan enable on the ``scan_en`` tree, every
chain whole from ``scan_in`` to ``scan_out`` within its tree and length), since
the chains are ordered and padded after the placed design is checked.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion limit
     - Skew limit
     - Insertion target
     - Skew target
   * - core_clk
     - 3.0 ns
     - 0.6 ns, macro clock pins included
     - 2.6 ns
     - 0.45 ns
   * - lane_clk0 to lane_clk3
     - 2.7 ns
     - 0.5 ns
     - 1.2 ns
     - 0.3 ns
   * - pclk
     -
     -
     - local to the bridge
     -

All figures are at the slow corner, and the limits are those of the
requirements. The core tree's insertion limit matters beyond the block, because
the pulser and DMA neighbors time their core-clock interfaces against the same
latency.

Core tree
~~~~~~~~~

core_clk enters on the south edge at the foot of the filter column and rises
on a non-default-rule trunk (double width and spacing on Metal4 and Metal5).
Metal4 runs north to south and is blocked over the macros, so the trunk rises
in the macro-free column above the port and turns east along a row that is
clear of macros as far as the root, which stands at the centre of the
branch points. From the root the trunk reaches four branch points, one for
each band of the core from south to north, each with a western and an eastern
driver, and from these 16 taps, one for each cell of a 4 x 4 grid over the
clock's sinks. Every trunk buffer stands on a free site clear of the macros
and their keep-outs, which the tree stage derives from the floorplan and
``make check_trunk`` checks on the routed design. Below each tap the tree
builder forms clusters of at most 8, the library's fanout limit.

The 328 core clock gates of release 2.0 carry about 13,100 of the 16,256 core
registers (62 gates and about 7,300 registers in 1.1), and a gate's own tree
takes up to 1.4 ns where its registers spread over a filter lane, and 0.6 to
0.75 ns behind the sequencer's small gates. So each gate stands at the median
point of its registers, the trees behind the gates are built first, then
those behind the clock multiplexers, which count the time behind the lane
buffers' word gates, and every gate
or multiplexer whose tree takes more than 0.4 ns is fed from the trunk net
that reaches it first, on a feeder of buffers at most 600 um apart. The tap
trees, built next, balance their own gates. Each tap, fed gate and
multiplexer that still comes early, by the middle of its registers' spread,
then gets delay cells ahead of its clock input, sized round by round from what
the cells inserted so far gave. The test clock for the lane and pclk trees
thus reaches their ``clock_mux`` instances on feeders of their own, off the
balanced tree.

The insertion target follows from the stage count. A buffer stage costs about
0.2 ns at the slow corner (``sg13g2_buf_8`` at 0.1 ns input slew and 0.1 pF),
and a repeated double-width Metal5 wire about 0.25 ns per mm.

.. list-table:: Core tree insertion, estimate of the plan
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - port buffer driving the trunk
     - 0.15
   * - trunk, 1.2 mm up the filter column and 1.2 mm east to the root
     - 0.60
   * - root to the farthest tap, about 2.3 mm and two branch levels
     - 0.58
   * - tap to flip-flop, four levels of clusters of 8 (1,140 sinks)
     - 0.88
   * - clock gate in place of a leaf buffer
     - 0.10
   * - total
     - 2.31

The target of 2.6 ns keeps 0.3 ns for the balancing of near taps to far ones
and for detours around macros, and the limit another 0.4 ns for extraction.
As built (run 12, slow corner, extracted), the trunk reaches the root in
1.06 ns and the tap outputs in 1.64 to 1.96 ns, delay cells included, and the
registers see 2.57 ns of insertion at most and 0.35 ns of skew, SRAM clock
pins included. With the slot tags (run 16) the registers see 2.47 ns at most
and 0.29 ns of skew. With the gates of release 2.0, 52 feeders serve the slow
gates, and the registers see 2.72 ns at most and 0.28 ns of skew (run 24).

Macro clock pins are taken off core_clk while the trees are built. Once the
trunk, its feeders and the tap trees are built and balanced, each pin hangs,
behind an ``sg13g2_buf_8`` of its own beside the chosen net's driver, on the
ungated core tree net whose arrival brings it 0.3 ns ahead of the earliest
register that takes the macro's read data (through up to eight levels of
logic from its outputs), the middle of the plan's 0.2 to 0.4 ns (finding
DR-11), where the skew limit allows it. A net on those registers' own clock path is preferred, counted as if
it were 0.1 ns nearer the target, because the clock paths of the macro and
its registers then part only there and the derates weigh on the rest alone: in
release 2.2 the worst read's macro and register parted at the trunk root, and
the derates took 0.15 ns of the read (run 30). Only nets within 600 um of the
pin and below the fanout limit of 8 are taken, and no pin may come more than
0.4 ns before the latest core register, which keeps the skew with the macro
clock pins within the limit of 0.6 ns with 0.2 ns for extraction: on a
development layout with a floor of 0.5 ns, extraction moved the latest
register 0.2 ns later and the macro pins 0.08 ns, for 0.602 ns of skew
(run 33). The pin's
arrival is measured on estimated wires, and a pin more than 0.06 ns off its
target tries the next net, predicted with its mean error so far, for up to
nine rounds; the tenth takes the net that came nearest, and a pin that is then
more than 0.1 ns off, or before the floor, stops the stage. Where the target
falls between the arrivals of the tree's nets, a delay cell
(``sg13g2_dlygate4sd1_1`` or ``sd2_1``) may stand ahead of the buffer. Both clock pins of a two-port macro take the target of the read
port's registers. In release 2.2 the pins hung two levels above the leaf of a
read register and came 0.028 ns early on average, some of them late.

The feeders that bring the trunk to the slow gates use ``sg13g2_buf_8`` in
place of the trunk's ``sg13g2_buf_16``, since each drives a cluster of at most
8 gates and their 200 or so buffers switch in every cycle (4.6 mW with
``sg13g2_buf_16``, run 22).

Lane and pclk trees
~~~~~~~~~~~~~~~~~~~

Each lane tree stays in the west strip at its band's height. Its insertion is
the port buffer (0.15 ns), the clock multiplexer (0.30 ns), three levels for
about 800 sinks (0.66 ns) and up to 0.5 mm of wire (0.1 ns), 1.2 ns in all.
From release 2.0 the 800 storage registers sit behind 32 word gates, whose
trees add about 0.3 ns, and the tree balances the remaining registers to them
(1.34 to 1.56 ns, run 24). The
target is short because the lane data is valid only 2 ns after the clock at the
port: every 0.1 ns of insertion beyond about 1.8 ns would cost hold padding on
all 100 data inputs (see Timing at the slow corner). The pclk tree serves about
90 flip-flops next to the APB ports through its multiplexer and two levels.

Timing at the slow corner
-------------------------

.. list-table:: Flip-flop to flip-flop budget, core_clk
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.8125
   * - setup uncertainty
     - -0.25
   * - 5% derate, taken on the whole period
     - -0.39
   * - scan multiplexer of the capture flip-flop
     - -0.18
   * - setup of the capture flip-flop (0.1 to 0.3 ns slews)
     - -0.25
   * - register spread of the tree
     - -0.15
   * - left for clock-to-output, logic and wire
     - 6.59
   * - clock-to-output of a scan flip-flop with 20 fF
     - -0.43
   * - left for logic and wire
     - 6.16

Every unit is pipelined for about 6 ns of logic and wire per stage.
Multipliers take two stages, and an adder tree at most three 32-bit adder
levels per stage. The paths that cannot be pipelined are the peak-hold loop,
the trigger-to-strobe path and the macro reads, and each is kept short by
placement. Up to the end of milestone 1 the placed design, with scan
flip-flops, clock gates, derates and uncertainty, must be within 5% of the
period (WNS no worse than -0.39 ns).

Macro read
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period less setup uncertainty
     - 7.5625
   * - macro clock-to-output, 0.19 ns clock slew, 5 fF: 6.62, with 5% derate
     - -6.95
   * - wire to the read register beside the pins
     - -0.02
   * - setup of the read register, scan flip-flop at 0.07 ns data slew
     - -0.33
   * - slack with equal clocks
     - 0.26

A macro clock 0.26 ns later than its register fails the read, which is why
the plan had the macro clocks arrive 0.2 to 0.4 ns early, for 0.46 to 0.66 ns
of slack where the macro and its register share their clock path down to the
net that the macro hangs from, as the tree stage prefers. The plan took a
register spread of 0.15 ns. The built tree spreads its registers by 0.3 to
0.35 ns at the slow corner, so the skew limit of 0.6 ns, SRAM clock pins
included, leaves a macro clock at most about 0.25 ns before the earliest
register once extraction is allowed for, and the tree stage holds every pin
to 0.4 ns before the latest register. In release 2.3 every target lies on
that floor, and the pins come 0.16 to 0.28 ns before their earliest read
registers on estimated wires (run 34). The reads meet setup with +0.339 ns
at the least, above the +0.3 ns that the read needs to leave room for the
macro's figures, since most pins now share their registers' clock path. Where they part higher up,
the derates on the parted paths take up to 0.15 ns of it. The same offset
helps the macro input hold (0.3 to 1.0 ns at the slow corner): with a
clock-to-output of about 0.33 ns the worst pins need at most 0.4 ns of padding
instead of 0.7 ns. The offset is already part of the slack that the hold
repair sees, so the flow no longer adds hold uncertainty on the macro clock
pins (0.1 ns more in release 2.2); the repair's margins below cover the
routing, and sign-off's hold into the macro inputs is the check.

Hold repair
~~~~~~~~~~~

The flow repairs hold at the fast corner to a margin above the target of 0:
after the clock tree, on wires estimated from the placement, and after global
routing, on the global routes. On the routed 2.2 layout the placement
estimates of hold slack at the fast corner were higher than extraction by
0.05 ns or less for 99% of the ends within 0.4 ns of failing, and by up to
0.11 ns for 99.9% (run 33); after global routing the worst end lost 0.10 ns
to extraction (run 30). Both stages therefore repair to 0.05 ns, which covers
the 99th percentile, and the ECO stage, on the extracted wires, mends every
end under 0.03 ns in both modes. Release 2.2 repaired to 0.1 ns in both
stages. The hold-repair cells are counted and classified on every routed
design by ``make hold_cells`` (by the pin that ends each chain, by unit and by
the mode whose hold fails without it).

Port budgets
~~~~~~~~~~~~

The neighbors' shares are given in the Abraxas-ACQ integration notes, section
Ports. Core-clock port budgets count from the mean clock arrival at the
registers, since the neighbors balance their trees to the same latency. Lane
budgets count from the lane clock at the port. The block's shares are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Block's share
     - Arithmetic (ns)
   * - ``tx_*`` outputs
     - 4.06 ns from register clock to port
     - 7.8125 - 0.25 - 3.5
   * - ``tx_trigger``
     - 3.63 ns from port to register
     - 7.8125 - 0.25 - 3.5 - 0.43
   * - ``res_data``, ``res_valid``, ``res_last``
     - 3.26 ns from register clock to port
     - 7.8125 - 0.25 - 4.3
   * - ``res_ready``
     - 2.83 ns from port to register
     - 7.8125 - 0.25 - 4.3 - 0.43
   * - APB outputs and ``irq``
     - 11.40 ns
     - 20 - 0.6 - 8
   * - APB inputs
     - 10.97 ns
     - 20 - 0.6 - 8 - 0.43
   * - ``lane_dataN``, setup
     - 15.02 ns from port to register
     - 25 + 1.2 - 0.75 - 10 - 0.43
   * - ``lane_dataN``, hold
     - met with 0.6 ns to spare and no padding
     - 2.0 - (1.2 + 0.05 + 0.15)
   * - ``scan_in`` in ``shift``
     - 29.32 ns
     - 40 - 0.25 - 10 - 0.43
   * - ``scan_out`` in ``shift``
     - 29.75 ns
     - 40 - 0.25 - 10

The transmit and result output registers stand within a few hundred microns
of their pins. ``res_valid`` keeps its test-mode gate inside its share.

Throughput
----------

A frame takes the filter lanes 512 core cycles (128 indices of four channels,
one step per cycle), and arrives in 819.2 cycles (256 words at 25 ns). With the
idle word that the front end leaves between frames, the frame period is at
least 257 x 25 ns = 6.425 us, or 822.4 cycles.

.. list-table:: Records
   :header-rows: 1

   * - Decimation
     - Record (words)
     - Smallest ``avg_count``
     - Compression pass (cycles)
   * - 1
     - 1,060
     - 2
     - 1,024 reads and stalls, 36 header and gate words
   * - 2
     - 548
     - 1
     - 512 reads, 36 header and gate words
   * - 4
     - 292
     - 1
     - 512 reads, 36 header and gate words
   * - 8
     - 164
     - 1
     - 512 reads, 36 header and gate words

The link moves one word per cycle, so on average a record must fit into
``avg_count`` x 819 cycles (interface, Result records). At decimation 1 a record of 1,060 words needs
``avg_count`` of 2 or more (1,638 cycles). A pass must also end before the next
set completes, which the same figures give (a pass of about 1,065 cycles at
decimation 1 against 1,638, and about 555 against 819 otherwise). A set that
completes while the pass still holds the other buffer is dropped and counted,
so accumulation never stalls.

The bench's workload run drives all four lanes at 40 MHz, ``avg_count`` 4 and
decimation 4, and takes results with ``res_ready`` high. It fires slots with a
repeat count of 4 on a periodic trigger, and its front end answers each firing
with one frame at a fixed latency L, so that each set holds the four firings
of one slot. The settings follow Front end timing in the interface:
``rx_window`` at least L + 57, and a trigger period of at least
``rx_window`` + 8 and at least the frame period of 257 lane cycles (822.4
cycles), so that no trigger is missed and every frame keeps its idle word. For
example, L = 100, ``rx_window`` 200 and a period of 830 cycles meet all three.
The run prints ``FIGURE frame_cycles N``, where N is 512 plus the largest
not-ready count of any record, and the locked goal is N at most 512. The
figure measures the filter lanes' intake within a frame, which the trigger
period does not change. It also prints ``FIGURE frame_period_cycles``, the
trigger period here, which has no bound. The capacity run clocks the core at
80 MHz, so that the lanes deliver one sample per core cycle, and every frame
must be taken whole with records equal to the model. Its frame period is 514
cycles, and a run that fires there keeps to the same rules in cycles.

Size
----

``TAPS`` (8 to 32, planned 24) is the sizing parameter. Synthesis at every
value from 8 to 32 (run 01 of the runs record) gave 106,423 cells at 12 taps,
112,444 at 13 and 113,644 at 14, so the delivered length is 13 taps, the
nearest to 110,000. The planned 24 taps gave 147,615 cells. The table
compares the first estimate at 24 taps with the synthesized counts at 13
taps, taken on the RTL at freeze.

.. list-table:: Size
   :header-rows: 1

   * - Unit
     - Cells, estimate at 24 taps
     - Flip-flops, estimate at 24 taps
     - Cells, synthesis at 13 taps
   * - filter lanes, 4
     - 62,000
     - 9,000
     - 51,548
   * - gain fetch
     - 3,000
     - 1,100
     - 3,148
   * - lane buffers and deskew
     - 8,000
     - 3,500
     - 17,427
   * - sequencer
     - 15,000
     - 4,300
     - 27,712
   * - compression slices, 4
     - 8,000
     - 1,000
     - 6,360
   * - record
     - 4,000
     - 600
     - 3,000
   * - register file and bridge
     - 8,000
     - 1,800
     - 2,828
   * - clock, reset, wrappers and top
     - 2,000
     - 200
     - 225
   * - total
     - 110,000
     - 21,500
     - 112,266 (19,554 flip-flops)

The lane buffers are twice their estimate because each of the 3,200 storage
flip-flops needs an enable multiplexer in a library without enable
flip-flops. The sequencer is nearly twice its estimate for the same reason,
on its 4,096 bits of hold-off state.

The slot tags of finding SR-1 add 120 flip-flops: 75 in the deskew, 34 in the
register file, 10 in the record and 1 in the sequencer. Synthesis gives 113,149
cells (19,674 flip-flops), 880 cells and 0.0127 mm2 more than the frozen
RTL's netlist. On the placed figures this moves the utilization from 62.1% at
freeze (2.216 + 1.736 mm2 over 6.360 mm2) to about 62.3%, or from run 12's
62.3% to about 62.5%, inside the floorplan check's 3 points. Placed on the
frozen outline (run 15), the floorplan check reads 62.5%.

From release 2.0, whose clock gates removed the enable multiplexers,
synthesis gives 93,815 cells (run 24). Release 2.1 adds the spare groups
(Spare cells) in the layout. The set boundaries of release 2.2 bring the
count to 94,626 (run 30).

The cell areas count a flip-flop as 63.5 um2 and another cell as 9.07 um2, as
under Floorplan. The memories add 1.736 mm2. Clock tree, hold and repair
buffers are not in the estimate.

Spare cells
-----------

From release 2.1 the layout holds groups of unconnected spare cells, so that a
change found after the base layers are made can be carried by the metal layers
alone. Such a change takes its gates and flip-flops from the groups near the
logic that it joins, rewires existing cells where that suffices, and moves no
placed cell, filler or tap. The stage that does this is described under
Metal-only ECO below.

Group
~~~~~

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - inversion at two drives
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - repeater, a stronger driver for a changed or lengthened net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - two-input terms, any function with the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an and-or or or-and term in one stage, the usual shape of an enable or
       select change
   * - ``sg13g2_xor2_1``
     - 1
     - compare or parity bit
   * - ``sg13g2_mux2_1``
     - 1
     - select term, or the hold multiplexer of a new register with an enable
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay on a changed path
   * - ``sg13g2_dfrbp_1``
     - 1
     - flip-flop with reset
   * - ``sg13g2_sdfrbp_1``
     - 1
     - flip-flop with reset, the design's own flip-flop, whose scan
       multiplexer also serves as the enable of a new register (``SCE`` as the
       enable, ``SCD`` as the new data, ``Q`` back to ``D``)
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate with test enable, the design's own gate, for a new gated
       register group
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 4
     - the group's input ties

The logic cells are the smallest drive of each function, except for the
strong inverter and buffer, which can drive a net that a change lengthens. The
kinds follow the changes that a metal-only fix usually carries: a term added to
an enable or a select, a register bit added to a pipeline or a status field, a
register group behind a new clock gate, or a hold fix. A change that needs
more cells of a kind than one group holds takes them from the next groups.

Every input is tied by the group's own tie cells. The inputs of the NAND, the
AOI and the XOR are tied high and all others low, so that every output rests
at a known value: the flip-flops are held in reset with their clock low, and
the clock gate's ``GATE``, ``SCE`` and ``CLK`` are low. A tie cell drives at
most 7 inputs, inside the library's fanout limit of 8. Outputs are left
unconnected. Five of the 19 cells are ties, so 14 cells of a group can be used.

Placement
~~~~~~~~~

The stage ``spares`` runs after global placement and before detailed
placement. It divides the core into tiles 300 um wide and an eighth of the
core high, so that each lane band holds two rows of tiles. A tile gets one
group for each 50,000 um2 of cell area that it holds, at most three and at
least one if it holds any logic. The area is that of global placement grown
by the 20% that the clock trees and repair add (``cell_growth``), and 28
tiles get two groups in the 2.1 layout. The growth is not even: the densest
filter-lane tile of the review (x 925 to 1,225 um, y 1,050 to 1,306 um), whose
cells fill 52,000 um2 in the routed 2.0 layout, held too little at global
placement for a second group and keeps one. Several groups in a tile split its
cells into equal slices by x.
A group starts at the placed cell nearest the area centroid of its slice, and
detailed placement legalizes it with the rest of the design, which can move it
by up to about 75 um, out of a keep-out among others. Tiles taken by macros get
none.

.. list-table:: Spare groups by region in the 2.1 layout (run 26)
   :header-rows: 1

   * - Region (by the group's start, on the first die's region bounds)
     - Groups
   * - west strip, x below 200 um (lane buffers, deskew, lane trees)
     - 7
   * - lane bands 0 to 3 (filter lanes, compression slices)
     - 20, 20, 19 and 16
   * - north-east (sequencer)
     - 13
   * - east (record)
     - 4
   * - south-east (register file, bridge, gain fetch)
     - 10
   * - block
     - 109

The 109 groups hold 2,071 cells, 218 of them flip-flops, in 33,621 um2: 2.0%
of the placed cells and 2.2% of the 93,815 synthesized ones. That raises the
utilization by about 0.5 points. The floorplan check fails when a register
lies more than 300 um, x plus y, from the nearest spare flip-flop in the
legalized layout. In the 2.1 layout (run 26) the farthest register lies
272 um from one. The 2.2 layout (run 30) has 105 groups of 1,995 cells, 210 of
them flip-flops, since the groups follow the placed cell area, and its
farthest register lies 264 um from a spare flip-flop.

The spare cells and their tie nets are set ``dont_touch``, so that repair, the
tree builder and power recovery leave them alone. Their names begin with
``spare_g`` and the group's number (``spare_g017_nand2_1``,
``spare_g017_tielo2_net``). A used spare keeps its name, because the frozen
check takes a renamed cell for one removed and another added.

Capacity
~~~~~~~~

A group is one gate of each kind, so a change that repeats per bit or per
element soon runs past the groups of its region: the sequencer's 13 groups hold
26 flip-flops and 13 multiplexers, against 128 elements. A change of one
common term, with a flip-flop or two and a few gates, fits. A wider one needs
new base layers.

A spare 250 um from the logic that it joins adds about 500 um of wire to the
path through it. With the small drives of the group that costs about 0.35 to
0.55 ns at the slow corner, more than the block's worst setup slack (0.21 ns
at sign-off, run 26). On such a path the change uses the group's
``buf_4`` on the long leg, or it is not metal-only. The ECO stage times the
patched layout in both modes and fails on negative slack.

Release 2.2's set boundaries were such a wider change. An 8-bit counter with
load and enable, a 9-bit slot comparison and the ID bit mapped onto 160 spare
gates and 9 flip-flops, against 2 groups within 300 um of the deskew's tag
registers and 8 within 500 um, and the patch placed on the nearest 32 groups
missed setup by 21 ns (run 29). It was built on new base layers instead.

Clocks
~~~~~~

Spare flip-flops are not clock sinks: their clock pins are tied low, so that
they draw no clock power and add nothing to the trees. A change that uses one
moves its clock pin from the tie net to a leaf net of the same clock as the
register's neighbours in the changed netlist: a leaf of the ungated tree for an
ungated register, or one behind the same clock gate for a gated one. A leaf of
any other gate would clock the register only when that gate is open. The leaf
must drive 7 sinks or fewer, for the fanout limit of 8. In the release 2.0
layout 579 ungated leaves have such a free slot: 513 of core_clk, 62 of the
lane clocks and 4 of pclk. The stage picks the free leaf nearest the spare.
The new pin adds 2.7 fF and its wire to that leaf's load, which delays the
leaf's other sinks by a few picoseconds on a short wire and more on a long
one. The ECO stage reports the new register's paths with their clock, and the
clock report and sign-off judge every domain again after the change. The
register's reset pin goes to a reset net of the same reset as its neighbours,
found the same way.

A lane-domain flip-flop comes from the group nearest a free leaf of that lane,
wherever the lane's registers lie. A new flip-flop that is read in another
clock domain is a new crossing: it needs a synchronizer of two more spare
flip-flops, its constraints and a crossing entry in the sign-off
configuration, or new base layers.

A new gated group uses the spare clock gate with ``CLK`` on an ungated leaf,
``SCE`` on a scan enable net of a nearby gate, and ``GATE`` from the new
logic. Its enable must take the reset term of the section Clock gates where
its registers have an asynchronous reset, and the gate gets a row in that
section's table. Its delay is not balanced against the tree, so the ECO stage's
setup and hold figures for its registers decide whether it can be used.

A spare flip-flop that drives a macro input takes no reset (``RESET_B`` on a
high tie), as for every register there (Memories).

Test
~~~~

The spares sit in no scan chain: the scan stitch skips them, and their scan
inputs and scan enables stay tied low. A spare flip-flop that joins the logic
stays outside the chains, so the chains, their lengths and scan shift are
unchanged, and the new bit is neither loaded nor observed by scan. The ECO
record counts such bits as untested. A change that lets a spare drive a reset,
a clock, ``scan_en`` or ``test_mode`` could disturb shift, so the scan shift
simulation runs again on the patched layout, and the four-state check on the
changed RTL.

Checks
~~~~~~

- The floorplan check counts the spare groups and their flip-flops apart from
  the design's, and fails on a spare that is not ``dont_touch``, a spare input
  off its group's tie nets, or a register more than 300 um from a spare
  flip-flop. It reads the layout before any ECO, which clears ``dont_touch``
  on the spares that it uses.
- The clock report counts the spare flip-flops whose clocks are on their tie
  nets, and fails on any other clock pin that reaches no clock port. The
  check of the hand-off views does the same with the timer's unclocked
  register pins.
- The scan shift simulation counts the chained flip-flops without the spares.
- The project's equivalence check and sign-off's compare registers and
  outputs. An unused spare reads only tie cells and drives nothing, so no
  compared point depends on it. A used spare flip-flop is paired with its
  register in the changed netlist by its function, since its name is the
  spare's.
- Sign-off's structure check sees tie cells on the spare inputs and open
  outputs, which need no entry.

Metal-only ECO
~~~~~~~~~~~~~~

The stage starts from the routed database and a changed copy of the RTL
(patches in ``eco/NAME/``). It synthesizes the copy and compares the two
netlists endpoint by endpoint (register, clock gate and macro inputs, output
ports), first by simulation on random patterns. An endpoint whose cone differs
in structure but not on the patterns is then proved equal or found changed by
a SAT sweep, since random patterns rarely set logic behind a frame start or a
register address.

For each changed endpoint the stage walks the released and changed cones
together from the endpoint and puts the change in where they first differ:
the loads of that released net move to the changed logic, once a SAT sweep
of every endpoint that the moved loads reach proves it equal to the changed
netlist. An endpoint where that fails gets its whole cone. The changed logic,
and the cones of the registers that the change adds, are cut where a net
equals a net of the released netlist, again proved by the SAT sweep, and the
rest is mapped onto the combinational kinds of a group. The mapping gives
every kind a unit cost, raises the cost of the kind in shortest supply and
maps again, eight times, and keeps the mapping that needs the fewest groups.

The layout stage puts each cell on the nearest free spare of its kind, or of
the other size of a group's inverter or buffer, and moves the changed loads
onto the new logic (for an output port, the input of its port buffer). Each
input joins the copy of its signal whose nearest pin lies closest. A copy whose
nearest pin lies beyond 300 um gets a spare buffer beside that pin to drive
the long wire, and where every copy has eight loads a spare buffer takes over
the load nearest to it. A clock or reset pin joins the nearest leaf with a
load to spare of the tree that a neighbouring register's pin is on. The stage
clears ``dont_touch`` on the spares that it uses, routes the changed nets
alone and checks that no cell moved, changed, came or went. It then times the
patched layout in both modes on extracted wires and fails on negative slack.
It does not stitch a new register into a scan chain or repair hold with a
spare delay cell, and the floorplan check fails a layout with a used plain
spare flip-flop. A sign-off configuration of a metal-only change freezes the
base layers, placement, ports, pins, pin order and outline against the start
DEF, and the clock tree where no sink is added, and gives the changed RTL's
netlist for equivalence.

Verification
------------

The top-level testbench drives every port as the Abraxas-ACQ interface
describes it, compares every record with the reference model, and checks the
sequencer outputs, the APB side and the reset values cycle by cycle. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench decides the expected sets while the frames arrive, as the block
does. Each firing, at the edge where ``tx_armed`` falls, enters the model's
firing log. When a frame's marker reaches its last lane, the frame takes its
tag from the log and passes through the model's set rules, which give the
sets, ``SKIPPED_FRAMES`` and ``BROKEN_SETS``. A firing inside a frame's
uncertain span, from 8 cycles before that marker to 64 cycles after it, fails
the run, since the bench could not tell the tag. Every record is compared
with the model whole, header word 3's slot and fired flag included, and
every run that stops an acquisition also compares ``SKIPPED_FRAMES``,
``BROKEN_SETS``, ``RESTARTS`` and ``FIRE_LATENCY`` with the model. In the
runs that fire, the bench's front end answers each firing with one frame
whose marker reaches the last lane at a fixed latency L after the firing,
with ``rx_window`` set by Front end timing in the interface.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it checks
     - Time (s)
   * - ``workload``
     - all four lanes at 40 MHz with skew, eight slots at a repeat count of
       4 fired every 830 cycles, L = 100, ``rx_window`` 200, ``avg_count`` 4
       and decimation 4, with no trigger missed and six sets of one slot
       each (see Throughput)
     - 0.7
   * - ``capacity``
     - one sample per core cycle at 80 MHz, every frame taken whole, then
       firing at 80 MHz (see Run stop, slot writes and firing at 80 MHz)
     - 1.2
   * - ``resets``
     - ``presetn`` in mid-traffic and inside a write, each lane reset alone,
       ``core_rst_n`` in the middle of a record, memories kept
     - 1.0
   * - ``reset_lengths``
     - from a random start state, every reset at its minimum length alone and
       together with every register's reset value read after the first, at
       every point of an APB transfer, lane 1's reset and
       ``core_rst_n`` at twelve and eight points over three lane cycles of
       mid-frame traffic, each followed by checked frames, and ``core_rst_n``
       at eight release pointers of lane 1 with that lane left unread until it
       overflows (see Core reset with a lane unread), and the same with
       ``lane_rst_n1`` at 80 and at 128 MHz (see Lane reset with a lane
       unread); fails on the 1.0 RTL and passes on 1.1
     - 3.0
   * - ``lane_errors``
     - 16 words of skew, lost and stray markers, a frame cut short, an
       overflow on every lane, a lane reset at every word of the skew window
     - 2.0
   * - ``sparse``
     - six slots at a repeat count of 2 and ``avg_count`` 2, each firing
       answered 190 cycles after it, a trigger inside every window and none
       after the last slot, so that every set drains without further input
       (DR-01, DR-06), then frames that see two firings (see Frames with two
       firings)
     - 1.5
   * - ``decimation``
     - every decimation, gate and scale corners, dropped sets, settings
       written while running
     - 1.0
   * - ``sequencer``
     - random triggers, hold-offs and window at their limits, loop and range,
       every element and crosstalk distance
     - 4.9
   * - ``apb``
     - reset values of every register, ``FIRE_LATENCY`` included, field
       masks, refused accesses, sticky bits and ``irq``, then slot writes
       during a pass; fails on the 1.0 RTL and passes on 1.1
     - 0.8
   * - ``test_mode``
     - outputs held in test mode, a scan shift, and the return to functional
       operation
     - 0.7
   * - ``gain``
     - gain curves with slopes and clamping, a realignment in mid-frame (SR-3)
     - 0.4
   * - ``slot_mixing``
     - every averaging set holds the frames of one firing slot after a
       realignment (SR-1), the review's cases SR-1b to SR-1g, ``acq_run``
       cleared in the last frame of a set (SR-1h), and the set boundaries of
       release 2.2 with the review's cases SB-1 to SB-6 (see Slot mixing)
     - 9.3

The times are the simulator's wall-clock seconds for each run in a sign-off
bench check of release 2.1's bench, 19.0 s together against the 40 s that the
check allows without a note, except ``slot_mixing``, whose time is from the
2.2 bench. They vary with the load on the machine. On the machine of release
2.2, with four runs side by side, the 2.1 bench took 40.9 s and the 2.2 bench
47.5 s, 9.3 s of it ``slot_mixing``, so the check notes that gate-level
simulation and mutants run slower.

Among the unit tests (``make unit_tests``, in CI), ``marker_overflow_tb``
drives the whole block at 128 MHz and checks the lane error counts of the
interface (Lane errors): a stray marker on the leading lane at a lead of 8
and 10 words and on a latest lane, a lost marker at leads of 9 and 11 words
with one idle word between frames and of 15 and 16 with nine, and lane
events while ``acq_run`` is 0. It fails on a copy of the RTL whose marker
timeout is 128 cycles, and on one that counts lane events while not running.

Slot mixing
~~~~~~~~~~~

The ``slot_mixing`` run fires slots 0 and 1 with a repeat count of 4 in a loop,
and its front end answers each firing 100 cycles after it with ``rx_window``
300. Each echo holds a burst whose depth gives its slot and whose amplitude
gives its repeat, so that a record is also matched from its data alone against
the set that four frames of one slot would give. A record that matches none is
matched against runs of frames taken one after another, and the frames that it
holds are reported. A stray marker on lane 3 at word 60 of slot 0's third frame
in the second pass (firing 10) abandons that frame and the set that held
firings 8 and 9.

.. list-table:: Sets of the first part of the slot_mixing run
   :header-rows: 1

   * - Set
     - Firings (slot, repeat)
     - Header slot
   * - 0
     - 0 to 3 (slot 0, repeats 0 to 3)
     - 0
   * - 1
     - 4 to 7 (slot 1, repeats 0 to 3)
     - 1
   * - 2
     - 12 to 15 (slot 1, repeats 0 to 3)
     - 1
   * - 3
     - 16 to 19 (slot 0, repeats 0 to 3)
     - 0

Firing 11, the last repeat of slot 0's pass, is skipped, so
``SKIPPED_FRAMES`` reads 1, ``BROKEN_SETS`` 0 and ``RESTARTS`` 2. Before this
fix the same run gave sets 2 and 3 of firings 11 to 14 and 15 to 18, each
mixing both slots. The run goes on in five more acquisitions, each checked
against the model and against the outcome that the interface gives for it.

.. list-table:: Further parts of the slot_mixing run
   :header-rows: 1

   * - Case
     - Stimulus
     - Outcome
   * - SR-1b, SR-1f
     - ``avg_count`` written as 0, slot 1 with no pulser enabled, a stray
       marker in slot 0's third frame
     - nine records of one frame each, slot 1's tagged as fired, none
       skipped
   * - SR-1e, SR-1h
     - slot 2 alone in a loop at a repeat count of 1 and ``avg_count`` 4,
       six firings, then four frames without firing with the sequencer
       stopped
     - one set of slot 2, the second broken by the first frame without
       firing, and one set without firing
   * - SR-1g
     - slots 3 and 4 at repeat counts of 3 and 4, ``avg_count`` written from 4
       to 2 after slot 3's second firing
     - slot 4's first frame breaks slot 3's set and begins one of two frames,
       so slot 4 gives two records
   * - SR-1c
     - ``acq_run`` set 20 cycles into the receive window of slot 1's first
       firing
     - that frame counts two firings and begins a set of slot 1, followed by
       one of slot 0
   * - SR-1c
     - ``acq_run`` set 20 cycles into the receive window of slot 1's second
       firing
     - slot 1's last three frames skipped, then one set of slot 0
   * - SR-1b, SB-4, SB-5
     - slots 5 and 6 at repeat counts of 12 and 4 in a loop, ``avg_count`` 4,
       48 firings; stray markers on lane 3 in firings 1, 11, 20, 25 and 26,
       lane 2's marker lost in firings 35 and 36, and the frames of firings
       15 and 30 left out
     - sets of firings 4 to 7, 16 to 19 and 40 to 43 (slot 5) and 44 to 47
       (slot 6), 11 frames skipped, two sets broken, ``RESTARTS`` 12 and
       ``MARKER_ERRORS`` 5; four records also matched from their data
   * - SR-1b
     - slot 0 alone in a loop at a repeat count of 6 and ``avg_count`` 4,
       15 firings, stray markers in firings 5 and 13, then ``core_rst_n`` in
       the skipped frame of firing 14
     - sets of firings 0 to 3 and 8 to 11, firings 6, 7 and 14 skipped
   * - SR-1b
     - the same slot after ``core_rst_n``, seven firings with a stray marker
       in firing 5, then a scan shift and ``core_rst_n`` in the skipped frame
       of firing 6, and four firings
     - a set of firings 0 to 3 with firing 6 skipped, then one set
   * - SR-1b, SB-6
     - slot 8 alone in a loop at a repeat count of 12, 21 firings,
       ``avg_count`` written from 4 to 2 between firings 1 and 2, to 4 after
       firing 6 and before its frame, to 0 before firing 16 and to 2 after
       firing 16's frame starts; stray markers in firings 5, 14 and 18
     - sets of firings 0 to 3, 6 to 9, 10 to 13, 16, and 19 and 20, firing
       15 skipped, none broken
   * - SB-1
     - slot 9 alone in a loop at a repeat count of 6 and ``avg_count`` 4,
       ``seq_run`` cleared after firing 4 and set again with ``acq_run`` kept
       at 1, then four firings
     - the first frame after the start breaks the set begun at repeat 4 and
       begins one at repeat 0, so sets of firings 0 to 3 and 5 to 8 and
       ``BROKEN_SETS`` 1
   * - SB-2
     - two more firings (repeats 4 and 5), ``seq_run`` cleared, slot 9
       rewritten and ``seq_run`` set again, six firings
     - the set of repeats 4 and 5 broken, then a set of firings 11 to 14;
       every record matches the frames of one sequencer start from its data
   * - SB-1
     - ``acq_run`` and ``seq_run`` set in one write on slot 9, the slot fired
       last, before the count from its last boundary has run out
     - one set of firings 0 to 3, none skipped
   * - SB-1
     - slot 10 at ``avg_count`` 255, one firing to measure ``FIRE_LATENCY``,
       then three sequencer starts whose first firings fall in the cycle of a
       frame start without firing and one cycle either side
     - ``FIRE_LATENCY`` keeps its reading, since each first firing after a
       start counts twice

The parts of release 2.2 scale the interface's example of a repeat count of
64 down to 12 and 6. Each checks every record and the counters against the
model and against the outcome that the interface gives. The bench fails a run
instead of modelling an ``avg_count`` write that is still on its way at a
boundary's firing or at a frame's marker, and a firing while a write that sets
``seq_run`` is on its way, since it cannot tell the core edge at which the
write lands. A set that ends late past a slot's last repeat, the third outcome
of review finding SB-6, is not reached, because the part that writes
``avg_count`` fires one slot in a loop.

``STATUS`` bit 15 and ``irq`` through its enable are checked after the first
part, and bit 15 stays 0 in the workload run and in the part at ``avg_count``
1.

Run stop, slot writes and firing at 80 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three parts take the stimulus of the first part of ``slot_mixing`` for the
cases of SR-1h that it leaves out. Each compares its records, header slot and
fired flag included, ``SKIPPED_FRAMES`` and ``BROKEN_SETS`` with the model, and
the model's sets with the outcome that the interface gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Outcome
   * - ``slot_mixing``
     - ``acq_run`` cleared 100 cycles into the frame of the eighth firing,
       the last of slot 1's set, then two more firings
     - ``acq_active`` still 1 after the write, and two records (slots 0 and
       1), none skipped or broken
   * - ``apb``
     - slot 0 written while armed for its second firing and in the receive
       window of its third, then its delays alone 20 cycles after the window
       of its fifth firing, while a repetition hold-off of 600 cycles holds
       its arming
     - every arming shows the contents written before it, and four sets
       (slots 0, 1, 0 and 1)
   * - ``capacity``
     - the core at 80 MHz, a trigger period of 540 cycles, ``rx_window`` 200
       and a lane 2 reset in the frame of firing 10, then ``acq_run`` set 20
       cycles into the window of slot 1's first firing
     - sets of slots 0, 1, 1 and 0 with one frame skipped, then sets of slots
       1 and 0

At 80 MHz the 64 cycles for which the deskew holds a stray marker are 32 lane
words, so the lane that carries it overflows as well and ``OVERFLOWS`` counts
one more than in ``slot_mixing``. The part in ``capacity`` therefore loses its
frame to a lane reset instead.

The part in ``apb`` passes on the 1.1 RTL (run 19) and fails on the 1.0 RTL at
the write of the delays::

    slot 0 armed at edge 32407 with en a575 sel db6db6db6fff delay
    2f62bcf11c632d18e85b7f7e, expected a575 db6db6db6fff 19ad6abddb9546cc1f840297

The sequencer reads a slot once when its arming check begins, and takes the
data as stale after a host read of the table but not after a host write. A
write that lands while the check waits for the hold-offs is therefore not
seen, and the slot is armed with the delays that it held before, where the
interface (Access outcomes) asks for the new contents from the next arming. A
copy of the sequencer that also takes the data as stale after a host write
passes ``apb``. The finding is TB-2 of the design review.

Frames with two firings
~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``sparse`` uses the same stimulus with ``rx_window`` 320.
The front end leaves out the frames of firings 5 and 13, the second of slot 1
in the first and second pass, and answers firings 6 and 14 after 20 and 250
cycles instead of 100. Both latencies keep to Front end timing in the interface, and both
frames see two firings. The part requires ``FIRE_LATENCY`` to lie within
L - 8 to L + 64 of the frames with one firing, where L is 100. It also
requires each of the two frames to break slot 1's set and to be skipped with
the rest of the pass, which leaves sets of slot 0 only, four frames skipped
and two sets broken. The block reads 104 to 105 cycles. A copy of the deskew
that takes every frame with a firing into ``FIRE_LATENCY`` reads 24 to 256 and
fails ``sparse``, and every other run passes with it.

Core reset with a lane unread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` also resets the write side of every lane buffer through the
lane's reset synchronizer, so the full check clears together with the write
pointer and arms again after the three settle bits. The core side clears its
read and release pointers, so the lane then sees a fill near 0, and a lane that
is not read reports an overflow when it holds 32 words and another arrives.

In release 1.0, whose full check armed only once the fill had been below 16, a
release pointer that kept its value P through the reset would instead walk
one step per core cycle from P + 1 round through 63 to the read pointer, in
about 64 - P cycles. While it walks, the lane sees a fill of 64 plus its write
pointer minus the release pointer, which stays at 16 or more, so the check
stays off. If the deskew reads the lane as words arrive, as it does while
``acq_run`` is 0, the fill is small when the walk ends and the check arms
then, with no effect at any port. If the lane is not read, the walk ends with
a fill equal to the words written since the lane was last read. When that is
16 or more the check never arms, and the lane writes over its storage without
an overflow until its fill has passed 64. The first step of the walk also
moves ``release_gray_q`` from 0 to the Gray code of P + 1, several bits at
once, which zero-delay simulation cannot show.

.. list-table:: Fill of an unread lane at 40 MHz when a walk from P = 1 ends
   :header-rows: 1

   * - Core clock
     - Walk
     - Fill at its end
     - Margin over 16
   * - 128 MHz
     - 63 cycles, 0.49 us
     - about 17 (estimated)
     - about 1 word
   * - 80 MHz
     - 63 cycles, 0.79 us
     - 28 to 32 (simulated)
     - 12 words or more

A lane is left unread only while ``acq_run`` is 1 and the lane's head is a
marker that the other lanes do not match, and then only until the timeout of
64 cycles pops it. The ``reset_lengths`` run therefore has eight steps in
which lane 1 sends only markers and the core runs at 80 MHz, the clock of
the capacity run. Each step first resets the core with acquisition stopped and
lets lane 1 deliver 134 + k words (k = 0 to 7), so that its pointers go round
twice and the release pointer stands k + 1 words past 0. The step then asserts
``core_rst_n`` for 100 ns, at a phase that moves by a quarter of a core cycle
from step to step, and writes ``acq_run`` in the first access that the bridge
accepts after the release. No firing has been made in the run, so the wait of
L + 64 cycles that a pending firing needs (Abraxas-ACQ interface, Resets) does
not apply. Started after that wait, lane 1 would be read until then and the
walk would end at a fill of about 16. Lane 1 is then read only at each
timeout, once every 64 core cycles, and holds 32 words within about 40 lane
cycles of the reset. After 56 lane cycles the run requires ``OVERFLOWS`` to be
nonzero and STATUS bit 8 to be set. On the 1.0 RTL, with the release
pointer's reset removed,
a copy of the lane buffer shows a fill of 28 to 32 words at the end of the
walk over the eight steps, its check arms only about 75 lane cycles after the
reset, and both registers read 0 at every step. The run then resets the core
at 128 MHz and takes two frames, which must give records equal to the model.

Lane reset with a lane unread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane reset clears only the write side. The read side keeps its release
pointer P, and from the assertion on walks it one step per core cycle to the
read pointer, which follows the write pointer back to 0. The walk takes about
64 - P cycles, and the full check stays off through it as under Core reset with
a lane unread. When the deskew holds the lane during the walk, the check never
arms if the walk ends at a fill of 16 or more (design review TB-1).

The last part of ``reset_lengths`` takes each step like the part before it,
with ``lane_rst_n1`` in place of ``core_rst_n``. A core reset with acquisition
stopped is followed by 128 + k words of lane 1 (k = 0 to 7), which leave its
release pointer from two words before 0 (P = 62) to five past it, where the
walks are longest. ``acq_run`` is then written, and ``lane_rst_n1`` is asserted
for 100 ns at the next edge of lane 1 plus k eighths of a lane cycle, so lane 1
is held from its rebase on. The eight steps run at 80 MHz and then at 128 MHz,
and each clock ends with four frames at ``avg_count`` 2 that must give records
equal to the model. At 80 MHz the compression of a set outlasts the next
frame, so ``avg_count`` 1 would drop sets.

``OVERFLOWS`` must be nonzero and ``STATUS`` bit 8 set 48 lane cycles after the
release, at either clock:

- by its n-th edge after the release, lane 1 has written at least n - 2
  words, since the lane's reset synchronizer takes two edges;
- the rebase comes at most three lane edges and seven core cycles after the
  release (6.5 lane cycles at 80 MHz), so it passes over at most five words;
- the timeout pops lane 1 at most once every 64 cycles, which is every 20.5
  lane cycles at 128 MHz and every 32 at 80 MHz.

Lane 1 therefore holds at least n - 8 - n / 20.5 words, 33 by n = 44, and the
overflow reaches both registers within seven core cycles, under four lane
cycles at 80 MHz. A copy of the lane buffer whose release pointer takes the
read pointer at once while the lane is held counts the overflow 38 lane cycles
after the release at both clocks, and passes ``reset_lengths``.

The part passes on the 1.1 RTL (run 19). It fails on the 1.0 RTL at all eight
steps at 80 MHz and at the first at 128 MHz (P = 62), with lines such as::

    lane 1 unread after lane_rst_n1 at 80 MHz, step 0: no overflow counted 48
    lane cycles after the release

A probe of lane 1 showed the walk ending at a fill of 25 to 29 words at 80 MHz
and of 17 words at 128 MHz with P at 62, after which the lane wrote up to 59
words without an overflow. With P from 63 to 5 at 128 MHz the walk ends at a
fill below 16 and the check arms, although P = 63 failed too at another phase
of the lane clock. The frames after each sweep give their records at both
clocks.

Mutants that no run catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check draws no mutant in the set-boundary logic of release 2.2.
Twenty-one mutants of its terms were run by hand through the twelve runs in
the simulator: the slot comparison, the at-most-1 test, the load of
``avg_count``, the count-down, ``fresh_q`` in the boundary and in
``firings_q``, the boundary into ``tag_first_q`` and the version field.
Eighteen fail a run, and three are equal at the ports: the reset values of
``fresh_q`` and ``grid_count_q``, and ``fire_first`` in the slot term of the
boundary. ``seq_run`` clears with ``core_rst_n``, so every firing after a
reset comes after a sequencer start and is a boundary through ``fresh_q``
whatever those reset values are, and a firing that is not the first of its
slot always follows a firing of the same slot. The frame-start term of
``firings_q`` failed no run at first, and the last part of the 2.2 table above
was added for it. It catches the mutant with one cycle to spare on either
side, and would reach the case no more if the frame start moved by two cycles.

On the release 2.0 RTL the mutant check draws five mutants that the bench's
runs do not catch, three of the 30 drawn over all modules and two of the 20 in
control logic. The extra testbench ``tests/bench/abraxas_acq_extra_tb.sv``
catches one of them: lane 0's clock multiplexer with its select stuck at 0,
which leaves that lane on ``lane_clk0`` in test mode. Its ``test_clock`` run
holds every clock port but ``core_clk`` low in test mode and sees a marker on
each lane alone counted through the APB registers, so lane 0 shows no restart
and no overflow with the mutant. Its ``core_reset`` runs cut a frame with a
core reset of the minimum length at 16 places and phases and compare the sets
around it with the model. That testbench counts in the development runs of
the mutant check, not at a release. Four mutants then survive, and none of them
changes a port in RTL simulation within the bench's runs, as below. The
gain-fetch gate with its clock inverted, a survivor of release 1.1, is not
drawn on the 2.0 RTL, and the reasoning for it still holds.

A gain-fetch word gate with its clock inverted (``u_word_gate`` of bank 1,
channel 5) loads its word register at the falling edge inside the load cycle
instead of the rising edge at its end. The read register holds the data for
the whole cycle, so the same word is loaded. The word belongs to the bank that
the steps are not reading. It is fetched for the next segment and lands about
ten cycles into the current one, after the last step that read the bank's old
word and at least six steps before the first step that reads the new one, so
the half cycle gained changes nothing that a step reads. In a
netlist the fault shows as 32 flip-flops clocked on the falling edge of
core_clk, which the equivalence of the netlist with the RTL finds, since it
matches each register's clock and edge.

Bit 14 of the deskew's not-ready count (``frame_not_ready_q``) is never set.
The count runs only from a frame's first step to its last. A frame that
completes spans at most its 256 words plus the 32 words that a lane buffer can
absorb before it overflows and abandons the frame, 288 x 25 ns = 7.2 us or 922
core cycles. The count therefore stays below 1,024, and bits 10 to 15 are
never set. In this design it is 0 in every frame: ``gain_ready`` falls only
for the preload after a run start or a restart, both of which abandon the
frame in progress, and a frame starts only while ``gain_ready`` is 1. The
coverage report shows the count's increment as never reached.

The saturation test of ``skipped_frames_q`` with bit 12 of its input stuck at
0 lets the count wrap from 65535 to 0 instead of holding there. Reaching it
takes 65,535 skipped frames, about 0.42 s of acquisition, against the
microseconds of a run.

The skip and break event register without reset (``break_event_q``) is loaded
from the frame start, which the core reset holds at 0, so it is 0 after the
first core clock edge inside the reset. The reset synchronizer keeps the core
in reset for two edges after its release, so the register is 0 before the
register file can take the event, whatever its start value. The register file
takes the event only under the same synchronized reset, so no port can show
the difference. A copy of the deskew with that register's reset removed passes
every run, ``reset_lengths`` from eight random start states (Verilator seeds 1
to 8) included. A register that kept its start value through the reset,
instead of loading 0, is caught in two of those eight start states by the
reset values that ``reset_lengths`` reads after the power-up.

The filter lane's ``line_valid_q`` without its reset (lane 2, drawn on the
2.0 RTL) is loaded from ``capture_valid_q``, which the core reset holds at 0,
so it is 0 after the first core edge inside the reset, as for
``break_event_q``. Before that edge a stale 1 can only open the gate of the
next stage's data registers, whose valid bit the reset holds at 0, and those
registers are loaded again with their valid bit before anything reads them.
The ``core_reset`` runs of the extra testbench, on the mutant's netlist, gave
the same trace at every port as the design through 192 core resets at random
words and phases (eight seeds, four of them from random start states), while
the register was still 1 just after the reset asserted in 122 of them.

From release 1.1 a lane buffer's release pointer without its asynchronous
reset changes no port either, as long as the core clock runs through the
reset, which the minimum reset length ensures. A core reset also resets every
lane's write side, so the lane-in-reset flag is set and the pointer is held at
0 at the next core edge, as after a lane reset (design review TB-1c). Release
1.0's reset_lengths steps, which killed that mutant on the 1.0 RTL, stay in
the run for the overflow rule.
