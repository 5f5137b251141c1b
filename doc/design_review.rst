Abraxas-ACQ design review
=========================

The plan was reviewed against the requirements, the revised plan once more
(SR-1 to SR-4), and the fix of SR-1 again (SR-1a to SR-1h). TB-1 was found
while the reset runs were strengthened, and TB-2 by a bench run for SR-1h.
The fixes of both, made in release 1.1, were each reviewed before the RTL
change (TB-1a to TB-1d, TB-2a to TB-2e). The clock gates of release 2.0 were
reviewed before the RTL change (CG-1 to CG-4), through core reset, lane reset,
a lane error, ``acq_run`` falling in a frame, scan shift and capture, test
mode and the core clock at 80 MHz, and in a lockstep run of the gated design
beside release 1.1 under the bench. The spare-cell plan of release 2.1 was
reviewed before the layout change (SP-1 to SP-18), through a new flip-flop in
the core and in a lane domain, a change in the densest filter area, a new
gated register, scan shift after a spare joins the logic and the sign-off
checks on a layout with spares. The set boundaries of release 2.2, the fix of
SR-1b, were reviewed before the layout work (SB-1 to SB-6), through a marker
error in the first, a middle and the last frame of a set, a time-out across a
boundary, two errors in one set, a break at a slot's last repeat, a slot that
follows itself, ``avg_count`` written in mid-pass, and core reset and scan
shift during skipped frames. The hold-repair, chain-order and macro clock plan
of release 2.3 was reviewed before the release layout (RV-1 to RV-8), through
shift links relinked in the new order on the 2.2 layout, a spare flip-flop
used as logic by a metal-only change, a macro clock pin at the skew floor and
a macro input repaired to the new margin. This table keeps every finding with
its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Stages that advance only on input steps hold the last samples of a frame
       until more input comes. With sparse triggers, or after the last slot,
       the last addresses of a set are written late or never, so the set does
       not complete or compression reads stale accumulators.
     - high
     - Only the delay line and the sample index advance on steps. Every later
       stage has its own valid bit, which also enables its clock gate, so the
       pipeline drains. A set is complete when its last write has retired.
     - bench run sparse
   * - DR-02
     - With the gate results ahead of the A-scan, the gates are final only
       after the last read while the A-scan cannot wait in the 512-word result
       memory, so compression deadlocks at ``avg_count`` 1 and decimation 2. At
       decimation 1 two words per cycle meet one write port.
     - high
     - The record is the header, the A-scan in read order, then the gate
       results with ``res_last``. Record has a merge buffer and stalls for the
       write port and for a full memory. Decimation 1 needs ``avg_count`` 2 or
       more.
     - bench run decimation
   * - DR-03
     - When one lane loses a marker, the other lanes can overflow, drop their
       next marker and pair theirs with that lane's following marker, so a
       shifted frame with swapped channels is averaged without an error. A
       realignment inside the skew window can do the same.
     - high
     - An overflowing lane is flushed and searches again. Held markers are
       dropped after 64 cycles without all four. Every realignment restarts the
       set.
     - bench run lane_errors
   * - DR-04
     - In scan shift the reset synchronizers' flip-flops are in the chains, so
       a shifted 0 resets a whole domain and clears the chain being shifted.
       Neighbor resets can also arrive during a shift.
     - high
     - While ``test_mode`` is 1 every domain's reset comes from ``core_rst_n``,
       which the tester holds inactive, and the lane and APB resets are
       blocked. The shift constraints set this by case analysis.
     - bench run test_mode, scan shift simulation
   * - DR-05
     - A core reset just after the read acknowledge cleared the held read data
       before the APB side sampled it, so the read returned 0 without an error.
       An APB reset before the core sampled a request turned a write into a
       read of address 0.
     - medium
     - The held address, write data, direction, read data and error take no
       reset and change only when their own side starts a new phase. Only the
       request, the acknowledge and the state machines are reset.
     - bench runs apb, resets and reset_lengths
   * - DR-06
     - The filter's delay line was never cleared, so the first 23 outputs of
       every frame (at 24 taps) mixed in the previous frame's tail, often from
       another aperture.
     - medium
     - The delay line is cleared at every frame start. The group delay of
       (``TAPS`` - 1)/2 samples is stated for the gate indices.
     - bench run workload, records against the model with frame tails unlike
       the next frame's head
   * - DR-07
     - The throughput figure counted only refused samples. Samples arrive
       every 3 or 4 cycles, so a lane needing 3 cycles per word would still
       have reported 512.
     - medium
     - The header counts the cycles in which a filter lane's input was not
       ready, whatever arrives. A capacity run at a core clock of 80 MHz
       delivers one sample per cycle and must take every frame whole.
     - bench runs workload (``FIGURE frame_cycles``) and capacity
   * - DR-08
     - The next slot armed about 4 cycles after a firing and switched
       ``tx_mux_sel`` while the echo of that firing was still being received
       through the same multiplexer.
     - medium
     - After a firing the transmit outputs hold and no slot arms until
       ``rx_window`` cycles have passed. A trigger inside the window is dropped
       and counted.
     - bench run sequencer
   * - DR-09
     - The filter regions of 610 x 512 um had to hold 0.24 to 0.28 mm2 of cells
       (78 to 90%), and the gain memory among them took one over 100%, while
       the rows under the macros stayed about 20% full.
     - high
     - The filter lanes continue under their macros, and the gain memory left
       the filter regions (see SR-4). The specification gives every region's
       cell area against its free area, and the floorplan check holds the
       placement to it.
     - placement run with the floorplan check's region figures
   * - DR-10
     - Sixteen scan ports cannot hold about 18,000 core flip-flops in chains
       of 1,300 to 1,400 plus one chain per lane and one for pclk, if no chain
       crosses trees.
     - high
     - 20 scan ports: 15 core chains, one chain per lane domain, one for pclk.
     - scan stitching report, scan shift simulation
   * - DR-11
     - The macro read leaves about 0.3 ns at equal clocks after the 5% derate,
       and a macro clock 0.25 ns late fails it. Macro input hold (0.3 to 1.0 ns
       at the slow corner) exceeds a flip-flop's clock-to-output of about
       0.4 ns.
     - medium
     - Macro clock pins arrive before their read registers, by 0.3 ns
       where the 0.6 ns skew limit allows, and otherwise at 0.4 ns before the
       latest core register. The read registers sit at the pins with no logic
       in front. Up to release 2.2 the pins hung two levels above a read
       register's leaf and came 0.028 ns early on average, some late, with
       the worst read at +0.120 ns (run 30). From release 2.3 each pin is
       placed on the tree by its measured arrival, on its registers' clock
       path where it can be (Clock trees); the plan's 0.2 to 0.4 ns assumed a
       register spread of 0.15 ns, and the built spread of 0.35 ns leaves
       0.16 to 0.28 ns (Macro read).
     - closed by run 34: every macro read meets setup at the slow corner with
       +0.339 ns or more; the clock report (skew 0.524 ns with the SRAM
       clock pins) and the tree stage's offsets
   * - DR-12
     - A tree from the core centre put the root, a branch point and half of
       the 16 taps on macros or in keep-outs, and a trunk from the south edge
       had to cross two macro rows.
     - medium
     - The root, branch points and taps are derived from placeable area, the
       trunk rises in a macro-free column, and ``make check_trunk`` confirms
       every trunk buffer's site and the trunk's rule on the routed design.
     - clock tree run (runs 10 to 12) with check_trunk and the clock report
   * - DR-13
     - On the upright firing-table and result macros the Metal4 supply stripes
       run parallel to the Metal5 straps, so the planned grid never connected
       them.
     - medium
     - Each upright macro gets Metal5 straps over its stripes, joined to
       TopMetal1 at a pitch of 60 um or less.
     - power grid stage with the grid and IR checks
   * - SR-1
     - After a realignment an averaging set can mix echoes of different firing
       slots, because the sequencer is not told of the restart and the record
       header carries no slot.
     - medium
     - Every frame is tagged by time with the slot of the last firing it
       sees, and a set holds only frames that answer consecutive firings of
       one slot, or frames without firing. After a restart a set begins only
       at a slot's first firing, the frames in between are skipped and
       counted, and header word 3 carries the slot. The sequencer's order is
       left alone. The review of this fix gave SR-1a to SR-1h.
     - reference model's firing log and set rules; bench run slot_mixing
       (sets of one slot after a realignment, ``SKIPPED_FRAMES``,
       ``BROKEN_SETS`` and ``RESTARTS`` against the model); the header slot
       and fired flag of every record in every run
   * - SR-1a
     - The tag rule asked for ``rx_window`` of at least L + 823, which puts
       firings 839 or more cycles apart, while the workload run fires every
       823 cycles: every other trigger is missed, no set completes and
       ``frame_cycles`` has nothing to measure.
     - medium
     - Tagging needs the next firing more than 64 cycles after the last
       lane's marker. The next firing comes ``rx_window`` + 8 cycles after a
       firing at the earliest, so ``rx_window`` >= L + 57. The multiplexer
       hold is a separate bound that the host chooses. The workload run
       answers each firing at a fixed latency with ``rx_window`` to the rule,
       a repeat count of 4 and ``avg_count`` 4.
     - bench run workload (L = 100, ``rx_window`` 200, a trigger period of
       830 cycles with no trigger missed, six sets of one slot each)
   * - SR-1b
     - After a restart or a lost frame the rest of a slot's pass is thrown
       away: 62 frames at a repeat count of 64, and 254 at ``avg_count`` 1
       and a repeat count of 255.
     - medium
     - Any frame may begin a set when ``avg_count`` is 0 or 1 (release 1.0).
       Release 2.2 lays the sets on set boundaries, the repeat numbers that
       are multiples of ``avg_count`` or the count that a slot following
       itself carries, so after an error only the frames up to the next
       boundary are skipped; ``ID`` reads version 3. Reviewed as SB-1 to
       SB-6.
     - bench run slot_mixing (marker error in mid-pass at ``avg_count`` 4
       and at 1; the finding's example at a repeat count of 12; errors in the
       first, a middle and the last frame of a set; a time-out across a
       boundary; two errors in one set; a break at a slot's last repeat; a
       slot that follows itself at a repeat count of 6; ``avg_count`` written
       in mid-pass; core reset and scan shift during skipped frames)
   * - SR-1c
     - Setting ``acq_run`` while the sequencer fires labels the echo of the
       firing in flight as a frame without firing (slot 0, bit 27 clear).
     - medium
     - The sequencer exports ``window_running``. When ``acq_run`` rises
       during a window, the first frame counts that firing as two, so it is
       skipped or begins a set with the right tag. After ``core_rst_n`` the
       host waits L + 64 cycles before setting ``acq_run``.
     - bench run slot_mixing (``acq_run`` set in the receive window of a
       first and of a later firing)
   * - SR-1d
     - Association by time is never checked: a front end slower than the
       firing period tags every frame with the next firing, and clean
       records carry the wrong slot without a counter moving.
     - medium
     - ``FIRE_LATENCY`` gives the smallest and largest cycles from the
       answered firing to the frame start over the frames that saw one
       firing, so the host can check the latency against ``rx_window``. A
       programmed latency window and a count of frames with two or more
       firings are not built.
     - bench runs workload, sparse and slot_mixing (``FIRE_LATENCY`` within
       L - 8 to L + 64 of the front end's latency, and in sparse frames
       with two firings left out of it); bench runs apb, resets
       and reset_lengths (reset value)
   * - SR-1e
     - One slot fired in a loop with a repeat count below ``avg_count`` gives
       no record, since every frame answers a first firing.
     - low
     - A frame that answers a first firing continues the set when its slot
       equals the set's slot, a 9-bit comparison with the slot already held
       for the header.
     - bench run slot_mixing (``start_slot`` equal to ``end_slot``, repeat
       count 1, ``avg_count`` 4)
   * - SR-1f
     - The firing time was the ``tx_fire`` pulse, which a slot with no pulser
       enabled and test mode never show, so the front end cannot tell such a
       firing.
     - low
     - The firing time is edge t + 2, at which ``tx_armed`` falls, and the
       front end answers every firing with one frame, listen-only slots
       included.
     - bench run slot_mixing (slot with no pulser enabled, tagged and
       recorded as fired)
   * - SR-1g
     - A set begun by a break kept the length of the set it broke, so after
       a change of ``avg_count`` the host scaled it by the wrong count.
     - low
     - Every set that begins takes ``avg_count`` at its first frame, and the
       frame's last-frame flag comes from that value.
     - bench run slot_mixing (``avg_count`` written to 2 in a pass of three
       firings, before the break at the next slot)
   * - SR-1h
     - The documents were silent or contradicted each other on frames sent
       without a firing, the counting edge, a firing at the run start, a set
       completing after ``acq_run`` falls, resets of the new registers, lost
       frames at ``avg_count`` 1, slot writes during a pass, the utilization
       figure and the rules at 80 MHz.
     - low
     - Corrected in the interface, the specification and the integration
       notes. The header gains no frame, skip or break count.
     - bench run slot_mixing (frames without firing after the sequencer
       stops, a firing at the run start, lost frames at ``avg_count`` 1);
       bench runs apb, resets and reset_lengths (reset values of the new
       registers); bench runs slot_mixing (a set completing after
       ``acq_run`` falls), apb (slot writes during a pass, see TB-2) and
       capacity (firings at 80 MHz). The floorplan check of the next
       placement for the utilization
   * - SR-2
     - An asynchronous core reset could move a macro input inside the macro's
       hold window and damage a stored word.
     - high
     - Every register that drives a macro input is reset synchronously or not
       at all, so an asynchronous assertion never moves a macro input.
     - the macro-input check (``make check_macro_inputs``) on the
       synthesized netlist, and bench run resets (table contents intact after
       ``core_rst_n``)
   * - SR-3
     - After a realignment in mid-frame the first frame used the late gain
       segments of the abandoned frame.
     - medium
     - The gain fetch preloads segment 0 of every channel after every restart,
       and the deskew starts no frame until the preload is done.
     - bench run gain (gain curve not flat, realignment in mid-frame)
   * - SR-4
     - A gain memory on the south edge under lane 3's macros leaves about 8 um
       between the two pin keep-outs at 62% utilization, too little for about
       120 registers.
     - high
     - The gain memory stands in the south-east beside the register file, and
       its registered outputs run to the filter lanes.
     - placement run with the floorplan check's region figures
   * - TB-1
     - A lane buffer's release pointer keeps its value through a lane reset
       and walks back to the read pointer afterwards. The lane's full check
       arms only once the fill it sees has been below 16, so a lane whose
       words the deskew holds during that walk (a marker waiting for the
       other lanes) can end the walk at a fill of 16 or more. With the core
       at 80 MHz a probe of lane 1 ended at 22 to 25 words, the full check
       never armed, and words beyond 32 overwrote the lane's storage without
       an overflow. At 128 MHz the walk is shorter and mostly ends under 16,
       but not where the release pointer stands one or two words before 0,
       which makes the walk longest.
     - medium
     - Fixed in release 1.1. While the lane is in reset the core holds its
       release pointer at 0, which the lane's synchronizer, held in the same
       reset, never samples, and the full check arms after the three settle
       bits. The overflow rule holds from the eighth lane edge after the
       reset rises (interface, Lane errors).
     - bench run reset_lengths (lane reset with a lane unread), which fails
       on the 1.0 RTL at every step at 80 MHz, and at 128 MHz where the
       release pointer stands one or two words before 0, so that the walk
       back is longest; the lane deskew unit bench (release pointer at 0
       through every lane reset)
   * - TB-1a
     - The fix makes the release pointer's Gray code jump to 0 in one step,
       which the lane deskew unit bench reported as a jump of the read pointer
       (lane 3, seeds 1 to 3).
     - medium
     - The unit bench allows a jump only while the lane's synchronized reset
       is low, and checks that the pointer stands at 0 through the reset.
     - lane deskew unit bench, which fails on the 1.0 RTL (8 errors a seed)
       and on the fix without the hold
   * - TB-1b
     - No bench run failed without the hold: a variant that only rearms the
       full check passes the unread-lane probe but loses words with 21 held,
       after a reset that leaves the release pointer walking from its old
       value.
     - medium
     - The unit bench's check of the pointer in reset catches the variant on
       every seed (on seed 3 only that check).
     - lane deskew unit bench
   * - TB-1c
     - The specification's section on a core reset with a lane unread
       described the 1.0 walk as the behaviour. The release pointer's reset
       mutant no longer changes any port, since the hold clears the pointer
       at every core reset as well.
     - low
     - The section names the 1.0 behaviour as such, and the mutant's
       survival is explained under Mutants that no run catches.
     - specification, Verification
   * - TB-1d
     - The specification said that the release pointer lags the read side by
       the crossing delay at most, and that every word arriving at a fill of
       32 is reported. After a flush or a rebase it lags by the walk too, and
       only the first word of an episode is reported.
     - low
     - Reworded in the specification and the interface. The conclusion, a
       fill never below the words held, stands.
     - specification, Lane buffer
   * - TB-2
     - The sequencer reads a slot when its arming check begins and reads it
       again only after a host read of the table. A host write to the slot
       while the check waits for the hold-offs is not seen, and the slot is
       armed with its old contents, where the interface asks for the new
       contents from the next arming.
     - low
     - Fixed in release 1.1. A host write to the slot under check marks the
       slot invalid from the cycle after the write is done, also over a slot
       read in flight, and the slot is read again. Host reads and writes to
       other slots behave as in 1.0.
     - bench run apb (slot writes during a pass), which fails on the 1.0 RTL;
       the sequencer unit bench (writes at r+1 to r+3 after a slot read and
       under a running hold-off)
   * - TB-2a
     - A first fix re-read the slot after every write by passing writes down
       the host read pipeline; a read requested in the cycle of a write's
       done then got a second done with stale data (sequencer unit bench,
       26 errors).
     - medium
     - The write is recognised from ``host_done`` with the write flag, and
       the read pipeline is as in 1.0.
     - sequencer unit bench
   * - TB-2b
     - The first fix re-read after writes to any slot and invalidated on host
       reads a cycle earlier, which delayed arming by up to 6 cycles beyond
       the unit bench's limit.
     - low
     - Only a write to the slot under check forces the read, and reads keep
       1.0's invalidation.
     - sequencer unit bench (arming within 6 cycles after writes to another
       slot and after reads)
   * - TB-2c
     - The specification claimed that 1.0 could arm with a host read's word
       two cycles after a slot read. A simulation of 1.0 refuted it: the word
       arrives in the cycle in which the slot is invalid.
     - low
     - The claim is removed.
     - review simulation of the 1.0 sequencer (52 such grants)
   * - TB-2d
     - No unit test covered TB-2: the sequencer unit bench passed on 1.0.
     - medium
     - The unit bench writes the slot under check at r+1 to r+3 after a slot
       read and under a running hold-off, and compares the armed outputs.
     - sequencer unit bench, which fails on the 1.0 RTL (118 to 128 errors a
       seed) and on the first fix
   * - TB-2e
     - A slot takes four 32-bit writes, and an arming between them fires a
       mix of old and new words, which the interface's row did not say.
     - low
     - The interface says that each word is fired from the first arming
       after its write completes.
     - interface, Access outcomes
   * - CG-1
     - The register file's coefficients and settings, behind gates whose
       enables are the register writes, see no clock edge in a reset held
       from power-up. Their asynchronous reset has no edge either in the
       bench's two-state simulator, so ``AVG``, ``PEAK_GATE`` and
       ``TOF_GATE`` read 0 after power-up instead of their reset values.
     - high
     - Each of the two enables also holds the core reset (``csr_write`` or
       ``~rst_n``, ``coef_write`` or ``~rst_n``), and the specification
       states the rule for every gated register with an asynchronous reset.
     - bench run apb (reset values after power-up), which fails on the
       gates without the reset term
   * - CG-2
     - The reason given for leaving the filter pipeline's stages as they are
       quoted a third of the cycles, the share over the whole workload run;
       a stage is clocked in 512 of each 831-cycle frame period.
     - low
     - The specification gives the figure per frame period. The stages load
       in every cycle in which they are clocked, so nothing else changes.
     - power analysis of release 1.1 (run 21)
   * - CG-3
     - ``coef_load`` crosses the die from the register file to the four
       filter lanes and ends at a gate whose clock comes early.
     - low
     - None needed if the path meets setup with the gate's early clock; it is
       one register to a gate with a whole cycle.
     - sign-off slack of the 2.0 layout
   * - CG-4
     - Each lane tree gains a level below the 32 entry gates, about 0.3 ns of
       insertion, against 2.7 ns allowed, and the lane data window's hold.
     - low
     - None; the lane insertion is measured.
     - clock report and sign-off slack of the 2.0 layout
   * - CG-5
     - A gate on the sequencer's end-time sums that opens in FIRE, the cycle
       that reads them, loads them at the edge that leaves FIRE. The end
       times and busy flags of each firing then take the sums of the firing
       before, and the next arming check sees hold-offs that end at the
       wrong time. In a lockstep run of that enable against the 2.2
       sequencer the sums differed in the first FIRE cycle and the busy
       flags 33 cycles later.
     - high
     - The gate opens in the cycle before FIRE, ARMED with a trigger rise
       (``fire_next``), which is the only way into FIRE, and in the core
       reset. A hold-off written in that cycle, a trigger rise with
       ``seq_run`` falling, and a core reset in ARMED were worked through
       and give the sums of 2.2 in every FIRE cycle.
     - function group of sign-off on the 2.3 RTL (bench, coverage,
       mutants); lockstep simulation of the 2.2 and 2.3 sequencers with
       every port compared in every cycle; k-induction proof that in FIRE
       each sum equals ``time_q`` plus its hold-off in the cycle before
   * - CG-6
     - A gate on the record's merge buffer (224 bits, 1.2 mW in run 21)
       has no ``scan_en`` for its test input, because the record unit has
       none. With the test input at 0 the buffer would not shift while its
       enable is low, which breaks the scan chains through it.
     - high
     - The record unit takes ``scan_en`` from the top for the gate's test
       input. The gate opens at a capture and while more than one word is
       left to drain; an enable that stops one word earlier leaves a word
       out of the group.
     - function group of sign-off on the 2.3 RTL (bench, coverage,
       mutants); the record's unit testbench; k-induction proof that every
       word due out while the buffer drains equals the word captured, which
       fails with the earlier stop; the scan shift simulation on the 2.3
       layout
   * - SP-1
     - A new core flip-flop for a sequencer qualifier hung on any nearby
       leaf with a free slot: of the 1,548 such leaves in 2.0 most are behind
       clock gates, and the register would load only while that gate is
       open.
     - high
     - The spare takes a leaf of the same clock as its neighbours in the
       changed netlist (the ungated tree, or the same gate). The ECO stage
       walks up from a neighbour's clock pin through buffers and picks among
       the leaves below (579 ungated ones have a free slot).
     - specification, Spare cells, Clocks; drill (run 27)
   * - SP-2
     - Rewiring a ``dont_touch`` spare stops the database, and the plan did
       not say when the setting is cleared; after an ECO the floorplan
       check's spare items would fail.
     - high
     - The ECO stage clears ``dont_touch`` on the spares that it uses; the
       floorplan check reads the layout before any ECO.
     - drill (run 27)
   * - SP-3
     - The ECO stage of the flow removes and places fill, resizes and
       legalizes, so it cannot carry a metal-only change.
     - high
     - A separate stage (Metal-only ECO) that moves and sizes nothing, and
       fails if any cell moved, changed, came or went.
     - drill (run 27), sign-off frozen check
   * - SP-4
     - The frozen check's clock tree item fails when a sink is added.
     - medium
     - The ECO's configuration keeps the clock tree only where no sink is
       added; the drill's adds one and leaves it out.
     - drill configuration
   * - SP-5
     - A spare that drives a reset, clock or test input could disturb scan
       shift; the lost test coverage was not stated, and the scan simulation
       reads the placed design only.
     - medium
     - The specification states the rule and that such bits are untested; the
       scan shift simulation runs again on the patched layout and the
       four-state check on the changed RTL.
     - drill (run 27): scan shift simulation on the patched layout
   * - SP-6
     - A new gated group on the spare clock gate: the reset term of its
       enable, its table row and its unbalanced delay were not covered.
     - medium
     - The specification gives the rules; the ECO stage's slack decides.
     - specification, Spare cells, Clocks
   * - SP-7
     - The densest filter tiles got one group, because the two-group
       threshold was taken on the area of global placement; a detour of
       400 to 480 um through small spares costs 0.35 to 0.55 ns.
     - medium
     - Groups per tile follow the area grown by 20% (up to three), which
       gives 28 tiles two groups; the tile named in the finding held too
       little at global placement and keeps one, which the specification
       states. The specification gives the detour cost and the use of
       ``buf_4`` on long legs, and the ECO stage fails on negative slack.
     - spares report and floorplan check (run 26)
   * - SP-8
     - The distance limit was measured two ways, to a site before
       legalization and to a group's centre after, with 6 um to spare, so a
       small change of placement flipped the result.
     - medium
     - One measure, register to the nearest spare flip-flop in the legalized
       layout, judged by the floorplan check alone.
     - floorplan check (run 26), seen failing with a low limit
   * - SP-9
     - A lane-domain flip-flop was to come from the west strip, where half
       of the lane registers do not lie; a lane register read by the core is
       a new crossing; pclk was not covered.
     - medium
     - The group nearest a free leaf of that lane; a new crossing needs a
       two-flip-flop synchronizer from the spares, its constraints and a
       crossing entry, or new base layers. pclk has 4 free leaves, and the
       drill uses one.
     - specification, Spare cells, Clocks; drill (run 27)
   * - SP-10
     - The sequencer's groups cannot carry a change per element, and its
       region is the most congested.
     - low
     - The specification states the capacity; a wider change needs new base
       layers.
     - specification, Spare cells, Capacity
   * - SP-11
     - How a used spare pairs with its RTL register in equivalence was not
       stated, and renaming it would break the frozen check.
     - medium
     - The spare keeps its name and is paired by function.
     - drill (run 27): sign-off equiv and rtl on the patched layout
   * - SP-12
     - A spare flip-flop on a macro input must have no asynchronous reset,
       and a spare used without reset is X after reset.
     - low
     - The specification states the macro rule; the four-state check runs on
       the changed RTL.
     - specification, Spare cells, Clocks
   * - SP-13
     - The timer lists the spare flip-flops as unclocked, which could hide a
       real unclocked register.
     - low
     - The clock report counts spares on their ties apart and fails on any
       other clock pin that reaches no clock port.
     - clock report (run 26)
   * - SP-14
     - The whole flow had not run with ``dont_touch`` spares past their
       stage.
     - low
     - Run 26 builds and signs off the 2.1 layout with them.
     - run 26
   * - SP-15
     - Ties are over a quarter of the group, no cell serves a hold fix, and a
       scan flip-flop that is never stitched seemed of no use.
     - low
     - A delay cell joins each group; the scan flip-flop's multiplexer serves
       as the enable of a new register; the usable cells are counted apart.
     - specification, Spare cells, Group
   * - SP-16
     - Some groups start in a macro's pin keep-out, where global placement
       left cells, and legalization moves them up to 73 um.
     - low
     - The specification describes the legalized place.
     - floorplan check (keep-outs) on the 2.1 layout
   * - SP-17
     - The spares change placement everywhere, so 2.1 is a new layout, and a
       long stub to a leaf delays more than a few picoseconds.
     - low
     - 2.1 is signed off in full; the ECO stage reports the clock of the new
       register's paths and every domain is judged again.
     - runs 26 and 27
   * - SP-18
     - The Size section still gave the 1.1 cell count.
     - low
     - Updated with the 2.0 count.
     - specification, Size
   * - SB-1
     - A sequencer start on the slot fired last carried the count of the
       earlier pass, so its first firing was no boundary: at a repeat count of
       6 and ``avg_count`` 4, repeats 0 and 1 were skipped, and after a change
       of ``avg_count`` up to 253 frames.
     - medium
     - The first firing after ``seq_run`` is set is a boundary on any slot
       (``fresh_q``, from the sequencer's pending start). The count carries
       only on the loop return of a slot that follows itself.
     - bench run slot_mixing (a slot that follows itself, stopped and started
       again; a start with ``acq_run`` in the same write)
   * - SB-2
     - After a stop, a write of the slot and a start on the same slot, the set
       in progress continued across the stop, and one record averaged the old
       and the new contents with no counter moving.
     - medium
     - The first firing after a start counts as two firings for its frame,
       which therefore breaks the set in progress and begins a new one.
     - bench run slot_mixing (the slot rewritten while stopped, no record
       mixing frames from before and after the stop)
   * - SB-3
     - The model, the testbenches' ``ID`` checks (version 2), the bench runs
       (no repeat count above ``avg_count``), this table and the integration
       notes still followed release 2.1.
     - medium
     - The model's firing log gives each firing its boundary; the bench
       reads version 3 and has parts with boundaries in mid-pass; the
       documents are updated.
     - the bench's twelve runs on the 2.2 RTL; run 30
   * - SB-4
     - The interface said that an abandoned frame is not counted as skipped,
       but a frame skipped at its start and then abandoned by its own marker
       error stays counted.
     - low
     - The interface says so.
     - bench run slot_mixing (two errors in one set)
   * - SB-5
     - The interface's example gave ``RESTARTS`` 1 for a marker error; a stray
       marker on one lane gives 2, since the kept marker times out.
     - low
     - Example corrected.
     - bench run slot_mixing (the finding's example)
   * - SB-6
     - A write of ``avg_count`` between a boundary's firing and the start of
       its frame can make a set end past the slot's last repeat, where the
       next slot breaks it; the interface gave no outcome for it.
     - low
     - The interface gives the outcome (the sets of the rest of that pass run
       off the boundaries, and a set still in progress at the slot's last
       repeat is broken) and asks the host to write ``avg_count`` while the
       sequencer is stopped.
     - none: the bench fails a run on such a write rather than model it
   * - RV-1
     - With the chains ordered in bands of slow-corner arrival, shift links
       still failed hold at the fast corner: on the 2.2 layout, reordered and
       without link padding, 120 links failed, the worst by 0.092 ns
       (``accumulate_read_q[0]`` of lane 1 to ``input_index_q[5]`` of lane 0,
       0.117 ns later at the slow corner but 0.33 ns later at the fast one,
       with a delay cell and a feeder on the two paths). The derates on the
       unshared clock paths were left out of the plan's sum.
     - high
     - Bands of early arrival at the fast corner, 0.05 ns wide, compared only
       inside one clock source (a trunk tap, a gate on a feeder, a lane or
       pclk multiplexer), since the estimates of paths to different sources
       were up to 0.13 ns off the extraction. The ECO stage's shift rounds
       mend what is left.
     - ``make hold_cells`` on each routed design (29 cells on scan data pins
       in the development layout, against 4,293 in 2.2); sign-off hold in
       scan shift at the fast corner (runs 33 and 34)
   * - RV-2
     - A metal-only change may use a spare scan flip-flop's scan multiplexer
       as logic (Spare cells), which makes its scan data pin a functional
       input; the cut of hold into every scan data pin hid that path, and the
       metal-only stage times with the functional constraints alone.
     - high
     - Spare flip-flops keep the hold check into their scan data pins.
     - sign-off exceptions and sdc items (the cut matches the 19,684 scan
       flip-flops of the chains, not the 105 spares)
   * - RV-3
     - The floorplan check, which proves that every scan enable is on the
       ``scan_en`` tree, read the design after detailed placement, before the
       tree, repair, routing and the reordered chains; its chain walk also
       stopped at hold delay cells.
     - medium
     - ``make check_scan`` holds the routed design to the scan items,
       following delay cells through the chains; ``make
       check_scan_enable_bad`` ties one scan enable high on a copy and sees
       the item fail. Both run in ``make signoff`` and CI.
     - runs 33 and 34
   * - RV-4
     - A macro clock pin accepted within 0.06 ns of a target at the skew
       floor (latest register less 0.55 ns) could reach 0.61 ns of skew, and
       the last round accepted any miss.
     - medium
     - Floor at 0.4 ns before the latest core register (a floor of 0.5 ns
       gave 0.602 ns of skew after extraction on a development layout, run
       33), a pin below it is never accepted, and after the last round a pin
       more than 0.1 ns off its target or below the floor stops the tree
       stage.
     - clock report (core_clk skew with the SRAM clock pins, runs 33 and 34)
   * - RV-5
     - Without the extra 0.1 ns of hold uncertainty on the SRAM clock pins,
       a macro input repaired to 0.05 ns could lose up to 0.11 ns to the
       routes, as release 2.2 recorded, and fail hold.
     - medium
     - None in the flow: the ECO stage mends every end under 0.03 ns on the
       extracted wires in both modes. Sign-off read +0.059 ns into the macro
       inputs at the fast corner on a development layout (run 33).
     - sign-off hold at the fast corner in both modes (run 34)
   * - RV-6
     - The 0.05 ns margin rests on placement estimates against extraction,
       while the global-route stage sets the state before the ECO, where
       release 2.2 lost up to 0.10 ns.
     - medium
     - Kept at 0.05 ns: on the development layouts the worst functional hold
       on the extracted wires before the ECO was +0.039 to +0.044 ns after
       the global-route repair to 0.05 ns, and the ECO stage mends the rest.
     - the ECO report's figures before the ECO (runs 33 and 34)
   * - RV-7
     - The chain tail rule looked for a port on the flip-flop's own output
       net, which repair always buffers, so it could never exclude a
       flip-flop that drives a port.
     - low
     - The rule follows the output through buffers to a port.
     - none beyond the tree stage's own rule
   * - RV-8
     - The cut adds about 19,700 excepted endpoints to sign-off's figures
       (855 in 2.2), which the record check compares.
     - low
     - The 2.3 configuration has a name of its own, and its first sign-off
       run is the baseline.
     - sign-off record item (run 34)
