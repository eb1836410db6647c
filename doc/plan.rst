Sangro-LDPC specification
=========================

Sangro-LDPC decodes one data-set block of 64 rows by 3,072 bits at a time. Every row is a codeword of the row
code and every column is a codeword of the column code, so the block is a product codeword. The decoder runs
``ROUNDS`` rounds (1 to 4, normally 4). Each round is a row pass followed by a column pass, and each pass runs two
layered min-sum iterations on every codeword of its direction. Passes exchange 4-bit extrinsics through an
on-chip array, and the hard decisions leave after the last column pass.

The design is a top level, ``ldpc_top``, that holds the array in 18 single-port SRAMs and instantiates one hardened
partition, ``ldpc_partition``, four times (``u_partition_0`` to ``u_partition_3``). The four partitions run the
same schedule in lockstep on different data. The requirements are in the customer's requirements document. The
algorithm background is the thesis on a 2-bit soft-input LDPC decoder for NAND flash (Chapters 3 and 5).

Codes
-----

Bit ``b`` of row ``r`` (``0 <= r < 64``, ``0 <= b < 3072``) sits in segment ``s = b / 64`` at position
``i = b % 64``. A segment is the unit of every transfer between the array and a partition.

Row code
~~~~~~~~

The row code has length 3,072 and circulant size Z = 64. Its base matrix is 3 x 48 and every entry is a shifted
identity, so each of the 192 checks has weight 48 and each bit has weight 3. Base row ``k`` is called layer ``k``.
Check ``l`` of layer ``k`` (``0 <= l < 64``) contains, for every segment ``c``, the bit at position
``(l + SR[k][c]) % 64`` of segment ``c``. Its edges are taken in increasing ``c``.

Column code
~~~~~~~~~~~

The column code has length 64 and circulant size Z = 4. Its base matrix is 6 x 16 with three entries in every
base column and eight in every base row, so it has 24 checks of weight 8 and design rate 0.625. Where base row
``u`` has an entry in base column ``j`` with shift ``SC[u][j]``, check ``4u + t`` (``0 <= t < 4``) contains row
``4j + (t + SC[u][j]) % 4``. Its edges are taken in increasing ``j``.

Shift tables
~~~~~~~~~~~~

Both tables are found by ``model/code_search.py`` with a fixed seed. The same script proves that neither matrix
has a cycle of length four, computes the rank and rate of each code, orders the column checks for the schedule,
and writes ``rtl/ldpc_code_pkg.sv``. The tables and figures it printed are listed in the section Code tables.

Number formats
--------------

All values are two's complement.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - bits
     - rule
   * - soft read
     - ``{reliable, hard}``
     - 2
     - ``hard`` = 1 where the channel read a 1, ``reliable`` = 1 outside the threshold
   * - channel LLR
     - -8 to +7
     - 4
     - ``LLR_TABLE`` entry selected by the soft read as an index
   * - extrinsic
     - -7 to +7
     - 4
     - ``sat4(x) = min(7, max(-7, x))``
   * - prior
     - -15 to +14
     - 5
     - LLR + incoming extrinsic (the extrinsic is 0 in the first row pass)
   * - check message R
     - -5 to +5
     - sign and 3-bit magnitude
     - see below
   * - v2c value Q
     - -25 to +24
     - 6
     - ``Q = P - R_old``, the prior plus two messages
   * - posterior P
     - -30 to +29
     - 6
     - the prior plus three messages

The reset value of ``LLR_TABLE`` is ``{-7, +7, -2, +2}`` for indices 3 to 0. It follows the thesis (Section 5.1):
channel levels ``Vmin = 0.5`` and ``Vmax = 1.75`` in a Q2.2 format, with a data 0 sent as +1. Because every
posterior is the prior plus exactly three messages, no internal value can leave its range, and no adder in the
datapath saturates. The only saturation is ``sat4`` on the extrinsic that leaves a pass.

Check-node rule
~~~~~~~~~~~~~~~

For each edge ``e`` of a check, in edge order:

- ``Q_e = P - R_old_e``, with ``R_old_e = 0`` in the first iteration of a pass.
- ``m_e = min(|Q_e|, 7)`` and ``s_e = 1`` where ``Q_e < 0``.
- The running state starts at ``min1 = min2 = 7``, ``index = 0``, ``parity = 0``. Where ``m_e < min1``, the state
  becomes ``min2 = min1``, ``min1 = m_e``, ``index = e``. Otherwise, where ``m_e < min2``, ``min2 = m_e``.
  ``parity`` is the XOR of all ``s_e``.

