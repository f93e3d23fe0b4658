Leyte-ROF specification
=======================

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. One chip
serves 48 towers. It writes every crossing's tower energies into a 512-crossing latency buffer, reads a
window of 1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and
sends one framed, CRC-protected record per accept to the DAQ link. The ports, record formats and
registers are given in the interface page (doc/interface.rst). This page gives the structure, the
rules that the logic keeps, the clocking and resets, the floorplan and the derived sizes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAM macros
   * - partition
     - ``rof_partition``
     - ``u_part0`` to ``u_part3``, west to east, all R0
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - top
     - ``rof_top``
     - one
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``

The partition is hardened once and placed four times. Its derandomizer depth is the parameter
``DERAND_DEPTH`` of ``rof_partition``, set by its default value and never overridden at an instance.

Memories, clock gates and synchronizers are reached only through wrappers: ``rof_sram_512x32``,
``rof_sram_256x32``, ``rof_clock_gate`` (``sg13g2_slgcp_1``), ``rof_sync`` (two flip-flops) and
``rof_reset_sync`` (asynchronous assertion, release through two flip-flops). Every SRAM has ``A_DLY``
and ``B_DLY`` tied to 1 and its BIST inputs tied off.

Data flow in a partition
------------------------

``rof_capture`` (bc_clk)
   Registers the tower bus at the south edge and writes one 128-bit row per crossing into the four
   SRAMs, at row *c* [8:0] for crossing count *c*. The write happens on every crossing whether or not
   ``tower_valid`` is high, so the rows stay in step with the crossing count.

``rof_latency_buffer``
   Holds the four ``rof_sram_512x32``. Port A writes at bc_clk and port B reads at core_clk. The SRAM
   is the only bc to core crossing inside a partition, and it has no collision logic.

``rof_read_sequencer`` (core_clk)
   Takes a read command and reads the window's rows, one per core cycle, into a free window store. It
   checks each row's parity and tag, and whether the row has been written since the partition's last
   bc reset. It returns ``rd_credit`` when the packer frees a store.

``rof_zero_suppress`` (core_clk)
   Compares every sample with its tower's threshold as the rows arrive and builds the 12-bit bitmap.
   It has two window stores of 12 lanes x 5 samples x 10 bits, used alternately, so one window is read
   and tested while the other is packed.

``rof_packer`` (core_clk)
   Emits the fragment header, then the kept towers' samples as 64-bit words. It takes one tower per
   cycle (up to 50 bits) into a 128-bit accumulator and writes one word whenever 64 bits are pending,
   so a full fragment of 11 words takes 14 cycles from its header. It starts a fragment only when the
   derandomizer has room for the whole fragment, so it never stalls inside one. This needs
   ``DERAND_DEPTH`` of at least 11.

``rof_derandomizer`` (core_clk)
   A flip-flop FIFO of ``DERAND_DEPTH`` words of 64 bits with a last-word flag. It counts complete
   fragments. A grant is remembered until a complete fragment is stored. The fragment's first word is
   launched on the first edge after the edge at which the pin flip-flop samples ``frag_grant``, or
   after the edge that stores the fragment's last word if that comes later, and the event builder
   takes it on the next edge. Fragments are streamed with
   no gap inside them. A grant may arrive only after the last word of the previous fragment has left,
   and the event builder never sends one earlier, so there is at least one idle cycle between
   fragments.

``rof_partition_regs`` (core_clk)
   Holds the 12 thresholds and the error counters behind the configuration port, and drives
   ``part_ready``, which rises on the 5th core edge after ``core_rst_n`` is released. Read data is
   valid from the second edge after the edge that samples ``cfg_valid`` and holds until the next
   read. Requests are taken only while ``part_ready`` is high.

SRAM row format
~~~~~~~~~~~~~~~

Row *r* of SRAM *k* (*k* = 0 to 3) holds towers 3 *k* to 3 *k* + 2 of the crossing written there.

.. list-table::
   :header-rows: 1

   * - Bits
     - SRAM 0
     - SRAM 1
     - SRAM 2
     - SRAM 3
   * - 9:0, 19:10, 29:20
     - towers 0, 1, 2
     - towers 3, 4, 5
     - towers 6, 7, 8
     - towers 9, 10, 11
   * - 30
     - parity
     - parity
     - parity
     - parity
   * - 31
     - ``tower_valid``
     - tag bit 0
     - tag bit 1
     - tag bit 2

The tag is *c* [11:9], so with the row address it identifies the crossing modulo 4096. The parity bit
makes each 32-bit word even (it is the XOR of bits 31 and 29:0).

Read checks
~~~~~~~~~~~

