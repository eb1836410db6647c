The top's clock wires buffered to 60 um, judged at the global route
===================================================================

Run 27's global route missed hold at FF by -142.2 ps before repair, its hold repair put in 4,985 buffers and its
last setup repair started from -446.9 ps on 4,230 endpoints. This run finds the cause in the clock tree, changes
the top's clock tree stage, and carries the top on from there. The RTL, the constraints and every stage before the
clock tree are run 27's (commit 9f805af's RTL). ``make -f flow/flow.mk FLOW_THREADS=8 top-gds``, eight threads,
restarted from the top's clock tree on run 27's ``scan.odb``; the partition's run 23 layout and hand-off views
stood.

What run 27's route did to its clock tree
------------------------------------------

Scratch sessions on run 27's ``cts.odb``: one with the clock tree stage's placement estimate, one after a global
route with the global route stage's own settings (25 congestion iterations, the same figures before repair as the
stage: -391.7 ps, FF hold -142.2 ps). Each wrote the arrival at SS of every register, SRAM and partition clock pin
(12,912 pins)::

   class                        pins   tree stage   global route
   result buffer entries, group 0  1072      616.4         654.5
   result buffer entries, group 1  1072      644.0         674.3
   result buffer entries, group 2  1072      646.7         743.1
   result buffer entries, group 3  1072      647.8         721.8
   other crossbar registers     3164      643.1         683.1
   hard-output packer           2122      639.1         677.7
   SRAMs                          18      589.4         610.0
   partition clock pins            4   320 to 344    283 to 299
   all registers               12912      621.7         664.8

Per pin the route moved arrivals by +35 ps at the median, +84 ps at the 90th percentile and up to +206 ps, while
the partitions' pins, on their own branches, came 22 to 61 ps earlier. The largest moves are whole subtrees of the
result buffers' entries. ``gen_buffer[2].gen_entry[0]``'s registers came 176 to 206 ps later; the net that does it,
``clknet_2_1_0`` of that entry's tree, runs from a buffer at (445, 364) um to eight leaf buffers in a column at
x 393 to 403 um: 26.5 fF of wire on the estimate and 46.8 fF on the route (guides: 179 um on M5, 90 um on M4), and
its leaves came 120 to 136 ps after its driver, against 36 to 53 ps. Over the 185 clock nets with a half-perimeter
above 60 um the guides were 1.66 times the half-perimeter on average. That subtree launched run 27's worst setup
path at the route (``gen_buffer[2].entry_bank[10]`` to ``u_extrinsic_ram_6``'s write data, -391.7 ps) and
captured its worst hold miss (``gen_buffer[2].entry_data[847]``, -142.2 ps at FF).

The change
----------

``flow/top/partition_clocks.tcl``, which the clock tree stage sources once the tree is built, now runs
``repair_clock_nets -max_wire_length 60`` before the partition branches are laid, so that no clock wire of the
register tree is left longer than 60 um unbuffered (113 nets, 195 buffers). Those buffers move the registers' mean
arrival later, after the stage has joined the SRAMs' clock pins to the tree 30 ps ahead of it:

- first trial: the mean went from 546.5 to 609.0 ps and ``u_extrinsic_ram_6`` was left 152 ps ahead; the stage read
  -273.0 ps before its repair, and was stopped;
- second trial, the SRAM pins that missed the new target by more than 25 ps joined again at the stage's starting
  rate of 1 ps a micron: the four SRAMs 380 to 400 um from the tree came 140 to 160 ps early (-289.8 ps before
  repair), stopped;
- kept: a pin joins again while it misses by more than 20 ps, up to three times, at the rate its present tap wire
  shows. After the third pass the SRAMs lie 13.7 ps early to 87.6 ps late against a target of 561.9 ps
  (``u_extrinsic_ram_1`` 649.5 ps, ``_11`` 632.0 ps and ``_10`` 620.3 ps are the late ones: their joins did not
  move between passes).

Clock tree
----------

883.8 s::

   cts_before_repair ss: setup WNS -305.1 ps, hold WNS -55.8 ps
   cts_before_repair ff: setup WNS 1.2 ps, hold WNS -52.6 ps
   cts ss: setup WNS -137.7 ps, hold WNS 25.6 ps        (run 27: -98.5 ps, +22.2 ps)
   cts ff: setup WNS 68.0 ps, hold WNS 9.5 ps           (run 27: +93.0 ps, +7.8 ps)
   setup TNS -846.1 ps, failing setup endpoints 46, failing hold endpoints 0   (run 27: -621.1 ps, 43)

The worst are again the hard-output packer's two clock gate enables (``u_skid_gate`` -137.7 ps, ``u_output_gate``
-100.6 ps), then ``u_bank_crossbar.channel_read_address`` (-31.1 ps and less) and entry gate enables.

Global route
------------