After the last edge, both minima are scaled by 3/4 with ties rounded up, ``scale(m) = (3m + 2) >> 2``, which maps
0 to 7 onto 0, 1, 2, 2, 3, 4, 5, 5. The new message of edge ``e`` has magnitude ``scale(min2)`` where
``e = index`` and ``scale(min1)`` elsewhere, and it is negative where ``parity XOR s_e = 1``. A magnitude of 0 is
the value 0 whatever its sign. The posterior written back is ``P_new = Q_e + R_new_e``.

Extrinsic and hard decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extrinsic that a pass leaves for a bit is ``sat4`` of the sum of the bit's three final check messages, which
equals ``sat4(P_final - prior)``. In the last column pass a hard decision leaves instead, 1 where ``P_final < 0``
and 0 otherwise.

Decoding schedule
-----------------

A pass runs two iterations. The result of a pass is defined by this sequential order, and the hardware must give
exactly the same result.

- Row pass, per row codeword: layers 0, 1, 2, 0, 1, 2. A layer updates its 64 checks, which share no bit, all at
  once.
- Column pass, per column codeword: the 24 checks in the order ``COLUMN_ORDER`` of the section Code tables, then
  the same order again. Each check reads its eight rows, in edge order, after every earlier check that shares a row
  has written it.

The extrinsic array holds one 4-bit value per bit. A row pass reads the column extrinsic of each bit (zero in the
first round) and overwrites it with the row extrinsic. A column pass reads the row extrinsic and overwrites it with
the column extrinsic, or in the last column pass with the hard decision.

Block schedule and cycle budget
-------------------------------

The timing constants below are shared by the RTL and the cycle counter of the reference model, which must agree
within 0.5% on every block.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``ROW_LOOP``
     - 9
     - cycles from the read of a row layer's last segment to the write of its first segment
   * - ``COLUMN_LOOP``
     - 5
     - the same for a column check (both shifters are bypassed)
   * - ``FETCH_LATENCY``
     - 4
     - cycles from a request on ``fetch_`` to its data on ``prior_``
   * - ``READ_LEAD``
     - 4
     - cycles from a first fetch to the posterior read slot that it replaces
   * - ``WRITE_LEAD``
     - 6
     - cycles from a column re-fetch to the final write that it serves
   * - ``TURNAROUND``
     - 16
     - cycles of the sequencer between the end of one pass and the start of the next

Times count the cycle in which an SRAM samples its address. A read slot sees every write made in an earlier cycle.
The requirement's update loop of at most 9 cycles is read as the pipeline latency from a layer's or check's last
read to its first write. The later words of the layer follow one a cycle, because the posterior RAM has one write
port.

Row pass
~~~~~~~~

Partition ``p`` decodes rows ``4k + p`` for ``k = 0 .. 15``. Within a codeword the six layers follow each other
with ``ROW_LOOP`` idle cycles between them, so that a layer reads segment ``c`` exactly one cycle after the layer
before it wrote segment ``c``. A codeword takes ``6 x 48 + 5 x 9 = 333`` cycles of reads. The next codeword's first
layer starts right after the last read of the one before, since it works in the other half of the posterior RAM.
The first layer of the first iteration reads its priors from the fetch stream, one segment a cycle, so a row prior
is fetched exactly once. The last layer forms each segment's extrinsic from the three final messages.

Column pass
~~~~~~~~~~~

Partition ``p`` decodes segments ``4g + p`` for ``g = 0 .. 11``, lane ``i`` holding column ``64s + i``. One
group of 64 columns takes 2 x 24 checks of 8 read slots. A check starts at the first cycle at which all its reads
see the writes of the checks before it (``COLUMN_LOOP`` from the last read of a check to its first write, then one
write a cycle in edge order). The first read of each row in the first iteration takes its prior from the fetch
stream. The final write of each row in the second iteration is matched with its prior, fetched again
``WRITE_LEAD`` cycles before, and the extrinsic ``sat4(P_final - prior)`` leaves. Each cycle carries at most one
fetch request. Where a group's re-fetches would meet the next group's first fetches, the next group starts later.
The per-slot start offsets that follow from these rules are computed by ``model/code_search.py`` and listed in the
section Code tables.

Block
~~~~~

A block is loaded (1,536 beats), decoded in ``2 x ROUNDS`` passes with a turnaround before each, and unloaded
(768 beats). The next block's load can run during the unload, but its first pass starts only after the previous
block's last hard-output beat has been accepted, because the passes overwrite the extrinsic words that hold the
hard decisions. The figure ``block_cycles`` counts core cycles from the first accepted soft-input beat of a block
to its last accepted hard-output beat, with a source that offers a beat every cycle and no backpressure.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles (reference model)
   * - load, 1,536 beats
     - 1,536
   * - row pass, ``16 x 333`` plus the last write-back tail
     - 5,384
   * - column pass, 12 groups spaced 394 cycles apart, no check-order stall
     - 4,730
   * - four rounds
     - 40,456
   * - turnarounds, 8 x 16
     - 128
   * - pass fill and drain, load and unload pipelines
     - 109
   * - unload, 768 beats
     - 768
   * - total
     - 42,997 (limit 46,000)

