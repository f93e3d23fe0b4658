Leyte-ROF interface
===================

This page gives everything that is seen at the ports and registers of ``rof_top`` and of
``rof_partition``. You can build a testbench or a receiver from it alone. Where two requests can meet
on one address or resource, the outcome is stated, or the order is stated to be free.

Conventions
-----------

Every port is sampled or launched on the rising edge of its clock. Crossing counts, accept counts and
addresses wrap modulo their width. A pulse is high for exactly one cycle of its clock. Resets are
active low and asynchronous at the pins.

Bits are numbered from 0 at the least significant end. A 64-bit word is sent as one transfer on the DAQ
port. Where a word is turned into bytes (for the CRC), byte 0 is bits 7:0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``bc_clk``
     - in
     - 1
     -
     - beam crossing clock, 40.08 MHz (24.950 ns)
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.510 ns), free running
   * - ``link_clk``
     - in
     - 1
     -
     - DAQ serializer word clock, 80 MHz (12.5 ns)
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz (20 ns)
   * - ``bc_rst_n``, ``core_rst_n``, ``link_rst_n``, ``hresetn``
     - in
     - 1 each
     - async
     - reset of each clock domain, active low
   * - ``tower0_data`` to ``tower3_data``
     - in
     - 120 each
     - bc_clk
     - 12 tower energies of 10 bits, tower *i* in bits 10i+9 to 10i
   * - ``tower0_valid`` to ``tower3_valid``
     - in
     - 1 each
     - bc_clk
     - the tower bus carries data in this crossing
   * - ``ttc_accept``
     - in
     - 1
     - bc_clk
     - Level-1 accept, one crossing high per accept
   * - ``ttc_bc0``
     - in
     - 1
     - bc_clk
     - crossing-zero, high in the first crossing of each orbit
   * - ``ttc_busy``
     - out
     - 1
     - bc_clk
     - the accept FIFO is close to full or not ready
   * - ``daq_data``
     - out
     - 64
     - link_clk
     - event record word
   * - ``daq_valid``
     - out
     - 1
     - link_clk
     - ``daq_data`` holds a word
   * - ``daq_ready``
     - in
     - 1
     - link_clk
     - the serializer takes the word in this cycle
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - shift
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - shift
     - scan chains

Partition ports
---------------

Every partition port is a flip-flop output or goes straight to a flip-flop inside the partition. The
partition does not know its own index, because it is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``bc_clk``, ``core_clk``
     - in
     - 1 each
     -
     - gated copies of the top's clocks
   * - ``bc_rst_n``, ``core_rst_n``
     - in
     - 1 each
     - async
     - partition resets from ``rof_clock_reset_ctrl``, synchronized again inside
   * - ``tower_data[119:0]``, ``tower_valid``
     - in
     - 121
     - bc_clk
     - the partition's tower bus, straight from the top's pins
   * - ``wr_count[12:0]``
     - in
     - 13
     - bc_clk
     - crossing count broadcast by ``rof_trigger``
   * - ``rd_valid``
     - in
     - 1
     - core_clk
     - read command pulse
   * - ``rd_start[12:0]``
     - in
     - 13
     - core_clk
     - crossing count of the window's first crossing
   * - ``rd_window[2:0]``
     - in
     - 3
     - core_clk
     - window length, 1 to 5 crossings
   * - ``rd_seq[3:0]``
     - in
     - 4
     - core_clk
     - command sequence number, returned in the fragment header
   * - ``rd_credit``
     - out
     - 1
     - core_clk
     - pulse: one window store has been freed
   * - ``frag_grant``
     - in
     - 1
     - core_clk
     - pulse: send the next fragment
   * - ``frag_data[63:0]``, ``frag_valid``, ``frag_last``
     - out
     - 66
     - core_clk
     - fragment words, ``frag_last`` on the last word. The first word is launched on the edge after
       the one that samples ``frag_grant`` at the partition's pins (or that stores the fragment's last
       word, if later) and taken by the event builder on the next edge
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[15:0]``
     - in
     - 22
     - core_clk
     - configuration request, one cycle
   * - ``cfg_rdata[15:0]``
     - out
     - 16
     - core_clk
     - read data, two cycles after ``cfg_valid`` at the partition's pins
   * - ``part_ready``
     - out
     - 1
     - core_clk
     - the local core reset has been released
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - shift
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - shift
     - chain 0 is bc_clk, chains 1 to 3 are core_clk

Crossings and accepts
---------------------

