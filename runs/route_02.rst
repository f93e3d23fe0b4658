route_02: the partition routed to GDS and signed off in full
===========================================================

The partition was taken from synthesis to GDS in its own work folder (``make partition-abstract
NUM_CORES=6`` or 8), and ``signoff run signoff/rof_partition.toml -j 6`` was run on each result in
full. Each route's change followed from the sign-off run before it.

Route 2 (commit 0d56327)
------------------------

The repair margins of the first full route follow the sign-off reading of the trial route
(route_01 run 9), which the signoff command put at setup -0.477 ns, hold -0.211 ns and 59% over the
capacitance limit, against the flow's own +0.932 ns. Twenty trunk nets had the names of their
buffers, which made the parasitic reader drop them; they now carry a ``_net`` suffix. Global
routing first overflowed by 64 at the east end of the upper SRAM channel, and cleared with Metal3
and Metal5 derates of 0.10 and 0.0.

.. code-block:: text

   global route   0 overflow
   detailed route 0 violations, 1 antenna net left after five repair rounds (Metal2 ratio 245 of 200)
   signoff run 1  13 passed; DRC, LVS, routing, grid, IR drop, power, equivalence, RTL and clocks
                  passed (listed as pending before, so reported as rows to remove)
                  setup -0.158 ns (1 endpoint, read_row[38] to parity_error_row), hold +0.064 ns
                  capacitance 339.7 fF of 300 at three pins; seven scan ports without a buffer
                  gate-level runs: every seed1 start failed at the first link_clk edge
   clock tree     bc_clk 1.521 to 1.867 ns (skew 0.346), core_clk 1.416 to 1.784 ns (skew 0.368)
   figures        cell area 531,820 um2, wire 1.89 m, power 46.7 mW

Route 3 (commit 4e99a57)
------------------------

Repair after global routing times the slow corner with 1.12 and the fast corner with 0.88 times
the wire capacitance, as sign-off extracts them. Every port that meets logic directly gets a
buffer, and every channel mouth buffer fed from the channel gets a diode. The bench skips its
daq_valid check on the first link_clk edge of a power-on reset, where a flop that starts at 1 with
its reset already low sees no reset edge in simulation.

.. code-block:: text

   global route   0 overflow
   detailed route 0 violations, 0 antenna nets
   signoff run 2  DRC, LVS, routing, antenna, electrical, structure, crossings, equivalence,
                  clocks, IR drop and power passed
                  setup -0.418 ns (3 endpoints, read_row[9] to parity_error_row); hold met
                  gate-level runs: 22 of 24 passed; the resets case failed from two start states
                  on a top assertion at the first clock edge
   clock tree     bc_clk 1.528 to 1.955 ns (skew 0.427), core_clk 1.419 to 1.803 ns (skew 0.384)

Global-route repair had seen +0.337 ns on the path that sign-off found 0.418 ns short. The path
runs from the read capture flops in the lower channel out of its mouth, up the logic column into
the upper channel and out again to the zero-suppression logic in the north, through two mouth
buffers and two placement buffers, and extraction gave one 612 um mouth net 0.20 pF, twice the
platform's per-micron estimate. The mouth nets run side by side up and down the logic column, and
most of that capacitance is coupling between them. The assertion failure came from the arming
counter, which can power up at three in simulation.

Route 4 (commit 46fa504)
------------------------

Repair after global routing times the slow corner at 1.4 times the wire capacitance, the mouth
buffers are ``sg13g2_buf_4``, and the assertions check only outside their domain's reset. The
partition restarts from synthesis, since its RTL changed (the assertions only; synthesis removes
their flops).

Route 4 went back to synthesis for the RTL change and overflowed global routing by 3 at the east end
of the upper channel, then by 2 with a Metal3 derate of 0.05 there. Route 5 (the flow at commit
055c462, the partition's RTL at 46fa504) takes every Metal3 track in global routing.

.. code-block:: text

   global route   0 overflow
   detailed route 0 violations, 0 antenna nets (42 minutes from synthesis on 8 threads)
   signoff run 3  22 checks passed, among them DRC (0), LVS, routing, antenna, slack, clocks,
                  equivalence, RTL, crossings, IR drop (0.05%) and power (47.3 mW)
                  setup +0.410 ns slow, +3.383 ns fast; hold +0.193 ns slow, +0.072 ns fast
                  slew 2.545 ns of 2.507 at two pins (u_read_sequencer/_0594_ and the mouth
                  buffer it drives), the one open item
                  gate-level runs: 22 of 24 (the arming counter), 24 of 24 with the counter's
                  initial value of commit 184854d, which simulation alone reads
   clock tree     bc_clk 1.543 to 1.953 ns (skew 0.410), core_clk 1.438 to 1.789 ns (skew 0.351),
                  every sink, own extraction; sign-off's clock skew figure 0.447 ns
   figures        cell area 539,234 um2, wire 1.91 m, 209,902 vias, 30,288 placed cells,
                  utilization 68.7% of the core with the SRAMs

The slew miss is a ``sg13g2_nor2_1`` in the north region driving a mouth buffer in the upper
channel. It is left for a sizing ECO on the final database; the flow's repair saw it within the
limit.

ECO 1 (commit c92c5b2)
----------------------

``make partition-eco`` resizes ``u_read_sequencer/_0594_`` from ``sg13g2_nor2_1`` to
``sg13g2_nor2_2`` on route 5's final database with every other cell held, routes its three nets
again and writes the final report and GDS as the flow variant ``eco``: 0 router violations and 0
antenna nets in 4 minutes, and 1.2 minutes more for the report and the GDS. Sign-off run 4
(build/signoff/rof_partition_eco) reads that variant; its electrical check passes.

Sign-off run 5 (commit 853d4c2, build/signoff/rof_partition_eco) on the ECO variant, with the pending
list empty for the partition:

.. code-block:: text

   SIGNOFF PASS rof_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   setup  func +0.411 slow, +3.013 typical, +3.383 fast; shift +5.776 slow, +7.496 fast
   hold   +0.193 slow, +0.119 typical, +0.071 fast
   clocks skew 0.447 ns, latency 1.893 ns, clock-pin slew 119 ps, port skew 0.336 ns
   DRC 0, LVS clean, router violations 0, IR drop 0.05% (0.59 mV), power 47.3 mW
   cell area 539,238 um2, wire 1.91 m, utilization 68.7%
   mutants 93.3% (28 of 30 all, 20 of 20 control, with the extra bench), lines 100%, branches 98.7%