For a window that starts at crossing count *S*, row *j* (0 to *W* − 1) is crossing *S* + *j*. It is read
from row (*S* + *j*) [8:0], and its tag must equal (*S* + *j*) [11:9]. A failed parity check sets
``PARITY`` and a failed tag check sets ``TAG``, and each increments its counter once per row. A row
with ``tower_valid`` low reads as zero samples and sets ``INVALID``.

Refill rule. SRAM contents survive every reset. After a partition's bc reset is released, ``rof_capture``
records the crossing count *F* of its first write and, after 512 writes, raises ``filled``. Both reach
the core domain through a synchronized flag (``first_written`` qualifies *F*, which holds from then on).
A window row *S* + *j* counts as written when ``filled`` is set, or when ``first_written`` is set and
(*S* + *j* − *F*) mod 8192 < 512. A window with any unwritten row sets ``UNWRITTEN``, sends no samples,
and increments ``UNWRITTEN_READS`` once. Rows that count as unwritten get no parity, tag or valid
check, because they hold data from before the reset. ``PARITY_ERRORS`` and ``TAG_ERRORS`` count once
per row, however many of its four words fail.

The partition writes its first row on the 5th bc edge after its ``bc_rst_n`` rises (two synchronizer
flip-flops, two resampling flip-flops, then the SRAM edge), and *F* and
``first_written`` are recorded on the edge of that write. Rows are written in every crossing,
whatever ``tower_valid`` is.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Stage
   * - 0
     - ``rd_valid`` registered at the partition's pin
   * - 1 to *W*
     - SRAM port B address and enable launched from flip-flops without reset, one row a cycle
   * - 2 to *W* + 1
     - ``B_DOUT`` captured in flip-flops beside the SRAM pins, with no logic before them
   * - 3 to *W* + 2
     - parity, tag and written checks, threshold compare, store write
   * - *W* + 3
     - window store complete, handed to the packer
   * - *W* + 3, *W* + 4
     - packer: fragment size from the bitmap, room check in the derandomizer
   * - *W* + 5 onwards
     - packer: header, then one kept tower a cycle, and a last word where the stream runs over

``rd_credit`` pulses in the cycle after the packer takes the last kept tower of a store (or the
header of a fragment with no samples), and the store can be filled again from then on. A command
that arrives while a window is being read waits in a one-entry slot and starts with no gap. A third
command, which the credits never allow, fires an assertion.

The crossing count on ``wr_count`` comes from a flip-flop in ``rof_trigger`` that holds *c* (*k*)
after bc edge *k*, the count of the crossing whose tower sample the partition's pins take on that
same edge. The partition samples ``wr_count`` on edge *k* + 1 together with the tower sample delayed
by one flip-flop, loads the SRAM input flip-flops on edge *k* + 2, and the SRAM writes row
*c* (*k*) [8:0] on edge *k* + 3.

Data flow in the top
--------------------

``rof_trigger`` (bc_clk)
   Registers ``ttc_accept`` and ``ttc_bc0``, keeps the crossing count, the crossing number and the
   accept count, writes one entry per accept into the accept FIFO, and drives ``ttc_busy``.

``rof_accept_fifo`` (bc_clk to core_clk)
   Eight entries of flip-flops, each with the accept count (24 bits), the crossing number (12) and the
   crossing count (13) of the accept. Gray pointers.

``rof_event_builder`` (core_clk)
   Takes each accept, applies the age rule, and issues a read command to every partition in the mask
   once each has a credit. It then takes the fragments in partition order, checks their sequence
   numbers, and writes the record into the output FIFO. It keeps ``LATENCY``, ``WINDOW``, ``RUN`` and
   the event status registers.

``rof_crc32`` (core_clk)
   CRC-32 over 64 bits a cycle, and over the trailer's upper 32 bits.

``rof_output_fifo`` (core_clk to link_clk)
   Two ``rof_sram_256x32`` side by side, 256 words of 64 bits, with a four-word prefetch stage and
   the DAQ port (two words cannot keep ``daq_valid`` high through a record, because the SRAM read and
   the pointer compare take two cycles each). The write pointer is published only at the end of a
   record, as a held pointer carried by a four-phase request and acknowledge handshake, so the link side
   only ever sees record ends. The core-side handshake flip-flops have no reset, so a core reset never
   cuts a publication. A publication takes about 10 link cycles before the next one can start. No
   publication starts for 15 core cycles after a core reset or a pointer clear, so that an
   acknowledge still on its way back, or unknown since power-on, has drained through both
   synchronizers first.

