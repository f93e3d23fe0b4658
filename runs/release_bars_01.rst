Release bars on the route_04 layouts
====================================

Both levels were run under the release bars as they stood after route_04, before any change for
them, so that every release failure is known by class first. The layouts are those signed off in
route_04 (sources of 3e2cfb8: partition route 6 with its ECO variant, top route 4). The locked
limits had just been copied from the lock (commit 8031cee), which adds the outline fixed at RTL freeze
as a goal on ``die_area_um2`` at both levels.

.. code-block:: text

   signoff run signoff/rof_partition.toml --release -j 4 --out build/signoff/rel0_rof_partition
   signoff run signoff/rof_top.toml --release -j 5 --out build/signoff/rel0_rof_top

Both ran side by side, in about 12 minutes for the partition and 19 for the top. At a release of
over 10,000 cells the signoff command leaves out the kit's extra DRC rules (its note), so the top's
DRC took 978 s against 6,375 s in top sign-off run 4.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
     - Goals (die area)
   * - rof_partition
     - SIGNOFF FAIL, 29 passed
     - mutants
     - pass, 1,719,740 um2 against 1,719,741
   * - rof_top
     - SIGNOFF PASS, 31 passed
     - none
     - pass, 8,652,800 um2 against 8,652,800

Every other check passed at both levels with the figures of route_04, and the record check passed
against runs/signoff.csv.

Failures by class
-----------------

Function, mutants (partition). At a release the extra bench does not count, so only the top's bench
(instance ``dut.u_part0``) judged the partition's mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 718 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The eight survivors of the main draw lie where the top's traffic never goes: the refill rule
(``u_capture.first_count``, ``first_written``, ``u_read_sequencer.first_count_held``), the pending
command slot (``pending_valid``, ``hold_command``, ``take_command``) and the parity check
(``row_parity_error``, ``check_written``). No port can make a parity error, since the bench cannot
write a stored row. The control draw's three survivors are ``rows_written``, ``engine_free`` and the
tag check (``tag_error_row``).

The top's own mutants passed (28 of 30, and 17 of 20 in control logic).

Cause and fix
-------------

The partition's bench must count at a release, so its own testbench
(``tb/rof_partition_tb.sv``), which drives the partition's ports directly, becomes the bench of
``designs/rof_partition.json``, with a sustained workload run for its power and a parity run that
corrupts a stored row. The result is recorded with the release build (runs/release_1_0.rst).