The measured figures are in the section Code tables and in the run records.

Partition
---------

Ports
~~~~~

Every partition port is on ``core_clk``. Every port but the clock, the reset and the scan ports is registered
inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - ``ctl_column``
     - in
     - 1
     - 0 for a row pass, 1 for a column pass, sampled with ``ctl_start``
   * - ``ctl_first``
     - in
     - 1
     - first row pass of a block: the incoming extrinsic is taken as 0, sampled with ``ctl_start``
   * - ``ctl_last``
     - in
     - 1
     - last column pass: hard decisions leave, sampled with ``ctl_start``
   * - ``ctl_index``
     - in
     - 2
     - partition index ``p``, static
   * - ``ctl_llr_table``
     - in
     - 16
     - four 4-bit LLRs, entry ``n`` in bits ``4n+3:4n``, stable during a pass
   * - ``status_busy``
     - out
     - 1
     - a pass is running
   * - ``status_done``
     - out
     - 1
     - one-cycle pulse after the pass's last result has been sent
   * - ``status_check_ok``
     - out
     - 1
     - the hard decisions of the last column pass satisfy every column check (valid with ``status_done``, 0 after
       any other pass)
   * - ``fetch_valid``
     - out
     - 1
     - a prior request
   * - ``fetch_row``
     - out
     - 6
     - row of the requested segment
   * - ``fetch_segment``
     - out
     - 6
     - segment
   * - ``prior_valid``
     - in
     - 1
     - data for the request made ``FETCH_LATENCY`` cycles before
   * - ``prior_soft``
     - in
     - 128
     - the segment's 64 soft reads, position ``i`` in bits ``2i+1:2i``
   * - ``prior_extrinsic``
     - in
     - 256
     - the segment's 64 incoming extrinsics, position ``i`` in bits ``4i+3:4i``
   * - ``result_valid``
     - out
     - 1
     - a result word
   * - ``result_row``
     - out
     - 6
     - its row
   * - ``result_segment``
     - out
     - 6
     - its segment
   * - ``result_data``
     - out
     - 256
     - 64 extrinsics as in ``prior_extrinsic``, or in the last column pass 64 hard decisions in bits 63:0 and zeros
       above
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

A pass must not be started while ``status_busy`` is high. The partition gives exactly one result word for each
segment of its codewords in every pass (768 words in a row pass and 768 in a column pass).

Column-check flag
~~~~~~~~~~~~~~~~~

In the last column pass each lane keeps a parity bit for each of the 24 checks of its column codeword. The final
write of a row adds the row's hard decision to the parity bits of the row's three checks. After the group's last
final write every parity bit of the lane must be 0, and the bits are cleared for the next group.
``status_check_ok`` is 1 when this held in every lane for all 12 groups, so it is 1 exactly when the hard decisions
that leave satisfy every column check. A check that reads odd parity in the last iteration and corrects the sign
with its own update therefore counts as satisfied. The parity bits are cleared again when a pass starts, because a
core reset can stop a pass in the middle of a group.

Memories
~~~~~~~~

All 15 memories are ``fakeregfile_128x64`` (two-port, one read and one write a cycle) behind
``ram_2port_128x64``.

.. list-table::
   :header-rows: 1

   * - instance
     - use
   * - posterior RAM 0 to 5
     - posteriors, 6 bits a lane. Codeword or group ``n`` uses addresses ``64 x (n % 2)`` up, segment ``c`` (row
       pass) or row ``r`` (column pass) at offset ``c`` or ``r``
   * - posterior RAM 6
     - check store bit-plane 2
   * - check RAM 0 to 5
     - v2c FIFO, Q of the current layer or check, 6 bits a lane
   * - check RAM 6 and 7
     - check store bit-planes 0 and 1

The check store holds 384 bits a lane. A row codeword uses three edge signs a segment (one a layer) and keeps the
three layers' minima, index and parity in registers. A column group uses 16 bits a check: the pair of scaled minima
(``scale(min1) <= scale(min2) <= 5``, 21 pairs coded in 5 bits), the 3-bit index and the eight edge signs, whose XOR
is the parity. That is 24 x 16 = 384 bits, so the store is full in a column pass and a new group may write a
check's slot only after the previous group has read it for the last time.

Top
---

Array
~~~~~