``rof_ahb_slave`` (hclk)
   The AHB-Lite slave and the hclk half of the request and acknowledge bridge to the core domain.

``rof_clock_reset_ctrl``
   The four reset synchronizers, the eight partition root clock gates, the partition resets and the
   stop and restart sequencer.

Read commands and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition port is registered at both ends, so no valid and ready loop crosses the boundary. The
event builder holds two credits for each partition, one for each window store. A read command costs
one credit in every partition of the mask, and ``rd_credit`` returns it when the packer has finished
with that store. The builder issues an event only when every partition of the mask has a credit. It
gives partition *p* sequence numbers 0, 1, 2 and so on modulo 16, and checks that each fragment carries
the one expected. The credits and sequence numbers of a partition are set to 2 and 0 when its core
reset is released.

Fragments and grants
~~~~~~~~~~~~~~~~~~~~

The builder pulses ``frag_grant`` to one partition only when the output FIFO has at least 13 free
words, room for a full fragment of 11 words, the trailer and the header slot. The partition sends its next complete fragment at any time after
the grant, with ``frag_valid`` high on every word and ``frag_last`` on the last. The builder takes words
only from the partition that it has granted. It writes the event header last, at the address it kept
for it, and then publishes the write pointer.

Accept to first read
~~~~~~~~~~~~~~~~~~~~

With nothing queued, an accept reaches the first SRAM read in at most 2 crossings plus 7 core cycles:
one crossing to register the accept and write the FIFO, then about one crossing and 2 core cycles of
synchronizer, 2 core cycles in the builder, one cycle at each end of the command port and the first
read.

Age rule
~~~~~~~~

The builder holds a 13-bit Gray copy *N* of the crossing count, synchronized into the core domain. The
accept at the head of the accept FIFO is tested in every core cycle. With *S* = (*A* − *L*) mod 8192 for
its crossing count *A*, it is dropped as aged as soon as (*N* − *S*) mod 8192 + *W* > 504, even while the
builder is stalled. Because the head is always the oldest entry and is tested in every cycle, an entry
is dropped before its age can wrap, however long the DAQ link stalls. A dropped entry is never read and
is counted in the next delivered trailer. The test uses *N* two core cycles after the synchronizer,
to shorten the path. With *N* late by at most 2 crossings, the rows of an issued
window stay at least 4 crossings ahead of the row being written.

Rate and buffering
~~~~~~~~~~~~~~~~~~

A full five-crossing event is 46 words: the header, 4 fragments of 11 words and the trailer. The builder
takes 47 core cycles for it (400 ns) and the DAQ port 46 link cycles (575 ns), so the link limits the
sustained rate to 1.74 MHz of full events. Under the trigger rules of the interface page, the densest
sequence is 3 accepts in 25 crossings followed by 75 quiet crossings, which is 1.2 MHz on average.

The downstream storage is the output FIFO (5 full records), the derandomizer (2 full fragments at
depth 24) and the two window stores. At latency 480 and window 5, an accept may wait 19 crossings
before it is issued. Three full accepts within 25 crossings are issued at once (two stores) and after
about 13 core cycles (the first store freed), so none waits more than 2 crossings. At 1 MHz on average
the link is busy 57.5% of the time, so the output FIFO holds the backlog of a dense burst. The testbench
run at 1 MHz and latency 480 checks that no event is lost.

Lost events
~~~~~~~~~~~

Accepts dropped at the accept FIFO never get an entry, but they take an accept count. Accepts dropped by
the age rule leave the FIFO without a record. The builder keeps the accept count of the last delivered
record, and for each new record writes the gap to it into the trailer, plus 1 when the record carries an
``UNWRITTEN`` or ``STOPPED`` fragment. So every lost accept is counted exactly in the next delivered
trailer, and nothing but the core domain's own registers needs to survive for it.

The builder keeps a ledger of the records in the output FIFO that the link has not yet finished, with
the lost count, cause flags and a bit that says whether the record counted itself as lost (16
entries, and the builder waits while it is full). A discarded record adds its lost count, plus 1
unless it already counted itself, to the next trailer. The link
side publishes a Gray pointer of the words it has delivered, and a record leaves the ledger when that
pointer passes its end. While that pointer is undefined after power-on, no record leaves the ledger
before the link restart. A link reset discards the records of the ledger. Their cause flags go back into
the pending flags, with ``LINK_RESET``, and the next record's lost count runs from the last delivered
record, so their accepts are counted.

