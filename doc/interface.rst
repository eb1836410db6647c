Sangro-LDPC interface
=====================

The decoder is fed one data-set block at a time on the soft-input port and returns its hard decisions on the
hard-output port. Software sets the number of rounds and the LLR table and reads the block status through an
AHB-Lite slave. A neighbour's write-data bus passes through the block unchanged.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - decoder clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - decoder reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - register and pass-through clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``soft_in_valid``
     - in
     - 1
     - core
     - a soft-input beat is offered
   * - ``soft_in_data``
     - in
     - 256
     - core
     - 128 soft reads
   * - ``soft_in_ready``
     - out
     - 1
     - core
     - the beat is accepted
   * - ``hard_out_valid``
     - out
     - 1
     - core
     - a hard-output beat is offered
   * - ``hard_out_data``
     - out
     - 256
     - core
     - 256 hard decisions
   * - ``hard_out_ready``
     - in
     - 1
     - core
     - the beat is accepted
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active high, level
   * - ``pass_in_valid``, ``pass_in_data``
     - in
     - 1, 512
     - fabric
     - neighbour's write-data bus, west edge
   * - ``pass_out_valid``, ``pass_out_data``
     - out
     - 1, 512
     - fabric
     - the same bus two ``fabric_clk`` edges later, east edge
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - both
     - scan chains: 16 through the partitions (chain ``4p + n`` is chain ``n`` of partition ``p``), three of the
       top's core flops (16 to 18) and one of its fabric flops (19)

Soft input
----------

A beat is transferred at a rising edge of ``core_clk`` where ``soft_in_valid`` and ``soft_in_ready`` are both 1.
``soft_in_data`` must not change while ``soft_in_valid`` is 1 and the beat has not been accepted. The source may
lower ``soft_in_valid`` before the beat is accepted. A block is 1,536 beats in row-major order: beat ``n`` holds
bits ``128 x (n % 24)`` to ``128 x (n % 24) + 127`` of row ``n / 24``.
Soft read ``i`` of a beat is in bits ``2i+1:2i``, the hard bit in bit ``2i`` and the reliability bit in bit
``2i+1``.

``soft_in_ready`` is 0 while ``core_rst_n`` is low (from the moment it falls, not from the next edge), after
every core reset until software has restarted the core (see Restart after a core reset), from the cycle after the
core has dropped its configuration until the cycle after it holds one again, and from the last beat of a block
until its last column pass has ended. After that pass it opens again no later than the block's first hard-output
beat is offered. There is no other limit, so the next block's beats are taken while the previous block unloads.

Hard output
-----------

A beat is transferred at a rising edge of ``core_clk`` where ``hard_out_valid`` and ``hard_out_ready`` are both 1.
A block's result is 768 beats in row-major order: beat ``n`` holds the decisions of bits ``256 x (n % 12)`` to
``256 x (n % 12) + 255`` of row ``n / 12``, bit ``i`` of the beat being bit ``256 x (n % 12) + i``. A decision is
1 where the decoder decided a 1. ``hard_out_data`` holds still while ``hard_out_valid`` is 1 and the beat is not
accepted. ``hard_out_valid`` stays 1 until the beat is accepted, except during a core reset, and is 0 while
``core_rst_n`` is low.

Registers
---------

