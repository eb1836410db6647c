The top's second ECO round and its first sign-off run
====================================================

The build folder of run 21 was still there at the start of this run, so the top's work started from its first
ECO round (``eco.odb`` and its extraction ``eco.spef``).

What the first round left
-------------------------

We read the worst paths of run 21's result on its extraction (scratch session, four threads)::

   pass_in_data[436] -> u_pass_through_pipe.stage1_data[436]_reg/D   -109.9 ps  fabric_clk
   hard_out_ready -> u_hard_output_packer.u_skid_gate.u_cell/ENA     -101.8 ps  core_clk (clock gate)
   pass_in_data[438] -> u_pass_through_pipe.stage1_data[438]_reg/D    -76.6 ps
   hard_out_ready -> u_hard_output_packer.u_output_gate.u_cell/ENA    -28.6 ps
   crossbar flops and two extrinsic SRAM write-data pins               -24.9 to -0.2 ps

- The two pass-through paths run through chains of seven BUFx2 hold buffers, all within 7 um of the port by the
  west edge. Each net between them reads 20 to 29 fF (``net70020``: 25.5 fF and 113 nodes for two buffers 5 um
  apart), so each buffer takes 123 to 134 ps at SS. Three of the seven came from the first round's hold repair,
  which had estimated the new nets along Steiner trees at a few fF. The routes of that crowded band wander, and
  the estimate cannot see it.
- The skid register's clock gate gets its clock 221 ps before the mean register arrival that the port budgets
  count from (412.3 against 633.3 ps), so its enable has 238 ps from ``hard_out_ready``. The path holds a hold
  buffer of the first round and two wire buffers placed 180 um round a 71 um span.
- The 402.2 ps clock slew is at a leaf buffer of a crossbar write-buffer entry's gated tree. One BUFx24 drives
  eleven leaf buffers and a balance load over 49 by 68 um, its extraction holds 52 fF of wire with single
  resistances up to 877 ohm.
- The first round's clock session had passed escaped net names to ``set_nets_to_route``, and eight of its nine
  nets were not found (STA-0361 in ``eco.log``), so those nets kept their routes. That is why the slew did not
  move.

The second round
----------------

``flow/top/eco_fix.tcl`` is a stage of its own on ``eco.odb``:

- clock nets over the slew margin get a second driver of the same cell on the same input net, with half of the
  loads, split at the median along the longer side of their box, each driver at the middle of its half
  (``eco_fix_clock.tcl``); the net objects go to the router, not their names;
- setup is repaired by cell sizing judged on the extraction (``size_setup.tcl``). Sizing keeps every net and its
  extracted parasitics, so each trial is timed on the real wires. A size is kept when it raises the endpoint by
  0.5 ps or more without making TNS worse or hold lower than 5 ps, and the smallest cell within 1 ps of the best
  is taken, until the endpoint reaches +20 ps;
- cells on paths still failing are moved to the median of their nets' other pins when that shortens their nets
  by more than 10 um;
- hold is repaired last by the resizer, on placement estimates for the nets that it changes, with 30 ps of setup
  margin.

A new top stage ``partition_abstract`` then adds to the partition's master in the top's database the
obstructions of the hand-off LEF that the placement-view LEF lacked (see below), and the fill stage reads it.

What the second round did
-------------------------

The clock session split the eight clock nets over 272 ps and routed them with no violation (the new form of the
route step found every net). After its extraction, before any repair::

   eco_fix_before ss: setup WNS -109.1 ps, hold WNS 14.1 ps
   eco_fix_before tt: setup WNS 28.3 ps, hold WNS -0.5 ps
   eco_fix_before ff: setup WNS 101.2 ps, hold WNS -18.4 ps
   eco_fix_before: setup TNS -819.3 ps, failing setup endpoints 48, failing hold endpoints 84