``rof_trigger`` numbers the rising edges of ``bc_clk`` from the release of the bc reset. Crossing 0
is the first edge after the synchronized release, 2 or 3 edges after ``bc_rst_n`` rises at the pin,
so a receiver should align on ``ttc_bc0`` rather than on the reset. The crossing
count *c* of the edge is 13 bits wide and wraps at 8192. The tower sample taken at the tower pins on an
edge belongs to that edge's crossing. The crossing number (BCID) is 12 bits. It is 0 on the edge at
which ``ttc_bc0`` is sampled high and counts to 3563, then wraps to 0. After a bc reset it starts at 0
on the first edge.

An accept is ``ttc_accept`` sampled high on an edge *m*. It is given the accept count, a 24-bit count
of every accept sampled since the bc reset, starting at 0. Each accept selects a window of *W*
crossings that starts at crossing *m* − *L*, where *L* is the latency and *W* the window length that are
in force when the event builder takes the accept from the accept FIFO. The window's crossing number is
(BCID at *m* − *L*) modulo 3564.

``ttc_busy`` is high while the accept FIFO has 2 or fewer free entries of its 8, while the bc reset is
asserted, and during the 16 crossings after its release. An accept that arrives while ``ttc_busy`` is
high is still stored if an entry is free. It is dropped when the FIFO is full or during the 16 crossings
after a bc reset. A dropped accept still takes an accept count, so the gap shows in the next record's
header and the next trailer counts it.

``ttc_bc0`` sampled high when the crossing number would not have wrapped to 0 on that edge sets the
sticky bit ``ORBIT_ERROR``. The crossing number is set to 0 in either case.

Trigger rules
-------------

The readout keeps every event, with no loss, at any latency from 8 to 480 crossings and any window of 1
to 5 crossings, while the accepts keep these rules:

- at most 1 accept in any 3 consecutive crossings,
- at most 2 accepts in any 25 consecutive crossings,
- at most 3 accepts in any 100 consecutive crossings,
- at most 1000 accepts in any 40,080 consecutive crossings (1 MHz on average).

Accepts outside these rules are handled correctly but can be lost. The derivation is in the
specification.

Event record
------------

Each accept that is not dropped gives one record on the DAQ port, in accept order. A record is an event
header word, one fragment for each partition in the partition mask in the order 0 to 3, and a trailer
word. The DAQ port never starts a record that is not complete in the output FIFO, and sends it with
``daq_valid`` high in every cycle unless a link reset ends it. A word moves on each ``link_clk`` edge
at which ``daq_valid`` and ``daq_ready`` are both high. ``daq_data`` and ``daq_valid`` hold while
``daq_ready`` is low.

Event header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - marker, 8'hE1
   * - 55:32
     - accept count
   * - 31:20
     - crossing number of the window's first crossing
   * - 19:17
     - window length *W*
   * - 16:9
     - word count of the whole record, header and trailer included (2 to 46)
   * - 8:5
     - partition mask, bit *p* for partition *p*
   * - 4:0
     - 0

Fragment header word (the first word of each fragment):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - marker, 4'hC
   * - 59:58
     - partition index, filled in by the event builder (the partition sends 0)
   * - 57:54
     - command sequence number ``rd_seq``
   * - 53:51
     - window length *W*
   * - 50:47
     - word count of the fragment, its header included (1 to 11)
   * - 46:42
     - status bits, below
   * - 41:12
     - 0
   * - 11:0
     - tower bitmap, bit *i* set when tower *i* is kept

Fragment status bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 42
     - ``PARITY``
     - a window row failed its parity check; the samples are sent as read
   * - 43
     - ``TAG``
     - a window row's tag did not match the crossing; the samples are sent as read
   * - 44
     - ``UNWRITTEN``
     - a window row has not been written since the partition's last bc reset; no samples are sent
   * - 45
     - ``STOPPED``
     - the partition was stopped before it sent this fragment; the event builder made the header, and
       no samples are sent
   * - 46
     - ``INVALID``
     - ``tower_valid`` was low in a window crossing; that crossing's samples read as 0

A tower is kept when any of its *W* samples is greater than its threshold. The kept towers' samples
follow the fragment header as a bit stream: tower by tower in increasing index, and for each tower its
*W* samples in crossing order, 10 bits each. The stream fills each data word from bit 0 upwards, a
sample may straddle two words, and the last word is padded with zeros. A fragment with *k* kept towers
has 1 + ceil(10 *k* *W* / 64) words. With ``UNWRITTEN`` or ``STOPPED`` set, the bitmap is 0 and the
fragment is the header alone.

Trailer word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - marker, 8'hE2
   * - 55:48
     - cause flags, below
   * - 47:32
     - lost count, saturating at 65535
   * - 31:0
     - CRC-32

