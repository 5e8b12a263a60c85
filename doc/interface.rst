Pincer-CPR interface
====================

This is what you see at the ports and registers of ``pincer_cpr``. The
function behind them is in the Pincer-CPR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk`` and 4 ``hclk`` cycles
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - the block on ``in_sample`` is valid
   * - ``in_sample``
     - in
     - 128
     - ``clk``
     - 16 samples, the earliest in bits 7:0, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a new block is on ``out_sym_i`` and ``out_sym_q``
   * - ``out_sym_i``, ``out_sym_q``
     - out
     - 32 each
     - ``clk``
     - four 8-bit symbols, the earliest in bits 7:0
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, asserted asynchronously, deasserted in step with
       ``hclk``, at least 4 ``hclk`` cycles
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite request
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``shift``
     - scan chains, 0 to 6 on ``clk`` and 7 on ``hclk``; outputs tied low
       in the RTL

Port timing
~~~~~~~~~~~

The channelizer abuts the west edge: ``in_*`` arrive up to 376 ps after
``clk``. The demapper is one block away: ``out_*`` must be valid 424 ps
before the next ``clk`` edge, with a 10 fF load. The AHB-Lite request
arrives up to 1.25 ns after ``hclk`` and the response must be valid 1.25 ns
before the next edge. Every port is driven by a ``BUFx4`` and loaded with
4 fF unless stated. In ``shift`` every port has a 2.5 ns budget.

Sample stream
~~~~~~~~~~~~~

There is no backpressure. A block on ``in_sample`` with ``in_valid`` high is
taken in every cycle in which the core is out of its internal reset, and
ignored while it is in reset. A block accepted in the cycle in which
``rst_n`` falls still advances the core, so ``out_valid`` can be high in
the cycle after the first ``clk`` edge that follows the fall, with the
stream's next output block. The fall reaches the core's run flag without
synchronization, so a fall just before that edge can let one more block
leave; ``out_valid`` is low from the third ``clk`` edge after the fall at
the latest, and from the second when the fall meets the flag's setup time.
Gaps of any length are allowed and change
nothing but the time at which results appear, because the whole datapath
advances only at an accepted block. Block ``c`` (counted from the first one
accepted after reset) leaves in the cycle after block ``c+32`` (``c+33`` for
``PHASES`` above 16) is accepted, with ``out_valid`` high for that one cycle.
To flush the last blocks, send 33 more (34 for ``PHASES`` above 16).

The first block is accepted at most 24 ``clk`` cycles after the later of
``rst_n`` and ``hresetn`` rising, once the core has captured its
configuration. Any block present in that first cycle is accepted.

Register map
------------