Sizing on the extraction then took 13 endpoints to +20 ps or more in 1,774 trials, with 39 cells resized, and
left the two clock-gate enables of the hard-output packer (-97.8 and -34.0 ps), which no size reaches::

   eco_fix_sized ss: setup WNS -99.2 ps, hold WNS 14.1 ps
   eco_fix_sized: setup TNS -134.2 ps, failing setup endpoints 2, failing hold endpoints 85

One wire buffer of the skid gate's path moved (its nets 147.2 to 106.7 um), and the hold repair put in 219 buffers
for 133 endpoints. The 514 changed nets were routed with no violation (stage 4,305 s), and the extraction read::

   eco_fix ss: setup WNS -127.1 ps, hold WNS 21.9 ps
   eco_fix tt: setup WNS 47.4 ps, hold WNS 0.4 ps
   eco_fix ff: setup WNS 118.7 ps, hold WNS -12.5 ps
   eco_fix: setup TNS -57506.7 ps, failing setup endpoints 1512, failing hold endpoints 1
   eco_fix: worst clock slew 388.0 ps at clkbuf_1_0__f_u_bank_crossbar.gen_buffer\[1\].gen_entry\[0\].entry_clock_split/A

Read on that extraction, the failing paths are crossbar write-buffer flops and extrinsic SRAM write data whose
nets were routed again in this round: the OAI21 output ahead of ``u_extrinsic_ram_3`` write data bit 67 went
from 25.8 to 44.6 fF with a wire delay of 261 ps, and a result-segment buffer's net of the partition's output
took 289 ps. Three of the resized cells were crossbar flops (``extrinsic_read[5]``, ``extrinsic_read[8]``,
``extrinsic_fetched[1]``), so their clock leaf nets were routed again as well. The clock split moved the worst
slew from the leaf buffers to the input of the new drivers, whose net now runs to two drivers 37 um apart.

So every net that an ECO routes again in the crossbar band comes back much longer than before, and the more nets
a round touches, the worse it reads: the first round touched 2,328 nets (-56.8 to -109.9 ps), this one 514
(-109.1 to -127.1 ps, 1,512 endpoints). The second round was taken out of the flow, and the top's fill reads the
first round's database again. The cause to work on is the crowding of the crossbar band itself, at placement.

Sign-off of the top
-------------------

A first ``signoff run`` on run 21's layout (stopped to free memory for the second round, then ``--only`` the
layout and logic groups) found, besides timing:

- ``structure``: 56 unread AHB-Lite inputs and 12 constant outputs. The slave decodes ``ahb_haddr[4:2]`` only,
  reads ``htrans[1]``, takes 32-bit transfers only, always answers OKAY, and no register holds more than 16 bits.
  They are listed under ``[[allow]]`` with that reason, and ``--only structure`` passes;
- ``crossings``: 33 unlisted crossings, the two handshake crossings with their synchronizers and the two resets.
  They are listed, and ``--only crossings`` passes (8 of 8);
- ``macros``: the partition's master in the top's database lacked the hand-off LEF's RVTN, RVTP, SLVTN and SLVTP
  obstructions, since the top's floorplan reads the placement views. The new stage ``partition_abstract`` adds
  them (four added) before fill;
