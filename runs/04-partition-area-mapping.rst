Partition with area mapping
===========================

The reworked partition RTL mapped for delay had 79,076 logic cells, over the size check's 78,000. We mapped it with
ABC's area script instead and ran the partition again through detailed placement on six threads
(``make -f flow/flow.mk FLOW_BUILD=build/lead_flow partition-timing``).

::

   67825 1.33E+04 cells
   partition die 153.792 x 182.790 um for 14218 um2 of cells and SRAMs
   [INFO IFP-0104] Effective utilization:                0.518
   ldpc_partition func: WNS 73.6 ps, TNS 0.0 ps, 0 failing endpoints
   ldpc_partition shift: WNS 4920.2 ps, TNS 0.0 ps, 0 failing endpoints
   cells by Vt: LVT 64854, RVT 339, SLVT 256 (0.4% SLVT)

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - cell area
     - outline
     - placed WNS func
   * - delay mapping
     - 79,076
     - 10,265 um2
     - 157.2 x 191.7 um
     - +88.1 ps
   * - area mapping
     - 61,606
     - 9,212 um2
     - 153.8 x 182.8 um
     - +73.6 ps

Area mapping cost 14.5 ps of placed slack and brought the partition 16,000 logic cells under the size limit. The
worst path still starts at ``core_rst_n`` with its 555 ps budget and ends on a schedule walker's counter. Timing is
at the slow corner with placement parasitics and ideal clocks, so the clock tree, hold and routing are still to
come. Synthesis took 4 minutes, placement with its repairs 19 and detailed placement 6.

.. image:: images/ldpc_partition_placed.png
   :width: 400
