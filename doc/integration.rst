Leyte-ROF integration notes
===========================

These notes are for the owner of the chip that places ``rof_top``. The ports, formats and registers
are in the interface page, and the clocking, resets and floorplan in the specification.

Hand-off
--------

The block is handed over as its GDS, LEF, Liberty views at the slow, typical and fast corners, the
netlist, SPEF, and one SDC per mode (``func`` and ``shift``), together with the testbench and its
stop and restart run. ``make handoff`` rebuilds every view of both levels from the committed
sources into ``build/handoff/LEVEL``. Each Liberty view is written from the final database with its
extracted wires, in a session with that corner alone, from constraints without a driving cell on
the clock ports.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - Source
   * - partition LEF and Liberty (slow, typical, fast)
     - ``make partition-abstract``
     - the partition's final database (its ECO variant) and its SPEF
   * - final databases, GDS, netlists and SPEF of both levels
     - ``make partition-eco``, ``make top-final``
     - the flow's final stage; for the partition, the flow variant ``eco``, the routed database with
       its sizing ECO
   * - top LEF and Liberty, and the copies of every view
     - ``make handoff``
     - the final databases

The Liberty views carry the clock insertion inside each level, so a parent level times the
block's ports against its clock pins as given. Measured flat at the slow corner with the 5% late
derate (runs/route_04.rst), bc_clk and core_clk reach the partitions' registers 2.7 to 3.4 ns after
the clock pins, link_clk the top's registers within 1.2 ns and hclk within 0.8 ns.

Constraints
-----------

Each level has one flow SDC (``constraints/LEVEL/LEVEL.sdc``) with the clocks, port budgets,
derates and crossing bounds, ``func.sdc`` with the case analysis of functional mode, and
``shift.sdc`` for scan shift at 25 MHz. Port budgets count from the mean clock arrival at the
registers (``at_mean_arrival``), so they follow the built clock tree. Every clock-domain crossing
and asynchronous reset input is bounded by ``set_max_delay -ignore_clock_latency`` of 8.51 ns with
``set_false_path -hold``. The four clocks must never be grouped or made false to each other in a
chip-level SDC, or those bounds are lost.

Clocks and resets at the chip
-----------------------------

Drive ``bc_clk`` and ``core_clk`` at the centre of the north edge, ``link_clk`` at the north end of
the east edge and ``hclk`` on the north edge. The insertion budget inside the block is 5.1 ns for
bc_clk and core_clk into the partitions and 3.0 ns for link_clk and hclk, so the chip's own tree
should balance to the block's clock pins and not beyond.

Each reset may be asserted at any time, asynchronously, and must be held for its minimum length with
its clock running (specification, minimum reset lengths). bc_clk and link_clk may stop at any time,
but only together with their resets. After a core reset, software must load the thresholds and set
``RUN`` again.

Software start-up
-----------------

1. Release the four resets.
2. Wait until ``PART_STATUS`` shows ``part_ready`` for every partition.
3. Write ``LATENCY``, ``WINDOW`` and the 12 thresholds of each partition.
4. Set ``RUN``. Each partition takes part once it has also refilled, 520 crossings after its bc
   reset.

To take a partition out for a dead input link, write 1 to its ``STOP`` bit and wait for the stopped
bit in ``PART_STATUS``. Check the drain time-out bit in ``EVENT_STATUS``. To bring it back, write 0,
wait for ``part_ready``, load its thresholds and set its ``RUN`` bit.

Power
-----

The partitions' supply pins are on TopMetal1, and the top joins them from TopMetal2 straps. The
static drop budget is 3% per rail, shared as 1.5% inside a partition and 1.5% in the top. The drop
has not been analysed yet.
