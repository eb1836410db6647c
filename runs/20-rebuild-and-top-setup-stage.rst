Rebuild, result pin buffers and the top's setup stage
=====================================================

The build folder of run 19 was not there at the start of this run, so both levels were built again from the
committed files, from the technology set-up on, at eight threads (``make partition-handoff``, then the top's
stages). A trial of the top on the partition's early views (``HANDOFF_SOURCE=cts``) ran in a folder of its own
beside the main build, to judge the top's global route before the partition's final views existed.

The partition again
-------------------

The partition's stages took 84 s for synthesis, 551 s for placement, 202 s for the clock tree, 1,294 s for the
global route, 1,770 s for the detailed route and 1,726 s for the ECO. Every figure that run 18 and run 19 wrote
down came out the same: global route setup +26.5 ps at SS, hold +36.5 ps at SS and +12.1 ps at FF; detailed route 0
violations; the ECO's clock session routed ``clknet_1_1__leaf_operand_clk`` again (329.7 ps), put in 89 hold
buffers and ended at hold +9.3 ps FF with the worst clock slew 188.4 ps. ``signoff run`` with ``--record`` (four
jobs) passed again with the figures of run 19::

   figures: bench_block_cycles=42998 synth_cells=73492 die_area_um2=29890 core_area_um2=29225 cell_area_um2=11867
     wire_length_um=7.1762e+05 power_mw=122.52 period_ns=1.111 setup_slack_ns=0.042078 hold_slack_ns=0.009323
     timed_endpoints=49914 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ldpc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

So the flow repeats from an empty folder at a fixed thread count. Our own checks on the new build gave run 19's
figures too: scan shift PASS on the four chains, SLVT 0.393% of 80,434 cells, wire capacitance 59.9% of 10,514
nets within 10% (pending), and stage slack 870, 390 and 423 of the 1,000 worst endpoints outside the placement,
clock tree and global route margins (pending).

Result pin buffers at the top
-----------------------------

Run 19 found the top's worst paths running from the partitions' result row and segment pins through the
crossbar's push select into the write buffers, with the partition's own output driving the whole tree. The
placement stage now puts a BUFx8 at each of the 52 result valid, row and segment pins before its setup repair
(``flow/top/result_buffers.tcl``). On this run's placed database, with and without them:

.. list-table::
   :header-rows: 1

   * - placement stage
     - with the buffers
     - without
   * - before repair
     - -136.0 ps, 436 endpoints
     - -207.1 ps, 1,769 endpoints
   * - after repair
     - +41.2 ps, 121 cells resized, 8 buffers
     - +39.7 ps, 441 cells resized, 11 buffers

Trial of the top on early views
-------------------------------

The trial's clock tree took 735 s and ended at setup -19.1 ps at SS (26 endpoints) and hold +8.6 ps at FF, with
4,841 and then 35 hold buffers. We counted where the hold buffers of the clock tree database end: 2,376 at the D
pins of the pass-through pipe's first stage (``pass_in_data`` ports, whose minimum input delay is 0 at the fabric
clock's mean arrival), 728 at ``channel_write_data`` (soft input ports, the same budget on the core clock), and
most of the rest on scan inputs of the crossbar's write buffers and on logic ahead of registers.

Its global route ran ``flow/top/grt.tcl`` with the fresh session called at its end from the same stage (the
script that became the stage ``grt_setup`` in commit 817ac29), and took 4,518 s:

.. list-table::
   :header-rows: 1

   * - step
     - trial, early views
   * - route, before repair
     - no overflow after 15 congestion iterations; setup -188.6 ps SS, hold -79.2 ps FF
   * - first setup repair
     - -270.8 to -129.0 ps on its view, 3,638 endpoints left
   * - hold repair on the SPEF view
     - 3,279 endpoints, 537 buffers, -20.1 ps left on that view
   * - last setup repair
     - -386.9 to +7.4 ps on its view
   * - after its incremental route
     - -89.6 ps SS
   * - fresh session
     - 140 endpoints, -89.6 to -34.8 ps SS (16 endpoints, TNS -275.5 ps), hold -23.9 ps FF (7 endpoints)

