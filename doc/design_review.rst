Leyte-ROF design review
=======================

The plan was reviewed before design work by working concrete cases through it, and each fault that
could be shown is listed here with the fix that the specification and the interface page now contain.
R1 to R14 come from the first review and R15 to R20 from a second review of the plan. A testbench run
is named by its ``+test`` argument, and a layout run by the flow script that makes it.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 28 22 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - With a valid and ready loop across the registered partition boundary, the builder takes the
       first fragment word twice and two words of the next fragment leave after it has moved on.
       Three read commands on successive cycles commit 33 words to a 24-word derandomizer.
     - high
     - Read commands use credits, two per partition (one per window store), returned on
       ``rd_credit``. A one-cycle ``frag_grant`` is sent only when the output FIFO has room for a
       full fragment and the trailer, and the partition then streams the whole fragment without a
       gap. The fragment header carries ``rd_seq``, and a mismatch sets ``SEQUENCE``.
     - Back-to-back full fragments and three accepts on successive crossings, with the assertions
       on derandomizer overrun and sequence mismatch. Only the default depth of 24 is run, because
       ``DERAND_DEPTH`` is never overridden.
     - passed in run r1_r2_r4
   * - R2
     - Two accepts one crossing apart with window 5. The second window overwrites the single store
       while the first event is still packed, so the first record carries the second event's
       energies under its own bitmap, with good tag and parity.
     - high
     - Two window stores are used alternately, and a read starts only into a free store.
     - Two accepts one crossing apart with distinct random energies, compared word by word with the
       reference model (case ``r2_adjacent``).
     - passed in runs r1_r2_r4 and model_cases
   * - R3
     - At a latency of 500 only about 10 core cycles of queue slack remain, so short bursts lose
       events and a random 1 MHz stream loses a few percent. A run that counts only delivered
       events does not see the loss.
     - medium
     - The latency range is 8 to 480 crossings. Reads go into a window store as soon as one is free,
       not when the derandomizer has room. The trigger rules are stated, and under them no event is
       lost.
     - A random 1 MHz stream at latency 480 that requires zero lost events, and the burst sequences
       at crossings 0 and 6 and at 0, 3 and 6 with lost events counted, at the default depth only.
     - passed in runs random_1mhz and r3_bursts
   * - R4
     - The window is changed from 5 to 2 with three accepts queued. The receiver cannot tell a
       46-word from a 22-word record, places the trailer 24 words off and has no marker to find the
       next record.
     - medium
     - The event header carries the marker 8'hE1, the window length in force when the builder takes
       the accept, and the record's word count. Each fragment header carries its own marker, window
       length and word count.
     - ``WINDOW`` written by AHB during the workload with accepts queued, and the DAQ stream parsed
       from in-band fields only.
     - passed in run r1_r2_r4
   * - R5
     - Latency 480. bc_clk stops with its reset at crossing count 3700 and the count restarts at 0.
       A window reads rows last written before the reset whose tag also matches, so stale data goes
       out unflagged. A software stop of 4096 crossings does the same.
     - high
     - Refill rule. After a partition's bc reset is released, a row counts as written only once it
       has been written since the release (first write *F* and ``filled``). A window with an
       unwritten row sets ``UNWRITTEN``, sends no samples and is counted as lost. The partition
       rejoins events only once it has refilled.
     - The bc stop at count 3700 with latency 480, and a software stop of one partition for 4096
       crossings. Every affected event is flagged or lost, never filled with stale data.
     - passed in run r5_refill
   * - R6
     - core_clk stops with its reset while the DAQ port is 20 words into a 46-word record. A flush
       of the link side cuts the record and discards the complete records behind it, or the write
       pointer jumps to 0 and the link side reads 382 words of garbage.
     - high
     - The write pointer is published at record ends only and holds through a core reset, so the
       link side finishes every committed record. A link reset ends the record on the port, and the
       restart handshake drops the records behind it, counts them and flags ``LINK_RESET``.
     - core_clk stopped with its reset at each word offset 0 to 45 of a record on the port, and
       link_clk stopped in mid-record. Every record received is checked for framing and CRC.
     - passed in runs r6_core_stop and stop_restart
   * - R7
     - A read command goes out with mask 1111 and partition 2 is stopped by software 20 cycles
       later. The builder waits for its fragment for ever, skips it under a header that names it,
       or takes a frozen word every cycle.
     - high
     - A stopped partition is left out of every new event, and the controller waits until its
       outstanding fragments are taken (time-out 2048 core cycles) before it closes the gates and
       asserts the resets. An event once sent to a partition always gets a fragment from it (see
       R15 for the time-out).
     - Partition 2 stopped by software at every core-cycle offset 0 to 60 after a read command. No
       transfer hangs and every record is framed correctly.
     - passed in run r7_stop_offsets
   * - R8
     - daq_ready is held low until 7 accepts are dropped by overflow. core_clk then stops with its
       reset, the lost count is cleared with the events, and the next trailer reports 0 lost.
     - high
     - The lost count is the gap in accept count to the previous delivered record, plus 1 for a
       record with an ``UNWRITTEN`` or ``STOPPED`` fragment, so no count needs to survive a reset.
       The cause flags are sticky in the core domain, and ``CORE_RESET`` has reset value 1.
     - The overflow followed by a core stop, and all four resets together in mid-traffic. The first
       trailer after each carries the flag or the exact count.
     - passed in runs r8_r10_loss and resets
   * - R9
     - Partition 1 is stopped by software. An AHB write to its threshold 5 returns OKAY and is lost.
       After restart, a write in the first top cycle after release lands in a flop still in reset,
       and the partition rejoins with reset thresholds.
     - high
     - The partition drives ``part_ready``. The bridge answers ERROR for a partition that is stopped
       or whose ``part_ready`` is low, and from the ``STOP`` write until the restart is complete. A
       stop clears the partition's ``RUN`` bit, so the partition takes part in events only after
       software has set it again.
     - Threshold write and read-back on a stopped partition, ERROR expected, repeated in each of the
       first 4 core cycles after restart. A restart written while the partition drains, with status
       polls and threshold writes before the stop has completed. A restart without a ``RUN`` write.
     - passed in runs ahb, drain_restart and rejoin_after_run
   * - R10
     - Latency 100 and daq_ready low for 210 us with accepts queued. The 13-bit crossing count
       wraps, so an accept that waited 8092 to 8595 crossings looks fresh and reads a row rewritten
       16 laps later with a matching tag.
     - medium
     - Age rule. The head of the accept FIFO is tested in every core cycle, even while the builder
       is stalled, and dropped once (*N* − *S*) mod 8192 + *W* > 504. It is dropped long before its
       age can wrap and is counted in the next delivered trailer.
     - daq_ready held low for 210 us with accepts queued at latency 100. Every aged accept comes out
       as lost.
     - passed in run r8_r10_loss
   * - R11
     - The 2:1 die with partitions at 56% leaves a 250 um top strip at 41%, so the die is at about
       51%. A strip cut to 182 um to reach 56% leaves a 45 um band under the 256x32 SRAMs for about
       250 nets, 117% of the Metal3 and Metal5 tracks.
     - high
     - Starting utilization is a die figure, 56% over the top's core. The partitions are then at
       about 63% and the strip is about 250 um, set by a band of about 105 um under the output FIFO
       SRAMs. The sizes are derived again from the first synthesis (specification, derived sizes):
       a 294 um strip and a 157 um band under the FIFO SRAMs.
     - Top floorplan with partition abstracts and the output FIFO SRAMs. Global routing reports no
       overflow in the band, and the floorplan script reports die and level utilization.
     - passed: the top's final route reaches 0 overflow after the DAQ pins moved below the FIFO
       SRAMs, whose 10 um gap to the east edge had overflowed by 133 (runs/route_03.rst);
       ``make check-layout`` on the final databases (runs/route_04.rst) gives a 154.7 um band under the FIFO SRAMs,
       die 56.1% and partition 63.2% by the netlist's cells (68.7% counted with buffers and
       diodes)
   * - R12
     - Clocking the SRAMs 0.5 ns early uses most of the 0.6 ns partition skew, although the read
       path closes without it, and it does not close the 0.92 to 1.0 ns hold of the SRAM inputs
       against 0.37 ns of clock-to-output.
     - high
     - The SRAM clock pins are balanced with the registers, and skew is measured over every sink,
       SRAM clock pins included. Hold at the SRAM inputs is met with about 0.7 ns of delay cells on
       each timed input, in the channels.
     - After partition CTS, skew over every sink, setup from ``B_CLK`` to the capture flops, and
       hold at the SRAM inputs at the slow and fast corners.
     - passed in signoff run 3 of the partition (runs/route_02.rst): skew over every sink, SRAM
       clock pins included, 0.410 ns (bc_clk) and 0.351 ns (core_clk); setup from ``B_CLK`` to the
       capture flops +0.874 ns at the slow corner (run 2); hold at the SRAM inputs met at every
       corner, +0.403 ns slow and +0.183 ns fast (run 2)
   * - R13
     - 19,000 cells at 21 um2 leave 3.9 um2 for each cell that is not a flop if there are 5,000 scan
       flops. The named storage is about 3,150 flops, the area was taken over the outline and not the
       core, and ``DERAND_DEPTH`` 30 adds 2.3 points.
     - medium
     - The area is derived from one flop count per unit at 68.95 um2 per scan flop, over the core,
       and derived again at the first synthesis.
     - The first scan-inserted synthesis of the partition reports flops by cell and total area, and
       the floorplan script reports utilization over the core.
     - passed in place_01: 4,056 flops (all ``sg13g2_dfrbp_1``, then ``sg13g2_sdfrbp_1``),
       446,987 um2 at the floorplan, 63.1% over the core
   * - R14
     - The insertion split of 1.5 and 3.4 ns is 4.9 ns nominal but 5.145 ns with the 5% late derate,
       over the 5.1 ns limit, while each level passes its own figure.
     - low
     - The top's trunk gets 1.4 ns and the partition's tree 3.4 ns, both with the 5% late derate,
       which leaves 0.3 ns.
     - Flat insertion delay at the slow corner with the 5% late derate on clock cells and nets.
     - passed in ``make clock-tree-flat`` on the final netlists of both levels (runs/route_04.rst):
       top trunk 1.298 to 1.390 ns, partition tree up to 1.994 ns, insertion into a partition at
       most 3.384 ns (bc_clk) and 3.179 ns (core_clk), all with the 5% late derate at the slow
       corner; route 3 (runs/route_03.rst) had one trunk at 1.411 ns
   * - R15
     - A partition is stopped while its drain times out. The stop erases its outstanding fragments,
       and the event builder waits for ever for a fragment that its mask names.
     - high
     - After the time-out the builder replaces each outstanding fragment of the partition with a
       header that has ``STOPPED`` set, counts each such event as lost and sets ``STOP_TIMEOUT``. It
       never grants the partition again before the restart, which sets its credits to 2 and its
       sequence number to 0.
     - A software stop whose drain times out, once with daq_ready held low and once with link_clk
       stopped for retraining after two events naming the partition were issued. No transfer hangs,
       every affected record carries ``STOPPED`` and a lost count that includes it, and the other
       partitions keep sending.
     - passed in run ahb (case R15); r7_stop_offsets and stop_restart also pass
   * - R16
     - An asynchronous clear of a FIFO pointer reaches the other domain as false data. A core reset
       clears the published pointer and the link side sees 420 words to send. A bc reset with an
       empty accept FIFO shows a phantom accept.
     - high
     - Pointers that cross between clocks have no asynchronous reset. The far side is brought back
       by a synchronized copy of the reset or by a handshake: the builder takes the synchronized
       accept FIFO write pointer, the trigger clears its pointer in the first crossing after release,
       and the link side takes the output FIFO pointers through its restart request.
     - A bc reset with the accept FIFO empty (no phantom record), a core reset while the link sends
       committed records (all finished, nothing after them), and each reset alone over the cycles of
       a transfer. RTL synchronizers have equal latency, so the skew of the case is checked
       structurally by ``make check-reset-free``: every flop that feeds a pointer synchronizer has no
       asynchronous reset.
     - passed in runs resets and r6_core_stop (case R16) and in ``make check-reset-free`` on both
       placed levels
   * - R17
     - A core reset corrupts SRAM rows that must survive it. The asynchronous reset moves a write
       address near a clock edge, inside the SRAM's hold window, and a committed output FIFO row is
       overwritten.
     - high
     - The flip-flops that drive SRAM enables, addresses and data have no asynchronous reset. They
       are disabled at a clock edge by the synchronized reset, resampled by two more flip-flops.
     - ``make check-reset-free``: every flop that drives an SRAM input through buffers has its
       reset tied off (148 in a partition, 82 in the top), and its self-test rejects a copy with one
       such flop on a live reset. STA does not time reset assertion, so no run shows the case itself.
       Runs r6_core_stop and resets check every committed record after core resets.
     - passed in ``make check-reset-free`` on both placed levels, and in runs r6_core_stop and
       resets
   * - R18
     - A link reset discards the loss reports held in trailers that were written but not yet sent,
       so the accepts that those trailers counted are never reported.
     - high
     - The builder keeps a ledger of the records that the link has not finished, 16 entries with
       their lost counts, cause flags and whether each counted itself as lost. A link reset moves their flags back into the pending
       flags with ``LINK_RESET``, and the next lost count runs from the last delivered record.
     - Overflow drops, then a link reset that discards the trailer holding their count (the next
       delivered trailer must count them and carry ``LINK_RESET``), and a link reset that discards
       the first trailer after a bc reset (``BC_RESET`` must still arrive).
     - passed in run r8_r10_loss (case R18)
   * - R19
     - The thresholds cannot be written before the partition is set running, because the bridge
       answers ERROR for a partition that is not running, so the partition always rejoins events
       with reset thresholds.
     - medium
     - ERROR only while the partition's ``part_ready`` bit in ``PART_STATUS`` is 0 (stopped, in reset,
       or from a ``STOP`` write until the restart is complete). Accesses are allowed between
       ``part_ready`` and the setting of its ``RUN`` bit.
     - Threshold write and read-back after ``part_ready`` and before ``RUN``, OKAY expected, and
       ERROR while ``part_ready`` is low.
     - passed in runs ahb (case R19) and drain_restart
   * - R20
     - The zero-loss guarantee rests on trigger rules that are never stated, so neither a user nor
       the testbench can tell a loss that the design allows from a fault.
     - medium
     - The interface page states the rules: at most 1 accept in 3 crossings, 2 in 25, 3 in 100 and
       1000 in 40,080. The testbench's random stream and the model cases keep them, except where a
       case breaks one on purpose.
     - A random 1 MHz stream under the rules at latency 480 with zero lost events, and the densest
       rule-compliant bursts (0, 3, 25 and 0, 22, 25 in every 100 crossings) at latency 480, window 5
       and full occupancy.
     - passed in runs random_1mhz and r3_bursts (case R20)

