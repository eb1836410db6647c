Top first synthesis
===================

The first synthesis of ``ldpc_top`` (partitions as black boxes, 18 macros) with eight-word result buffers gave
48,875 cells that are not buffers or ties, against the size check's 48,000 (1.5 times the locked plan of 32,000).
The four buffers of eight 256-bit words held 8,192 of the level's flops.

The fetch and result schedule of a pass does not depend on the data, so the buffers' peak occupancy can be computed
exactly. ``model/write_buffer.py`` replays one pass of each kind with the crossbar's retire rule:

::

   row pass: peak 1 of 4 words
   column pass: peak 2 of 4 words

The single-macro bank map of the first plan peaks at 40 words in a column pass with the same script, which confirms
the review's finding 12. We cut the buffers to four words a group and kept the overflow assertion in the RTL, which
every bench run exercises. Retiring the lowest buffer entry first let one word starve and overflowed four words in
the RTL harness, so the buffers retire the oldest word whose macro is free.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - logic cells
     - flops
   * - eight-word buffers
     - 52,841
     - 48,875
     - 12,919
   * - four-word buffers, oldest first
     - 46,104
     - 42,752
     - 11,253