The worst path before repair ran from ``u_bank_crossbar.extrinsic_read[4]_reg`` through the retire select of a
write buffer into ``u_extrinsic_ram_3`` (``wd_in[194]``), where placement parasitics had read +29.9 ps; the route
took 207 ps more on the data side, on a different branch of the select's buffer tree, and weak hold buffers
(BUFx2) drove 16 to 20 fF of wire each. After the fresh session the worst path ran from partition 3's
``result_row[0]`` through the result buffer, the group hit and the push select into crossbar group 0's
``entry_data[954]`` (-34.9 ps): the partition delivered at 813.7 ps from the clock source against a capture clock
of 512.0 ps, and the top's part took 790.6 ps, with four wires of 27 to 35 fF in it.

The trial's database was routed in detail (``flow/common/route.tcl``, 4,582 s, 14 GB)::

   iteration      0       1       2      3    4   5  6  7  8
   violations 55,217  12,730  10,692  1,043  152  49  6  6  0

The route is 2,603,185 um (M6 721,318, M4 570,146, M3 459,222, M2 455,717, M5 317,039, M7 79,741 um) with
1,260,841 vias. Its ECO (``flow/common/eco.tcl``) routed seven clock nets again in its clock session, five of them
gated leaf nets of the crossbar's group 1 write buffers and group word (372.5 to 350.8 ps against the 272 ps
margin), one SRAM tap net (299.6 ps) and one of the hard-output skid register (284.5 ps), with no routing
violation left. The extraction then read::

   eco_before ss: setup WNS -53.7 ps, hold WNS 0.3 ps
   eco_before tt: setup WNS 92.0 ps, hold WNS -17.4 ps
   eco_before ff: setup WNS 166.2 ps, hold WNS -27.8 ps

so the detailed route took 19 ps more from setup than the global route's estimate (-34.8 ps), where the partition
had gained. The setup repair on the extraction then stopped the stage after 2,228 s::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place50151/Y' and net 'net50151' at grid
   (374775, 300105): found route to 1 pins, expected 2

The net has three pins (``place50151/Y``, ``rebuffer55182/A`` and ``_64545_/A1``), all inside its five guides,
two of them in one global-route cell. The top's ECO now runs ``flow/top/eco.tcl``, which repeats a timing repair
that stops on RSZ-0074 without buffering moves (commit 8b8fb03). The trial's ECO was started again with it and
stopped in its clock session, before any repair, to leave memory to the main build's ECO (the two sessions and a
CI run had taken 42 of the 47 GB), so the repeat has not yet been seen to run.

Two other tries on the trial's databases:

- A global route with ``-resistance_aware`` from the clock tree database had printed nothing after its 15th
  extra congestion iteration for 55 minutes, 70 minutes into the route, and was stopped; the same route without
  it took 21 minutes. M7 carried 2.8 to 2.9% of the demand in both top routes of this run, against 29.3% on M6.
- A script meant to route again only the nets on failing paths of the trial's session database found none,
  through a fault in its path walk, and ``set_nets_to_route`` with the empty list then routed every net again
  (17 minutes): -100.1 ps against -89.6 ps before it. So a full route again does not undo the detours; the
  narrower try was not repeated.

The top on the final views
--------------------------

The main build's top ran on the partition's final views. Placement 859 s, legalization and repair 41 s, scan
58 s, clock tree 547 s (setup +5.8 ps SS, hold +27.8 ps SS and +8.6 ps FF, 4,923 and 35 hold buffers). The global
route took 4,212 s, and the new setup stage 143 s:

