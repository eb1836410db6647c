Top placement with the reworked RTL
===================================

The committed top RTL (pipelined syndrome rotators, residue bank mapping) was synthesized and placed with the
flow's revised place and detail scripts, which false-path ``scan_en`` in the flow's own repair and report because
it changes only between modes. Six threads: PDN 8.6 minutes, placement 16, detailed placement 6.

::

   43752 cells, 39,917 logic cells
   ldpc_top func: WNS -75.9 ps, TNS -400.0 ps, 11 failing endpoints
   ldpc_top shift: WNS 49.4 ps, TNS 0.0 ps, 0 failing endpoints
   cells by Vt: LVT 62621, RVT 7164, SLVT 1113 (1.6% SLVT)

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS func
     - TNS func
     - failing endpoints
   * - 06, first
     - original
     - -971.7 ps
     - -683,417 ps
     - 3,714
   * - 07
     - pipelined syndrome, residue mapping
     - -75.9 ps
     - -400 ps
     - 11

The remaining misses, read from the report:

- ``prior_soft[258]_reg`` (-75.9 ps): one ``slot_soft_select`` flop in the crossbar drives the soft-read output
  registers of all partitions, up to about 300 um away. The select must be replicated for each partition.
- ``ctl_first``, ``ctl_last``, ``ctl_start`` (-57, -52, -18 ps) and ``done_seen`` (-20 ps): the write buffers'
  empty flags are reduced across the four groups into the sequencer's start logic in one cycle. A register on each
  group's flag costs one cycle of the 16-cycle turnaround.
- ``beat_parity`` (-28 ps): the last stage of the syndrome rotators.
- ``u_partition_0/core_rst_n`` and ``u_partition_3/core_rst_n`` (-60, -37 ps): the partition's Liberty view still
  carries the unbuffered clock network as its latency, since the partition has no clock tree yet. These are not
  real and go away with the partition's tree.

The top misses the placement target of -56 ps by 20 ps, on paths whose RTL fixes are listed above. The picture
shows the bands: extrinsic macros north, the partition row, channel macros south and the pass-through columns at
the west and east edges.

.. image:: images/ldpc_top_placed.png
   :width: 500
