Release 1.1 build: spare cells at both levels
=============================================

Release 1.1 adds islands of spare cells to both levels (the specification's section on spare
cells) and a metal-only ECO stage that uses them. The release build is ``make signoff`` in a fresh
clone of the repository, with ``build/`` linked to an empty folder and no sign-off lock beside the
clone, so that ``lock`` is not applicable:

.. code-block:: text

   git clone REPOSITORY leyte-rof && cd leyte-rof && ln -s EMPTY_FOLDER build
   SIGNOFF_CORES=6 make signoff

``make signoff`` (scripts/signoff.sh) runs the steps listed in runs/release_1_0.rst, with the
project's own checks now including ``check-spares``, its self-test and ``spare-eco-selftest``, and
``netlist-stop-restart`` at seeds 1 to 10. The flow runs at its pinned 4 threads on a 15-core
machine.

Attempt 1: fresh clone of 583a3a1, one go
-----------------------------------------

The clone started at 15:52 UTC. The partition reached its routed base in 115 minutes, 98 of them
in detailed routing (release 1.0's took 50), which spent about an hour in stubborn-tile passes over
its last 90 violations before it reached 0. The base passed the partition's own clock report and
``check-spares`` (42 islands, below).

The partition's ECO stage then failed after 145 minutes in all, so ``make signoff`` could not go
on and was stopped:

.. code-block:: text

   ECO: before, slow corner, 2 pins over 95% of their capacitance limit, nearest
     u_read_sequencer/u_refill_sync/bit_sync[0].second_stage$_DFF_PN0_/Q (0.301194 of 0.300000)
   ECO: pass 1, u_read_sequencer/u_refill_sync/bit_sync[0].second_stage$_DFF_PN0_ cannot be resized, ...
   ECO: after, slow corner, capacitance miss at u_read_sequencer/u_refill_sync/bit_sync[0].second_stage$_DFF_PN0_/Q
     (0.300723 against 0.300000, ...)
   ECO: FAIL, after, slow corner, 2 misses remain
   signoff: build-partition FAILED in 8732 s

The synchronizer flop's output net came 0.4% over its capacitance limit on this build, where
release 1.0's had no such miss, and the stage, which resizes such a driver, looked the driver up under the name that the
timer gives (``bit_sync[0]``), while the database escapes the brackets (``bit_sync\[0\]``). It
found no cell and reported it as one that cannot be resized. Release 1.0's ECO met only misses on
drivers without brackets in their names. Commit ab38719 looks the name up escaped. On the same
base database the stage then resized both flops to ``sg13g2_sdfrbp_2`` in its first pass (and
``u_read_sequencer/_0594_`` to ``sg13g2_nor2_2``, as in release 1.0) and left no miss.

Attempts 2 to 4: the same clone brought to each fix
---------------------------------------------------

The clone was brought to the fix with ``git pull`` and ``make signoff`` was run again in it, as
release 1.0's builds were. Every stage of the partition's base was reused, since the content
stamps of their inputs had not changed, and only the ECO stage ran again, since its script had
(make/eco.mk's stage now follows its inputs' content). The ECO passed in its first pass:

.. code-block:: text

   ECO: pass 1, u_read_sequencer/u_refill_sync/bit_sync[0].second_stage$_DFF_PN0_ from sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2
   ECO: pass 1, u_latency_buffer/read_row[68]$_DFF_P_ from sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2
   ECO: after, slow corner, setup WNS 0.394 ns, 0 endpoints failing
   ECO: after, fast corner, hold WNS 0.064 ns, 0 endpoints failing
   ECO: PASS, no misses at either corner
   signoff: build-partition passed in 1971 s

The top then stopped in its repair after global routing:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_part0/cfg_rdata[8]'.

Hold repair wanted a delay on the stub between the partition output and the dont_touch buffer
beside it, whose only load is that buffer. Release 1.0 never needed one there, and the partition's
new views moved that path. Commit 7f17e45 made every such stub dont_touch, so that repair delays the
path behind the buffer, and 89a3f47 moved that step after the diodes that the routing preparation
joins to the stubs, since a dont_touch net takes no new pin (ODB-0373, seen on the third run, which
stopped at once).

The fourth run, on commit 89a3f47, started at 19:09 UTC with the partition reused as it was.

It reused the partition's stages, passed the partition's full run and built the top in 34
minutes. The partition's release run then gave SIGNOFF PASS (29 checks, lock not applicable). The
top's full run failed its clocks check:

.. code-block:: text

   FAIL  clocks       26 of 28 items passed, 1092 s
           fail slew/func/typ_1p20V_25C: 275.8 ps (at most 150), u_event_builder/frag_data_sample[96]$_DFF_P_/CLK; 2 of 3506 pins over

Release 1.0's top passed the same check. The spares are placed after the clock tree, and their
legalization may move a leaf buffer of the tree away from its sinks; that was not traced before this
record was written. ``scripts/check_spares.tcl``, run by hand on the top's final database, fails
the area item (2.09%, below), so the run's ``check-spares`` step will fail too. The run's state at
20:06 UTC, when this record was written (``make signoff``'s step lines, and the sign-off runs still
going with the checks they had ended):

.. code-block:: text

   signoff: build-partition passed in 0 s
   signoff: build-top passed in 2025 s
     partition-full | signoff: signoff-partition-full passed in 1719 s
   signoff: signoff-top-record passed in 500 s
   layout-checks | signoff: partition-clock passed in 25 s
   signoff-top-release: running, 14 checks ended so far
   signoff-partition-release: SIGNOFF PASS rof_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-top-full: running, 23 checks ended so far, failed: clocks 

The top's release and full runs and most of the own checks had not ended then, and the stop of the
session ends them.

Spare cells
-----------

``scripts/check_spares.tcl`` on the fourth build's final layouts (the partition's base database,
whose ECO moves no spare). The island lines are in
runs/release_1_1_spares.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - islands, spare cells (14 to an island, 3 of them tie cells)
     - 42, 588
     - 61, 854
   * - spare area, share of the standard cells
     - 7,010.8 um2, 1.31%
     - 10,182.4 um2, 2.09% (FAIL, the plan allows 2%)
   * - standard cells without spares
     - 535,605.4 um2
     - 486,596.7 um2
   * - farthest logic cell from an island
     - 193.2 um (a tie cell beside SRAM bank 2)
     - 186.5 um
   * - core utilization with and without spares
     - 69.07%, 68.65%
     - 88.98%, 88.86% (partitions counted as macros)

