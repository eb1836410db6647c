Partition first placement
=========================

The first netlist (117,173 cells) was placed in a 157 x 192 um outline at 51.8% effective utilization, with the
scan flop swap, the SRAM rows on the north and south edges and the partition's own grid. Placement with its
repairs took 20 minutes on six threads, and detailed placement five.

::

   [INFO IFP-0104] Effective utilization:                0.517
   [INFO GPL-0019] Utilization:                    53.895 %
   ldpc_partition func: WNS 105.9 ps, TNS 0.0 ps, 0 failing endpoints
   ldpc_partition shift: WNS 8728.2 ps, TNS 0.0 ps, 0 failing endpoints

Timing is at the slow corner with placement parasitics and ideal clocks, with scan flops, 5% derates, 10% on the
SRAMs and the setup uncertainty in. The worst paths start at ``core_rst_n`` with its 555 ps budget and end on the
schedule walkers' counters in ``partition_control`` after eight gates. No datapath path was within 106 ps of the
period.

This run decided that the partition has timing margin at placement, so an area-oriented mapping may be tried to
bring the logic under the size check. The clock tree, hold and routing were not run.