After a bc reset the accept count restarts, so the first record's lost count is its accept count,
plus what records discarded by a link reset since the previous delivered record add (plus 1 for its
own ``UNWRITTEN`` or ``STOPPED`` fragment). The builder sets ``BC_RESET`` in every
trailer that it writes while it sees the bc reset, in the first trailer that it writes after that,
and in the first record of the new count. Later records of the old count do not carry it. While the
partitions refill, events are issued with the refilling partitions left out of the mask. Such records
are delivered and are not counted as lost. A core reset clears the pending ``BC_RESET`` and
``LINK_RESET`` flags with the rest of the core domain, and ``CORE_RESET`` stands for them. The bc
reset and ``ORBIT_ERROR`` reach the core through handshakes, so a bc reset during a core reset is
still reported.

``EVENT_COUNT`` counts records written into the output FIFO, including records that a link reset
later drops. ``LOST_COUNT`` adds the lost counts of the trailers written, so the loss of a dropped
record is counted again with the next trailer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Enters at
     - Domain
     - Insertion limit
     - Reset
   * - ``bc_clk``
     - 24.950
     - north edge, centre
     - capture, buffer write, trigger
     - 5.1 ns into partitions
     - ``bc_rst_n``
   * - ``core_clk``
     - 8.510
     - north edge, centre
     - buffer read to event builder
     - 5.1 ns into partitions
     - ``core_rst_n``
   * - ``link_clk``
     - 12.500
     - east edge, north end
     - output FIFO read, DAQ port
     - 3.0 ns
     - ``link_rst_n``
   * - ``hclk``
     - 20.000
     - north edge
     - AHB slave
     - 3.0 ns
     - ``hresetn``

The four clocks are asynchronous to each other. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps. Each partition's bc_clk and core_clk are gated copies of the top's, through one
``sg13g2_slgcp_1`` each beside the clock root, so a partition is synchronous with the top in both
domains. Of the 5.1 ns insertion into a partition, the top's trunk takes 1.4 ns and the partition's
own tree 3.4 ns, both at the slow corner with the 5% late derate, which leaves 0.3 ns. Skew is at most
0.6 ns within a partition and 0.8 ns across the block, measured over every sink with the SRAM clock
pins included. The top's own bc and core registers are balanced to the partitions' latency, because
the fragment, command and configuration paths cross the boundary in one cycle.

In scan shift (mode ``shift``) all four clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, every
clock gate is forced on and every reset is held off by ``test_mode``. Chains never mix clock domains,
so no lock-up latch is needed.

Crossings between clocks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Scheme
   * - bc
     - core, in a partition
     - SRAM rows; ``first_written``, ``filled`` and the held count *F*
     - SRAM port; synchronizers; held data
   * - bc
     - core, in the top
     - accept FIFO pointer and entries; crossing count *N*; bc reset state
     - Gray pointer; Gray count; synchronizer
   * - core
     - bc
     - accept FIFO read pointer; partition bc gate enables and stop requests
     - Gray pointer; synchronizers
   * - core
     - link
     - output FIFO write pointer at record ends; restart acknowledge; SRAM words
     - 4-phase handshake, held data; synchronizer; held data
   * - link
     - core
     - delivered pointer; restart request; publication acknowledge
     - Gray pointer; synchronizer; synchronizer
   * - hclk
     - core
     - bridge request with address and data
     - 4-phase handshake, held data
   * - core
     - hclk
     - bridge acknowledge with read data and response; core reset state
     - 4-phase handshake, held data; synchronizer

Every crossing is bounded in timing by ``set_max_delay -ignore_clock_latency`` of at most 8.51 ns, the
shortest period that it reaches, with ``set_false_path -hold``. A Gray pointer changes by one step per
cycle of its own clock, and every destination clock is faster than or close to its source, so a bound
of one destination period keeps its bits within one sample.

Resets
------

Every reset is asserted asynchronously and released through a ``rof_reset_sync`` next to its clock
root. Each partition gets its own bc and core reset from ``rof_clock_reset_ctrl`` (the external reset
or its software stop) and synchronizes them again locally. Recovery and removal are met in one cycle on
every reset flop that a synchronized reset drives. The flops that a reset pin drives directly, both
stages of the top's four synchronizers and the AHB slave's two flops for ``hreadyout``'s reset level,
are released at any phase by design. Each of them is either released with D equal to Q, or not used
until a later edge has resampled it.

A reset of one domain clears that domain and the near side of every crossing it owns. The far side of a
crossing is brought back by a synchronized copy of the reset or by a handshake, never by an asynchronous
clear in the middle of its own cycle. Pointers that cross between clocks, and the flip-flops that drive
SRAM enables, addresses and data, have no asynchronous reset. The SRAM controls are cleared at a clock
edge by the synchronized reset, resampled by two more flip-flops, so an asynchronous reset can never
move an SRAM address or enable near a clock edge.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