Cause flags are sticky in the core domain. Each is cleared when it is written into a trailer, and set
again if a link reset discards that trailer before it is delivered.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 48
     - ``CORE_RESET``
     - a core reset (its reset value is 1)
   * - 49
     - ``BC_RESET``
     - a bc reset
   * - 50
     - ``LINK_RESET``
     - a link reset
   * - 51
     - ``STOP_TIMEOUT``
     - a partition stop whose drain timed out
   * - 52
     - ``SEQUENCE``
     - a fragment whose sequence number was not the one expected
   * - 55:53
     - 0
     -

The lost count is the number of accepts, since the previous delivered record, that have no record on
the DAQ port (dropped at the accept FIFO, dropped by the age rule, or discarded by a link reset), plus
1 when this record itself carries a fragment with ``UNWRITTEN`` or ``STOPPED``. Where no flag is set,
the lost count therefore equals the gap in accept count to the previous delivered record. After a core
reset, the first record's lost count covers only the accepts seen since the release. After a bc reset
it covers the accepts since the release, plus what records discarded by a link reset since the
previous delivered record add.

The CRC-32 is the one of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value and final XOR
0xFFFFFFFF), the same as zlib's ``crc32``. It covers, in this order, the bytes of every fragment word
in record order, the 8 bytes of the event header word, and the 4 bytes of trailer bits 63:32. The
header comes after the fragments because its word count is known only at the end of the record.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:0]``. It accepts single 32-bit transfers (``hsize`` = 2, word
aligned). Any other size, an unmapped address, or a write to a read-only register ends with the two
cycle ERROR response and changes nothing. ``htrans`` IDLE and BUSY get a zero-wait OKAY response. Reads
of unused bits return 0.

Registers marked *hclk* answer in one wait state. The others live in the core domain and are reached
through a request and acknowledge bridge. At the rated clocks, when no reset, stop or time-out meets
it, such a transfer has at most 8 wait states for a core register and 9 for a partition register, of
which up to 2 wait for the previous bridge transfer's handshake to finish, while the handshake delay
stays under 14.47 ns; under 17.45 ns, the figures are 9 and 10, of which up to 3. The handshake delay
is the sum of the request and the acknowledge crossing, each counted from its launching flop's clock
pin and with the setup time, and of the clock skew, within each domain, from the flop that launches one
crossing to the synchronizer that takes the other. The constraints allow each crossing 8.51 ns, 17.02
ns together, which leaves 0.43 ns for the skew under the figures of 9 and 10. The release 1.1 layout
has 0.78 and 0.81 ns, and a handshake delay of 1.58 ns, at the slow corner (``make bridge-handshake``).
A transfer ends with ERROR at once, without a request, while the core domain is in reset, and after a
time-out of 64 ``hclk`` cycles, counted from the address phase, if the core does not answer. A transfer
that ended by time-out may or may not have been carried out. The bridge takes one request at a time. A
timed-out request stays open until the core answers it or enters reset, and a transfer that arrives
while it is open ends with ERROR at once. A register write, to a core or a partition register alike,
takes effect at the second ``core_clk`` edge after the one at which the core half takes the request
from its synchronizer, no later than the edge at which it raises the acknowledge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x524F4601
     - identification
   * - 0x004
     - ``BRIDGE_STATUS``
     - hclk
     - RO
     - 0
     - bit 0 core domain in reset, bit 1 a timed-out request is open
   * - 0x010
     - ``LATENCY``
     - core
     - RW
     - 100
     - bits 8:0, latency *L*; a write whose 32-bit value lies outside 8 to 480 ends with ERROR
   * - 0x014
     - ``WINDOW``
     - core
     - RW
     - 5
     - bits 2:0, window length *W*; a write whose 32-bit value lies outside 1 to 5 ends with ERROR
   * - 0x018
     - ``RUN``
     - core
     - RW
     - 0
     - bit *p*: partition *p* takes part in new events. A 1 written to ``STOP`` bit *p* clears bit *p*,
       which then reads 0 and ignores writes until ``part_ready`` bit *p* is 1 again after the restart
   * - 0x01C
     - ``STOP``
     - core
     - RW
     - 0
     - bit *p*: 1 stops partition *p*, 0 restarts it
   * - 0x020
     - ``PART_STATUS``
     - core
     - RO
     -
     - bits 3:0 ``part_ready``, 7:4 stopped, 11:8 refilled, 15:12 draining. ``part_ready`` bit *p* is 0
       from a 1 written to ``STOP`` bit *p* until the restart of partition *p* is complete
   * - 0x024
     - ``EVENT_STATUS``
     - core
     - W1C
     - 0
     - bits 3:0 drain time-out of partition *p*, bit 4 sequence error, bit 5 ``ORBIT_ERROR``
   * - 0x028
     - ``EVENT_COUNT``
     - core
     - RO
     - 0
     - records written into the output FIFO, 32 bits, wrapping
   * - 0x02C
     - ``LOST_COUNT``
     - core
     - RW
     - 0
     - lost events written into trailers, 32 bits, saturating; a write sets 0
   * - 0x100 + 0x40 *p* + 4 *i*
     - partition *p* register *i*
     - partition
     - below
     -
     - reached through the configuration port of partition *p*