The slave decodes ``haddr[11:0]``. Every access is a 32-bit word
(``hsize = 3'b010``) at an address with ``haddr[1:0] = 0``. Unused bits read
as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``FREQ_INIT``
     - RW
     - 0x000000
     - 23:0 initial frequency word ``f_init``
   * - 0x004
     - ``KP``
     - RW
     - 0x0400
     - 15:0 proportional gain
   * - 0x008
     - ``KI``
     - RW
     - 0x0008
     - 15:0 integral gain
   * - 0x00C
     - ``CTRL``
     - RW
     - 0x1
     - 0 ``loop_en``: 0 holds the word at ``f_init`` and clears the
       integrator
   * - 0x010
     - ``FREQ_WORD``
     - RO, waits
     - 0
     - 23:0 the word at the NCO
   * - 0x014
     - ``SLIP_COUNT``
     - RO, waits
     - 0
     - 15:0 cycle slips since reset or the last clear, saturating
   * - 0x018
     - ``SLIP_CLEAR``
     - WO
     -
     - 0: writing 1 clears the slip count; reads as zero
   * - 0x01C
     - ``STATUS``
     - RO
     - live
     - 0 ``core_ready``: the core is out of its internal reset;
       1 ``cfg_busy``: a configuration transfer is running or pending; reads
       1 from the data phase of a configuration or ``SLIP_CLEAR`` write, and
       from 4 ``hclk`` cycles after ``rst_n`` falls until ``core_ready``
       reads 1
   * - 0x020
     - ``INFO``
     - RO
     - ``PHASES``
     - 7:0 the number of test phases

Registers 0x000 to 0x00C form the configuration. A write updates the
register at the end of its data phase and starts a transfer to the core (or
makes one pending), see below.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - read or write of a mapped register
     - OKAY, no wait state
   * - read of ``FREQ_WORD`` or ``SLIP_COUNT``
     - 4 to 24 wait states, then OKAY with the value (see below)
   * - read of a register in the data phase of a write to it
     - OKAY with the new value
   * - write to a read-only register
     - OKAY, ignored
   * - address above 0x020, ``haddr[1:0]`` not zero, or ``hsize`` other
     - two-cycle ERROR, nothing changes
   * - read of ``FREQ_WORD`` or ``SLIP_COUNT``, or a write of
       ``SLIP_CLEAR``, while ``core_ready`` reads 0
     - two-cycle ERROR, nothing changes
   * - ``htrans`` IDLE or BUSY, ``hsel`` low, or ``hready`` low
     - no transfer; OKAY with no wait state in the next cycle

An ERROR takes two cycles: ``hreadyout`` low with ``hresp`` high, then
both high. ``hrdata`` is zero except in the last cycle of a successful read.
From the first ``hclk`` edge of ``hresetn`` the slave drives ``hreadyout``
high and ``hresp`` low and takes no transfer. The response comes from
registers, so in the cycle in which ``hresetn`` falls it can still show the
previous value. A transfer whose address phase is in the first cycle
after ``hresetn`` rises is served normally.

A status read counts as waiting for the core. If the core enters reset
while a status read waits, the read ends with ERROR. ``core_ready`` falls
within 3 ``hclk`` cycles of ``rst_n`` falling. Until then a status read may
end with OKAY and a value from before the reset, and a ``SLIP_CLEAR`` gets
OKAY and is superseded by the reset's own clear.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write while a transfer runs
     - the register updates at once; one more transfer starts when the
       running one is acknowledged and carries every write made meanwhile.
       Each capture is whole. Because the loop filter reads the gains one
       block before ``f_init`` and ``loop_en``, one block's word can join the
       old gains with the new ``f_init``.
   * - back-to-back writes of several configuration registers
     - as above; the core ends on the last written values
   * - ``SLIP_CLEAR`` write
     - the clear travels with the next transfer; the core clears the count
       when it captures it
   * - slip clear in the same core cycle as a slip
     - the count becomes zero; that slip is not counted
   * - status read after a configuration write or ``SLIP_CLEAR``
     - the read waits until that transfer and any pending one are
       acknowledged, so it sees their effect
   * - status read while ``core_ready`` reads 0, or the core enters reset
       during the wait
     - ERROR (see Responses for the first cycles of a core reset)
   * - configuration write while the core is in reset
     - OKAY. A write completed while ``rst_n`` is low is captured before
       block 0. A later one may reach the core after block 0, by the next
       transfer.
   * - ``hresetn`` during a transfer
     - the core keeps the complete old configuration until the reset values
       arrive by a transfer that starts after ``hresetn`` rises; a status
       read waits for that transfer. ``hresetn`` drops a ``SLIP_CLEAR``
       whose transfer has not reached the core, and the count keeps its
       value.
   * - ``rst_n`` during a transfer
     - the hclk side drops the transfer and starts a new one, with the
       current registers, once the core leaves reset
   * - access in the first ``hclk`` cycle after ``hresetn`` rises
     - served normally; registers read their reset values
   * - access in the first ``hclk`` cycle after ``rst_n`` rises
     - the core is still in reset (``core_ready`` is low): status reads and
       ``SLIP_CLEAR`` get ERROR, everything else is served

The order of a configuration write and a status read issued in the same
cycle cannot arise, since AHB-Lite has one master.