``bc_rst_n``
   Clears the trigger (crossing count, crossing number, accept count) and every partition's capture.
   ``ttc_busy`` is high during the reset and for 16 crossings after it, and accepts in that time are
   dropped. The event builder sees the synchronized bc reset and discards every entry of the accept
   FIFO (they refer to crossings of the old count) by moving its read pointer to the synchronized
   write pointer, which holds still during the reset. In the first crossing after the release the
   trigger clears its write pointer, and the builder keeps discarding for 16 core cycles after it sees
   the release, so it takes up the cleared pointer before any new accept is written. Events already
   issued finish normally, with ``UNWRITTEN`` where their rows were not yet written again. The
   partitions refill, and the builder leaves each partition out of events until it has refilled. The
   next trailer carries ``BC_RESET``.

``core_rst_n``
   Clears the event builder, the read and packing side of every partition (thresholds included) and the
   core registers, and sets ``CORE_RESET``. The builder's open record is abandoned, and the output
   FIFO's published pointer holds, so the link side finishes every committed record. After the release
   the builder takes its write address from the published pointer and discards the accept FIFO by
   taking the synchronized write pointer. ``RUN`` is 0 after the reset, so software must load the
   thresholds and set ``RUN`` again.

``link_rst_n``
   Ends the record on the DAQ port at once (``daq_valid`` goes low) and clears the link side, except its
   published pointer. After the release the link side raises a restart request. The builder stops
   publishing, moves the records of its ledger back into the pending flags, sets ``LINK_RESET`` and
   acknowledges. The link side then takes the synchronized write pointer as its read and delivered
   pointers, which drops every record behind the one that was cut, and drops its request. The builder
   waits until it sees the new delivered pointer equal to its published pointer, then drops its
   acknowledge and goes on. The first record after the reset carries ``LINK_RESET`` and counts the
   dropped records in its lost count.

``hresetn``
   Clears the AHB slave and the hclk half of the bridge. An open bridge request is abandoned. The core
   half sees the request fall and completes its side of the handshake. No event is lost, so there is no
   cause flag. ``hreadyout`` is high from the fall of the ``hresetn`` pin while it is low, and low from
   the moment the pin rises until the synchronized reset ends, so that no transfer is taken while the
   slave is still in reset. At power-on, with the pin low from the start, ``hreadyout`` is defined from
   the first ``hclk`` edge. The bridge's read data and response are held data without reset, written only when the core
   answers, so an answer that the hclk side sees late after a core reset is the one that was given.

All resets together (power-on) give the same state as each alone. At power-on the pointers are
undefined, and they are made equal by the steps above: the trigger clears its write pointer, the
builder takes it as its read pointer, the builder clears its output-FIFO pointers when a link restart
request arrives before its first record after a core reset, and the link side takes them.
``link_rst_n`` may be released later than the others. At the core release the builder trusts the
link side's delivered pointer only when it is at most 256 words behind the committed pointer, and
otherwise measures its room from the committed pointer until the link restart ends. The records
written meanwhile stay in the ledger, the restart drops them, and the first record after it counts
every accept since the core release and carries ``CORE_RESET`` and ``LINK_RESET``.

The partition resets from ``rof_clock_reset_ctrl`` are forced high by ``test_mode``, because the
sequencer's flip-flops shift in scan.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low, with its own clock running, for at least:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Set by
   * - ``bc_rst_n``
     - 16 bc_clk cycles (400 ns)
     - the top and partition synchronizers (2 + 2), the SRAM control resampling (2), and 3 core cycles
       for the builder to see it
   * - ``core_rst_n``
     - 32 core_clk cycles (272 ns)
     - the top and partition synchronizers and SRAM control resampling (6 cycles), and the hclk side's
       synchronizer (2 hclk cycles, 40 ns)
   * - ``link_rst_n``
     - 16 link_clk cycles (200 ns)
     - the synchronizer, the prefetch stage and 3 core cycles for the builder
   * - ``hresetn``
     - 16 hclk cycles (320 ns)
     - the synchronizer and the core half's view of the request

Partition stop and restart
--------------------------

Writing 1 to ``STOP`` bit *p* stops partition *p*:

1. The builder leaves the partition out of every new event and clears its ``RUN`` bit. An event
   issued in the same cycle still names it.
2. The controller waits until every issued fragment of the partition has been taken, with a time-out of
   2048 core cycles.
3. On a time-out it sets the drain time-out bit and ``STOP_TIMEOUT``, and the builder replaces each
   outstanding fragment of the partition with a header that has ``STOPPED`` set, and counts each such
   event as lost. The builder never grants the partition again before its restart.