The top needed 61 islands where a trial cover of release 1.0's top routing database needed 52: 38
in the strip above the partitions, 17 in the 19 um strip below them and 6 in the channels. Every
row of 200 um or more counts, and both strips are 4140 um long, so they take most of the islands.
The top's share is over the plan's 2%, and ``make check-spares`` will fail on it. It needs a smaller island (one of the AOI21
and OAI21, as the plan allows, saves 9 um2) or a better cover, and a new build.

Against release 1.0
-------------------

The partition's full sign-off run of the fourth build (``signoff run signoff/rof_partition.toml
--record -j 6``, 28 checks, the kit's extra DRC rules included) against release 1.0's. Slack is
the worst over both modes unless said.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0
     - 1.1, build 4
   * - verdict
     - SIGNOFF PASS, 29 checks (lock compared)
     - SIGNOFF PASS, 28 checks (no lock beside the clone, so lock not applicable)
   * - placed cells, cell area
     - 30,312, 539,369 um2
     - 30,905, 546,165 um2
   * - utilization (sign-off's)
     - 68.67%
     - 69.08%
   * - setup, func, slow / typ / fast
     - +0.417 / +3.021 / +3.387 ns
     - +0.394 / +2.930 / +3.336 ns
   * - setup, shift, slow / typ / fast
     - +5.776 / +6.885 / +7.497 ns
     - +5.917 / +6.967 / +7.543 ns
   * - hold, slow / typ / fast
     - +0.193 / +0.119 / +0.071 ns
     - +0.200 / +0.122 / +0.064 ns
   * - power on the workload
     - 46.85 mW
     - 46.85 mW
   * - static IR drop, VDD and VSS
     - 0.038%, 0.049%
     - 0.040%, 0.049%
   * - wire length
     - 1,910,170 um
     - 1,924,515 um

The top's figures come from the fourth build's run of the checks that record them (``signoff run
signoff/rof_top.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
all 8 PASS), against release 1.0's release run.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0
     - 1.1, build 4
   * - placed cells, cell area
     - 26,549, 482,567 um2
     - 28,057, 502,233 um2
   * - utilization (sign-off's)
     - 88.74%
     - 88.98%
   * - setup, func, slow / typ / fast
     - +0.618 / +2.944 / +3.292 ns
     - +0.057 / +2.773 / +3.174 ns
   * - setup, shift, slow / typ / fast
     - +4.629 / +6.269 / +7.196 ns
     - +5.228 / +6.601 / +7.352 ns
   * - hold, slow / typ / fast
     - +0.284 / +0.152 / +0.070 ns
     - +0.244 / +0.140 / +0.069 ns
   * - power on the workload
     - 231.9 mW
     - 234.5 mW
   * - wire length
     - 1,814,425 um
     - 1,890,363 um

The top's worst setup path at slow fell from +0.618 to +0.057 ns, from
``u_clock_reset/part_ready_sample[3]`` to ``u_event_builder/credit[1]``. Its largest stage is
``u_event_builder/_08812_``, a ``sg13g2_nor2_1`` that drives 168 fF with 2.12 ns of slew (1.69 ns
of delay), followed by a ``sg13g2_inv_1`` at 1.22 ns, both left at their size by repair. Why the
net is this long in this build was not traced before this record was written. The top's IR drop and its other checks come from its release and
full runs, which had not ended.

Metal-only ECO trial
--------------------

The stage was tried on the partition's ECO variant of attempt 2, in a copy of the repository
whose build folder held that variant's files (its ``6_final.def`` equals the release clone's byte
for byte). The change file ``eco/rof_partition_inverter_pair.change`` puts a pair of spare
inverters between threshold bit 38 and one comparator input of the zero suppression, which leaves
the function as it is.

.. code-block:: text

   make partition-spare-eco SPARE_ECO_CHANGE=eco/rof_partition_inverter_pair.change
   signoff run signoff/rof_partition_spare_eco.toml --only frozen,equiv,slack -j 4

.. code-block:: text

   Spare ECO: 462 spares in 42 islands, reach 200 um
   Spare ECO: line 7 (connect near u_zero_suppress/_10291_ inv_0 A thresholds\[38\]), u_zero_suppress/_10291_ inv_0 is spare_i27_inv_0, 103.4 um away
   Spare ECO: 6 pins rewired, 2 nets added, 2 spares used
   Spare ECO: 4 nets rerouted: thresholds\[38\], spare_i27_tie_0, inverter_pair_middle, inverter_pair_output
   Spare ECO: wires of 73 other nets moved: ...
   Spare ECO: 0 router violations, 0 antenna nets, every net routed: yes
   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        39 of 39 items passed

.. list-table:: Trial change on the partition (signoff run of the variant)
   :header-rows: 1

   * - Figure
     - Released (ECO variant)
     - After the change
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (base layers, pins and outline unchanged)
   * - nets rerouted (frozen check)
     - 
     - 83
   * - setup, func, slow / typ / fast
     - +0.394 / +2.930 / +3.336 ns
     - +0.394 / +2.929 / +3.335 ns
   * - hold, func, slow / typ / fast
     - +0.200 / +0.122 / +0.064 ns
     - +0.200 / +0.122 / +0.064 ns
   * - equivalence with the synthesized netlist
     - 
     - 4056 registers, 84 outputs and 1248 SRAM inputs proved, with ``scan_en`` and ``test_mode`` at 0

The detailed router moved the wires of 73 other nets, most of them clock nets of the partition's
taps, as the sign-off command's notes warn. The frozen check counts 83 rerouted nets against the
stage's 77, since the stage notes a move only when a wire's length or shape count changes. The
clock reports were not rerun on the variant.

The failing case is ``make spare-eco-selftest``, which runs the stage at both levels on a change
file that asks for island ``i999`` and on one with an unparsed line, and passes only when the stage
stops with its own message before any routing (it runs in the layout checks of ``make signoff``; its fanout case was seen to fail as it must on the fourth build's partition, in a copy of the repository).

Stop and restart, seeds 1 to 10
-------------------------------

``make netlist-stop-restart`` now runs seeds 1 to 10 on both levels' final netlists. It had not
run on release 1.1's layouts when this record was written (it comes late in the layout checks of
``make signoff``), so the integration notes keep route_04's figures for seeds 1 to 10 on RTL and
release 1.0's seed 2 on the netlists.

What failed or went unchecked
-----------------------------

* Release 1.1 is not declared. No ``make signoff`` of its sources has ended in one go, and the
  top's spares (2.09%) fail ``make check-spares``.
* The fourth build's top full run, release runs and own checks had not ended when this record was
  written; the status above says what had.
* The spares doubled the partition's detailed routing time (50 to 98 minutes).
* ``make spare-eco-selftest``'s fanout case names ``core_reset_n``, which drives eight loads on
  this build. A build in which that net drives fewer would fail the self-test until the case names
  another net.
* The trial change used two inverters, so no sequential spare change has been made, and the
  stage's jumper-only antenna repair found nothing to repair.
* The clock reports and ``make clock-tree-flat`` were not run on the ECO variant, whose router
  moved the wires of 73 other nets, clock nets of the partition's taps among them.