.. list-table::
   :header-rows: 1

   * - step
     - main build
   * - route, before repair
     - no overflow, 2,774,388 um; setup -211.4 ps SS, hold -81.7 ps FF
   * - first setup repair
     - to +15.0 ps on its view, no endpoint left
   * - hold repair on the SPEF view
     - -81.4 ps FF, 2,347 buffers, +15.0 ps on that view
   * - slew repair
     - 937 buffers on 685 nets
   * - last setup repair
     - to +15.1 ps on its view
   * - after its incremental route
     - setup -141.3 ps SS, hold -13.9 ps FF
   * - setup stage (fresh session)
     - 165 endpoints; setup +6.5 ps SS, TNS 0, hold +14.0 ps SS and -13.9 ps FF (10 endpoints), no overflow

This is the top's first global route that meets setup at SS. The incremental route after the last repair took
156 ps from it, as in run 19's trial; the fresh session's incremental route took nothing. The route's
layer use was M6 29.3%, M4 22.0%, M2 21.0%, M3 15.2%, M5 10.7% and M7 2.8%. The ten FF hold misses are left to the
ECO, which repairs hold on the extraction.

The detailed route of that database (``make top-route``, 4,781 s) ended with no violation::

   iteration      0       1       2    3    4   5   6   7  8  9
   violations 56,216  12,767  10,284  857  162  85  19  19  1  0

It is 2,594,433 um (M6 721,728, M4 569,207, M3 458,130, M2 453,854, M5 314,696, M7 76,815 um) with 1,253,407
vias. The picture (supply nets left out) shows M6 (light blue) over the whole crossbar band north of the partition
row and over the channel block to the south, and M7 (pink) where the band's wires cross at its centre.

.. image:: images/ldpc_top_route.png
   :width: 600

The ECO (``flow/top/eco.tcl``) followed. Its clock session routed nine clock nets again, with no routing
violation left: six gated leaf nets of the crossbar's write-buffer entries (402.4 to 302.9 ps against the 272 ps
margin, four of them group 1's), group 1's word gate (356.2 ps), an SRAM tap net (302.5 ps) and a leaf of group 1's
extrinsic clock (277.9 ps). The extraction then read::

   eco_before ss: setup WNS -56.8 ps, hold WNS -4.9 ps
   eco_before tt: setup WNS 85.3 ps, hold WNS -12.0 ps
   eco_before ff: setup WNS 161.8 ps, hold WNS -27.6 ps

The detailed route and the extraction took 63 ps of setup from the global route's estimate (+6.5 ps), as the
trial's took 19 ps. The setup repair (77 endpoints) then stopped on RSZ-0074, this time on a buffer that its
own first moves had put in, and the repeat without buffering moves of commit 8b8fb03 stopped on the same net at
once (it had reached -37.8 ps by then), so the stage failed after 2,416 s::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer69383/Y' and net 'net69383' at grid
   (343995, 404415): found route to 1 pins, expected 3
   eco: repair_timing -setup -setup_margin 5 stopped on RSZ-0074; repeated with -skip_buffering
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer69383/Y' and net 'net69383' at grid
   (343995, 404415): found route to 1 pins, expected 3

The repeat left the net's route as it was. A second form of ``flow/top/eco.tcl`` (commit e501743) closed the
incremental route, which routes the changed nets again, and opened it again before each repeat, the third try
without buffering moves. It failed the same way on the same net, three times, and the stage stopped after its
clock session and extraction had run again::

   eco: repair_timing -setup -setup_margin 5  stopped on RSZ-0074; the incremental route is closed and opened again
   eco: repair_timing -setup -setup_margin 5 -skip_buffering stopped on RSZ-0074; the incremental route is closed ...
   Error: eco.tcl, 27 eco: repair_timing -setup -setup_margin 5 stopped on RSZ-0074 three times

The third form takes out the buffer whose output net the resizer cannot follow (``remove_buffers`` on that one
instance, which leaves the logic as it was) and repeats the repair, up to ten times. The ECO was started again
with it late in the session; its result, the final database, the GDS and the top's sign-off run are not in this
record.

