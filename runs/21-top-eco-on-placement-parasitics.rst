Rebuild and the top's ECO on placement parasitics
=================================================

The build folder of run 20 was not there at the start of this run either, so both levels were built again from
the committed files at eight threads, this time with one ``make -j2 top-gds``: the top's synthesis, floorplan,
placement and legalization ran beside the partition's clock tree, routes and ECO, since the top's placement reads
the partition's placement views and only its scan stage waits for the final hand-off views.

The partition again
-------------------

Every figure came out as in runs 19 and 20, so the flow repeats from an empty folder at a fixed thread count with
the two levels side by side too: global route setup +26.5 ps and hold +36.5 ps at SS, +12.1 ps at FF; the ECO's
clock session, 89 hold buffers and hold +9.3 ps at FF; worst clock slew 188.4 ps. The stage times grew where the
top ran beside it (global route 1,796 s against 1,294 s, detailed route 1,903 s against 1,770 s). The hand-off
views are written one corner a session, as before.

``signoff run signoff/ldpc_partition.toml -j 4 --record`` passed with run 20's figures, and left
``runs/signoff.csv`` unchanged::

   figures: bench_block_cycles=42998 synth_cells=73492 die_area_um2=29890 core_area_um2=29225 cell_area_um2=11867
     wire_length_um=7.1762e+05 power_mw=122.52 period_ns=1.111 setup_slack_ns=0.042078 hold_slack_ns=0.009323
     timed_endpoints=49914 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ldpc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Our own checks gave run 20's figures: scan shift PASS on the four chains (2,932 or 2,933 flops each), SLVT 0.393%
of 80,434 cells, wire capacitance 59.9% of 10,514 nets within 10% (fails, pending), stage slack 870, 390 and 423 of
the 1,000 worst endpoints outside the placement, clock tree and global route margins (fails, pending).

The top's ECO
-------------

Run 20's top ECO stopped three times on RSZ-0074, which the resizer raises when it cannot follow a net's global
route from its driver to every load. On a routed database the tool's ``repair_timing`` takes the detailed route
as its parasitics source whenever ``design_is_routed`` answers true, and its rebuffering then builds each net's
tree from the global route that the incremental route loads from the database's guides. Those guides need not
join up cell by cell, and the repair stops at the first net where they do not.

``flow/top/eco.tcl`` now sets the source to placement parasitics for the length of each repair call
(``est::set_parasitics_src placement``, with ``design_is_routed`` answering false inside the call only). The nets
that the repair changes are then estimated along Steiner trees with the fitted per-layer R and C of the
technology set-up, rebuffering builds its trees the same way, and every net that it leaves alone keeps its
extracted parasitics. The stage's figures after the repair come from a new extraction of the routed result, as
before. The removal of a buffer at which RSZ-0074 still stops stays in as a fallback.

A probe on the partition's routed database and its extraction (scratch script, four threads, not a flow stage)
ran the new repair with a setup margin of 60 ps and then 150 ps, to make it work hard::

   before         ss: setup 41.5 ps, hold 9.9 ps     ff: setup 263.3 ps, hold -3.2 ps
   margin 60 ps   7 endpoints, 14 cells resized, 27 s; ss setup 60.8 ps
   margin 150 ps  493 endpoints, 30 buffers, 188 cells resized, 15 pin swaps, 1 clone, 99 s; ss setup 120.1 ps

with no error, and ``design_is_routed`` answering as before once the call had returned. These are the repair's
own estimates, not extracted figures; the partition's flow stage is unchanged and does not use the wrapper.

The top again
-------------

The top's stages repeated run 20's figures to the end of its detailed route: legalization and repair -136.0 ps
(436 endpoints) to +41.2 ps; clock tree setup +5.8 ps at SS, hold +27.8 ps at SS and +8.6 ps at FF with 4,923 and
35 hold buffers; global route before repair -211.4 ps at SS and -81.7 ps hold at FF, 2,347 hold buffers; setup
stage +6.5 ps at SS (TNS 0), hold +14.0 ps at SS and -13.9 ps at FF (10 endpoints), no overflow; detailed route
0 violations in the same iteration counts, 1,253,407 vias. Times: placement 1,076 s (beside the partition),
clock tree 509 s, global route 4,049 s, setup stage 145 s, detailed route 4,105 s.

The ECO's clock session and extraction gave run 20's figures::

   eco_before ss: setup WNS -56.8 ps, hold WNS -4.9 ps
   eco_before tt: setup WNS 85.3 ps, hold WNS -12.0 ps
   eco_before ff: setup WNS 161.8 ps, hold WNS -27.6 ps

and the setup repair, now on placement parasitics, got past the point where run 20 had stopped, but its first
pass stopped the stage after 1,850 s on another error of the incremental route::

   [INFO RSZ-0094] Found 77 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -56.810 |  -86999.2 |  -681.5 |  77 | u_extrinsic_ram_3.u_macro/wd_in[67]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move on a path is to take out a buffer. That joins the buffer's two nets, and the incremental
route then joins their global routes, which it had loaded from the guides; the two did not meet at the pin. So the
top's setup repair now runs with ``-skip_buffer_removal`` (commit 58ea583), and the ECO was started again from the
routed database.

The second start of the ECO repeated the clock session and the extraction (the same ``eco_before`` figures), and
its repairs ran to their end. In the setup repair's own table, on the extraction with the changed nets estimated
from placement::

      Iter | Removed | Resized | Inserted | Cloned | Pin   |  WNS     | EnTNS  | Viol | Worst
        0* |       0 |       0 |        0 |      0 |     0 |  -56.810 | -681.5 |   77 | u_extrinsic_ram_3.u_macro/wd_in[67]
     final |       0 |      27 |        3 |      0 |     3 |  -33.240 |  -44.9 |    2 | u_hard_output_packer.u_skid_gate.u_cell/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 593 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1129 hold buffers.
   repair: 1132 cells added, 26 resized, 0 moved, 0 removed; 2328 nets routed again

So with buffer removal left out, the setup repair left two endpoints, the worst at the enable of the hard-output
skid register's clock gate (-33.2 ps on its estimate). The 2,328 changed nets were then routed in detail among
the others.
The detailed route of the ECO ended with no violation, and the new extraction of the result read (stage total
3,604 s)::

   eco ss: setup WNS -109.9 ps, hold WNS 10.2 ps
   eco tt: setup WNS 29.4 ps, hold WNS 20.1 ps
   eco ff: setup WNS 102.1 ps, hold WNS -2.6 ps
   eco: setup TNS -517.2 ps, failing setup endpoints 30, failing hold endpoints 1
   eco: worst clock slew 402.2 ps at clkbuf_leaf_23_u_bank_crossbar.gen_buffer\[1\].gen_entry\[1\].entry_clock/A
     (limit 320 ps)

Hold came from -27.6 to -2.6 ps at FF (one endpoint), but setup at SS went from -56.8 to -109.9 ps, 53 ps worse
than before the repair and 77 ps worse than the repair's own estimate, and the worst clock slew is the 402.2 ps of
the same crossbar leaf that the clock session had routed again (402.4 ps in run 20's clock session report), so
that session's route did not lower it. The worst paths after the ECO, the place of the 1,129 hold buffers
against the setup paths, and why the clock leaf kept its slew were not read in this run: the session ended first.
The stage does not fail on negative slack, so the final database and GDS were written after it; this is not a
closure result, and the top's sign-off run was not started.
