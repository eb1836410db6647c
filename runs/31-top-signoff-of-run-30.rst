Sign-off of run 30's top layout and the partition, with the project's checks
============================================================================

Run 30 left the top routed, repaired, filled and streamed on the current RTL (commit aa10624). This run runs sign-off
on both levels, on that layout and the partition's run 23 layout, with the sign-off command at version 1.6d, and runs
the project's checks on them. Everything ran in run 30's build folder from a worktree at aa10624.

Partition
---------

``signoff run signoff/ldpc_partition.toml -j 6 --record`` (1,855 s, beside the top's ECO stage) ended
``SIGNOFF PASS ldpc_partition: 27 passed``, with the figures of run 23: setup +42.1 ps at SS, hold +9.3 ps at FF,
122.5 mW. Its figures were written to ``runs/signoff.csv``, unchanged.

Top
---

The whole run, ``signoff run signoff/ldpc_top.toml -j 6 --record``, was started alone on the machine. After
2 h 20 min, with every check but ``routing`` reported, the kernel's out-of-memory killer stopped the sign-off
command's own process (22.6 GB): our own checks had been started beside it (the top's IR check of this record and
the scan shift, whose Icarus run took 4.4 GB) while its routing check ran tiles of 10 GB. So the run has no verdict
and wrote nothing to ``runs/signoff.csv``. The routing and levels checks then ran on their own
(``--only routing,levels``, own output folder). The checks as the whole run reported them::

   PASS  lock, size, design, equiv, structure, crossings, bench (16 of 16), coverage, rtl, gatesim (24 of 24),
         grid, placement, mutants (survivors 1, 96, 102, 106 as listed), lvs, macros, power, parasitics,
         corners, constrained, exceptions, sdc, drc
   OPEN  electrical   6 of 13: slew in both modes at every corner, port buffers
   OPEN  slack        41 of 42: func SS setup
   OPEN  clocks       11 of 16: port register skew at every corner, clock pin slew at TT
   OPEN  ir           0 of 2: VDD 5.57%, VSS 4.96%
   not reported: routing (killed), levels, goals, faults, record; antenna N/A (the kit has no rules)

The run on its own: ``PASS routing 6 of 6`` (1,822 s) and ``PASS levels``, wire length 2,708,800 um, ending
``SIGNOFF PARTIAL`` as every ``--only`` run does.

