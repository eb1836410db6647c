Clock net slew and the top's route
==================================

The build folder kept run 18's results, so make ran again only the stages whose inputs changed: the partition
from its ECO stage on, and the top from its clock tree stage on. Everything ran at eight threads.

Clock net slew in the partition
-------------------------------

Run 18's one sign-off miss at the partition was a clock pin's slew at FF (``clkbuf_leaf_14_operand_clk/A``,
0.3296 ns against 0.32 ns). Its net ran 128 of its 183 um on M2 and M3, which have 2.3 and 1.8 times M4's
resistance per um, since the partition's clock nets may use every routing layer. The driver's own slew was 19 ps,
so the wire made the slew, not the load.

The ECO stage now opens with a session of its own that reads the extraction, finds every clock net whose loads
come within the slew margin (15%) of the libraries' 320 ps max_transition, and routes it again on the clock
layers from M4 up (M5 at the top). The net is global-routed alone, and the detailed router fits it among the
routed nets. The timing repair then reads the extraction of the new route::

   eco clock: clknet_1_1__leaf_operand_clk 329.7 ps at clkbuf_leaf_14_operand_clk/A, over 272 ps, routed again
   eco clock: 1 of 980 clock nets over 272 ps (worst 329.7 ps at clkbuf_leaf_14_operand_clk/A)
   eco clock: detailed route 0 violations after the last iteration
   eco_before ff: setup WNS 263.9 ps, hold WNS -3.8 ps
   repair: 89 cells added, 0 resized, 0 moved, 0 removed; 177 nets routed again
   detailed route: 0 violations after the last iteration
   eco ss: setup WNS 42.3 ps, hold WNS 29.1 ps
   eco tt: setup WNS 184.1 ps, hold WNS 19.8 ps
   eco ff: setup WNS 263.9 ps, hold WNS 9.3 ps
   eco: worst clock slew 188.4 ps at clkbuf_leaf_42_core_clk_regs/A (limit 320 ps)

The net now runs on M4 to M6 (48, 80 and 38 um), and its worst load reads 121.9 ps. The first try stopped on a
scan-enable pin that the new wires had left without an access point (DRT-1231). The retry that the ECO's own
route already had for this case now serves both sessions. The stage took 72 minutes, against 43 in run 18, since
the router makes a pass over the whole partition for the one net.

``signoff run`` with ``--record`` (four jobs, 80 minutes) passes every check that applies::

   PASS  electrical   13 of 13 items passed, 2338 s
   PASS  slack        36 of 36 items passed, 2349 s
   PASS  ir           2 of 2 items passed, 3716 s
   PASS  drc          3 of 3 items passed, 4417 s
   PASS  mutants      2 of 2 items passed, 4780 s
   SIGNOFF PASS ldpc_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults,
   record

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup, func, SS / TT / FF
     - +41.5 / +183.6 / +263.6 ps
     - +42.1 / +184.3 / +264.0 ps
   * - hold, SS / TT / FF
     - +29.7 / +19.8 / +10.1 ps
     - +28.7 / +19.8 / +9.3 ps
   * - IR drop, VDD / VSS
     - 0.30% / 0.37%
     - 0.30% / 0.37% (2.11 and 2.58 mV)
   * - worst slew
     - 0.3296 ns at one clock pin, FF
     - met
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - cell area
     - 11,866 um2
     - 11,867 um2
   * - wire
     - 717,599 um
     - 717,624 um
   * - power
     - 122.5 mW
     - 122.5 mW

The slew row left the pending list. The lock check reads N/A in this run because it ran from a work tree whose
parent holds no lock; ``signoff lock`` from the main checkout reported LOCK PASS. Our own checks on the new
database: scan shift PASS on the four chains, SLVT 0.393% of cells, wire capacitance 59.9% within 10% (unchanged,
since the global route did not run again), and stage slack 870, 390 and 423 of the 1,000 worst endpoints outside
the placement, clock tree and global route margins (mean differences +83.9, +23.1 and -10.5 ps). The last two
stay pending.

Top global route
----------------

Run 18's top route lost setup to its last slew repair, after which nothing repaired setup, and its hold repair,
made on placement parasitics, saw none of the route's hold misses. The top's global route now repairs setup
once more after the last slew repair, and repairs hold on the route's parasitics, written out as SPEF and read
back over the placement estimate. Untouched nets then keep the route's figures, and the nets that the repair
makes are estimated from placement as it goes. On run 18's database this view read hold at FF as the route did
(-74.6 against -74.3 ps), and the repair put in 1,599 buffers in 105 s and left +15.0 ps on that view. A first
try with only the clock nets read back put 12,688 endpoints into repair, since the data nets then kept their
shorter placement estimate.

Two runs of the stage were made on the top's new clock tree database (the partition's final views, branch script
of run 18), one as a trial in its own folder with only the setup change, and one in the main build folder with
both changes:

.. list-table::
   :header-rows: 1

   * - step
     - trial (setup change only)
     - main build (both changes)
   * - route, before repair
     - 0 overflow after 13 iterations; setup -221.7 ps SS, hold -65.3 ps FF
     - setup -216.7 ps SS, hold -61.2 ps FF
   * - first setup repair
     - -267.0 to +15.0 ps on its view
     - -353.2 to -116.9 ps on its view, 4 endpoints left
   * - hold repair
     - 2,709 buffers on placement parasitics
     - 3,108 endpoints at -60.9 ps FF on the SPEF view, 4,121 buffers, +15.0 ps on that view
   * - last setup repair
     - 286 endpoints, -256.8 to -31.9 ps on its view
     - 895 endpoints, -488.5 to -240.1 ps on its view
   * - end of stage
     - setup -99.6 ps SS (25 endpoints, TNS -2,137.4 ps), hold -65.3 ps FF (442 endpoints), 6,646 s
     - setup -245.9 ps SS (33 endpoints, TNS -1,855.0 ps), hold +24.0 ps SS and -11.0 ps FF (5 endpoints),
       no overflow, 9,293 s

We read the trial's end of stage. The 25 misses run from ``u_partition_3/result_row[0]`` into the write buffers
of crossbar group 0 (``u_bank_crossbar.gen_buffer[0].entry_data``). The net behind them is the partition's
push select (``result_valid`` with the group hit of its row and segment) gating 267 pins through 39 buffers over
96 by 49 um, about 365 um from the partition's pin to the registers. The last setup repair's own view was right:
three nets of that select tree that it had changed were then routed 233, 292 and 245 um by the incremental
route, on half-perimeters of 76, 56 and 49 um, and cost 96 and 111 ps of wire delay on the worst path. Routed
again alone, the same three nets read -31.8 ps and one failing endpoint, as the repair had reported. A setup
repair in a fresh session on the trial's database closed setup at +15.1 ps in 42 s and held through legalization
and an incremental route, which in a fresh session sees no other net's demand. The partition meets its side of
the budget: its SDC gives the result outputs 555 ps of output delay, and it delivers in 315.6 ps from its mean
register clock. The top's half is over its plan (about 620 ps on placement parasitics, 841 ps on the trial's
route, against about 400 ps for a link of 135 um), which is the open row on port budgets and distances of the
design review.

So the detours of the incremental route in the crossbar band, not the repair, set the stage's end, and more
buffers on top of it (the main run's 4,121 hold buffers) make it worse. The SPEF view did its part for hold: FF
hold at the stage's end is -11.0 ps on 5 endpoints, against -65.3 ps on 442 in the trial. Setup at the end is
worse, -245.9 ps, all 33 misses again at crossbar group 0's write buffers, and the FF setup slack fell from
+189.0 to +65.2 ps under the hold buffers. The main build's detailed route started on this database at the end of
the session; its ECO, which repairs on the extraction in a fresh session, is where these misses are taken on.
Fixes for the next pass, cheapest first:

- a setup check and repair in a session of its own after the stage, where the incremental route has no history
- a buffer at each partition result pin at the top (52 buffers): on the trial's database, before any repair,
  -99.6 to -60.5 ps and TNS -2,137 to -1,212 ps, and after the same repair +37.3 ps on the entry registers
  against +16.0 ps
- less congestion in the crossbar band at placement, which is what makes the detours
- RTL: one copy of the push select per quarter word, as the soft select already has; not tried

Trial route of the top
----------------------

The trial's global-route database was routed in detail in its own folder, at eight threads beside the other
runs, to learn how long the top takes. It took 8,753 s (2 h 26 min) at 14.8 GB and ended with no violation::

   iteration      0       1      2     3    4    5    6    7    8
   violations 53,083  11,149  9,325  711   80   30   24   24    0

The route is 2,568,573 um (M6 723,389, M4 562,850, M3 452,857, M2 451,328, M5 304,831, M7 73,318 um) with
1,215,933 vias. The picture shows M6 (light blue) filling the crossbar band north of the partition row and the
channel block to the south, with M7 (pink) climbing where the band's wires cross at its centre.

.. image:: images/ldpc_top_trial_route.png
   :width: 600

The trial's ECO started late in the session, on the run 18 partition views. Its clock session found 5 of the
top's 1,230 clock nets over 272 ps, the worst at 414.1 ps on a leaf buffer of the crossbar's
``gen_buffer[1].gen_entry[3]`` clock, so the top's sign-off would have missed slew on clock nets as the
partition's did. Its first detailed route of these nets stopped on a scan-enable pin left without an access point
(DRT-1231), as at the partition, and the retry was still running when we stopped the trial ECO, to leave the
machine to the main build's detailed route. No timing figure of the trial ECO was read.

Not done
--------

- The top's detailed route in the main build folder started late in the session and had not ended when the
  session closed: 54,250 violations after its first iteration, 12,089 after the second, 1,050 after the fourth,
  and one left from the 32nd iteration on, so it wrote no database. Its ECO, GDS, sign-off, flat timing and the
  top's own checks were not run on this pass.
- The trial route and ECO used the partition's run 18 views and are not the design of record.
- None of the fixes listed for the top's global route has run as a stage.
- The wire-capacitance and stage-slack targets are still missed at the partition (pending); the top is not
  measured.