Six ``fakeram7_256x256`` macros hold the channel soft reads. A word holds the 128 soft reads of a segment pair
(segments ``2q`` and ``2q + 1`` of a row). Pair ``q`` of row ``r`` is in channel macro ``(r + q) % 6`` at address
``4r + q / 6``.

Twelve macros hold the extrinsics, one segment of 64 x 4 bits a word, as four bank groups of three. Segment ``s``
of row ``r`` is in group ``(r + s) % 4``, macro ``(s / 16 + r) % 3`` of that group, at address
``16 x (s % 16) + r / 4``. The macro term spreads the rows of one segment over the group's three macros, so in a
column pass a result word can retire into one macro while a fetch reads another.
The reference model checks that both maps give every word its own place.

In row order the four partitions request rows ``4k`` to ``4k + 3`` of one segment, and in column order one row of
segments ``4g`` to ``4g + 3``, so in both orders they hit four different groups. The hard-output packer reads
segments ``4j`` to ``4j + 3`` of one row in one cycle, again four groups.

Bank crossbar
~~~~~~~~~~~~~

``bank_crossbar`` serves the four partitions' fetch streams and result streams.

- Fetch. A request on ``fetch_`` in cycle ``t`` is registered, its channel word and extrinsic word are read in
  cycle ``t + 1``, the read data is registered in cycle ``t + 2``, rotated to its partition and the soft-read half
  selected in cycle ``t + 3``, and it is driven on ``prior_`` in cycle ``t + 4``. In the first row pass of a block
  the extrinsic macros are not read and ``prior_extrinsic`` is 0.
- Results. Each group has a write buffer of 4 words. A word retires into its macro in a cycle in which no fetch
  reads that macro, in any order. The sequencer does not start the next pass until every buffer is empty. The
  schedule does not depend on the data, so ``model/write_buffer.py`` can give the exact peak of one pass: 1 word in
  a row pass and 2 in a column pass. An assertion in the RTL fails if a buffer is ever offered a word while full.
- A read and a write of the same word never meet: within a pass every word is fetched before its result is made,
  and a pass reads words that an earlier pass wrote only after the buffers have drained.

Round sequencer
~~~~~~~~~~~~~~~

``round_sequencer`` samples the core copy of the configuration when a block's first pass starts, which waits until
the core holds a configuration and the previous block has been unloaded. It then runs exactly
``ROUNDS`` rounds. Before each pass it waits ``TURNAROUND`` cycles, which cover the partitions' done pulses and the
drain of the write buffers, then pulses ``ctl_start`` with ``ctl_column``, ``ctl_first`` (first row pass) and
``ctl_last`` (last column pass). There is no early stop, so the last column pass always stores hard decisions.
After the last pass the unload starts, and the channel array is free for the next block's load.

Syndrome check
~~~~~~~~~~~~~~

A block is reported as satisfied when every row check and every column check holds on the hard decisions that
leave. Column checks come from the partitions' ``status_check_ok`` of the last column pass. Row checks are computed
by ``hard_output_packer`` on the output stream. For each row and each layer ``k`` it keeps 64 parity bits, and
segment ``c`` of the row adds its 64 hard decisions rotated by ``SR[k][c]``, so that check ``l`` collects the
decision at position ``(l + SR[k][c]) % 64``. A row is satisfied when all 192 parities are zero after its 48th
segment.

Soft input and hard output
~~~~~~~~~~~~~~~~~~~~~~~~~~

``soft_input_packer`` writes one channel word for each accepted beat, in row-major order: beat ``n`` of a block
holds pair ``n % 24`` of row ``n / 24``. ``hard_output_packer`` reads four words for each beat and sends 768 beats in
row-major order: beat ``n`` holds segments ``4 x (n % 12)`` to ``4 x (n % 12) + 3`` of row ``n / 12``.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

``ahb_slave`` and ``register_file`` run on ``fabric_clk``, the decoder on ``core_clk``. The two are asynchronous.

- Configuration (``ROUNDS`` and ``LLR_TABLE``) crosses from the fabric to the core by a four-phase request and
  acknowledge handshake. The fabric side holds the data in registers that are not reset, raises a request, and
  changes the data only after the acknowledge has returned low. The request and the acknowledge each pass a
  two-flop ``synchronizer``. The core copies the held data on the synchronized request's rising edge.
- Status (busy, block done with its syndrome result, a core reset, and whether soft input is closed for a
  restart) crosses back from the core to the fabric in the same way. The core sends a status message when its busy
  state changes, when a block has been unloaded, when its reset ends, and when it receives a configuration, so the
  fabric's view is correct again soon after a fabric reset.
