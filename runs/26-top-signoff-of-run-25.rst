Sign-off of run 25's top layout, flat timing and the project's checks
======================================================================

Run 25 left the top routed and filled, with a GDS, on the RTL of run 23. This run signs it off in every mode and
corner and runs the project's checks on it. The checks ran from a worktree at commit b6fe663 (the commit that run
25's layout came from), on copies of run 25's ``final.odb``, ``final.gds``, ``final.v`` and ``grt.odb`` and with the
partition's run 23 build and sign-off outputs. The synthesised netlist that sign-off compares against had been
overwritten by run 27's synthesis by then, so it was made again at b6fe663 (``make -f flow/flow.mk top-synth``,
17.6 s); sign-off's ``equiv`` check then proved the final netlist equal to it, and its ``rtl`` check matched the final
netlist to the RTL (12 of 45,857 compare points by 20,000 random cycles, the rest by proof).

Sign-off
--------

The full run (``signoff run signoff/ldpc_top.toml --record``) was started twice and stopped both times by the
kernel's out-of-memory killer, which took the sign-off command's own process: at 18.3 GB beside the flow's
placement and a function sign-off (``-j 6``), and at 38.1 GB in its DRC step (``-j 4``) beside the flow's global
route and ``make check-flat``. The first attempt had also read the RTL of run 27 for its bench and coverage, since
that change was made in the working tree while it ran; it is not counted. From the second attempt these checks
finished on the b6fe663 files: lock, size, design, structure, equiv, placement, bench (16 of 16), rtl and coverage
pass, and gatesim fails (below). The rest ran as ``signoff run ... -j 3 --only`` with its own output folder, leaving
out DRC, which the sign-off command's closing notes advise leaving out at a top until the rest passes, so no run
of this layout is a whole sign-off run and none was recorded in ``runs/signoff.csv``.