Timing, per mode and corner (sign-off's ``sta.tsv``, the worst check at each endpoint)::

   func  SS  setup -141.9 ps, 463 of 32,176 endpoints, TNS -18,825.6 ps   hold +29.5 ps
   func  TT  setup +100.7 ps                                              hold +18.2 ps
   func  FF  setup +165.4 ps                                              hold  +8.5 ps
   shift SS  setup +213.4 ps                                              hold +29.5 ps
   shift TT  setup +323.2 ps                                              hold +18.2 ps
   shift FF  setup +386.0 ps                                              hold  +8.5 ps

Against run 26 (run 25's layout): func SS -256.5 to -141.9 ps and TNS -123.1 to -18.8 ns, func TT -27.5 to
+100.7 ps, hold +4.6 to +8.5 ps at FF. Sign-off's figures equal the flow's own extraction after the ECO to the
0.1 ps. The worst path runs from ``u_partition_0/result_row[0]`` (540.4 ps from the partition's clock pin) into
``u_bank_crossbar.gen_buffer[0].entry_data[689]``: after the partition and its result buffer the data passes
``AND2``, ``XOR2`` and ``NOR2`` gates, then 17 of repair's ``rebuffer`` and ``clone`` cells in a row (about
17 ps each, 290 ps in all), an ``AO21``, and a last buffer of 195 ps that drives the wire to the register. The
capture clock comes through the entry's clock gate 532.5 ps after the edge.

- ``electrical``: slew over 320 ps at 115 pins at SS (16 at TT, 15 at FF; run 26: 244, 89, 79), worst 892.3 ps
  at ``core_reset_n_reg/SETN`` and 876.6 ps at ``u_core_reset.first_stage_reg/SETN``; ten ports meet logic with
  no buffer between (``ahb_hrdata[0]``, ``[1]``, ``[2]``, ``[12]``, ``[14]`` and five more; run 26: nine).
- ``clocks``: port register skew 99.1 ps at SS against 55.6 ps at ``u_hard_output_packer.skid_data[214]_reg``
  (clock 688.0 ps, mean 588.9 ps), 80 of 801 port registers; 81.9 ps at TT and 73.0 ps at FF, one register
  each. The hard-output skid registers now count as port registers, since ``hard_out_ready`` reaches their data
  inputs. Clock pin slew 128.1 ps at TT against 60 ps at 8 of 12,855 pins (worst
  ``gen_buffer[0].entry_data[956]_reg/CLK``; run 26: 221.9 ps at 31).
- ``ir``: VDD 5.57% (39.0 mV) and VSS 4.96% (34.7 mV) against 1.4%, worst at ``u_partition_2`` (429.4,
  201.0 um), as in runs 22 and 26. The reason is read below.
- ``drc`` passed on 644 of the die's 3,220 windows (450,535 markers in the 17 rules that stock blocks break too),
  ``lvs`` passed, traced to the cells' pins with the SRAMs and the partition as black boxes (3,499 s).
- ``rtl``: the final netlist matched the RTL, 12 of 45,860 compare points by 20,000 random cycles (the crossbar's
  ``older`` registers), the rest by proof.

Where the top's IR drop lies
----------------------------

In sign-off's voltage table of this run the four partitions read 31.2 to 39.0 mV, while the worst standard cell
of the top reads far less (run 26's table: 9.7 mV at a clock buffer under ``u_partition_2``'s middle). Each
partition's supply pins are 36 M6 straps of VDD and 36 of VSS across its whole width (0.864 to 156.384 um in the
abstract). The solver joins an instance to each of its pin shapes at one node, the middle of the shape, so a
partition's 122.5 mW enter the top's grid at 36 points on one line down its middle, where in the layout the cells
under each strap draw their current all along it. The top's M7 straps over that line then carry most of the
partition's current.

The project's check ``checks/top_ir.tcl`` solves the top's grid with the same solver twice, on sign-off's power
of each instance, 4 mW for each SRAM as the limits state, 122.5 mW for each partition and the feed points of the
configuration: once with the partitions as placed, and once with each of their straps cut into 5.4 um pins of
their own, so that the same current enters evenly along the straps. It reads::

   power: cells 98.0 mW (SRAMs at 4.0 mW), each of 4 partitions 122.5 mW; feed points VDD 187, VSS 187
   partition supply: each strap in pins of 5.4 um (2030 pins) in the spread model
   VDD lumped  worst 5.14% (36.0 mV) at u_partition_2 (429.4, 201.0)
   VDD spread  worst 1.45% (10.2 mV) at u_partition_2_supply (354.3, 201.0) (at most 1.4%): FAIL
   VSS lumped  worst 4.61% (32.2 mV) at u_partition_2 (429.4, 200.6)
   VSS spread  worst 0.85% (5.9 mV) at u_partition_3_supply (666.7, 206.0) (at most 1.4%): PASS

With the partitions as placed the check comes within 0.43 and 0.35 points of sign-off (its cells draw 98.0 mW
against the 144 mW that sign-off counts with its SRAM power), so it models what sign-off solves. With the current
spread along the straps the drop falls to 1.45% and 0.85%: most of sign-off's figure is the current's entry on
one line, but VDD still misses the top's 1.4% by 0.05 points at the west end of ``u_partition_2``, and that is
with less cell power than sign-off counts. So the IR row stays a miss of the design, not of the tool, and the
top's M7 and M8 straps over the partitions need more metal. The check took 1,212 s and 1,132 s for its two
sessions.

Project checks
--------------

Each ran on run 30's top layout and the partition's run 23 layout, with this run's sign-off outputs where a check
reads them, after the whole sign-off run had stopped (the scan shift and the IR check had started beside it)::

   make slvt                  PASS  partition 0.393% of 80,434 cells, top 3.123% of 78,062 (limit 25%)
   make xprop                 PASS  133,125 samples of 9 top and 64 partition signals, none unknown
   make scan-check-partition  PASS  4 chains, 11,730 scan flops
   make scan-check-top        PASS  20 chains of the top, the partitions as shift registers
   make check-top             PASS  core 95.1%, partition channels 10.368 um, every clock pin reached
   make check-flat            FAIL  func SS setup -159.4 ps (654 endpoints, TNS -28,443.2 ps); hold -3.9 ps at FF
   check-wire-cap (top)       FAIL  11,725 of 31,658 nets over 20 um within 10% (37.0%, target 90%)
   check-stage-slack (top)    FAIL  missing input: sign-off's report.json, which the stopped run did not write
   make check-top-ir          FAIL  VDD 1.45% with the partitions' current spread (0.85% VSS), 5.14% as placed

The partition's wire capacitance and stage slack checks were not run again, since its layout is run 23's. Flat
timing per mode and corner (``build/checks/flat``)::

   func  SS  setup -159.4 ps, 654 endpoints   hold +29.5 ps
   func  TT  setup  +87.0 ps                  hold +18.2 ps
   func  FF  setup +156.7 ps                  hold  -3.9 ps, 2 endpoints, TNS -4.6 ps
   shift SS  setup +213.4 ps                  hold +29.5 ps
   shift TT  setup +323.2 ps                  hold +18.2 ps
   shift FF  setup +386.0 ps                  hold  -3.9 ps, 2 endpoints

Flat setup at SS is 17.5 ps worse than the top's sign-off, which times the partitions by their views. The hold
miss runs from the top's ``prior_soft[124]_reg``, clocked at 327.9 ps, into ``u_partition_0``'s
``u_prior_unpack.soft_q[124]_reg``, clocked at 458.9 ps, through the partition's input buffer and seven of its
hold buffers; the top's sign-off reads this path met through the partition's view. Run 26's flat ``shift`` miss
at the partitions' clock gate test enables (-204.0 ps at SS) is gone: shift setup reads +213.4 ps.

What is open
------------

- The top's sign-off: setup at SS (the result-buffer paths and their buffer chains), slew on the raw core reset,
  the unbuffered ``ahb_hrdata`` ports, port register skew, clock pin slew and the IR drop, each in
  ``signoff/pending`` with this run's figure. No whole top run has reached its verdict on this layout, so none is
  recorded in ``runs/signoff.csv``.
- Flat hold at FF into ``u_partition_0``'s prior input register, and flat setup at SS.
- The ECO stage's setup repair, which made this layout's total slack four times worse, is still in the flow.
- The top's stage slack check on this layout, which needs a sign-off run that ends with its report.
- A whole top sign-off must have the machine to itself to its end: its own process held 22.6 GB and its
  routing tiles 10 GB each when our checks beside it took the rest.