4. The controller asserts both partition resets, and 32 core cycles later closes both clock gates.
   ``PART_STATUS`` shows the partition draining during steps 2 and 3, and stopped once the gates are
   closed.

From the ``STOP`` write until the restart is complete, ``PART_STATUS`` shows ``part_ready`` bit *p* as
0 and the bridge answers every access to the partition with ERROR, because the resets of the stop
would clear what it writes, and a 1 written to ``RUN`` bit *p* is ignored.

A ``STOPPED`` header carries the sequence number that the builder expects from the partition when it
writes the header (0 once the stop's reset has taken the partition's own ``part_ready`` low), and does not advance
it.

Writing 0 to ``STOP`` bit *p* restarts it. A 0 written before the gates have closed takes effect once
they have, so the stop always completes first. The controller opens the gates with the resets asserted
for 32 core cycles, which covers the crossing of the bc gate enable, releases them, and waits for ``part_ready``. The builder holds the partition's credits
at 2 and its sequence number at 0 while its ``part_ready`` is low. ``PART_STATUS`` then shows the
partition ready, and software may load the thresholds and set its ``RUN`` bit, which reads 0 until
then. The partition rejoins events once its ``RUN`` bit is set and it has refilled, which the controller marks 520 crossings after the
release of its bc reset. Stopping one partition never disturbs the others.

Verification
------------

A Python model (model/) gives the expected records from the tower data, accepts, thresholds, latency and
window. The self-checking testbench of the top (tb/rof_tb.sv) drives ``rof_top`` and checks every record
on the DAQ port. The runs and the review findings that they cover are listed in the review table
(doc/design_review.rst).

The partition has a testbench of its own (tb/rof_partition_tb.sv), which drives its ports directly and
is the partition's bench in sign-off, the one that counts at a release. The top's testbench also runs
over the four copies of the partition as an extra bench, which counts outside a release only. The
partition's power is taken from the activity of its ``workload`` run: random tower data in every
crossing, and a read command for each accept drawn under the trigger rules at 1 MHz on average, with
latency 480, a five-crossing window and every tower kept.

Parity errors cannot be made at any port, so the ``parity`` run uses an SRAM model
(tb/rof_sram_512x32_model.sv) with the ports and behaviour of ``RM_IHPSG13_2P_512x32_c2_bm_bist``. With
``+sram_flip=MARKER`` it stores a word whose bits 19:0 equal the marker with the bit that its bits 24:20
number inverted, so the testbench places single-bit errors in chosen words and rows through the tower
data alone. The run checks that a failing row sets ``PARITY`` with its samples sent as read, adds
``TAG`` or ``INVALID`` when the inverted bit is a tag or valid bit, and adds one to ``PARITY_ERRORS``
however many of its words fail. Rows that count as unwritten after a bc reset must not be counted. The
run also checks the register's write-and-increment rule, its saturation at 65535 and its clear by a
core reset.

Floorplan
---------

The die is a 2:1 rectangle with the four partitions in a row along the south edge, 30 um above it, with
channels of at most 40 um between them. The top's own logic lies in a strip along the north edge and
in the channels. The dimensions are derived from the first synthesis below.

Derived sizes
~~~~~~~~~~~~~

The sizes below come from the synthesis of the full RTL at the commit that records them (``make cells``, ``make derand-sizing``
and the floorplan stage of ``make place``). Standard-cell areas count the scan flip-flops
(``sg13g2_sdfrbp_1``, 68.95 um2) and the tie cells, and leave out buffers, which the flow adds later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top (own)
   * - cells after synthesis, without buffers
     - 19,049
     - 16,135
   * - flip-flops
     - 4,056
     - 3,504
   * - standard-cell area at the floorplan
     - 446,987 um2
     - 382,786 um2
   * - SRAM area
     - 602,601 um2 (4 x 150,650)
     - 192,533 um2 (2 x 96,267)

Derandomizer depth. Synthesis at depths 16 and 30 gives 16,515 and 20,675 cells, so one word of the
derandomizer costs 297 cells and 65 flip-flops. Depth 24 comes nearest to the planned 19,000 cells,
with 19,049 measured, and is the default of ``DERAND_DEPTH``. It holds two full fragments of 11 words.

The top's own logic is 16,135 cells against the plan's 11,000. Most of it is the event builder
(8,500 cells with the CRC, 2,060 flip-flops), whose ledger, accept queue and register pipeline were
not in the estimate. It is within the specification's ceiling of 22,000.