Spare cells
-----------

The plan for spare cells and metal-only changes (the specification's section on spare cells) was
reviewed in the same way before release 1.1, on trial placements of the islands on release 1.0's
routing databases (42 islands in the partition, 52 in the top). The findings below are S1 to S8; S9 comes from
the fourth release build of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 28 22 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - S1
     - A core_clk flop is needed in the partition's SRAM channel 0 (island i09). A clock leaf with
       fewer than eight sinks lies 12 um away, but the nearest core reset net is 762 um away, beyond
       the stage's 200 um reach. A register without reset has no tie-high in the island.
     - high
     - A register without reset takes its ``RESET_B`` from an existing ``sg13g2_tiehi`` net. The
       specification counts the islands that offer both a free leaf and a free reset net (16 of 42
       for core_clk in the partition). An island with a tie-high and a reset reach of its own needs
       new base layers and is left to a later release.
     - the counts in the specification, from the trial placement
     - open for reset registers in the channels
   * - S2
     - A spare input put on a net that already drives eight loads (1,446 of 28,832 nets in the
       partition) makes nine, over Liberty's fanout limit, and the islands hold no buffer.
     - medium
     - The stage refuses a change that leaves a net with more than eight loads. Such a net is tapped
       behind a spare inverter pair.
     - ``make spare-eco-selftest`` asks for a ninth load on the partition's ``core_reset_n``
     - refused on the partition of release 1.1's fourth build
   * - S3
     - A 150 um Metal2 leg to a spare flop's ``D`` (gate area 0.109 um2) reaches an antenna ratio
       of 275 against 200, and a diode would change the base layers.
     - medium
     - The stage reroutes with the router's antenna repair by layer jumpers only, which changes
       metal alone, and fails on any violation left. A diode in each island is left to a later
       release.
     - the trial change of runs/release_1_1.rst
     - open: the trial's wires needed no repair, so no jumper has been seen inserted
   * - S4
     - After a sequential change the clock report, clock-tree-flat and the floorplan's scan check
       fail the used spare flop, and the specification claimed that sign-off measures its skew.
     - medium
     - The specification now says that those checks must be told the used spares. No change yet
       uses a flop, so they have not been extended.
     - none
     - open
   * - S5
     - A partition change leaves the top reading the old partition views, and the top's variant has
       no sign-off configuration.
     - medium
     - A partition change is signed off at the partition. Its views, and the top's sign-off on them,
       are to be written with the first real change.
     - none
     - open
   * - S6
     - Islands are chosen 185 um from bin centres, a cell can be 7 um from its bin's centre and an
       island's centre moved up to 11 um in legalization, so the margin to 200 um is about 5 um,
       not 15. ``connect near`` measures to each spare, and seven top cells have no NOR2 within
       200 um.
     - low
     - The specification states the margin as small. ``make check-spares`` measures every logic
       cell's distance on the final layout and fails over 200 um.
     - ``make check-spares``
     - 193.2 um in the partition (cover 185 um), 194.7 um in the top (cover 190 um), release 1.1
   * - S7
     - ``connect near`` picks a spare for each reference cell, so an AND written against two cells
       gets two NAND2, each with an input still tied.
     - low
     - The integration notes tell you to name every pin of one spare against one reference cell or
       by its island. Equivalence fails a half-tied spare.
     - none
     - documented
   * - S8
     - The top's spares come to 1.82% against the 2% ceiling, and 58 islands would exceed it.
     - low
     - The island count follows from the reach. ``make check-spares`` fails outside 1 to 2%. The
       fourth build's top needed 61 islands (2.09%). The top's island now leaves out the OAI21
       (158 um2 against 167) and its cover is 190 um, which takes 55 or 56 islands.
     - ``make check-spares``
     - closed: release 1.1 has 56 islands, 8,839.8 um2, 1.78%, farthest logic cell 194.7 um
   * - S9
     - The fourth build's top failed sign-off's clocks check on two clock pins at 275.8 ps of slew
       at typical (150 allowed), which the review's first guess put on the spares' legalization.
     - medium
     - Traced on that build's databases: the spares did not cause it. The top's placement had
       moved u_event_builder/frag_data_sample[96] and [105] to about (2070, 1384) um, and the tree
       builder hung them on the level-6 net clknet_6_10_0_clktap_core_clk_net_regs, whose buffer
       stood 1.1 mm away (release 1.0's tree put one flop 341 um from a level-6 buffer). The top's
       clock stage now moves every register clock pin on an inner net more than 250 um from its
       driver to the nearest leaf of the same tree with room under the fanout limit
       (``rof_rehang_far_sinks`` in flow/rof_top/clock.tcl): on the fifth build it moved those two
       pins to leaves 88 and 110 um away.
     - sign-off's clocks check
     - closed on the fifth build: clocks passes (28 of 28 items)

The bench results are those of ``scripts/run_bench.sh`` and ``signoff run --only bench`` on the RTL
at the commit that adds this status. The layout findings R11, R12 and R14 name the runs in
``runs/`` that settle them.