- ``grid`` and ``lvs`` passed (LVS traced to the cells' pins, 2,197 s).

The full run, ``signoff run signoff/ldpc_top.toml -j 6 --record`` on run 21's layout with the abstract stage and
the new lists (a first start at ``-j 12`` was stopped by the machine's out-of-memory killer after 4 minutes), read
the same timing as the flow's own extraction::

   fail setup/func/SS: -0.10988 ns (at least 0), pass_in_data[436] to u_pass_through_pipe.stage1_data[436]_reg/D;
     30 of 32169 endpoints miss, by 0.5164 ns in all
   fail hold/func/FF: -0.002917 ns (at least 0), scan_in[18] to u_bank_crossbar.extrinsic_read_address[49]_reg/SI;
     1 of 32169 endpoints miss, by 0.002917 ns in all
   fail hold/shift/FF: the same endpoint
   fail slew/func/SS: 380 pins over; worst _50817_/B 0.7259 ns (at most 0.32), _49249_/A1 0.5775 ns (at most 0.32)
   fail slew/func/FF: 91 pins over; worst _50817_/B 0.6514 ns (at most 0.32), core_reset_n_reg/SETN 0.572 ns
   fail capacitance/func/SS: 1 pins over; worst _68933_/Y 26.41 fF (at most 23.04)

The slews over the limit are on data nets, most of them in the crossbar band, and the capacitance is the AOI21
ahead of the output clock gate. The flow repairs slew at the global route and not after it, and the ECO's routes
of that band come back longer than its estimate, so none of these was seen by a stage. Both stand in
``signoff/pending`` with these figures.

The other checks of the run:

- ``ir``: VDD 5.57% (39.0 mV) and VSS 4.96% (34.7 mV) against 1.4%, worst at ``u_partition_2`` (429.4, 201.0 um),
  with the top fed on its M9 straps at a 40 um pitch. The way from the top's straps into the partitions' grid was
  not read in this run;
- ``clocks``: one port register, ``u_bank_crossbar.extrinsic_read_address[49]_reg``, 69.1 ps from the mean arrival
  at SS against 55.6 ps, and five clock pins at 91.2 ps of slew at TT against 60 ps;
- ``drc`` passed on 644 of the die's 3,220 windows (482,827 markers in 17 rules that stock blocks break too),
  ``lvs`` passed (traced to the cells' pins, the partition and the SRAMs as black boxes), and ``macros`` passed
  with the partition abstract stage;
- lock, size, structure, design, equiv, bench, coverage, mutants, gatesim, rtl, crossings, placement, grid,
  power, parasitics, corners, constrained, exceptions and sdc passed.

The run ended ``SIGNOFF FAIL ldpc_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical``, with
``routing`` passed (8,565 s) and its figures written to ``runs/signoff.csv`` (cell area 12,071 um2, wire
2,663,350 um, power 633.0 mW, 65,974 timed endpoints). The pending rows for the four failed checks were written
during the run, so this run still reads FAIL and not OPEN.

Our own checks on the same layout: SLVT 1.315% of 77,790 cells (PASS), scan shift through the top's four chains
with the partitions as shift registers (12,850 scan flops listed and found), and the top's figures
(``make check-top``, PASS): core utilization 95.1% with cells and macros, partition channels 10.368 um (at most
12 um), SRAM-to-SRAM channels 10.0 to 20.2 um; core_clk at the top's flops 545.8 to 783.3 ps (mean 633.4 ps), at
the SRAMs 523.0 to 682.5 ps, at the partition pins 216.5 to 254.8 ps, 567.0 ps mean with the partition's
insertion delay (66 ps before the top's flops).

What is open
------------

- Setup: the pass-through input chains need their hold buffers where the routes are short, or fewer and stronger
  delay cells, and the hard-output packer's clock gate enables need more than the 238 ps left before a clock that
  arrives 221 ps ahead of the registers, either by moving the gate and its logic to the port or by holding the skid
  register with an enable instead of a gate (an RTL change with this record as its reason).
- Slew: a repair of data-net slew and capacitance after the detailed route, on the extraction.
- Every ECO change in the crossbar band comes back longer once routed. The band holds the crossbar, the twelve
  extrinsic SRAMs and the result buffers at a core utilization of 95.1%, so the cure is at the floorplan and
  placement, not in another ECO round.
- IR at the top, port skew at one register and clock slew at five pins, as listed above.

The stage-slack check of the top read 855, 385 and 754 of the 1,000 worst endpoints outside the placement, tree
and global route margins (mean differences +109.3, +26.7 and +36.7 ps, every stage optimistic), and fails. Flat
timing across the hierarchy (``make check-flat``) was not run in this session.

The wire-capacitance check of the top (``make build/checks/ldpc_top/wire_cap.txt``) read 10,179 of 30,294 nets over
20 um within 10% (33.6%, fails), estimate over extraction median 0.924, M6 0.804. It holds the global route's
database against the final extraction, after an ECO that changed 2,328 nets, so part of the spread is the ECO's.
