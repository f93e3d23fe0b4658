Release 1.1 build: spare cells at both levels
=============================================

Release 1.1 adds islands of spare cells to both levels (the specification's section on spare
cells), a metal-only ECO stage that uses them, and four repairs of the top's RTL made after the
freeze (attempt 6 below). The release build is ``make signoff`` in a fresh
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

What the fourth build's two top failures came from
--------------------------------------------------

The clock slew was traced on the fourth build's databases after this record's first version. The
spares did not cause it. The top's global placement had put ``u_event_builder/frag_data_sample[96]``
and ``[105]`` at about (2070, 1384) um (release 1.0's at (1839, 1796) um), and the tree builder hung
both on the level-6 net ``clknet_6_10_0_clktap_core_clk_net_regs``, whose ``sg13g2_buf_16`` stood at
(1309, 1788) um, 1.1 mm away; that is in ``4_1_cts.odb``, before any spare exists. Release 1.0's
tree had done the same to one flop, 341 um from its level-6 buffer, which passed. Commit 0efb3e7
adds ``rof_rehang_far_sinks`` to the top's clock stage (flow/rof_top/clock.tcl): each register clock
pin on an inner net of a tree more than 250 um from the net's driver moves to the nearest leaf of
the same tree whose driver is within 200 um and which drives fewer than eight pins. On the fifth
build it moved those two pins to ``clknet_leaf_328`` and ``clknet_leaf_324``, whose buffers stand 88
and 110 um away.

For the spares' share, the same commit gives the top an island of its own without the OAI21 (the
plan asks for an AOI21 or an OAI21), 158 um2 against 167, and a cover of 190 um in place of 185,
which leaves 10 um of the 200 um reach. The partition's island and cover are unchanged, and its
routing-preparation log on the fourth build's clock-tree database repeated that build's line for
line, so the partition's layout stays the one already signed off.

Before the release build, the top was rebuilt from its clock-tree stage in a copy of the
repository at 0efb3e7 whose build folder held the fourth build's partition (its stage stamps set by
hand to the new content, so that nothing else ran). That trial gave the figures below for the top;
its full sign-off run passed every check that it reached (clocks 28 of 28, slack, electrical,
constrained, and the rest up to mutants) except ``lvs``, which stopped on the partition macro
because the copy held no sign-off run of the partition, and was stopped during ``drc`` to leave the
cores to the release build. The own checks ``scan-shift``, ``reset-x``, ``handoff-check`` and its
self-test, ``check-layout``, ``check-tm2``, ``check-floorplan-top``,
``check-scan-balance-selftest``, ``check-spares`` and its self-test, ``netlist-stop-restart``
(seeds 1 to 10), ``spare-eco-selftest`` and ``antenna-strict`` all passed on it. The release build's
top ``6_final.def`` is byte for byte the trial's.

Attempt 5: fresh clone of 0efb3e7, one go
-----------------------------------------

A fresh clone of 0efb3e7, with ``build/`` linked to an empty folder and no lock beside it, started
``SIGNOFF_CORES=6 make signoff`` at 20:59 UTC. The partition's base and ECO gave the fourth build's
databases again: ``6_final.def`` and ``6_final.v`` of the base, and the ECO variant's
``6_final.def``, equal byte for byte to the fourth build's, and its full run's 14 recorded figures
equal too. The step lines:

.. code-block:: text

   signoff: build-partition passed in 11838 s
     partition-full | signoff: signoff-partition-full passed in 1523 s
     partition-full | SIGNOFF PASS rof_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: build-top passed in 2376 s
   signoff: signoff-top-record passed in 413 s
   signoff: signoff-top-release passed in 1885 s
   SIGNOFF PASS rof_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: reset-gating-report passed in 150 s
   layout-checks | signoff: partition-clock passed in 26 s
   layout-checks | signoff: antenna-strict passed in 2214 s
   signoff-partition-release: SIGNOFF PASS rof_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff: flat-timing passed in 299 s
   signoff: clock-tree-flat passed in 179 s

``flat-timing`` across both levels gave setup +0.394 ns and hold +0.156 ns (func, slow), hold
+0.057 ns (fast), and ``clock-tree-flat`` found the worst clock-pin slew of core_clk at 0.132 ns
(slow) and 0.082 ns (typical), at ``u_event_builder/frag_data_sample[235]``; 223 spare flops were
left out of its sinks, their clock pins tied low.

