Reset and restart repairs, shift constraints and hold cells: rebuild
===================================================================

The build folder was gone at the start of this run, so both levels were built again from the committed files at
eight threads. The run carries four repairs, made together so that both levels are laid out and signed off once:

- ``register_file`` takes a restart (a write of 1 to ``STATUS.HALTED``) only while ``ABORT`` is 0 in
  ``IRQ_STATUS``. Before, a restart that software had issued for one abort cleared ``HALTED`` when it completed
  after a later abort had landed, and the core took about 300 beats of a block that software then sent again.
- ``soft_in_ready``, ``hard_out_valid`` and ``irq`` are gated by the synchronized resets as well as the raw reset
  pins. After a reset pulse that holds no clock edge, a beat moved on either port and ``irq`` read 1 at the first
  edge, since the ready and valid flops and the registers still held their old values there.
- The shift SDCs hold the scan flops' ``SE`` pins at 1 instead of the ``scan_en`` port. ``scan_en`` is also the
  clock gates' test enable, and with it constant OpenSTA passed no clock through a gate, so shift mode had timed
  only the registers outside clock gates (794 of 11,730 in the partition, 2,140 of 12,854 in the top, counted on
  this run's floorplan databases).
- Every hold repair (clock tree, global route, ECO) picks from the hold-fix list (RVT ``BUFx2`` to ``BUFx4``),
  with every other buffer marked don't-use for the length of the call.

The testbench runs ``+test=late_abort`` and ``+test=reset_pulse`` fail on the RTL before the change and pass after
it (``doc/verification.rst``).

The first start of the partition's clock tree stopped on the hold repair itself (``too many nested evaluations``):
the new procedure's own call to ``repair_timing -hold`` had been renamed with the others. The fix changed
``flow/common/setup.tcl``, which is in the floorplan's key, so both levels started again from the floorplan.

The partition
-------------

Stage times, with the top's placement and global route beside it: synthesis 106 s, placement 655 s, clock tree
230 s, global route 1,935 s, detailed route 2,170 s, ECO 2,171 s, final 59 s, GDS 18 s. Every timing figure came
out as in runs 19 to 21::

   cts ss: setup WNS 35.2 ps, hold WNS 24.1 ps      cts ff: setup WNS 258.0 ps, hold WNS 0.9 ps
   grt ss: setup WNS 26.5 ps, hold WNS 36.5 ps      grt ff: setup WNS 254.7 ps, hold WNS 12.1 ps
   eco ss: setup WNS 42.3 ps, hold WNS 29.1 ps      eco ff: setup WNS 263.9 ps, hold WNS 9.3 ps

The final database holds 7,512 hold buffers, every one ``BUFx2_ASAP7_75t_R``. With the same figures to the last
digit, the repair had most likely picked that cell before as well; the earlier databases were not there to count.

Sign-off of the partition (``signoff run signoff/ldpc_partition.toml -j 5 --record``)::

   PASS  slack        36 of 36 items passed, 658 s
   PASS  clocks       10 of 10 items passed, 1515 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 2018 s
   figures: bench_block_cycles=42998 synth_cells=73492 die_area_um2=29890 core_area_um2=29225 cell_area_um2=11867
     wire_length_um=7.1762e+05 power_mw=122.51 period_ns=1.111 setup_slack_ns=0.042078 hold_slack_ns=0.009323
     timed_endpoints=49922 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ldpc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +42.1 ps at SS, hold +9.3 ps at FF and IR VDD 0.30% and VSS 0.37%, as in runs 19 to 21. The worst clock
pin slew reads 39.2 ps at TT. ``runs/signoff.csv`` changed in two figures: 8 more timed endpoints (49,922) and 122.51 mW against 122.52.
The mutant draw left partition survivors 9, 102 and 106, as listed in the verification notes.

Shift mode now times the chain links behind the clock gates. The worst shift hold at TT is such a link
(``g_lane[42].u_lane.syndrome[12]_reg/QN`` to ``g_lane[33].u_lane.syndrome[14]_reg/SI``, +19.8 ps), and the worst
shift setup is ``scan_en`` at a gate's test enable (+4,004 ps at SS). The shift hold figures at SS and FF are still
functional input paths, as in functional mode. In a scratch OpenSTA session on the partition's final netlist, with
no parasitics, ``check_setup -verbose`` reported 13,947 unconstrained endpoints under the old shift constraints and
none under the new ones.

Own checks of the partition: SLVT 0.393% of 80,434 cells, scan shift PASS on the four chains (2,932 or 2,933 flops
each). Wire capacitance 6,299 of 10,514 nets within 10% (59.9%, fails,
pending) and stage slack 870, 390 and 423 of the 1,000 worst endpoints outside the placement, clock tree and
global route margins (fails, pending), both as in run 19.

The top
-------

Placement 1,141 s, legalization and repair 49 s, scan 70 s, clock tree 646 s. At placement (ideal clocks,
placement parasitics) the top reads +40.1 ps in ``func`` and +156.5 ps in ``shift`` with no failing endpoint. The
clock tree put in 3,877 and then 18 hold buffers and ended at setup +6.6 ps at SS, hold +28.4 ps at SS and +9.2 ps
at FF (run 21: +5.8, +27.8 and +8.6 ps). The global route read -349.4 ps at SS before its repair (run 21: -211.4
ps) and -12.5 ps after its setup repair, with hold -189.3 ps at SS and -229.2 ps at FF before its hold repair.

The global route's hold repair then put in 4,904 hold buffers for 4,275 endpoints (run 21: 2,347), and the setup
repair that follows started from -203.8 ps with 1,369 failing endpoints::

   grt_hold_view ss: setup WNS -12.5 ps, hold WNS -189.3 ps
   grt_hold_view ff: setup WNS 151.0 ps, hold WNS -229.2 ps
   [INFO RSZ-0046] Found 4275 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4904 hold buffers.
          0* |      86 |       2 |        0 |      0 |     0 |    +0.0% | -203.778 |   -85594.4 |   -83022.7 |   1369 |

The run was recorded at that point. The hold misses before repair are almost three times run 21's at FF (-229.7
against -81.7 ps), so the cause lies before the hold-fix list, which only decides the cells that mend them. Neither
the clock tree's arrivals nor the paths of those misses were read yet.

What was not run
----------------

- The top's detailed route, ECO, fill and GDS, and its sign-off run on this RTL, so the top's shift mode with the
  new constraints, its figures in ``signoff/pending`` and ``runs/signoff.csv``, and the hold-fix list's effect at
  the top are all still open. The top's rows in ``signoff/pending`` keep run 22's figures.
- Flat timing across the hierarchy (``make check-flat``), which needs the top's sign-off outputs.
- The top's own checks (scan shift, SLVT share, wire capacitance, stage slack, top figures).