- Two levels cross into the core through a two-flop ``synchronizer`` each: the fabric's synchronized reset, and
  ``HALTED``. The core reads ``HALTED`` only after the handshake of its abort message has completed. The register
  file sets ``HALTED`` one ``fabric_clk`` edge after it takes the abort, which is before its acknowledge can fall,
  so the core never sees a value from before the abort. A write of ``HALTED`` is taken only while ``ABORT`` is 0
  in ``IRQ_STATUS``, so a restart issued before software could see a later abort does not answer it.
- After its own reset, each sender keeps its request low and its data still for at least 12 of its own cycles,
  and then until its synchronized acknowledge reads 0. A reset pulse can be shorter than a period of the other
  clock, so without this rule the receiver could miss the low request and lose the message. The acknowledge
  synchronizer of each sender resets to 1.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released synchronously by a
``reset_synchronizer`` of two flops in each domain. Every other flop has a synchronous reset or none. The outputs
``soft_in_ready``, ``hard_out_valid`` and ``irq`` are gated by the raw reset input of their domain and by its
synchronized reset, so no transfer completes at the first clock edge after a reset is asserted between two edges. ``ahb_hreadyout`` is gated the same
way, but only in a data phase addressed to the block. A flop with no reset records whether the current data phase
is ours, so ``ahb_hreadyout`` stays high during a reset when the bus is idle or busy elsewhere, as AHB-Lite
expects.

- A core reset alone aborts the block in progress, including its load or unload, and discards the core copy of the
  configuration. When it ends, the core sends a status with the aborted flag. The fabric side sets ``HALTED`` and
  sends the current configuration again. The core accepts soft input only once it holds a configuration and
  software has cleared ``ABORT`` and written ``HALTED``, after returning the source and the sink to a block
  boundary. Neither port marks
  a block boundary, so without this step a source that did not see the reset would carry on mid-block.
- A fabric reset alone returns the registers to their reset values, with ``HALTED`` at 1 until the core's answer to
  the reset configuration. The core discards its copy of the configuration as soon as the synchronized fabric
  reset reaches it, and starts no block until the reset configuration has arrived. A block samples the
  configuration when its first pass starts, so a block that had started completes with the configuration that it
  sampled, and its done status is taken by the fabric side once the reset has ended. A core that is still waiting
  for its restart sends its abort again.
- ``ahb_hreadyout`` in a data phase of the block is also gated by the synchronized fabric reset, so a reset pulse
  that holds no ``fabric_clk`` edge still makes the transfer wait until the registers have left their reset.
- The pass-through bus has no reset. Its two stages follow the inputs through either reset.

Size and lanes
--------------

The first synthesis of each level was counted before any floorplan was drawn (see the run records). The requirement
allows 48 to 96 lanes, but the schedule ties the lane count to the row code's circulant (Z = 64) and to the
posterior word (six bits a lane over six 64-bit macros). With 48 lanes the row code changes and a block exceeds
54,000 cycles, and 96 lanes do not fit the posterior word, so ``LANES`` stays 64.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - logic cells (without buffers and ties)
     - cell area
   * - ``ldpc_partition``, first RTL, delay mapping
     - 26,000 (locked plan 52,000)
     - 117,173
     - 109,028
     - 12,994 um2
   * - ``ldpc_partition``, reworked RTL, area mapping
     - 26,000 (locked plan 52,000)
     - 67,825
     - 61,606
     - 9,212 um2
   * - ``ldpc_top`` without the partitions
     - 16,000 (locked plan 32,000)
     - 46,104
     - 42,752
     - 5,860 um2

Both levels are over the architecture plan's estimates and within the size check (1.5 times the locked plan).
With four partitions the block holds about 4 x 67,800 + 43,800 = 315,000 cells before placement, about 2.6 times
the requirement's figure of about 120,000 placed instances, which rests on the same estimates. The
partition's logic is dominated by its 64 lanes (about 540 cells each), the four 64-lane rotators (about 6,200
cells for each 6-bit shifter and 2,700 for each 4-bit message rotator) and about 10,900 flops, most of them the
pipeline that the 9-cycle loop and the registered ports require. The top's logic is dominated by the 12 rotators of
the row syndrome (about 7,000 cells), the write buffers and the 1,026 pass-through flops. We corrected the planned
outlines from these figures instead of cutting function.

Floorplan
---------

Partition
~~~~~~~~~

The outline holds the scan netlist and the 15 macros at the specification's 52% starting utilization, in a shape
that keeps the top near 1.6:1. With 14,218 um2 of cells (after the scan flop swap) and macros the partition is
153.8 x 182.8 um (51.8% of its core, 50.6% of its outline), where the plan assumed 125 x 115 um for 3,300 um2 of cells. The script derives the outline from
the netlist, so these figures follow the RTL.

