Function sign-off of both levels
================================

``signoff run --only lock,design,bench`` passes at both levels: the seven runs of the top-level testbench, with the
partition tested where it stands as ``dut.u_partition_0``. Coverage and mutants were run on the same bench with
``--only coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``ldpc_top``
     - 7 of 7 runs, about 32 s
     - 100% of 988
     - 100% of 382
     - 30 of 30 (bar 26)
     - 15 of 20 (bar 14)
   * - ``ldpc_partition``
     - 7 of 7 runs, about 37 s
     - 100% of 464
     - 100% of 156
     - 26 of 30 (bar 26)
     - 16 of 20 (bar 14)

The workload run prints ``FIGURE block_cycles 42998``, against 42,997 from the model's schedule. The mutant figures
are those of a rehearsal of ``.ci/run`` on a clean clone of the final RTL, which took 29 minutes with its three long
parts side by side (the top's mutants alone 27 minutes). Coverage is from the bench's own runs before the last top
RTL change.

Survivors of the earlier draw, each listed as a weakness of the bench: at the top, three column-flag faults confined to one partition
instance (the ``flag`` block fails only in partition 1, and a block for each partition would add about 90,000 bench
cycles), a flag reset value, a power-saving enable and an unused RAM read that change no output; in the partition,
an unused RAM read, ``first_pass`` (the top already sends a zero extrinsic), a rotator bit, a slot field and reset
values. The bench runs take 32 to 37 s of the 40 s allowed, depending on machine load.

Assertions in the RTL run in every bench run, since Verilator enables them by default. Two were seen to fail on a
bad input: the write-buffer overflow assertion in ``bank_crossbar`` fired with a depth of 2, and the one-fetch
assertion in ``partition_control`` fired in ``+test=rounds1`` with ``COLUMN_GROUP_SPACING`` cut from 394 to 393 in a
scratch copy::

   %Error: partition_control.sv:322: Assertion failed in ldpc_top_tb.dut.u_partition_0.u_control: 'assert' failed.

Gate-level simulation was not run, because there is no final netlist yet.
