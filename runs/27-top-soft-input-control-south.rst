The soft-input control registers kept south of the partition row, judged at the top's global route
=================================================================================================

Run 25's ECO extraction read -256.5 ps at SS on seven control registers of the crossbar band and the north strip
(``u_round_sequencer.sent_busy``, ``u_status_crossing.held_data`` and ``request``), all fed from the soft-input
packer's beat-position registers at y 20 um. A scratch report on run 25's ``eco.odb`` and ``eco.spef`` read where
the cells of that path lie: the position registers at y 20 to 25 um, an ``AND4`` at y 305.6 um in the crossbar band,
the ``AND5`` chain at y 22 um again, and the ``XNOR2`` of ``busy != sent_busy`` at y 446.9 um in the north strip.
The sequencer read the packer's ``load_active`` as a decode of the eleven position bits, and synthesis had merged
that decode with the sequencer's own terms, so the placement could not keep it on one side. The same report showed
the packer's ``block_pending``, ``soft_ready`` and ``load_complete`` registers at y 304 to 306 um, beside the
sequencer: ``soft_in_valid``, which the port budget brings 450 ps into the cycle at the south edge, crossed the
partition row to reach them (-32.9 ps, -50.0 ps and -57.3 ps at SS after the ECO).

The changes
-----------

- ``rtl/soft_input_packer.sv``: ``load_active`` is a register, cleared by reset and loaded with ``!block_end`` on
  each accepted beat. ``checks/load_active/prove.sh`` (``make prove-load-active``, part of ``make test``) proves with
  Yosys's ``sat -tempinduct`` that it equals the old decode in every cycle; it failed, as it should, on a copy that
  loads ``!row_end``. The top's function sign-off on the new RTL (``make function-top``: lock, design, bench 16 of
  16, coverage, mutants) passed, with the mutant survivors 1, 96, 102 and 106 that the verification notes list.
- ``flow/top/soft_input_anchor.tcl``, sourced by the top's placement: the four registers are held ``FIRM`` in one
  row at the middle of the south band, centred on the ``soft_in_`` pins' column (x 336.8 to 342.2 um, y 96.12 um),
  during global placement, and released before legalization.

Everything else is run 25's: ``make -f flow/flow.mk FLOW_THREADS=8 top-gds``, eight threads, from the top's
synthesis (23.6 s), on the partition's run 23 layout and hand-off views.

Placement and clock tree
------------------------

Placement 1,267 s, legalization and repair 53 s, scan 72 s, clock tree 795 s. The placement stage's endpoints (the
stage's estimate, ideal clocks) read +157.4 ps at ``soft_ready``, +219.2 ps at ``block_pending``, +290.0 ps at the
new ``load_active``, +308.1 ps at ``sent_busy`` and +331.0 to +334.9 ps at the status crossing (run 25: -11.3 ps at
``sent_busy``). One endpoint of the 18,431 in the stage's table was negative (-2.1 ps at ``u_bank_crossbar.extrinsic_read[5]``). After the
clock tree::

   cts_before_repair ss: setup WNS -265.8 ps, hold WNS -60.9 ps
   cts_before_repair ff: setup WNS 26.3 ps, hold WNS -78.0 ps
   cts ss: setup WNS -98.5 ps, hold WNS 22.2 ps        (run 25: -166.0 ps, +19.4 ps)
   cts ff: setup WNS 93.0 ps, hold WNS 7.8 ps          (run 25: +128.1 ps, +6.8 ps)
   setup TNS -621.1 ps, failing setup endpoints 43, failing hold endpoints 0   (run 25: -2,544.2 ps, 38)

None of the 43 is a soft-input or sequencer register. The worst are the hard-output packer's clock gate enables
(``u_skid_gate`` -98.5 ps, ``u_output_gate`` -50.7 ps, the pair that run 22's sign-off also failed), then the
crossbar's ``channel_read_address`` and ``extrinsic_read`` registers (-24.6 ps and less) and three
``gen_buffer[0]`` entry gate enables.

Global route (stopped)
----------------------

The route itself (28 minutes) ended with no overflow on any layer, as in run 25, and read before repair::

   grt_before_repair ss: setup WNS -391.7 ps, hold WNS -99.0 ps     (run 25: -502.1 ps, -95.2 ps)
   grt_before_repair ff: setup WNS 14.8 ps, hold WNS -142.2 ps      (run 25: -100.8 ps, -175.9 ps)
   setup TNS -85,408.8 ps, failing setup endpoints 1,027, failing hold endpoints 1,091   (run 25: 2,046, 550)

The first setup repair (163 buffers, 897 cells resized, 41 buffers removed) left -168.8 ps at SS on the hold view
with 10 failing endpoints (TNS -631.1 ps). The hold repair then found 3,270 endpoints, worst -141.9 ps at FF on
``u_bank_crossbar.gen_buffer[2].entry_data[847]``, and put in 4,985 buffers (run 25: 2,658 endpoints, 314
buffers), and the slew repair after it 814 more. The last setup repair of the stage then started from -446.9 ps at
SS on 4,230 endpoints, all but a few ``gen_buffer`` entry registers, and had made no reported progress after 20
minutes; the run was stopped there, 9,009 s into the stage, so it has no ``grt.odb``. The entries' paths come
from the partitions' result registers, whose clock arrives about 33 ps ahead of the top's mean (``check-top`` on run
25's layout), while the entries sit behind the crossbar's gated trees; the buffers that mend their hold at FF
lengthen the same paths at SS. Why this placement's repair put in 15 times run 25's buffers for 1.2 times the
endpoints was not read.

What this run decided
---------------------

- The registered ``load_active`` and the south anchor take the soft-input and sequencer endpoints off the list:
  +157 ps and more at placement, none among the 43 failing after the clock tree, whose worst setup improved from
  -166.0 to -98.5 ps. They are kept.
- The top's timing now turns on the partition-result paths into the crossbar's ``gen_buffer`` entries, which miss
  hold at FF and setup at SS at once after the global route's hold repair. The next layout pass needs that window
  widened (the entries' gated clocks against the partitions' result registers) before the global route, and the
  hard-output clock gate enables mended; it starts again from this run's ``cts.odb``.