Partition registers (``cfg_addr`` = *i*):

.. list-table::
   :header-rows: 1

   * - *i*
     - Name
     - Access
     - Reset
     - Fields
   * - 0 to 11
     - ``THRESHOLD`` *i*
     - RW
     - 0
     - bits 9:0, threshold of tower *i*
   * - 12
     - ``PARITY_ERRORS``
     - RW
     - 0
     - rows that failed parity, 16 bits saturating; a write sets 0
   * - 13
     - ``TAG_ERRORS``
     - RW
     - 0
     - rows whose tag did not match, 16 bits saturating; a write sets 0
   * - 14
     - ``UNWRITTEN_READS``
     - RW
     - 0
     - windows that reached an unwritten row, 16 bits saturating; a write sets 0
   * - 15
     - ``PART_ID``
     - RO
     - 0x0C12
     - constant

An access to partition *p* ends with ERROR while its ``part_ready`` bit in ``PART_STATUS`` is 0. That bit
is 0 while the partition's own ``part_ready`` is low, and from a 1 written to its ``STOP`` bit until its
restart is complete. It is allowed between ``part_ready`` and the setting of its ``RUN`` bit, so that
you can load the thresholds before the partition takes part in events. The upper 16 bits of a partition
register read as 0, and a write to ``PART_ID`` ends with ERROR. At the partition's configuration port a
read returns the value of every earlier write, also one cycle after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write of 1 to an ``EVENT_STATUS`` bit and a hardware set of the same bit in one cycle
     - the bit stays 1
   * - AHB write to a counter (``LOST_COUNT``, partition error counters) and an increment in one cycle
     - the counter becomes 0, then the increment of that cycle is added, so it reads 1
   * - AHB access to a partition whose ``part_ready`` bit is 0
     - ERROR, nothing changes
   * - AHB access to a core register while the core domain is in reset
     - ERROR at once
   * - Accept while ``ttc_busy`` is high
     - stored if an entry is free, else dropped and counted as lost
   * - ``ttc_bc0`` at an unexpected count
     - crossing number set to 0, ``ORBIT_ERROR`` set
   * - Write and read of one latency-buffer row in one cycle
     - cannot happen: the age rule keeps every read row at least 4 crossings from the row being written
   * - Read command and a ``STOP`` write for the same partition in one core cycle
     - the command is issued and its fragment is delivered before the partition stops
   * - ``RUN`` cleared while an event that names the partition is open
     - the event still gets the partition's fragment
   * - ``frag_grant`` and a partition's reset
     - never together: the event builder grants a partition only while it runs, and the controller
       asserts a partition's resets only after the builder has given up every grant to it
   * - Two accepts in one crossing
     - not possible, one accept per crossing
   * - ``LATENCY`` or ``WINDOW`` written while accepts are queued
     - each accept takes the values in force when the event builder takes it from the accept FIFO; the
       header carries the window length
   * - ``RUN`` written while accepts are queued
     - the partition mask is set from ``RUN``, ``STOP`` and the refill when the event builder issues the
       event, which can be later than its take of *L* and *W*, so one event can see a new ``RUN`` with
       the old ``LATENCY``
   * - 0 written to a ``STOP`` bit while the partition is still draining
     - the stop is completed (drain or time-out, gates closed, resets asserted), then the restart
       follows. The ``part_ready`` bit stays 0, and accesses to the partition end with ERROR, until the
       restart is complete. The same holds for a 0 written at any later point of the stop
   * - ``RUN`` bit *p* written while ``part_ready`` bit *p* is 0 after a ``STOP`` write
     - bit *p* stays 0, the other bits take the written value, and the write ends OKAY
   * - A threshold write while windows of that partition wait in its window stores
     - the waiting windows keep the bitmaps that they were given as their rows arrived; the new
       threshold applies to rows read after the write
   * - Two partitions ready with fragments at once
     - fragments are always taken in partition order 0 to 3, one at a time

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. While ``bc_rst_n`` is low
``ttc_busy`` is high and accepts are dropped. While ``link_rst_n`` is low ``daq_valid`` is low. While
``hresetn`` is low the AHB slave drives ``hreadyout`` high and ``hresp`` low. While ``core_rst_n`` is
low, core registers answer with ERROR. The minimum length of each reset, and what each reset alone
does, are given in the specification.
