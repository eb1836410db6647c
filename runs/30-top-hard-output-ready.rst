hard_out_ready at the registers' data inputs, laid out from the top's synthesis
=============================================================================

Run 25's sign-off read -73.7 ps and -67.3 ps at SS on the enables of the hard-output packer's two clock gates
(``u_skid_gate`` and ``u_output_gate``), both from ``hard_out_ready``, and run 29 read -137.7 ps and -100.6 ps on
the same pins after its clock tree and -147.3 ps and -133.3 ps after its global route, its two worst endpoints.
This run lays out the RTL change that moves ``hard_out_ready`` off those enables, with run 29's clock tree stage.
``make -f flow/flow.mk FLOW_THREADS=8 top-gds``, eight threads, from the top's synthesis, in a build folder of its
own that shares the partition's run 23 layout and hand-off views; it ran beside run 29's later stages.

Why the enables missed
----------------------

The port budget brings ``hard_out_ready`` 560 ps into the cycle after the registers' mean clock arrival. On run
29's clock tree estimate (scratch session on its ``cts.odb``) ``u_skid_gate``'s clock pin arrives at 446.9 ps
against a registers' mean of 598.0 ps at SS, since the gate sits at the root of a gated tree three buffers deep
over registers spread along the north strip; the enable path (input buffer, ``NOR2``, ``AND3`` and the wire to
the gate, 297 ps) then missed by -99.3 ps. The tree builder had put three delay buffers ahead of that gate. In the
same scratch session those buffers were moved behind the gate: its clock pin came earlier (446.9 to 369.4 ps) and
the enable's slack fell to -168.2 ps, since the buffers had been delaying the gate itself. So the early clock is
the gated tree's own depth, which the flow cannot take away.

The change
----------

``rtl/hard_output_packer.sv``: the output gate now opens on ``skid_valid | arrive`` and the skid gate on
``arrive``, internal state alone, and ``load_output``, which holds ``hard_out_ready``, selects at the registers'
data inputs, whose clock is the registers' own. Each register loads in exactly the cycles it did: the output
register when ``load_output & (skid_valid | arrive)``, the skid register when ``arrive & !load_output``. The gates
also open in the cycles in which a word waits at a stalled port, and only then. ``make function-top`` on the
change: lock, design, bench 16 of 16, coverage and mutants pass, with the mutant survivors 1, 96, 102 and 106 that
the verification notes list. No formal comparison with the old module was completed: a Yosys ``equiv_induct`` of
the two modules with a latch model of the gate left the 512 data registers unproven, and was not pursued.

Synthesis, placement and clock tree
-----------------------------------