- The seven posterior macros (8.36 x 33.6 um) stand along the north edge and the eight check macros along the south
  edge, west to east in lane order, as facing pairs around a 4 um pin gap. The check-store planes (posterior RAM 6,
  check RAMs 6 and 7) sit in the middle of their rows, since every lane reads them.
- The lanes fill the area between the two rows, with the shifters next to the posterior row.
- ``ctl_``, ``status_``, ``fetch_``, ``prior_extrinsic``, ``prior_valid`` and ``result_`` pins are on the north
  edge, toward the crossbar band, and ``prior_soft`` on the south edge, toward the channel band. ``core_clk``,
  ``core_rst_n`` and the scan pins sit among the link pins in the middle of the north edge, which faces the
  top's clock and reset sources in the crossbar band.
- Signals route on M1 to M6. The supply pins are the M6 straps.

Top
~~~

The top is 677.4 x 449.3 um (1.51:1), of which the core is inset by 0.864 um at the sides and 1.08 um at the top
and bottom. From south to north:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - channel band
     - 84 um
     - six channel macros (33.25 x 84 um) as three facing pairs, centered, ``soft_in_`` pins on the south edge
   * - south band
     - 22 um
     - channel side of the crossbar, ``soft_input_packer``
   * - partition row
     - 182.8 um
     - four partitions with three channels of 10.37 um
   * - crossbar band
     - 60 um
     - extrinsic side of the crossbar, ``round_sequencer``, ``register_file``, the crossings
   * - extrinsic band
     - 84 um
     - twelve extrinsic macros as six facing pairs with 20 um logic strips
   * - north strip
     - 12 um
     - ``hard_out_`` registers, AHB-Lite pins

The crossbar band is sized by its horizontal tracks. At one segment position of a row pass the four read words
and the four result words, 2,048 wires, cross the top's vertical mid line. In the band, M4 (48 nm pitch) is free
and M6 (64 nm) loses about 12% of its tracks to the straps, which leaves about 35 tracks per um. M2 is left to the
cells' own pins. A 60 um band thus gives about 2,100 tracks on M4 and M6, and the M6 tracks over the extrinsic
macros (about 1,150, since the macros block only M1 to M4) add to them, so the crossing wires take under half of
what is free. The 30 um of the first floorplan would have left them about 70%.

The pass-through bus (513 wires) crosses at the height of the extrinsic band. The extrinsic macros leave M6 free,
about 1,150 tracks, and their own data runs north to south on M5 and M7, so the bus takes under half of them. The
first floorplan ran the bus over the channel band, where the channel macros' write data and soft reads gather at
the centre on the same layer, and its first global route overflowed there (run 10).

A 14.7 um column at each of the west and east edges of the extrinsic band holds a pass-through stage, and the six
extrinsic pairs are spaced evenly between the columns. The width is exactly
``4 x 153.8 + 3 x 10.37 + 2 x 14.69`` um plus the core inset, so every channel is 10.37 um. The heights round up
to the row grid. The pass-through bus enters on the west edge at the height of the extrinsic band and leaves on
the east edge. Over the partitions the top routes only on M7, which is vertical, so no horizontal top net crosses
a partition.

``core_clk`` enters at the middle of the north edge. That keeps the branches to the four partitions' clock pins
(on their north edges, about 160 um below) under about 420 um.

Power grid
~~~~~~~~~~

- Partition: M1 and M2 rails, M5 straps (0.12 um at a 2.7 um pitch) and M6 straps (0.288 um at 5.4 um), a macro
  grid of M5 straps at a 2.16 um pitch over each SRAM's M4 pins. The M6 straps are the supply pins. The rows that
  end beside an SRAM lie inside its halo, where the core straps stop, so each such row end gets an M5 pair of its
  own that runs on past the SRAM over the 2 um where the rows are cut. At a 5.4 um pitch two BUFx24 clock buffers
  on one rail between straps dropped 4.6 mV, over the partition's 4.2 mV.
- Top: the same rails and M5 and M6 straps in the top's own area, macro grids on M5 and M6 over every SRAM, M7
  straps (0.544 um at 10.8 um) that land on the partitions' M6 pins and the SRAM grids, and an M8 and M9 mesh
  (2.0 um straps, 10 um apart for each net). The bumps feed every fourth M9 strap, so they stand 40 um apart. With
  1.6 um straps 40 um apart, an estimate on the top's clock tree database dropped 17% of the supply, most of it in
  M9 between the bumps. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, which
  the deck accepts.