Partition. At 63% starting utilization the core needs (446,987 + 602,601) / 0.63 = 1,666,013 um2. The
width is set by the SRAM column (685.49 um), a logic column of 279.3 um and a 10 um margin on each
side, 984.96 um in all, a whole number of sites. The core height is then 1726.5 um, and the
partition is 984.96 x 1746 um. Inside, the SRAMs stand flush with the west core edge in the order MX,
R0, MX, R0 from the south, with 70 um channels inside each pair, 20 um between the pairs, 10 um halos
and a capture region of 130 um below the column. The channels are 70 um and not the 60 um of the
plan, because every signal of the two SRAMs that face a channel leaves it at its east end on Metal3
and Metal5 alone (Metal1 to Metal4 are blocked over the SRAMs), about 240 nets against about 190
tracks at 60 um. A buffer at the east mouth of each channel, on every net that leaves it, keeps
those nets from being routed over the SRAMs. The floorplan stage measured 63.1% on the first
floorplan.

Clock tree of the partition. Each clock runs from its pin at the north edge down the logic column,
with one tap for each region (the north region, the logic column, each SRAM channel and the capture
region), and the tree builder grows one tree from each tap. Early sinks are then delayed with
buffers to within 0.3 ns. Every timed SRAM input has a delay cell in front of it in its channel
(``sg13g2_dlygate4sd3_1`` on the write port, ``sg13g2_dlygate4sd1_1`` on the read port) for the SRAM's
hold time.

Die. At 56% over the top's core, (382,786 + 192,533 + 4 x 1,049,588) / 0.56 = 8,524,413 um2, a 2:1
core of about 4129 x 2065 um. With 10 um margins the die is 4160 x 2080 um (8.65 mm2), and the
floorplan stage measures 56.1%. The partitions stand 30 um above the south edge with channels of
39.84 um. The top strip above them is 291.7 um high up to the core's north edge at 2067.66 um. The two
FIFO SRAMs (702.83 x 136.97 um each) stand flush with that edge at the east end, so the band below them
is 154.7 um (``make check-layout``), more than the 105 um that the about 250 nets of partition 3 and
the output FIFO need on Metal3 and Metal5. The DAQ pins stand on the east edge below the SRAMs, whose
10 um gap to the die edge cannot carry them.

Insertion split. Of the 5.1 ns allowed into a partition, the top's trunk takes 1.4 ns and the
partition's tree 3.4 ns, both with the 5% late derate already counted (1.33 and 3.24 ns nominal),
which leaves 0.3 ns.

Hold at the SRAM inputs. The SRAM inputs need 0.92 to 1.0 ns of hold at the slow corner, against about
0.37 ns of clock-to-output from a scan flip-flop with balanced clocks, so each of the about 50 timed
inputs of an SRAM (about 200 in a partition) needs about 0.7 ns of delay cells. They stand in the
channels beside the pins. The address paths have about 5 ns of setup to spare for them.

Top clock trunks. The eight partition clock gates stand in one row under the clock pins, each with
its enable flop one row below it. From each gate, six ``sg13g2_buf_16`` carry the clock 1803 um to
its partition's clock pin: down into the middle of the band between the partitions and the output
FIFO SRAMs, along it, and down to the pin, the two middle partitions' trunks running away from their
pins and back so that all eight have the same buffers and wire. The gate row itself runs through
the FIFO SRAMs east of the centre, where trunk buffers were moved up to 133 um off their places. The top's own registers and the FIFO SRAMs are
delayed at the tap of their tree to the mean latency of the partitions' registers. Before that,
every register clock pin that the tree builder left on an inner net of the top's trees more than
250 um from the net's driver is moved to the nearest leaf of the same tree that drives fewer than
eight pins and stands within 200 um (``rof_rehang_far_sinks`` in flow/rof_top/clock.tcl), because
the long wire to such a sink breaks sign-off's clock slew bar.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a small functional change after
hand-off needs new metal and vias only. The flow places them in islands just before global
routing (``flow/lib/spares.tcl``), once the clock tree, the port and pin buffers and the channel
mouth buffers stand, and ``make check-spares`` checks the final layouts against the rules below.

Every placed logic cell must lie within 200 um (Manhattan, cell centre to island centre) of an
island. The routing stage gathers the logic cells in 10 um bins, adds the bins of every row at
least 200 um long, and chooses islands until every bin lies within 185 um of one in the partition
and 190 um in the top. A cell can stand 7 um from its bin's centre and legalization moves an
island's centre by up to about 11 um, so the margin is small, and ``make check-spares`` measures the result on the final layout. The open rows count because repair after global routing buffers long
wires where no logic stood before, while the narrow rows in the top's channels count only where
logic stands. In the partition
the islands stand in the north region, down the logic column, in the SRAM channels and in the
capture region. In the top they stand in the strip above the partitions beside the event builder,
the output FIFO and the AHB slave, at the tops of the channels between the partitions and in the
strip below them, which holds the partitions' pin buffers.

