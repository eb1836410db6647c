First make signoff
==================

``make signoff THREADS=4`` was started on commit 88540ae in the build folder of run 14, whose stage keys matched
the committed flow, so the partition went on from its global route (detailed route, fill, hand-off views one
corner a session, GDS) and the top from its placement. The partition's sign-off run went on beside the top's scan
stage and clock tree. Before it, the partition's detailed route was run from run 14's global route on eight
threads in 87 minutes (``make partition-handoff``), with 0 violations after the fifth iteration.

Partition sign-off
------------------

::

   FAIL  electrical   12 of 14 items passed, 2584 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, ctl_start
         fail pending/slew/*: nothing fails under the pending row ldpc_partition:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 2595 s
         fail pending/hold/*/FF: nothing fails under the pending row ldpc_partition:slack:hold/*/FF: remove the row
   FAIL  clocks       10 of 11 items passed, 3779 s
         fail pending/port_skew/*: nothing fails under the pending row ldpc_partition:clocks:port_skew/*: remove the row
   FAIL  ir           0 of 2 items passed, 4149 s
         fail drop/VDD: 1.2419 % (at most 0.6), 8.69 mV at load_slew8117 (72.252, 2.97)
         fail drop/VSS: 1.0347 % (at most 0.6), 7.24 mV at wire8099 (72.252, 186.84)
   PASS  drc          3 of 3 items passed, 4456 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ldpc_partition: run once with --record, and commit it
   SIGNOFF FAIL ldpc_partition (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record

Every other check passed: lock, size, structure, design, bench, coverage (100% of lines and branches), mutants,
gatesim, equiv, lvs, grid, macros, placement, crossings, parasitics, corners, routing, sdc, constrained,
exceptions, power and rtl. The run took 83 minutes on four jobs.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, SS
     - +37.3 ps
     - 0
     - +6.4 ps
     - 0
   * - func, TT
     - +167.4 ps
     - 0
     - +4.6 ps
     - 0
   * - func, FF
     - +237.7 ps
     - 0
     - +1.6 ps
     - 0
   * - shift, SS
     - +5,411.1 ps
     - 0
     - +6.4 ps
     - 0
   * - shift, TT
     - +5,499.1 ps
     - 0
     - +4.6 ps
     - 0
   * - shift, FF
     - +5,548.4 ps
     - 0
     - +1.6 ps
     - 0

The worst setup path at SS runs from ``column_reg`` through the placement buffer tree of the pass direction
(fanouts of 24 to 49) into ``g_lane[61].u_lane.old_message[1]_reg``. The worst hold path at each corner is
``prior_soft[125]`` into ``u_prior_unpack.soft_q[125]_reg``, the input path that missed by 5.1 ps in run 12, now
+1.6 ps at FF. Hold, slew and port skew, pending since run 11, now pass, so their rows went.

Figures from the report: die 157.248 x 190.080 um, core 155.520 x 187.920 um, 78,671 placed cells, 11,816 um2 of
cells and 4,213 um2 of SRAMs (55.3% of the core), 744,459 um of wire and 970,368 vias, 0 deck DRC markers on the 64
windows that the deck sampled, 122.0 mW at TT in the workload (93.5 mW of it in the SRAMs), mean clock arrival
380.6 ps at SS, skew 72.3 ps, port skew 38.7 ps.

The two new misses:

- Port buffers: ``core_rst_n`` and ``ctl_start`` drive logic straight from the port from placement on. The flow
  has no port-buffering step; before the RTL freeze only the scan outputs failed this item (run 12).
- IR drop: 128 VDD and 176 VSS nodes of 453,879 exceed 0.6%, all at the ends of rows beside the SRAMs near x =
  72 um and x = 111 um, at the bottom and the top of the block. The mean drop is 0.3 mV. Along the VDD rail of
  row 7 the drop rises evenly from 1.4 mV at the strap at x = 76.9 um to 8.6 mV at the row end at x = 71.6 um,
  over filler cells that draw nothing, so the current is that of the two repair buffers at the row end
  (``load_slew8117``, ``wire8118``), 5.3 um from the nearest strap. The core's M5 straps stop at the SRAM halo.

The record item is new in sign-off 1.6: the figures must be recorded once with ``--record`` and committed. Make
signoff now records, and the partition was run again with ``--record`` after the bench gained the mutant checks
(below).

Correlation
-----------

From ``make build/checks/ldpc_partition/wire_cap.txt`` and ``stage_slack.txt`` on this run's global route and
extraction:

::

   within 10%: 6830 (60.9%), required 90%
   estimate over extraction: 10th percentile 0.897, median 1.017, 90th percentile 1.273

   stage   margin compared  outside optimistic  missing  mean diff worst diff
   place       40     1000      954        954        0     +120.9     +343.9
   cts         25     1000      851        851        0      +42.6     +119.8
   grt         15     1000       76         25        0       +0.2      +31.2

The per-layer fit raised the share within 10% from 53.1% (run 12) to 60.9%, short of 90%. Global route now
predicts sign-off slack well (76 outside 15 ps, from 190 in run 11). Placement and the tree are optimistic by 121
and 43 ps on average, most of it on the input paths of ``u_prior_unpack``.

Top
---

The scan stage led three scan links round the partition row (two through the channel at x = 345.6 um, one at x =
178.0 um). The clock tree put the four partition clock pins at 295.9 to 299.2 ps against a target of 296.1 ps
(partition insertion 330.9 ps from the final views), with the SRAM pins joined as in run 13. After the tree and
its repair the flow read setup -17.6 ps and hold +26.4 ps at SS, setup +190.2 ps and hold +5.0 ps at FF. A report
of the same database in a separate session read +19.3 ps at SS on the worst core_clk path
(``u_partition_3/fetch_segment[3]`` to ``u_bank_crossbar.channel_read_address[0]_reg``); the two estimates were not
reconciled.

The global route's congestion iterations took about four minutes each. A probe on the partition's early views
showed the overflow falling from 17,217 tracks before the first iteration to 6,135, 754, 523, 95, 33, 26, 16 and
13 after 3, 6, 9, 12, 15, 18, 21 and 24 iterations, the last thirteen each one track over at the north edge of
partition 1 (x = 308 to 326 um, y = 301 to 340 um). The flow's 100 iterations would take over six hours if the
overflow does not reach zero, so make signoff's global route was stopped after 17 iterations and 72 minutes, and
the top now stops after 25 iterations and leaves the overflow to the detailed router (``flow/top/grt.tcl``). That
route was started on the same tree; its iterations took three to seven minutes each beside the other runs, and
after 25 of them (2 h 20 min) five tracks overflowed (three on M2, two on M4)::

   Total         25527518       4727073           18.52%             2 /  0 /  5
   grt_before_repair ss: setup WNS -356.5 ps, hold WNS -179.4 ps
   grt_before_repair ff: setup WNS 20.3 ps, hold WNS -242.2 ps

Timing on the global route's parasitics fell far below the tree's estimate (setup -17.6 ps at SS, hold +5.0 ps at
FF). Its repair was still running when the session ended, so neither the repaired figures nor the worst paths, and
so not the cause, were read.

What was not run
----------------

The top's detailed route, fill, GDS and sign-off run, and with them flat timing, the top's IR drop at the macro
powers with the M9 feed points, its figures and its correlation. The make signoff run ended with the top's flow
stopped, so its own checks did not run either.

Partition sign-off with the figures recorded
--------------------------------------------

The partition was run again with ``--record`` once the bench had gained its mutant checks and the pending rows
were updated (commit 4e2b4ae and after, six jobs, 72 minutes)::

   OPEN  electrical   12 of 13 items passed, 1294 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, ctl_start [open: ...]
   OPEN  ir           0 of 2 items passed, 3275 s
   PASS  mutants      2 of 2 items passed, 4333 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ldpc_partition (not signed off): 25 passed; open: ir, electrical

Mutants now reach 96.7% of all and 90.0% of control mutants (the partition's own bench alone 83.3% and 75.0%, as
the top bench binds at a release). All runs of the bench took 58 s together. Timing, layout and IR figures are
those of the first run, since the layout is the same.