- The static IR-drop limit of 2% per rail is split as 0.6% for the partition, fed at its M6 pins, and 1.4% for the
  top, fed at points on the M9 straps at a 40 um pitch. The drop is computed with 4 mW for each 256 x 256 macro and
  1.5 mW for each 128 x 64 macro.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - port
     - 1,111 ps (900 MHz)
     - 10,000 ps
     - 33 ps (3%)
     - 8 ps
   * - ``fabric_clk``
     - port
     - 2,500 ps (400 MHz)
     - 10,000 ps
     - 75 ps (3%)
     - 8 ps

The setup uncertainty is 3% of the period in each mode, so both clocks take 300 ps in ``shift``.

The two clocks are asynchronous. Every path between them passes a ``synchronizer`` or is held data qualified by a
synchronized request, and is bounded by ``set_max_delay -ignore_clock_latency`` at one ``core_clk`` period with its
hold check removed. The raw resets are asynchronous inputs bounded the same way. In ``shift`` both clocks run at
10 ns from their ports with every scan flop's enable held at 1, and the functional port budgets do not apply. The
case analysis is set on the flops' ``SE`` pins and not on ``scan_en``, which is also the clock gates' test enable,
so the clocks pass the gates and the scan paths behind them are timed.

Timing is signed off at SS 0.63 V 100 C for setup and FF for hold, with 5% on-chip variation on cells and nets. The
SRAM models are typical only, so their instances get a 10% derate, and every figure that rests on them is an
estimate.

- One core tree at the top feeds the top's flops, the 18 SRAM clock pins and the four partitions' clock pins. The
  SRAM clock pins hang on the register tree, not on a separate macro tree, so that they are balanced with the
  registers around them.
- Each partition has its own tree. Its measured insertion delay is given to the top as the latency of its clock
  pin. Each partition clock pin has a branch of its own from the port, with repeaters about every 60 um and delay
  stages at its start, so that it is clocked that delay ahead of the top's registers' mean arrival.
- The fabric tree feeds the register file, the AHB-Lite slave, the crossings' fabric side and the two pass-through
  stages at the west and east edges.
- Clock gates (``clock_gate``, an ASAP7 ICG with its test enable on ``scan_en``) stop the lane datapath and the
  idle crossbar and packer stages between blocks. A gate is closed during a reset, so no flop behind a gate has a
  reset. A gated register is either loaded before it is read or read only under a valid flag that is reset on the
  free-running clock. The lanes' check parities are cleared when a pass starts, and their gate opens for that.

Partition port budgets
----------------------

The partition is hardened on its own, so every port gets an external delay that the partition and the top each
close alone. Every link port (``ctl_``, ``status_``, ``fetch_``, ``prior_``, ``result_``) is registered inside
the partition, and the crossbar registers its side of every link but one, so a link path is one flop, one wire
and one flop in either direction. The exception is ``result_``: the write buffers decode a result's group and
mux the four partitions' words straight into their entry registers, which takes about 400 ps of the top's half
of the cycle. A link register there would hold each word a cycle longer, and the four-entry buffers then
overflowed in the testbench (run 12). We size the two sides at the slow corner as follows.

- Top side: the clock-to-output of an LVT flop is about 70 ps. The wire runs across the 60 um crossbar band (or
  the south band), at most 12 um along a channel, and up to half the partition's width along its edge, about
  135 um in all. With one repeater that takes about 75 ps. The partition's insertion delay is given to the top as
  the latency of its clock pin, so about 30 ps of skew remains. With the 5% derate the top needs about 185 ps.
- Partition side: up to about 60 um of wire from the edge to the port register and a setup time of about 20 ps,
  together about 90 ps.

Of the 1,078 ps that the setup uncertainty leaves, the two sides need about 275 ps. We give each side half of the
cycle, so the top keeps about 370 ps of margin and the partition about 430 ps, which also covers the buffer tree of
the synchronized reset and the lane fan-out of ``ctl_llr_table``. The budgets count from the mean clock arrival at
the partition's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - external delay, setup
     - external delay, hold
   * - ``core_rst_n``, ``ctl_``, ``prior_`` (in) and ``status_``, ``fetch_``, ``result_`` (out)
     - both
     - 555 ps
     - 0 ps
   * - ``scan_en``, ``scan_in`` (in) and ``scan_out`` (out)
     - ``func``
     - 555 ps
     - 0 ps
   * - ``scan_en``, ``scan_in`` (in) and ``scan_out`` (out)
     - ``shift``
     - 4,000 ps
     - 0 ps

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, as at the top's own ports.


Code tables
-----------