The slave decodes ``ahb_haddr[4:2]`` and ignores the other address bits. Every transfer completes with an OKAY
response and no wait state, except a transfer whose data phase meets a fabric reset, which waits (see below). The
slave never answers ERROR. Only 32-bit transfers are defined: the byte lanes of a smaller write are all written. A write to a read-only register or its read-only bits
has no effect, unused bits read 0, and a read in the cycle after a write to the same register returns the written
value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C445043
     - identification
   * - 0x04
     - ``CONFIG``
     - RW
     - 0x00000004
     - ``[2:0] ROUNDS``, 1 to 4. A write of 0 or of 5 to 7 leaves the field unchanged
   * - 0x08
     - ``LLR_TABLE``
     - RW
     - 0x000097E2
     - ``[15:0]`` LLR of soft read ``n`` in bits ``4n+3:4n`` (two's complement)
   * - 0x0C
     - ``STATUS``
     - RO, bit 4 W1C
     - 0x00000010
     - ``[0] BUSY`` a block is being loaded, decoded or unloaded (from its first accepted beat to its
       ``DONE``), ``[1] PASSED`` the last finished block passed the syndrome check, ``[2] ABORTED`` the last
       event from the core was a core reset, ``[3] SYNCING`` a configuration is on its way to the core,
       ``[4] HALTED`` soft input is held closed after a core reset (write 1 to restart, taken while ``ABORT``
       is 0)
   * - 0x10
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - ``[0] DONE`` a block finished, ``[1] ABORT`` a core reset ended
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - ``[1:0]`` enables of the two sources
   * - 0x18
     - ``BLOCK_COUNT``
     - RO
     - 0x00000000
     - ``[15:0]`` blocks finished since the fabric reset, wrapping
   * - 0x1C
     - ``FAIL_COUNT``
     - RO
     - 0x00000000
     - ``[15:0]`` finished blocks that failed the syndrome check, wrapping

``irq`` is 1 where ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is 0 from the moment ``fabric_rst_n`` falls until
the fabric's synchronized reset is released, also after a pulse that holds no ``fabric_clk`` edge.

A block passes the syndrome check when its hard decisions satisfy every row check and every column check
(specification, sections Syndrome check and Column-check flag). Every write to ``CONFIG`` or ``LLR_TABLE`` sends
the configuration, even one that changes no value. ``SYNCING`` is 1 from the ``fabric_clk`` edge that completes
such a write, so the transfer after the write reads it as 1, also one whose address phase is the write's data
phase. It falls when the core's acknowledge has returned, by which time the core holds the new configuration.

The block's ``DONE`` event is raised when its last hard-output beat has been accepted. ``BUSY`` then falls unless
the next block has begun to load. A block's first pass starts at most 21 ``core_clk`` cycles after the later of its
last soft-input beat and the previous block's last hard-output beat, or after the configuration arrives.

Status and configuration cross between the clock domains as four-phase handshakes. The bounds below hold at the
rated clocks while neither domain is in reset between the event and the bound, and allow one extra receiving edge
at every synchronizer, a message that waits behind another in the same crossing, and the settling of a crossing
after a reset.

.. list-table::
   :header-rows: 1

   * - event
     - counted from
     - at most, ``fabric_clk`` cycles
   * - ``DONE`` set in ``IRQ_STATUS``
     - the block's last hard-output beat is accepted
     - 19
   * - ``ABORT`` set in ``IRQ_STATUS``
     - ``core_rst_n`` rises, with the fabric out of reset
     - 13
   * - ``SYNCING`` falls
     - a write to ``CONFIG`` or ``LLR_TABLE`` completes
     - 12, or 23 when another configuration message crosses before it falls (an earlier write, or the
       configuration sent again after an ``ABORT`` or a fabric reset)
   * - ``BUSY`` and ``HALTED`` show the core's answer to the reset configuration
     - ``fabric_rst_n`` rises
     - 35

Restart after a core reset
--------------------------

A core reset alone aborts the block in progress on both ports, and neither port marks where a block begins. The
core therefore keeps ``soft_in_ready`` at 0 after every core reset, power-up included, until software restarts it.
When the reset ends the core reports the abort, which sets ``ABORTED``, ``HALTED`` and the ``ABORT`` interrupt.
Software then:

- clears ``ABORT`` in ``IRQ_STATUS``,
- returns the source to the first beat of a block and the sink to the first beat of a result, discarding the
  beats that either side moved since the last block boundary,
- writes 1 to ``STATUS.HALTED``.

``soft_in_ready`` can rise once ``HALTED`` reads 0. A write of 1 to ``HALTED`` is taken only while ``ABORT`` is 0
in ``IRQ_STATUS``, and an abort that arrives in the same cycle as the write wins. Software answers every ``ABORT``
this way. A second core reset before the restart raises ``ABORT`` again. If it arrives before software clears
``ABORT``, one answer serves both. If it arrives later, the write of ``HALTED`` finds ``ABORT`` set and is ignored,
and software answers the new ``ABORT`` the same way. So a restart that was issued before an abort could be seen
never restarts the core after that abort. The source and the sink are then already at a block boundary, since no
beat moves while the port is closed. A write of 1 while ``HALTED`` reads 0 has no effect.

A fabric reset sets ``HALTED`` to 1 until the core has answered the reset configuration. A running core then clears
it. A core that is still waiting for its restart raises ``ABORT`` again, and software restarts it as above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``CONFIG`` or ``LLR_TABLE`` written while a block is decoded
     - the register reads back the new value at once. The running block keeps the configuration that it sampled
       when its first pass started, and the next block uses the new one if it has reached the core by then
       (``SYNCING`` is 0)
   * - two configuration writes closer than a handshake
     - the core receives the last value written. An intermediate value may be skipped
   * - a block's first pass starts while ``SYNCING`` is 1
     - the block uses the configuration of the last complete message, which can be the old one, the new one, or a
       new ``CONFIG`` with the old ``LLR_TABLE``. Software that changes both writes them before the block starts
   * - a block's load completes while the previous block is still unloading
     - the block waits, and its first pass starts after the previous block's last hard-output beat is accepted.
       It uses the configuration that the core holds then
   * - an event from the core and a W1C write of the same ``IRQ_STATUS`` bit in one cycle
     - the bit is set (the event wins)
   * - ``DONE`` and ``ABORT`` in one cycle
     - both bits are set
   * - a soft-input beat offered while ``core_rst_n`` is low, in the cycle in which it falls, or at the first
       ``core_clk`` edge after it falls (also after a pulse that holds no edge)
     - not accepted. The block is aborted, and no beat is accepted until software has restarted the core. The
       source then offers the block again from beat 0. The rule that ``soft_in_data`` holds still until accepted
       does not apply across a core reset
   * - a hard-output beat during a core reset, or at the first ``core_clk`` edge after ``core_rst_n`` falls (also
       after a pulse that holds no edge)
     - not offered. The block is aborted, and its remaining beats are never sent
   * - a core reset soon after a block's last hard-output beat, before its done status has crossed
     - the block may be reported by ``ABORT`` alone, without ``DONE`` and without counting in ``BLOCK_COUNT``
   * - an AHB-Lite transfer whose data phase meets a fabric reset
     - ``ahb_hreadyout`` is 0 from the moment ``fabric_rst_n`` falls, also after a pulse that holds no
       ``fabric_clk`` edge. It rises at the third ``fabric_clk`` edge after ``fabric_rst_n`` rises, so the transfer
       completes at the fourth. The transfer then completes normally: a write takes effect after the reset and
       a read returns the value after the reset. The address-phase registers have no reset, so they keep the
       transfer through the reset
   * - an address phase to the block accepted while ``fabric_rst_n`` is low (``ahb_hready`` at 1 from another
       slave's data phase or an idle bus)
     - taken by the address-phase registers. Its data phase waits as above and completes normally after the
       reset
   * - ``fabric_rst_n`` low while the bus is idle or addresses another slave
     - ``ahb_hreadyout`` stays 1
   * - power-up
     - the address-phase registers hold unknown values until the first ``fabric_clk`` edge with ``ahb_hready``
       at 1. ``ahb_hready`` must be 1 at a ``fabric_clk`` edge while ``fabric_rst_n`` is low at power-up, also on a
       bus where this slave alone drives HREADY. That edge clears them before the first transfer, and
       ``ahb_hreadyout`` can be 0 until then
   * - a configuration write during a fabric reset
     - not possible, as above. After the reset ends the core receives the reset configuration
   * - a block whose load completes during a fabric reset, or before the reset configuration has reached the core
     - the core discards its copy of the configuration at the third ``core_clk`` edge after ``fabric_rst_n``
       falls and closes soft input at the fourth, and starts no block until the reset configuration has
       arrived. The block then runs with the reset configuration. A block whose first pass started before that
       edge keeps the configuration that it sampled
   * - a write of 1 to ``HALTED`` in the same cycle as the abort of a core reset arrives, or while ``ABORT`` is 1
       in ``IRQ_STATUS``
     - the write is ignored and ``HALTED`` stays 1
   * - the pass-through bus during either reset
     - unaffected: ``pass_out_`` equals ``pass_in_`` of two ``fabric_clk`` edges before
   * - the first cycle after ``core_rst_n`` rises
     - ``soft_in_ready`` is 0 until the core's synchronized reset has been released, the configuration has
       arrived again and software has written ``HALTED``. ``hard_out_valid`` is 0 and the first block loaded
       afterwards is decoded normally
   * - the first cycle after ``fabric_rst_n`` rises
     - a transfer started in that cycle waits, as above, then completes normally. It reads reset values, except
       ``STATUS``: ``SYNCING`` is 1 while the reset configuration crosses, and ``BUSY`` and ``HALTED`` show the
       core's state once the core has answered that configuration