Each island holds the cells below, named ``spare_<island>_<role>`` with islands numbered ``i00``
upwards from the south-west, so that a change file names a spare by its island and role. The top's
islands leave out ``o21ai_0`` to keep the top's spares within 2% of its standard-cell area, since the
plan asks for an AOI21 or an OAI21, not both.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Use
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - inversion, a second drive strength
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - gating, with ``inv`` an AND
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - gating, with ``inv`` an OR
   * - ``a21oi_0``, ``o21ai_0`` (partition only)
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a term added to a condition
   * - ``mux2_0``
     - ``sg13g2_mux2_1``
     - a select
   * - ``xor2_0``
     - ``sg13g2_xor2_1``
     - a parity or a polarity
   * - ``dfrbp_0``
     - ``sg13g2_dfrbp_1``
     - a register with asynchronous reset
   * - ``tielo_0`` to ``tielo_2``
     - ``sg13g2_tielo``
     - the island's inputs

Every input of a spare, the flop's ``D``, ``CLK`` and ``RESET_B`` included, is held low by one of the
island's three tie cells, each driving at most eight pins (Liberty's fanout limit). The flop therefore
stays in reset with ``Q`` low. Outputs are left open. The spares and their tie nets are dont_touch
and locked in place once detailed placement has legalized them, so that no repair removes, resizes
or moves them. They are placed once the clock tree is built, so that the tree builder, which stops on a
dont_touch flop (ODB-0370 in the sign-off command's notes), never meets them. Their supply pins are connected when they are created, because
``global_connect`` skips dont_touch cells. They are on no scan chain, so the scan
checks, the shift simulation and the chain balance are the same as without them. An island is
167 um2 in the partition and 158 um2 in the top (21 tied inputs there, still three tie cells), and
the spares must come to between 1 and 2% of each level's standard-cell area.

Sequential changes. A spare flop that takes part in a change is taken off its tie net at ``CLK``
and joined to a leaf net of its domain's clock tree within the island's reach that drives fewer
than eight sinks. Its ``RESET_B`` goes to a reset net of the same domain with fewer than eight
loads, or, for a register without reset (such as one that drives an SRAM), to an existing
``sg13g2_tiehi`` net, as the flow ties every flop without reset. On a trial placement of the islands
on release 1.0's routing database, 16 of the partition's 42 islands had both a free core_clk leaf
and a free core reset net within 200 um and 6 had both for bc_clk; in the top 23 of 52 for core_clk,
11 for bc_clk, 3 for link_clk and 4 for hclk. The islands in the SRAM channels have a clock leaf but
no reset net within reach, so a reset register there needs its reset taken from farther away. The
used flop then arrives with the leaf's other sinks, and the extra pin and wire slow that leaf a
little. ``make partition-clock-report`` and ``make clock-tree-flat`` measure skew, but they fail a
spare flop that gets a clock, so a sequential change must first name its used spares to them.

Metal-only changes. ``make partition-spare-eco`` and ``make top-spare-eco`` read the released
routed database and a change file of nets to cut and spare pins to connect, make the change with
the spares alone, route the touched nets again and write the flow variant ``spare_eco``. A change
that asks for a spare which no island within reach offers stops the stage. The variant is signed
off with the command's own ``frozen`` check against the released database (base layers, pins and
outline kept) and its equivalence check against the synthesis of the changed RTL.

RTL freeze
----------

The RTL is frozen at commit 57d6df7. The last changes before it each came from a report: the
output FIFO's publish hold-off (the four-state reset simulation kept ``daq_valid`` unknown), the
flop for ``hreadyout``'s reset level (no path through logic alone from ``hresetn`` could meet the
reset bound and the port's output budget), the assertions' start conditions (the gate-level runs
from a random start), and the builder's age limit taken from the registered window (sign-off's RTL
comparison of the top). After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and the commit that makes it names that reason. Four such changes were
made for release 1.1, each for a top testbench run that failed on the frozen RTL: ``hreadyout`` from
the fall of ``hresetn`` (run ``resets``), ``part_ready`` and partition accesses from a ``STOP`` write
until the restart is complete (run ``drain_restart``), ``RUN`` cleared by a stop (run
``rejoin_after_run``), and the output FIFO pointers at a power-on with a late link reset (run
``power_on_late_link``).