The tables below were printed by ``model/code_search.py`` (seed 20240611), which also writes them into
``rtl/ldpc_code_pkg.sv``. The search fills the row table column by column so that every difference between two
layers' shifts is used once, which rules out four-cycles. It draws the column base at random with three entries in
every column and eight in every row, and finds its shifts by a depth-first search under the same rule. The script
then proves both matrices free of four-cycles on the base matrix and again on the expanded binary matrix. ``python3
model/code_search.py --check`` repeats the search and fails if the committed package differs.

Row shifts
~~~~~~~~~~

Entry ``+i`` of the line for layer ``k`` and segments ``c`` to ``c + 15`` is ``SR[k][c + i]``.

=  =====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
k      c  +0  +1  +2  +3  +4  +5  +6  +7  +8  +9  +10  +11  +12  +13  +14  +15
=  =====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
0   0-15  30  63  61  17  49  33  12  59  50   1   26   25   10   37   22   29
1   0-15  12  18  53  58  50   1  48  43  20  50   50   38    3   41   20   17
2   0-15  32  37  15   7   9  59  32  53  18  13   54   35   59   15   56   56
0  16-31  18  34  11  35   4  24   6  27  34  55   21    0   63   55    6    6
1  16-31  63  55  27  60  32  18  32  27  48  38   27   18   32   50   14   37
2  16-31  59   3  48  11  34  46  63  62  33  20   36    7   35   37   25   20
0  32-47  11  24  35  32  59  35  41  41  48  55   10   21    7   49   50   38
1  32-47  13  33   8  44  33  21  51  52  19  62   39   41   37   29   39   43
2  32-47  56  21  24  37   3  26  57   2  43  38   61   19    3   24    7   24
=  =====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===

Column shifts
~~~~~~~~~~~~~

Entry ``(u, j)`` is ``SC[u][j]``, and a dot marks a base column without an entry.

=  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==
u  0  1  2  3  4  5  6  7  8  9  10  11  12  13  14  15
=  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==
0  2  2  1  1  .  .  2  .  .  2   .   1   .   .   .   3
1  3  .  3  1  1  .  .  .  .  .   .   .   1   2   0   2
2  2  .  .  .  1  .  0  .  0  1   3   2   .   .   1   .
3  .  3  .  .  1  1  .  0  3  .   .   .   .   1   2   3
4  .  3  .  1  .  2  1  3  .  0   1   .   0   .   .   .
5  .  .  3  .  .  1  .  1  2  .   2   2   0   3   .   .
=  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==

Rank and rate
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - checks
     - GF(2) rank
     - dimension
     - rate
   * - row
     - 192
     - 190
     - 2,882
     - 0.9382
   * - column
     - 24
     - 24
     - 40
     - 0.6250
   * - product
     -
     -
     -
     - 115,280 of 196,608 bits, 0.5863

The row code loses two ranks because the checks of each layer add up to the all-ones word.

Column schedule
~~~~~~~~~~~~~~~

The search tries random check orders and improves them by swaps until the group spacing reaches its least value.
The order is::

  COLUMN_ORDER = 22 1 21 7 18 4 19 5 6 16 17 9 11 10 12 15 2 0 13 14 8 23 3 20

With this order no check waits for a write, so every slot starts eight cycles after the one before
(``COLUMN_SLOT_START[n] = 8n``, 0 stalls per group), and a group's last write comes 395 cycles after its first read.
The last slot's eight edges are all final writes, so their re-fetches occupy cycles 382 to 389 of the group, and the
next group's first slot fetches from 4 cycles before its first read. The group spacing is therefore
``COLUMN_GROUP_SPACING = 394``. The check store is reused legally at this spacing, because group ``n + 1`` starts a
check 183 cycles after group ``n`` has finished that check's second-iteration slot. A column pass takes
``11 x 394 + 396 = 4,730`` cycles from its first read to its last write.

Block cycles
~~~~~~~~~~~~

``model/schedule.py`` counts a block from the tables above and the partition's pipeline: the first fetch request
7 cycles after ``ctl_start``, a row result in the cycle of its posterior write and a column result one cycle after
it (it waits for the re-fetched prior), ``status_done`` 1 cycle after the last result, the next ``ctl_start``
``TURNAROUND`` cycles after ``status_done``, and the first hard-output beat ``TURNAROUND + 2`` cycles after the last
pass's ``status_done``. A row pass then takes 5,396 cycles from ``ctl_start`` to ``status_done`` and a column pass
4,743.

.. list-table::
   :header-rows: 1

   * - ``ROUNDS``
     - ``block_cycles``
   * - 1
     - 12,490
   * - 2
     - 22,659
   * - 3
     - 32,828
   * - 4
     - 42,997

The four-round figure leaves 3,003 cycles (6.5%) below the limit of 46,000. The testbench measures the RTL within a
few cycles of these figures (see the run records).