At 02:00 UTC, when this part of the record was written and the session's six hours were near, the
top's full run had passed 26 checks and failed none (``drc`` with the kit's extra rules and
``goals`` still to come). By 02:08 the layout checks had passed ``scan-shift`` (1334 s),
``reset-x`` (159 s), ``handoff-check`` (225 s) and its self-test, ``check-layout``, ``check-tm2`` and
``check-floorplan-top`` (183 s), and were in ``check-scan-balance-selftest``, with
``spare-eco-selftest``, ``check-spares`` and its self-test and ``netlist-stop-restart`` after it. The session's stop ends the run, so ``make signoff`` of 0efb3e7
did not end, and release 1.1 is not declared. Every one of those layout checks passed in the top
trial on the same layouts (above), but that does not stand in for the release build's own run.

The partition took 197 minutes where the first attempt took 145 to the same point: the top trial,
its checks and a CI run shared the machine for most of it (load 7 to 10 on 15 cores), and detailed
routing again spent about an hour on its last violations. Those stand at one spot, a channel mouth
of ``u_derandomizer`` at about (668 to 676, 918 to 922) um (shorts on Metal2 between
``channel_mouth_*`` buffer nets, their neighbours and VSS, in the first attempt's reports), whose
nearest island (i22) is 144 um away.

Attempt 6: the top's RTL repairs, 836098a
-----------------------------------------

Four top bench runs written from the specification and the interface page failed on the frozen RTL
(a7ca551, whose RTL is 57d6df7's), and the top's RTL was changed for each:

.. list-table::
   :header-rows: 1

   * - Run
     - On the frozen RTL
     - After the change
   * - ``resets``
     - ``ERROR: hreadyout is not high 1 ns after hresetn falls`` and ``ERROR: AHB slave is not idle
       while hresetn is asserted`` at every mid-run ``hresetn``
     - pass
   * - ``drain_restart``
     - 28 errors: ``PART_STATUS showed partition 2 ready in 10 of 10 polls while its drain could not
       end``, ``10 of 10 threshold writes to partition 2 ended OKAY``, thresholds read back 0
     - pass, 0 of 10 polls ready, 0 of 10 writes OKAY
   * - ``rejoin_after_run``
     - 10 errors: ``5 records named partition 1 after its restart and before its RUN bit was set``
     - pass
   * - ``power_on_late_link``
     - 13 of 24 random start states: ``Assertion failed in rof_tb.dut.u_event_builder.fifo_overrun``;
       with assertions not stopping the run, seed 1 gave lost 12 of 23 and flags 04
     - 24 of 24 pass (lost 15 of 15, flags 07 at seed 1)

The top bench also checks ``daq_valid`` again from the first link_clk edge of every link reset but
the power-on one. That check failed on a copy of the RTL whose ``daq_valid`` falls one link_clk
cycle late (``resets``, ``r8_r10_loss`` and ``stop_restart``) and passes on the design. All fifteen
runs pass at RTL (``scripts/run_bench.sh``, 24.2 s with the 24 start states), as do
``signoff run --only design,bench,mutants,coverage`` of the top and CI at 52be850 (13 steps, about
13 minutes).

The partition's inputs did not change, so its build, started at the session's beginning from an
empty ``build/`` with ``make partition-eco partition-abstract`` (the first step of ``make signoff``),
took 142 minutes, 76 of them in its first detailed routing call (4560 s) and 33 in the ECO session (1955 s). Its ECO
summary and every recorded figure of its full run equal the fifth build's. ``make signoff`` then
started at 10:01 UTC on 836098a in the working clone (lock beside it):

.. code-block:: text

   signoff: build-partition passed in 1 s
   signoff: build-top passed in 2277 s
     partition-full | SIGNOFF PASS rof_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff-top-record passed in 329 s
   signoff: signoff-top-release passed in 1790 s
   SIGNOFF PASS rof_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: reset-gating-report passed in 171 s
   signoff: flat-timing passed in 352 s
   signoff: clock-tree-flat FAILED in 205 s
   Clock tree slow: FAIL, core_clk skew across the block 0.875 ns, over 0.8 ns
     core_clk  block  17040  18  2.365  3.240  2.793  0.875
     u_output_fifo/sram[1].u_sram/u_macro/A_CLK, u_event_builder/frag_data_sample[205]$_DFF_P_/CLK
   signoff-partition-release: SIGNOFF PASS rof_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   layout-checks | signoff: antenna-strict passed in 1753 s

The tree builder had hung both output FIFO SRAM clock pins near the core_clk root (1.41 ns, against
3.44 ns for the latest sink in the clock stage's estimate), and the balancing step, one
``sg13g2_buf_4`` of about 0.13 ns in front of them per pass, stopped after its 10 passes at 2.57 ns.
The top's full run had passed 27 checks and failed none when the run was stopped to rebuild the
top. 4184a68 allows 24 passes in the top's clock stage only (flow/rof_top/clock.tcl).

Attempt 7: 4184a68, the release build
-------------------------------------

``make signoff`` started again at 11:28 UTC on 4184a68 in the same folder. The content stamps kept
the partition and the top's synthesis, floorplan and placement, and rebuilt the top from its clock
stage. The balancing step now ended after 15 passes, with the core_clk sinks from 3.135 to
3.435 ns in the clock stage's estimate. The step lines:

.. code-block:: text

   signoff: build-partition passed in 1 s
   signoff: build-top passed in 2101 s
     partition-full | SIGNOFF PASS rof_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff-top-record passed in 339 s
   signoff: signoff-top-release passed in 1714 s
   SIGNOFF PASS rof_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: reset-gating-report passed in 160 s
   signoff: flat-timing passed in 351 s
   signoff: clock-tree-flat passed in 195 s
     partition-release | SIGNOFF PASS rof_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
     layout-checks | signoff: partition-clock passed in 25 s
     layout-checks | signoff: antenna-strict passed in 1726 s
     layout-checks | signoff: scan-shift passed in 1502 s
     layout-checks | signoff: reset-x passed in 138 s
     layout-checks | signoff: handoff-check passed in 190 s
     layout-checks | signoff: handoff-check-selftest passed in 18 s
     layout-checks | signoff: check-layout passed in 10 s
     layout-checks | signoff: check-tm2 passed in 5 s
     layout-checks | signoff: check-floorplan-top passed in 144 s
     layout-checks | signoff: check-scan-balance-selftest passed in 295 s
     layout-checks | signoff: spare-eco-selftest passed in 10 s
     layout-checks | signoff: check-spares passed in 10 s
     layout-checks | signoff: check-spares-selftest passed in 31 s

Beside the run, ``make check-spares``, ``check-spares-selftest``, ``spare-eco-selftest`` and
``netlist-stop-restart`` were also run on the same layouts with folders of their own
(``SPARES_WORK``, ``SPARES_SELFTEST``, ``SPARE_ECO_SELFTEST``, ``STOPSIM``), so that their results
were known sooner. All passed: 56 islands in the top, 728 cells, 8,839.8 um2 (1.78%), farthest
logic cell 194.7 um, the partition as before, and stop and restart at seeds 1 to 10 in 33,782 to
36,795 core cycles with 0 bad records (1093 s; table in the integration notes). At 13:15 UTC, when
this record was written, the run's own ``netlist-stop-restart`` had passed too (``10 runs, 0 failed,
1100 s``; the layout-checks branch ended with 14 passed, 0 failed), and the top's full run had passed
27 checks and failed none, with the kit's extra DRC decks ``extra0`` and ``extra4`` still
running (started 12:17). The session's stop ends the run, so this ``make signoff`` did not end, and
the top's full verdict is not known.

.. list-table:: The top against release 1.0 and the fifth build (sign-off's figures, slow corner unless named)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 build 5
     - 1.1 build 7
   * - placed cells
     - 26,549
     - 27,892
     - 28,493
   * - cell area (um2)
     - 482,567
     - 500,301
     - 510,289
   * - setup, func slow / typ / fast (ns)
     - +0.618 / +2.944 / +3.292
     - +0.804 / +2.641 / +3.073
     - +0.706 / +2.658 / +3.096
   * - hold, fast / typ / slow (ns)
     - +0.070 / +0.152 / +0.284
     - +0.057 / +0.099 / +0.156
     - +0.069 / +0.141 / +0.185
   * - power on the workload (mW)
     - 231.9
     - 234.4
     - 236.8
   * - flat timing, setup slow / hold fast (ns)
     - +0.417 / +0.092
     - +0.394 / +0.057
     - +0.394 / +0.064
   * - core_clk skew across the block (ns)
     - 0.666
     - not recorded
     - 0.628

The worst setup path moved to ``u_clock_reset/part_ready_sample[3]`` to ``u_event_builder/rd_seq[2]``
(+0.706 ns), the path on which the partitions' readiness enters the event builder's issue
logic. The hold figure is a scan path inside ``u_event_builder``.

Attempt 8: 957d8cc, the release build
-------------------------------------

957d8cc adds one check to the top bench and changes nothing else that a layout reads: every OKAY
answer to a ``PART_STATUS`` read must show no partition ready while it drains or is stopped, and
bits 31:16 must be 0 (interface page, ``PART_STATUS``). With it the run ``ahb`` catches the
sequencer mutant that reads ``PART_ABANDON`` as ``PART_RUN`` for partition 2, which survived
attempt 7's mutant check. On a copy of the RTL with that mutant, ``ahb`` failed with 8 such answers
in its drain sweep; the design passes every entry of ``scripts/run_bench.sh``.

``make signoff`` started at 14:43 UTC on 957d8cc in the same folder as attempt 7, whose run had
been stopped for this change while its top full run was in the extra DRC decks. The content stamps
kept both layouts, so only the hand-off views, every sign-off run and the own checks ran again.
The step lines:

.. code-block:: text

   signoff: build-partition passed in 0 s
   signoff: build-top passed in 402 s
     partition-full | SIGNOFF PASS rof_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff-top-record passed in 231 s
   signoff: signoff-top-release passed in 1233 s
   SIGNOFF PASS rof_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: reset-gating-report passed in 115 s
   signoff: flat-timing passed in 208 s
   signoff: clock-tree-flat passed in 122 s
     layout-checks | signoff: antenna-strict passed in 1177 s
     layout-checks | signoff: scan-shift passed in 1046 s
     layout-checks | signoff: netlist-stop-restart passed in 769 s
     layout-checks | signoff: 14 passed, 0 failed
     partition-release | SIGNOFF PASS rof_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
     top-full | signoff: signoff-top-full passed in 5131 s
     top-full | SIGNOFF PASS rof_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 11 passed, 0 failed

The record run wrote the same figures to runs/signoff.csv, and every figure of attempt 7 above
repeats: flat timing setup +0.394 ns and hold +0.064 ns, core_clk skew across the block 0.628 ns,
stop and restart at seeds 1 to 10 in 33,782 to 36,795 core cycles with 0 bad records. The top's
mutant check caught 28 of 30 and 16 of 20, at the release and in the full run, where attempt 7's
release run caught 27 of 30.

The top's full run passed all 31 checks in 5131 s. Its DRC, with the kit's extra rules, ended
5125 s into the run without a marker (the partitions and the kit's SRAMs are black boxes there, and
density is not checked, as its notes say), and its record check passed (16 of 16 figures against the
record). ``make signoff`` ended at 16:27 UTC with 11 steps passed and none failed, so release 1.1 is
signed off in full and under ``--release`` at both levels, with every own check passed.

Spare cells
-----------

``make check-spares`` (scripts/check_spares.tcl) on the fifth build's final layouts: the
partition's ECO variant, whose spares are those of its base, and the top. The island lines are in
runs/release_1_1_spares.txt. The fourth build's top is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Top, fourth build
   * - islands, spare cells
     - 42, 588 (14 to an island, 3 of them tie cells)
     - 55, 715 (13 to an island, 3 of them tie cells)
     - 61, 854
   * - spare area, share of the standard cells
     - 7,010.8 um2, 1.31%
     - 8,681.9 um2, 1.79%
     - 10,182.4 um2, 2.09% (over the plan's 2%)
   * - standard cells without spares
     - 535,616.3 um2
     - 486,154.0 um2
     - 486,596.7 um2
   * - farthest logic cell from an island
     - 193.2 um (a tie cell beside SRAM bank 2)
     - 192.3 um (``u_event_builder/ledger_lost[4][9]``)
     - 186.5 um
   * - core utilization with and without spares
     - 69.08%, 68.66%
     - 88.95%, 88.85% (partitions counted as macros)
     - 88.98%, 88.86%

The top's cover took 57, 55 and 58 islands in its three orders at 190 um, where the fourth build's
took 61 at 185 um: the two strips of 4140 um, above and below the partitions, hold most of them,
since every row of 200 um or more counts.

Against release 1.0
-------------------

The partition's full sign-off run of the fifth build (``signoff run signoff/rof_partition.toml
--record -j 6``, 28 checks, the kit's extra DRC rules included) against release 1.0's. Its figures
equal the fourth build's. Slack is the worst over both modes unless said.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0
     - 1.1, build 5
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

The top's figures come from the fifth build's run of the checks that record them (``signoff run
signoff/rof_top.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
all 8 PASS), against release 1.0's release run, with the fourth build's beside them.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0
     - 1.1, build 4
     - 1.1, build 5
   * - placed cells, cell area
     - 26,549, 482,567 um2
     - 28,057, 502,233 um2
     - 27,892, 500,301 um2
   * - utilization (sign-off's)
     - 88.74%
     - 88.98%
     - 88.95%
   * - setup, func, slow / typ / fast
     - +0.618 / +2.944 / +3.292 ns
     - +0.057 / +2.773 / +3.174 ns
     - +0.804 / +2.641 / +3.073 ns
   * - setup, shift, slow / typ / fast
     - +4.629 / +6.269 / +7.196 ns
     - +5.228 / +6.601 / +7.352 ns
     - +5.274 / +6.630 / +7.343 ns
   * - hold, slow / typ / fast
     - +0.284 / +0.152 / +0.070 ns
     - +0.244 / +0.140 / +0.069 ns
     - +0.156 / +0.099 / +0.057 ns
   * - power on the workload
     - 231.9 mW
     - 234.5 mW
     - 234.4 mW
   * - wire length
     - 1,814,425 um
     - 1,890,363 um
     - 1,887,350 um
   * - static IR drop, VDD and VSS
     - 0.045%, 0.059%
     - not reached
     - 0.049%, 0.044% (the top's release run)

In the fourth build the top's worst setup path at slow, from ``u_clock_reset/part_ready_sample[3]``
to ``u_event_builder/credit[1]``, had a ``sg13g2_nor2_1`` (``_08812_``) driving 168 fF with 2.12 ns
of slew; it was not traced. In the fifth build the worst path at slow ends at
``u_event_builder/command_seq[9]`` from the same start, at +0.804 ns. The worst hold at every corner
is the scan path from ``u_event_builder/frag_data_sample[109]`` to ``frag_data_sample[120]``'s
``SCD`` pin, at +0.057 ns fast, against release 1.0's +0.070.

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

``make netlist-stop-restart`` runs seeds 1 to 10 on both levels' final netlists. In the top trial
(a copy of the repository at 0efb3e7 whose final layouts are the fifth build's byte for byte) all
ten passed in 1401 s, with 33,483 to 36,369 core cycles for the 80 stops, the same range as
route_04's runs on RTL, and no bad record; the integration notes give each seed's figures. The
fifth build's own run of the check comes late in its layout checks.

What failed or went unchecked
-----------------------------

* The fifth to seventh builds' ``make signoff`` runs were ended by a session's stop or for a
  change before the top's full run ended. The eighth ended, and its layouts are the seventh
  build's.
* The partition's detailed routing with the spares takes about twice release 1.0's time, most of it
  on a handful of violations at the east end of the channel between SRAM banks 2 and 3. Traced on
  the routed database without a routing run: a VSS strap's via stacks, Metal3 used to 16 or 17 of
  17 tracks, and rows 96% full once the channel-mouth buffers are legalized there (README, open
  items). No change was tried.
* ``make spare-eco-selftest``'s fanout case names ``core_reset_n``, which drives eight loads on
  this build. A build in which that net drives fewer would fail the self-test until the case names
  another net.
* The spare ECO trial ran on the fourth build's partition; the fifth build's partition is the same
  layout byte for byte, and the trial was not repeated on it.