Check by check (the second attempt's function and logic checks, then the ``--only`` run)::

   PASS  lock, size, design, structure, equiv, placement, bench (16 of 16), rtl, coverage
   FAIL  gatesim      23 of 24: final netlist, +test=registers, random start 2
   PASS  grid, mutants, crossings, lvs, macros, parasitics, corners, power, exceptions, constrained, sdc
   OPEN  slack        40 of 42: func SS and func TT setup
   OPEN  electrical   6 of 13: slew in both modes at every corner, port buffers
   OPEN  clocks       11 of 16: port register skew at every corner, clock pin slew at TT
   OPEN  ir           0 of 2: VDD 5.57%, VSS 4.96% against 1.4%
   PASS  routing (10,598 s), levels
   ERROR goals        bench_block_cycles not measured in the --only run, whose checks left out the bench
   N/A   faults       none listed
   not run: drc (left out), antenna (the kit has no rules), frozen and rebuilt (nothing listed)

Timing, per mode and corner (sign-off's ``sta.tsv``)::

   func  SS  setup -256.5 ps, 1,684 of 32,169 endpoints, TNS -123,140.7 ps   hold +7.7 ps
   func  TT  setup  -27.5 ps, 9 endpoints, TNS -137.8 ps                     hold +18.0 ps
   func  FF  setup  +81.5 ps                                                  hold +4.6 ps
   shift SS  setup  +99.1 ps                                                  hold +7.7 ps
   shift TT  setup +219.7 ps                                                  hold +18.0 ps
   shift FF  setup +274.1 ps                                                  hold +4.6 ps

The worst setup path at SS runs from ``u_partition_0/result_row[0]`` to the crossbar's
``gen_buffer[0].entry_data[366]`` and passes 14 of repair's ``rebuffer`` cells (about 17 ps each). Four of the five
paths in the report end through ``place44903``, a ``BUFx6f`` that takes 300.0 ps with 3.0 fF of load behind a net of
54.4 fF from ``place44904``; its input slew was not read. At TT the worst is the soft-input
decode into ``u_round_sequencer.sent_busy`` that run 27 replaces by a register. Hold is met in every mode and
corner. Shift mode, whose constraints now hold the scan flops' ``SE`` pins and leave the clock gates passing the
clock, times every register (``constrained`` passes) and meets setup and hold at every corner: the top's
``shift_gated`` item is closed. Run 22's hold miss at ``scan_in[18]`` is gone.

Slew is over 320 ps at 244 pins at SS (89 at TT, 79 at FF), worst 894.5 ps at ``core_reset_n_reg/SETN`` and
889.3 ps at ``u_core_reset.first_stage_reg/SETN``, the raw reset's net to the synchronizer's asynchronous set
pins; nine ``ahb_hrdata`` ports meet logic with no buffer between. Port register skew is 103.5 ps at SS against
55.6 ps (20 of 545 port registers, worst ``u_bank_crossbar.gen_buffer[1].older[1][0]``), and 31 clock pins are
over 60 ps of slew at TT (worst 221.9 ps at ``gen_group_word[0].word[7]``). The static drop is that of run 22.

gatesim: a power-on write
~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=registers`` fails on the final netlist from random start 2 only (starts 1 and 3, all ones, and the
synthesised netlist pass; starts 4 to 7 of the same binary, run by hand, pass): ``LLR_TABLE`` reads 0 after
power-on against its reset value 0x97E2. The same netlist was built again with a probe bound into the bench that
prints the 16 ``LLR_TABLE`` registers at each ``fabric_clk`` edge. They hold 0x97E2 through the reset and become 0
at fabric edge 8, the first edge after the synchronized reset is released, with no transfer on the bus. The AHB
slave's address-phase registers (``data_phase``, ``write_phase``, ``address``) have no reset, by design, so that a
transfer whose data phase meets a fabric reset completes after it (Sangro-LDPC specification, Resets). From a
power-on state that reads as a pending write to ``LLR_TABLE``, that rule completes a write that no master made,
with the idle bus's ``HWDATA``. This is a design fault of the RTL, not of the layout. It is not mended here: the
rule for a data phase held through a reset needs a power-on case, which is an interface decision.

Flat timing
-----------

``make check-flat`` (``-k``, two threads a run, 450 to 476 s each) read both levels' sign-off netlists and
extractions::

   func  SS  setup -273.4 ps (2,047 endpoints, TNS -153,649.6 ps)   hold +7.7 ps
   func  TT  setup  -27.5 ps (15 endpoints, TNS -195.7 ps)           hold +18.0 ps
   func  FF  setup  +81.5 ps                                          hold +2.4 ps
   shift SS  setup -204.0 ps (4 endpoints, TNS -541.0 ps)           hold +7.7 ps
   shift TT  setup +219.7 ps                                          hold +18.0 ps
   shift FF  setup +274.1 ps                                          hold +2.4 ps

The worst ``func`` path runs from ``u_partition_0/result_row[0]_reg`` to the crossbar's
``gen_buffer[0].entry_data[366]``, 16.9 ps worse than sign-off reads it at the top with the partition's view. The
four ``shift`` misses are the partitions' ``u_running_gate`` clock gates, whose test enable comes from ``scan_en``
(an input delay of 4 ns in the 10 ns shift period) through each partition's own enable tree; the report shows
3,980 ps between the ``scan_en`` port and the first buffer it lists, and that step was not read. Sign-off of the
top sees the partition through its Liberty view, which has no check at that pin, so only the flat run shows it.

Own checks
----------

- SLVT share (``make slvt``, top): 2,208 of 79,837 cells (2.77%, 2.85% of cell area), limit 25%: pass.
- ``make check-top``: core utilisation 95.1%, channels between partitions 10.368 um (limit 12 um), every clock
  pin clocked; the partitions' registers, with their 328 ps of insertion, arrive 33.3 ps ahead of the top's mean
  flop arrival (624.0 ps at SS); the SRAM clock pins 71.9 ps ahead.
- Wire capacitance (``checks/wire_cap.tcl`` on run 25's ``grt.odb``): 12,030 of 32,556 nets over 20 um within 10%
  of extraction (37.0%, target 90%), median estimate over extraction 0.943, M6 0.798 with 17.6% within: fail.
- Stage slack correlation and the scan shift through the top's chains did not run: run 27's placement, tree and
  scan stages had already replaced run 25's stage endpoint tables and chain table in the build folder, and the
  chains of a new placement differ in length.