4,415.6 s (run 25: 6,180 s; run 27 stopped at 9,009 s). No overflow on any layer at the router's end.
::

   grt_before_repair ss: setup WNS -426.6 ps, hold WNS -22.5 ps   (run 27: -391.7 ps, -99.0 ps)
   grt_before_repair ff: setup WNS 10.1 ps, hold WNS -50.5 ps     (run 27: +14.8 ps, -142.2 ps)
   setup TNS -334,521.8 ps, failing setup endpoints 3,945, failing hold endpoints 255   (run 27: 1,027, 1,091)
   grt_hold_view ss: setup WNS -160.7 ps, hold WNS -24.0 ps
   grt_hold_view ff: setup WNS 47.0 ps, hold WNS -51.0 ps
   hold repair: 2,816 endpoints, 3,069 buffers                     (run 27: 3,270, 4,985)
   grt_session ss: setup WNS -163.2 ps, hold WNS 21.0 ps
   grt_session ff: setup WNS 45.4 ps, hold WNS -7.1 ps
   setup TNS -1,001.1 ps, failing setup endpoints 29, failing hold endpoints 4

Run 25 had left the global route stages at -233.0 ps with 781 failing endpoints (TNS -37.9 ns), run 27 at -446.9 ps
on 4,230. With the entries' clocks no longer late, more paths into them missed setup before repair, and the FF
hold misses into them fell to a third.

The setup session after the route (``grt_setup``, 170.8 s) left::

   grt ss: setup WNS -147.3 ps, hold WNS 21.0 ps        (run 25: -233.0 ps, +15.9 ps)
   grt ff: setup WNS 70.0 ps, hold WNS -7.1 ps          (run 25: +80.3 ps, -15.7 ps)
   setup TNS -954.8 ps, failing setup endpoints 33, failing hold endpoints 4   (run 25: -37,940.4 ps, 781)

The two worst are the hard-output packer's gate enables (-147.3 and -133.3 ps); every other endpoint reads -42.4 ps
(``gen_buffer[0].empty``) or better, among them ``gen_buffer[0]`` entries, ``channel_read_address`` and three entry
gate enables.

Detailed route and ECO
----------------------

The detailed route took 3,635.3 s and ended with 0 violations. On its extraction the ECO stage read::

   eco_before ss: setup WNS -85.3 ps, hold WNS 0.1 ps       (run 25: -236.1 ps, -26.8 ps)
   eco_before tt: setup WNS 46.1 ps, hold WNS -8.5 ps
   eco_before ff: setup WNS 118.9 ps, hold WNS -16.4 ps

with 188 failing setup endpoints, the worst the skid gate's enable. Its setup repair left -80.7 ps on 23 endpoints
(TNS on the failing endpoints -433.6 ps), and its hold repair put in 541 buffers for 811 endpoints (worst -16.4 ps,
``channel_write_data[113]``); 1,137 cells were added, 55 resized and 2,419 nets routed again, with 0 violations
after the route. The stage took 2,292.8 s and read on its new extraction::

   eco ss: setup WNS -93.1 ps, hold WNS 12.8 ps       (run 25: -256.5 ps, +7.7 ps)
   eco tt: setup WNS 35.1 ps, hold WNS 16.2 ps
   eco ff: setup WNS 106.0 ps, hold WNS 5.2 ps
   eco: setup TNS -3,548.3 ps, failing setup endpoints 172, failing hold endpoints 0
   eco: worst clock slew 223.3 ps at clkbuf_leaf_72_core_clk_regs/A (limit 320 ps)

The partition abstract (4.7 s), fill and final database (161.9 s) and the GDS (75.5 s) followed, so run 29 is a
whole top layout of run 27's RTL; ``runs/images/ldpc_top_routed.png`` showed its final database
(``flow/common/layout_image.tcl``, supply nets hidden) until the picture of run 30's final database replaced it. A
scratch session on the ECO's database and its extraction (one SPEF for every corner) listed the worst setup
endpoints at SS: ``u_skid_gate``'s enable -93.6 ps and ``u_output_gate``'s -70.9 ps, both from ``hard_out_ready``;
``gen_buffer[0].empty`` -76.3 ps and ``gen_buffer[0]`` entries from -49.6 ps, from ``u_partition_0/result_row[0]``
and ``u_partition_3/result_row[0]``; and ``channel_read_address`` from -50.4 ps, from
``u_partition_0/fetch_segment[3]``. It has not been signed off: the next commit changes the RTL (run 30), and the
top's sign-off needs the machine to itself for several hours.

A probe on run 25's ``grt_setup.odb``
-------------------------------------

Run 25's worst setup paths at the route carry long chains of ``rebuffer`` cells that the setup repairs strung on
the partitions' ``result_row`` nets. A scratch session took out all 431 of them in an incremental route on run 25's
``grt_setup.odb`` (``remove_buffers`` with their names), repaired setup with the stage's margin and closed the
incremental route: -233.8 ps before, -304.7 ps at once after the removal (placement estimate), -410.1 ps after the
repair on the route's parasitics (TNS -516.2 ns, 4,271 endpoints), with two buffers of 267 and 235 ps on the
rerouted nets. Taking the chains out at this stage is not kept.