Synthesis 25.0 s (56,682.7 um2 of top cells by Yosys's count), floorplan 9.2 s, grid 396.9 s, placement 1,287.9 s,
legalization and repair 70.7 s, scan 82.3 s, clock tree 1,291.3 s. The placement stage's endpoints read +39.8 ps at
worst (run 27's placement: -2.1 ps). After the clock tree::

   cts_before_repair ss: setup WNS -472.9 ps, hold WNS -78.6 ps
   cts_before_repair ff: setup WNS 110.4 ps, hold WNS -69.4 ps
   cts ss: setup WNS -109.2 ps, hold WNS 26.4 ps       (run 29: -137.7 ps, +25.6 ps)
   cts ff: setup WNS 199.9 ps, hold WNS 6.7 ps         (run 29: +68.0 ps, +9.5 ps)
   setup TNS -10,659.1 ps, failing setup endpoints 604, failing hold endpoints 0   (run 29: -846.1 ps, 46)

The hard-output packer's worst endpoints are now ``hard_out_data[0]`` at -29.4 ps (the new data-input path from
``hard_out_ready``) and ``skid_data`` at +3.2 ps; the gates' enables are off the list. Of the 604, 516 are result
buffer entries (``gen_buffer[*].entry_data``), whose clock gate enables read up to -109.2 ps. The clock tree stage's new step
joined SRAM clock pins again 26 times over its three passes, and they lie 25.8 ps early to 78.2 ps late against
their target; the registers' mean arrival went from 514.8 to 559.2 ps with the long wires buffered.

Global route
------------

::

   grt_before_repair ss: setup WNS -275.2 ps, hold WNS 6.0 ps      (run 29: -426.6 ps, -22.5 ps)
   grt_before_repair ff: setup WNS 85.4 ps, hold WNS -31.1 ps      (run 29: +10.1 ps, -50.5 ps)
   setup TNS -62,280.5 ps, failing setup endpoints 1,082, failing hold endpoints 580   (run 29: 3,945, 255)
   grt_hold_view ss: setup WNS -75.1 ps, hold WNS -29.4 ps        (run 29: -160.7 ps)
   grt_hold_view ff: setup WNS 175.3 ps, hold WNS -44.0 ps
   hold repair: 2,685 endpoints, 1,638 buffers                     (run 29: 2,816, 3,069)
   grt_session ss: setup WNS -163.6 ps, hold WNS 32.3 ps
   grt_session ff: setup WNS 171.6 ps, hold WNS -4.2 ps
   setup TNS -968.8 ps, failing setup endpoints 28, failing hold endpoints 4
   grt (after grt_setup) ss: setup WNS -141.4 ps, hold WNS 32.3 ps   (run 29: -147.3 ps)
   grt (after grt_setup) ff: setup WNS 170.3 ps, hold WNS -4.2 ps
   setup TNS -1,234.2 ps, failing setup endpoints 48, failing hold endpoints 4      (run 29: -954.8 ps, 33)

The stage took 5,404.6 s and its setup session 224.6 s; the router ended with no overflow on any layer (18 of its 25
congestion iterations ran). The four worst endpoints after the setup session are one bit of group 0's pushed word
in each of its four entries (``gen_buffer[0].entry_data[129]``, ``[385]``, ``[641]``, ``[897]``, -107.4 to
-141.4 ps); the next is -46.3 ps. The hard-output packer has no failing endpoint. Run 29's two worst endpoints at
this stage were the two gate enables (-147.3 and -133.3 ps), its next -42.4 ps.

Detailed route
--------------

3,581.1 s, 0 violations after the last iteration.

ECO, fill and GDS
-----------------

The ECO stage resumed from the routed database in the next session (``make -f flow/flow.mk FLOW_THREADS=8
top-gds``, the same build folder, the machine otherwise running the partition's sign-off). Its figures come from
the flow's own extraction before and after the repair::

   eco_before ss: setup WNS -143.8 ps, hold WNS 29.4 ps
   eco_before tt: setup WNS 80.7 ps, hold WNS 7.5 ps
   eco_before ff: setup WNS 165.0 ps, hold WNS -10.0 ps
   eco_before: setup TNS -4,225.3 ps, failing setup endpoints 194, failing hold endpoints 22
   repair: 274 cells added, 184 resized, 0 moved, 0 removed; 965 nets routed again
   detailed route: 0 violations after the last iteration
   eco ss: setup WNS -141.9 ps, hold WNS 29.5 ps     (run 29: -93.1 ps, +12.8 ps)
   eco tt: setup WNS 100.7 ps, hold WNS 18.2 ps      (run 29: +35.1 ps, +16.2 ps)
   eco ff: setup WNS 165.1 ps, hold WNS 8.5 ps       (run 29: +106.0 ps, +5.2 ps)
   eco: setup TNS -18,825.6 ps, failing setup endpoints 463, failing hold endpoints 0   (run 29: -3,550 ps, 172)

The hold repair did its work (22 endpoints, 47 buffers, hold +8.5 ps at FF), but the setup repair made the
layout worse: the worst endpoint moved by 1.9 ps while the total went from -4.2 ns on 194 endpoints to -18.8 ns
on 463. Its own table shows the cause. It repairs on placement parasitics (the top's ECO stage explains why), and
after 1,255 passes its estimate read -106.5 ps at ``gen_buffer[0].entry_data[897]`` with the total already three
times the starting one (-14,576.5 ps); legalization and the estimate of the final row then read -143.9 ps on 781
endpoints. The nets that it changed were routed again and extracted longer than estimated. Run 29's ECO had also
ended worse than it started (-85.3 to -93.1 ps). The setup repair of this stage is therefore not worth keeping
for the top: the next layout should take it out, or keep its result only when the extraction afterwards reads a
smaller total, and rely on the global route's setup session. That change has not been made or run.

The partition abstract stage took 3.4 s, the final stage (fill, final database, extraction) 142.3 s and the GDS
63.4 s. This layout is the one signed off in run 31. Its picture is ``runs/images/ldpc_top_routed.png``.
