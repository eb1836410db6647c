Partition first synthesis
=========================

The first synthesis of ``ldpc_partition`` at full size (64 lanes, 15 macros), with the flow's synthesis script at
LVT and SS and ABC mapping for delay at 1,111 ps, gave far more logic than the plan's estimate of 26,000 cells.

::

   117173 1.71E+04 cells
    10890 3.18E+03   DFFHQNx1_ASAP7_75t_L
    13743  601.119   INVx1_ASAP7_75t_L
     7612  554.915   BUFx2_ASAP7_75t_L
   Chip area for module '\ldpc_partition': 17121.516000

A per-module synthesis of the same RTL (generic gates, ``yosys synth``) showed where the cells were:

.. list-table::
   :header-rows: 1

   * - unit
     - generic cells
     - flops
   * - ``ldpc_lane`` (x64)
     - 563 each
     - 196 each
   * - ``cyclic_shifter`` (x2)
     - 12,704 each
     - 1,552 each
   * - ``message_rotator`` (x2)
     - 7,968 each
     - 528 each
   * - ``result_pack``
     - 7,127
     - 1,152
   * - ``prior_unpack``
     - 3,282
     - 1,570
   * - ``partition_control``
     - 2,626
     - 1,422

The locked limits plan 52,000 cells for the partition, and the size check allows 1.5 times that. We kept 64 lanes
and all of the function, and reworked the RTL instead: registers that share an enable moved behind clock gates
(eight gates in all), the rotator stages were rebuilt, the layer states of a lane move through a queue, and the
result adder is shared. The partition stayed bit-exact against the model in its harness after every step.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - cell area
   * - first RTL, delay mapping
     - 117,173
     - 10,890
     - 12,994 um2
   * - reworked RTL, delay mapping
     - 84,453
     - 10,876
     - 10,265 um2

The reworked netlist still has 79,076 cells that are not buffers or ties, just over the size check's 78,000, so
the mapping is the next thing to look at. Cell area is three times the plan's 3,300 um2, so the partition outline
was sized from the netlist at the specification's 52% starting utilization (157 x 192 um) instead of the planned
125 x 115 um.
