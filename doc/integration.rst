Leyte-ROF integration notes
===========================

``rof_top`` is a hard block of 4160 x 2080 um in IHP SG13G2. It holds four copies of the hardened
partition ``rof_partition`` in a row along its south edge, two output FIFO SRAMs at the north-east
corner and the top's own logic in the north strip and the channels. You place it as one macro and
join its clocks, resets, tower buses, trigger lines, DAQ link, AHB-Lite port and supplies. The ports,
formats and registers are given in the interface page, and the clocking, resets and floorplan in the
specification.

Every figure below names the run that made it. "Release build" is the ``make signoff`` of
runs/release_1_0.rst on the sources of commit 7782f22 (release 1.0), which builds both levels, their hand-off views
and every own check; "route_04" is an earlier signed-off build (run record route_04).

Views
-----

``make handoff`` writes the views of both levels from the final databases into
``build/handoff/rof_top`` and ``build/handoff/rof_partition``. It runs before sign-off in
``make signoff``, so it extracts the parasitics itself. ``make handoff-check`` then reads every view
back (below).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``LEVEL.gds``
     - the layout, with the partitions' and SRAMs' layouts merged, top cell named as in the LEF
     - the flow's final GDS
   * - ``LEVEL.lef``
     - outline, signal and supply pins, obstructions on every layer the block draws
     - ``write_abstract_lef -bloat_occupied_layers`` (the partition's is the one the top was built on)
   * - ``LEVEL.v``
     - the final netlist, antenna diodes included, fill cells left out
     - written from the final database, so that it pairs with the SPEF
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - parasitics at max RC, nominal and min RC
     - OpenRCX with the kit's extraction rules, capacitance scaled by 1.12 and 0.88
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - timing views at 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C, for max analysis
     - ``write_timing_model``, one corner a session, on the netlist and that corner's SPEF
   * - ``LEVEL_slow_early.lib``, ``_typ_early``, ``_fast_early``
     - the same views with each output arc lowered to the shortest path, for min analysis
     - ``scripts/handoff_early.tcl``, in the session that wrote the view
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as read on the layout, needing no other file
     - ``write_sdc`` after reading ``constraints/LEVEL``, whose comments give each exception's reason

The kit ships one extraction model, so the max and min RC corners scale its capacitance by 12% up
and down with the resistance as extracted, the same spread as sign-off's corner parasitics. Net
names that equal an instance name are renamed in the netlist and the SPEF alike, because OpenSTA's
SPEF reader would take such a net's nodes as pins of the instance. The release build's databases have none.

The Liberty views are written from ``constraints/LEVEL/LEVEL.sdc``, which sets no case analysis,
with three changes. There is no driving cell on any input and no load on the outputs, because
``write_timing_model`` would count the first into every arc that starts at an input (your tool
counts your driver into the view's pin capacitance) and add the second to every load of the output
tables. Each input other than a clock is given instead the slew that the constraints' driving cell
(``sg13g2_buf_4``) gives it at that corner, measured in a session of its own, since the view holds
an input's setup and hold for one slew only. Every input of the top has a ``sg13g2_buf_4`` beside
its pin, so a pin's capacitance is that buffer's input and a short wire. There are no derates, because an arc holds one value. The views are therefore nominal at
their corner, and you must apply the specification's 5% on-chip variation to them yourself. The
cost of that variation, measured on the block, is in the check's table below.

A Liberty arc holds one delay table, which ``write_timing_model`` fills from the longest path. An
output whose paths differ in length would then give hold too optimistic: ``hreadyout`` has paths
from hclk of 1.80 ns (through the hclk reset synchronizer) and 2.38 ns (from
``u_ahb_slave/in_reset``) at the slow corner (release build). Each view therefore has an early view
beside it, in which every output arc's delay tables are lowered by the difference between that
arc's longest and shortest path, measured at the view's corner for the rising and the falling output.
Input constraint arcs and clock tree arcs hold their early and late figures already and are copied
as they are. Read the view for max analysis and the early view for min analysis at each corner:

.. code-block:: tcl

   read_liberty -max rof_top_slow.lib
   read_liberty -min rof_top_slow_early.lib

An arc that only ``set_max_delay`` bounds (``test_mode`` to ``hreadyout``) has no shortest path, and
its early table is the late one; ``make handoff`` names such arcs in its log.

The port budgets in the SDC files refer to register clock pins of the netlist (``-reference_pin``),
the register nearest the mean clock arrival. They are exact when you time the block flat with its
netlist and SPEF. With the Liberty view, take a budget against the clock pin as the budget plus the
mean arrival of its clock.

.. list-table:: Mean clock arrival at the registers (ns), nominal, ideal edge at the pin (release build, make handoff)
   :header-rows: 1

   * - Level
     - Corner
     - bc_clk
     - core_clk
     - link_clk
     - hclk
   * - ``rof_top``
     - slow
     - 2.942
     - 2.573
     - 1.008
     - 0.674
   * - ``rof_top``
     - typ
     - 1.898
     - 1.650
     - 0.649
     - 0.436
   * - ``rof_top``
     - fast
     - 1.342
     - 1.158
     - 0.455
     - 0.308
   * - ``rof_partition``
     - slow
     - 1.839
     - 1.427
     -
     -
   * - ``rof_partition``
     - typ
     - 1.237
     - 0.931
     -
     -
   * - ``rof_partition``
     - fast
     - 0.891
     - 0.658
     -
     -

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` (``HANDOFF=`` names another folder) reads each level's views and fails on:

* the LEF, read with the kit's technology LEF in OpenROAD: a warning or error, a class other than
  BLOCK, a pin that is not a port of the netlist or has another direction, a signal pin that is not on
  exactly one edge or not on Metal1 to Metal5, a supply pin off the supply layer (TopMetal1 for the
  partition, TopMetal2 for the top), a missing VDD or VSS;
* the GDS, read in KLayout: a top cell other than the LEF's macro, an outline other than the LEF's
  size, a placed cell without shapes (an unmerged SRAM or partition), a pin without its label inside
  its LEF shape on its layer, a drawn metal that the LEF neither obstructs nor pins;
* the Liberty, read in OpenSTA with the view for max analysis and its early view for min analysis:
  a missing pin or direction, a nominal voltage or temperature other
  than the cells', and a port whose worst setup or hold slack through the views differs from the
  block's own (flat netlist with the hand-off SPEF, both nominal, same clocks and budgets counted
  from the clock pin) by more than 30 ps, below the 50 ps hold uncertainty. The top's block side
  holds all four partitions as netlists. Ports that the constraints bound by ``set_max_delay`` from
  the port (the four resets, ``scan_en``, ``test_mode``) are listed and not judged, because their
  arcs count the clock latency that the bound ignores. Through the top's view they read up to
  3.05 ns more slack than on the block at slow (``bc_rst_n``, release build), so time the four resets
  with the netlist and SPEF against the 8.51 ns bound of the SDC. ``scan_en`` and ``test_mode`` are
  untimed in both modes, because the mode files hold them constant by case analysis. The bound that
  the SDC also gives them constrains nothing.

``make handoff-check-selftest`` copies the partition's views with ``frag_valid`` moved to TopMetal1
in the LEF, the label of ``frag_last`` taken out of the GDS, the arcs of ``frag_valid`` 0.2 ns late
in the slow Liberty and those of ``part_ready`` 0.2 ns late in the slow early view, and passes only
when the check names all four. ``make signoff`` runs it after the check.

.. list-table:: make handoff-check on the release build
   :header-rows: 1

   * - Level
     - LEF, GDS
     - Corner
     - Largest view error (ns)
     - Result
     - Cost of 5% OCV, inputs / outputs (ns)
   * - ``rof_partition``
     - pass
     - slow
     - +0.029 (``frag_last`` setup)
     - pass
     - 0.150 / 0.176
   * - ``rof_partition``
     - pass
     - typ
     - +0.017
     - pass
     - 0.097 / 0.111
   * - ``rof_partition``
     - pass
     - fast
     - +0.010
     - pass
     - 0.068 / 0.074
   * - ``rof_top``
     - pass
     - slow
     - -0.027 (``scan_out[1]`` hold)
     - pass
     - 0.225 / 0.213
   * - ``rof_top``
     - pass
     - typ
     - -0.020 (``scan_out[1]`` hold)
     - pass
     - 0.145 / 0.134
   * - ``rof_top``
     - pass
     - fast
     - +0.015 (``scan_out[1]`` setup)
     - pass
     - 0.101 / 0.091

A positive error is optimistic. Three measures keep the top's views within the bar. The early views
serve ``hreadyout``, whose one delay table is optimistic for hold at slow. Every input port has a
buffer beside it, so that no input reaches its first buffer over a long wire. Every partition input
has a buffer beside it too, so that the partitions' scan inputs see about the one input slew that
the partition's view holds (0.2 ns) rather than a long top wire.

The view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the top are not usable for
balancing: take the insertion from the clock table below.

Pins
----

Signal pins are 0.4 um wide on Metal3 (east and west edges) and Metal4 (north and south edges),
flush with the outline. Positions are in um along the edge from the south-west corner.

.. list-table:: rof_top pins (release build LEF, the same as route_04's)
   :header-rows: 1

   * - Edge, layer
     - Ports
     - From, to
   * - south, Metal4
     - ``tower0_data[119:0]``, ``tower0_valid`` to ``tower3_*``, one bus under each partition
     - 70.1 to 4089.1
   * - west, Metal3
     - ``ttc_accept``, ``ttc_bc0``, ``ttc_busy``
     - 1876.1 to 1916.0
   * - east, Metal3
     - ``link_clk``, ``link_rst_n``, ``daq_ready``, ``daq_valid``, ``daq_data[63:0]``
     - 1795.9 to 1920.7
   * - north, Metal4
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - 831.8 to 1880.2
   * - north, Metal4
     - ``core_rst_n``, ``core_clk``, ``bc_clk``, ``bc_rst_n``
     - 2064.0 to 2096.2
   * - north, Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 2180.2 to 2280.0

That is 484 pins on the south edge, 110 on the north, 68 on the east and 3 on the west, 665 in all.

Power
-----

The top's supply pins are its TopMetal2 straps: 10 um wide, 80 um apart, running east to west across
the whole block, VDD and VSS alternating with 10 um between them, 76 pin shapes for each net (the
release build's top release run). Join them at the east and west edges, where every strap ends. Inside, TopMetal2
meets the TopMetal1 straps (4 um wide, 50.4 um pitch) of the top and the TopMetal1 supply pins of the
partitions. There is no other supply pin and no separate SRAM supply (``VDDARRAY`` is joined to VDD
inside).

The specification allows 3% of static drop per rail and shares it as 1.5% inside a partition and
1.5% in the top, because the drops of the two levels add.

.. list-table:: Static IR drop, release build's release runs (ideal supplies at the level's pins)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``rof_partition``
     - 0.038% (0.461 mV)
     - 0.049% (0.588 mV)
     - 1.5%
   * - ``rof_top``
     - 0.045% (0.536 mV)
     - 0.059% (0.713 mV)
     - 1.5%

Together that is under 0.11% per rail against the 3%. Power on the sustained workload is 232.0 mW for
the whole block and 46.85 mW for one partition on its own 1 MHz workload (release build).

Clocks
------

The four clocks are asynchronous to each other. Each enters on its pin and is buffered inside, so
you deliver it to the pin and balance your own registers against the insertion below. The
specification limits the insertion to 5.1 ns for bc_clk and core_clk into the partitions and 3.0 ns
for link_clk and hclk.

.. list-table:: Insertion from the pin, flat, slow corner with the 5% late derate (release build, make clock-tree-flat)
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Pin
     - Registers reached
     - Insertion (ns)
   * - ``bc_clk``
     - 24.950
     - north, 2084.2
     - partitions; top balanced to them
     - 2.780 to 3.287
   * - ``core_clk``
     - 8.510
     - north, 2076.0
     - partitions; top balanced to them
     - 2.396 to 3.062
   * - ``link_clk``
     - 12.500
     - east, 1795.9
     - output FIFO read side
     - 1.000 to 1.169
   * - ``hclk``
     - 20.000
     - north, 831.8
     - AHB slave
     - 0.756 to 0.772

bc_clk and core_clk pass the eight partition clock gates next to the root, so a partition's two
clocks stop when software stops it. From each gate a trunk of six ``sg13g2_buf_16`` at equal
spacing, routed at double width and spacing, runs to its partition's clock pin: 1.230 to 1.285 ns
against the architecture's 1.4 ns share. Skew is 0.473 ns (bc_clk) and 0.398 ns (core_clk) within a
partition and 0.507 and 0.666 ns across the block (release build, make clock-tree-flat). In ``shift`` all four clocks run at 40 ns and ``test_mode``
holds every gate open.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer next to its clock root.
Hold a reset low, with its own clock running, for at least its minimum length (specification,
Resets, Minimum reset lengths). bc_clk and link_clk may stop at any time, but only together with
their resets, and the same holds for core_clk and hclk in the stop and restart test. A stopped clock
comes back while its reset is still low, and the reset is then held for the minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``bc_rst_n``
     - 16 bc_clk cycles (400 ns)
     - trigger and every partition's capture; the partitions refill for 520 crossings
   * - ``core_rst_n``
     - 32 core_clk cycles (272 ns)
     - event builder, partitions' read side and core registers; software must set ``RUN`` again
   * - ``link_rst_n``
     - 16 link_clk cycles (200 ns)
     - DAQ side of the output FIFO; the record on the port ends and the next one is flagged
   * - ``hresetn``
     - 16 hclk cycles (320 ns)
     - AHB slave; no event is lost

At power-on, hold all four resets for their minimum lengths. All resets together give the same
state as each alone (specification, Resets, What each reset alone does). You can release
``link_rst_n`` after the others, for example while the link trains. Records written before its
release are dropped and counted in the next delivered trailer's lost count.

``make reset-gating-report`` times every reset tree and the partition clock gates flat across both
levels, on sign-off's netlists and corner parasitics, in the functional mode at the slow and fast
corners. It fails on a negative slack and on a domain or gate that finds no path. Its self-test
(``make reset-gating-report-selftest``) must see it fail on a 4 ns core_clk and on a gate whose enable
pin is open.

.. list-table:: Worst recovery and removal slack (ns), release 1.1 build, make reset-gating-report
   :header-rows: 1

   * - Reset tree
     - Endpoints
     - Recovery, slow
     - Removal, fast
   * - top core (``u_clock_reset/u_core_reset_sync``)
     - 688
     - 3.185
     - 0.350
   * - top bc
     - 122
     - 18.590
     - 0.546
   * - top link
     - 18
     - 10.061
     - 0.381
   * - top hclk
     - 51
     - 15.354
     - 0.566
   * - each partition's core (``u_partN/u_core_reset_sync``)
     - 233
     - 4.260
     - 0.314
   * - each partition's bc
     - 11
     - 22.181
     - 0.327
   * - into each partition's core synchronizer, worst of four
     - 2
     - 3.185
     - 0.789
   * - into each partition's bc synchronizer, worst of four
     - 4
     - 5.357
     - 1.512

The flops whose asynchronous control is a reset pin itself have no timed recovery or removal,
because the pin is released at any phase: the two stages of the top's four ``rof_reset_sync`` and the AHB
slave's ``reset_hold`` and ``reset_level``. Each is safe by its design (a second stage resamples the
first, ``reset_hold`` is released with D equal to Q, and ``reset_level`` counts in ``hreadyout`` only
after ``reset_seen`` has resampled it), and sign-off's crossing entries give these reasons. The
``set_max_delay`` of 8.51 ns from the pins bounds their arrival.

.. list-table:: Partition clock gate enables (ns), release 1.1 build, make reset-gating-report
   :header-rows: 1

   * - Gates
     - Setup, slow
     - Hold, fast
     - Clock at the enable flop, slow / fast
     - Clock at the gate, slow / fast
   * - four bc_clk gates
     - 20.673
     - 1.369
     - 3.250 / 1.516
     - 0.192 / 0.084
   * - four core_clk gates
     - 3.507
     - 1.568
     - 3.169 / 1.403
     - 0.171 / 0.074

Synthesis merged each core gate's enable flop with the identical ``bc_gate_request[p]`` flop, which
the report names as the enable flop of the core gates.

Software
--------

After the resets:

1. Wait until ``PART_STATUS`` shows ``part_ready`` for every partition.
2. Write ``LATENCY``, ``WINDOW`` and the 12 thresholds of each partition.
3. Set ``RUN``. A partition takes part in events once it has also refilled, 520 crossings after its
   bc reset.

To stop partition *p* (for example for a dead input link):

1. Write 1 to bit *p* of ``STOP``. The builder leaves the partition out of new events at once and
   clears its ``RUN`` bit, and its ``part_ready`` bit reads 0.
2. Poll ``PART_STATUS`` until its stopped bit is set. The controller waits for every issued fragment
   of the partition, at most 2048 core cycles, then asserts both partition resets and 32 core cycles
   later closes both clock gates.
3. Read ``EVENT_STATUS``. A set drain time-out bit means that the outstanding fragments were replaced
   by ``STOPPED`` headers and counted as lost. Write 1 to clear it.

To restart it, write 0 to bit *p* of ``STOP``, wait for its ``part_ready`` bit, write its 12
thresholds and set its ``RUN`` bit again. You can write the 0 at any time, also while the partition
drains: the stop is completed first, and ``part_ready`` stays 0 until the restart is complete. While it
is 0, an access to the partition ends with ERROR and a 1 written to its ``RUN`` bit is ignored. The
other partitions run on throughout.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers (table above), with
``sg13g2_buf_4`` driving each input and 10 fF on each output. The ``-min`` budget of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``tower*``
     - bc_clk
     - input 11.2
     - input 11.2
   * - ``ttc_accept``, ``ttc_bc0``; ``ttc_busy``
     - bc_clk
     - input 10.0; output 10.0
     - the same
   * - ``daq_data``, ``daq_valid``; ``daq_ready``
     - link_clk
     - output 5.6; input 5.0
     - the same
   * - AHB inputs; ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - input 9.0; output 9.0
     - the same
   * - ``scan_in[0]``, ``scan_out[0]``; ``[7]``
     - bc_clk; hclk
     - 10.0
     - 10.0 at 40 ns
   * - ``scan_in[1:5]``, ``scan_out[1:5]``
     - core_clk
     - 4.255
     - 10.0 at 40 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - link_clk
     - 6.25
     - 10.0 at 40 ns
   * - four resets
     - none
     - ``set_max_delay`` 8.51 from the pin, no hold check
     - the same
   * - ``scan_en``, ``test_mode``
     - none
     - untimed, held at 0 by case analysis
     - untimed, held at 1 by case analysis

Every crossing between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` of 8.51 ns
with ``set_false_path -hold``. Never group the four clocks or make them false to each other in your
SDC, or those bounds are lost.

Stop and restart test
---------------------

The testbench's ``stop_restart`` run drives the sustained workload (full occupancy, window 5, an
accept whenever ``ttc_busy`` allows) and, in a random order, stops each of the four clocks at its pin
ten times with its reset sequence and stops and restarts each partition ten times by software, 80
stops in all, which must end within 40,000 core cycles. It passes when no record is corrupted or
misaligned, every record's lost count and cause flags agree with the accepts and resets applied, and
no AHB transfer hangs. Run it on RTL with ``bash scripts/run_bench.sh stop_restart`` (sign-off runs
``+test=stop_restart +seed=2``), and on the final netlists of both levels together with
``make netlist-stop-restart``.

.. list-table:: stop_restart, seed 2 (RTL in the 1.1 build's top release run; netlists in its make netlist-stop-restart)
   :header-rows: 1

   * - Figure
     - RTL
     - Netlists
   * - core cycles for the 80 stops
     - 35,745
     - 35,745
   * - accepts, records, words
     - 2073, 1834, 15,082
     - the same
   * - lost events reported, records cut by a link reset
     - 44, 6
     - the same
   * - records with no partition in the mask
     - 1382
     - 1382
   * - corrupted or misaligned records
     - 0
     - 0
   * - drain time-outs, ``STOPPED`` fragments
     - 0, 0
     - 0, 0
   * - AHB transfers, most wait states in one
     - 369, 6 (7 data-phase cycles)
     - the same
   * - resets seen (10 stops and power-on)
     - 11 of each
     - 11 of each

What the test does not cover:

* The netlist run is zero-delay. The kit's flop and latch primitives are replaced by behavioural
  models, and the SRAMs run as the kit's ideal behavioural model, so no synchronizer ever sees a
  metastable or late sample.
* The stops never overlap, and no AHB transfer is in flight when a clock stops at its pin, because
  the run's only AHB traffic is the software sequence between stops.
* A clock stays stopped for 50 to 450 ns only, and ``daq_ready`` stays high.
* Three quarters of the records (1382 of 1834) have an empty partition mask, because a partition refills
  for 520 crossings (13 us) after each bc reset or restart while the stops come 1.2 to 3.6 us apart.
* The thresholds are 0, their reset value, so a partition that rejoined without its thresholds
  would pass. The ``ahb`` and ``drain_restart`` runs cover that case instead.
* After a core or bc reset the lost count is held only to the accept-count gap as an upper bound.
  The cause flag is checked exactly.
* No drain time-out happens, so the ``STOPPED`` path is left to the ``r7_stop_offsets`` run.
* The figures above are seed 2's. ``make netlist-stop-restart`` runs seeds 1 to 10 on the final
  netlists of both levels; the table below gives release 1.1's. Release 1.0's build ran seed 2
  alone.

.. list-table:: stop_restart on the final netlists of release 1.1, seeds 1 to 10 (``make netlist-stop-restart`` on the 1.1 build's layouts)
   :header-rows: 1

   * - Seed
     - Core cycles for the 80 stops
     - Accepts, records, words
     - Lost, cut, empty mask
     - Bad records
   * - 1
     - 35,291
     - 2012, 1773, 14,950
     - 47, 6, 1283
     - 0
   * - 2
     - 35,745
     - 2073, 1834, 15,082
     - 44, 6, 1382
     - 0
   * - 3
     - 34,863
     - 1952, 1694, 15,156
     - 58, 5, 1197
     - 0
   * - 4
     - 35,730
     - 1989, 1744, 15,525
     - 53, 5, 1240
     - 0
   * - 5
     - 35,941
     - 1921, 1670, 16,357
     - 54, 5, 1179
     - 0
   * - 6
     - 33,782
     - 1841, 1595, 14,822
     - 58, 5, 1059
     - 0
   * - 7
     - 36,795
     - 1915, 1684, 16,883
     - 42, 8, 1108
     - 0
   * - 8
     - 35,237
     - 1942, 1692, 15,739
     - 50, 5, 1204
     - 0
   * - 9
     - 35,929
     - 1918, 1675, 16,069
     - 43, 5, 1181
     - 0
   * - 10
     - 36,693
     - 2024, 1781, 15,943
     - 47, 6, 1188
     - 0

Spare cells and metal-only changes
----------------------------------

Both levels carry islands of spare cells in their base layers (the specification's section on
spare cells gives the plan). Every placed logic cell lies within 200 um of an island. Each island
holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21 (in the partition only), a MUX2, an
XOR2 and a flop with asynchronous reset, named ``spare_<island>_<role>`` (for example ``spare_i17_nand2_0``), with every
input tied low through the island's own ``sg13g2_tielo`` cells and every output open. ``make
check-spares`` prints each island's centre, and runs/release_1_1_spares.txt lists them for
release 1.1.

.. list-table:: Spares of release 1.1 (``scripts/check_spares.tcl`` on the final layouts of the 1.1 build)
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area
     - Farthest logic cell
   * - ``rof_partition``
     - 42
     - 588
     - 7,010.8 um2 (1.31%)
     - 193.2 um
   * - ``rof_top``
     - 56
     - 728
     - 8,839.8 um2 (1.78%)
     - 194.7 um

To make a change with them, write a change file of plain lines and run the stage on the released
routed database of the level. A line starting with ``#`` is a comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``cut NET CELL/PIN``
     - takes the pin off the net, leaving it open for a later ``connect``
   * - ``connect CELL/PIN NET``
     - puts an open pin on a net
   * - ``connect ISLAND ROLE PIN NET``
     - the same for a spare named by its island and role (``connect i17 inv_0 A n_new``), whose input
       leaves its tie net
   * - ``net NAME``
     - creates a new net
   * - ``connect near CELL ROLE PIN NET``
     - the same for the nearest free spare of the role within 200 um of the cell

Name every pin of one spare against the same reference cell, or by its island, because ``near``
picks a spare for each reference cell. A NAND2 whose two inputs were named near two different
cells would come as two NAND2, each with an input still tied, which only the equivalence check
catches.

``make partition-spare-eco SPARE_ECO_CHANGE=FILE`` (or ``make top-spare-eco``) reads the released
database, makes the change, routes the touched nets again and writes the flow variant
``spare_eco`` with its database, netlist, parasitics and GDS. It adds, removes, moves and resizes
no cell, fill and tie cells included, and it stops with the request named when a spare is missing,
already used or out of reach, when a net would end with more than eight loads, or when a line
cannot be read. Antennas on the new wires are repaired by layer jumpers only, and the stage fails
on any violation left, since a diode would change the base layers. A sequential change joins the spare
flop's ``CLK`` to a leaf of its domain's clock tree that drives fewer than eight sinks, and its
``RESET_B`` to a reset net of the domain with fewer than eight loads or, for a register without
reset, to an existing ``sg13g2_tiehi`` net. The specification's section on spare cells says which
islands offer both, and which checks must be told about a used spare flop.

Sign off the variant with its own configuration (``signoff/rof_partition_spare_eco.toml`` for the
partition), which holds the same locked limits, a ``[frozen]`` table that keeps the base layers,
pins and outline of the released database, and ``files.synth`` set to the synthesis of the changed
RTL, so that the command's equivalence check proves the change. A change that alters the function
comes with its RTL patch in ``eco/``, applied to a copy of the sources and synthesized there. The
trial change of runs/release_1_1.rst puts a pair of inverters into one net of the partition.

Known weaknesses
----------------

* The Liberty views are nominal. Apply the 5% on-chip variation to them. At the top's inputs the
  variation costs up to 0.225 ns of slack at slow (release build, ``make handoff-check``), which a
  ``-cell_delay`` derate on the view does not reproduce, since it leaves the setup and hold arcs as
  they are.
* Each input's setup and hold hold for one slew, the one that ``sg13g2_buf_4`` gives at the pin. A
  much slower edge at a pin makes the view optimistic for setup by about a third of the extra slew
  at the first buffer (seen at the partition's scan inputs before they were buffered).
* The top was built and signed off on partition views written by ``make partition-abstract``. Those
  keep the 10 fF output load, which puts the partition's clock-to-output about 45 ps late at slow
  (the hand-off check with the load kept read up to -0.052 ns at the partition's outputs, route_04),
  are written at an ideal input slew, and carry no on-chip variation, worth up to 0.150 ns at the
  partition's inputs at slow. The top's sign-off slack at the partition boundary is off by those
  amounts. Flat timing of both levels on sign-off's netlists and corner parasitics passes (release
  build, ``make flat-timing``: setup +0.417 ns at slow, hold +0.092 ns at fast).
* Sign-off's DRC of the top takes the partitions and SRAMs as black boxes that passed in their own
  runs, and no run checks density.
* The partition's abstract has no antenna figures, so the top puts a diode beside each partition
  input. The stricter copy of the kit's antenna deck found one net inside the partition at a
  cumulative ratio of 200.7 against 200 on route_04, and none on the release build, whose ECO stage
  gives a diode to every net within 10% of its limits (``make antenna-strict``).
* The SRAMs' fast Liberty is characterized at -55 C and the cells' at -40 C, so the fast views mix
  the two as the kit ships them.
* The top's clock trunks meet their 1.4 ns share with 115 ps to spare (release build). At the
  default routing rule the same trunks spread from 1.314 to 1.414 ns (release build 5).
