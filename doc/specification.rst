Pincer-CPR specification
========================

Pincer-CPR recovers the carrier frequency and phase of one 16QAM subcarrier
of one polarization in a heterodyne coherent receiver. Each cycle of the
1.0625 GHz core clock it takes a block of sixteen 8-bit real IF samples at
four samples per symbol, forms the analytic signal at the four symbol
instants, mixes it to baseband with an NCO, picks the best of ``PHASES`` test
phases for every symbol over a centered window of 128 symbols, and returns
the four symbols derotated by the unwrapped phase. The unwrapped phase also
steers the NCO frequency through a proportional-integral loop filter. An
AHB-Lite slave on the 400 MHz fabric clock holds the loop settings and
reports the frequency word and a cycle-slip count. The quadrant ambiguity is
resolved downstream.

The block is one flat level, ``pincer_cpr``, built in ASAP7. Ports and
registers are in the interface description (Pincer-CPR interface). This
document gives the function bit for bit, the pipeline, the clocking and
resets, and the floorplan. The reference model in ``model/`` follows it
block by block, and where the two disagree this document is right.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``PHASES`` (P)
     - 16 (legal 12 to 20, even)
     - test phases across a quarter turn
   * - step
     - 1/(4P) turn
     - angle between neighbouring test phases
   * - ``SCAN_CHAINS``
     - 8
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Blocks and acceptance
---------------------

A block is sixteen samples, ``x[16b]`` to ``x[16b+15]``, sample ``i`` in
``in_sample[8i+7:8i]``, two's complement. The symbol instants of block ``b``
are samples ``16b``, ``16b+4``, ``16b+8`` and ``16b+12``, symbols ``4b`` to
``4b+3``.

The input register captures ``in_valid`` and ``in_sample`` every cycle. A
block is accepted in each cycle in which the captured valid is high and the
core is out of its internal reset. Accepted blocks are numbered ``b = 0, 1,
2, ...`` from the first one after the internal reset ends. The whole
datapath, pipeline registers and memories included, advances only at an
accepted block, so a gap in ``in_valid`` stalls every stage and the output
depends only on the sequence of accepted blocks and the configuration. The
last blocks leave the pipeline only when later blocks arrive: block ``c``
appears at the outputs in the cycle after block ``c+32`` (``c+33`` for
``PHASES`` above 16) is accepted.

Samples before block 0 read as zero. The filter's even taps are zero, so
samples 2, 6, 10 and 14 of every block are never used, and those bits of
``in_sample`` drive nothing.

Function
--------

All arithmetic is in two's complement. ``rnd(v, k)`` is ``floor((v +
2^(k-1)) / 2^k)``, an arithmetic shift right by ``k`` with rounding half up,
and ``sat(v, n)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1)-1]``.

Hilbert filter
~~~~~~~~~~~~~~

At each symbol instant ``m`` the analytic signal is::

    I_h[m] = 256 * x[m]
    Q_h[m] = sum over j = 1..8 of c_j * (x[m-(2j-1)] - x[m+(2j-1)])

with the 31-tap antisymmetric coefficients below, which are
``round(256 * 2/(pi n) * (0.54 + 0.46 cos(pi n / 16)))`` for ``n = 2j-1``.
``I_h`` fits 16 bits and ``Q_h`` 18 bits (at most 68,340 in magnitude). The
filter needs samples of the block before and the block after, so the block
after is the one block of look-ahead.

.. list-table::
   :header-rows: 1

   * - j
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - c_j
     - 162
     - 50
     - 26
     - 15
     - 8
     - 4
     - 2
     - 1

NCO and mixer
~~~~~~~~~~~~~

The frequency word ``F`` is 24 bits and counts a full turn as ``2^24``; it is
the phase advance per symbol. The accumulator ``A`` is 24 bits, starts at 0
after reset, and advances by ``4F`` (modulo ``2^24``) at each accepted block.
Symbol ``k`` of block ``b`` has the phase ``phi = A(b) + k F(b)`` modulo
``2^24``, where ``A(b)`` and ``F(b)`` are the values used for that block. The
table index is ``p = phi[23:16]`` (truncated), and::

    T_sin(p) = round(127 sin(2 pi p / 256))
    T_cos(p) = round(127 cos(2 pi p / 256))

where ``round`` is to the nearest integer (no value lies on a half). The first
quarter, ``T_sin(0..64)``, is::

    0 3 6 9 12 16 19 22 25 28 31 34 37 40 43 46 49 51 54 57 60 63 65 68
    71 73 76 78 81 83 85 88 90 92 94 96 98 100 102 104 106 107 109 111 112
    113 115 116 117 118 120 121 122 122 123 124 125 125 126 126 126 127 127
    127 127

and the rest follows by symmetry. The mixer multiplies by ``exp(-j phi)``
and gives the 11-bit baseband symbol ``z``::

    z_I = sat(rnd(I_h T_cos(p) + Q_h T_sin(p), 12), 11)
    z_Q = sat(rnd(Q_h T_cos(p) - I_h T_sin(p), 12), 11)

The Hilbert filter's worst-case gain is about 2.1, so full-scale inputs
saturate here rather than wrap. The test-phase lanes take the 8-bit symbol
``s = z >>> 3`` (the top 8 bits of each component); the symbol delay keeps
the 11-bit ``z``.

An input symbol on the 16QAM grid with levels ±16 and ±48 at the IF comes out
at about the same levels in ``s``.

Test-phase lanes
~~~~~~~~~~~~~~~~

Lane ``p`` (0 to P-1) rotates each symbol by ``-p`` steps, with the 10-bit
constants::

    C(a) = round(256 cos(2 pi a / (4P)))
    S(a) = round(256 sin(2 pi a / (4P)))
    y_I = rnd(s_I C(p) + s_Q S(p), 8)
    y_Q = rnd(s_Q C(p) - s_I S(p), 8)

Lane 0 has no rotation (``y = s``). Each component is sliced to the nearest
level of {-48, -16, 16, 48}, with boundaries at -32, 0 and 32 (a value on a
boundary is equally far from both levels, so the choice does not change the
distance). The distance is ``d = min(255, |y_I - l_I| + |y_Q - l_Q|)``,
8 bits unsigned.

Window sums
~~~~~~~~~~~

Each lane keeps a running sum per symbol, 15 bits unsigned. The window of
symbol ``n`` covers symbols ``n-63`` to ``n+64``, so for block ``c``::

    W_p(4c+k) = W_p(4c+k-1) + d_p(4(c+16)+k) - d_p(4(c-16)+k)

A distance of a block before block 0 counts as zero, and every sum starts at
zero. The first windows are therefore partial but still centered on their own
block. A sum never exceeds 128 x 255 = 32,640.

Minimum search
~~~~~~~~~~~~~~

For each symbol ``n = 4c+k`` the decision ``idx(n)`` is the lane with the
smallest ``W_p(n)``, ties to the lower lane. Decisions for blocks before
block 0 are ignored by everything that follows.

Phase unwrap and slips
~~~~~~~~~~~~~~~~~~~~~~

The unwrapped phase ``theta(n)`` counts steps modulo ``4P`` (a full turn).
For each decision::

    step(n)  = wrap(idx(n) - idx(n-1))       wrap to [-P/2, P/2-1]
    theta(n) = (theta(n-1) + step(n)) mod 4P

The first decision after reset, symbol 0 of block 0, only loads the previous
index: ``step(0) = 0`` and ``theta(0) = idx(0)``. The four symbols of a block
are chained as a prefix within one cycle.

A cycle slip is a step with ``|step(n)| >= P/4``. The slip count is 16 bits,
saturates at 65,535, and counts each such step once. A slip clear from the
register interface sets it to zero, and a slip found in the same cycle as the
clear is not counted.

Loop filter
~~~~~~~~~~~

The slope of block ``c`` is the sum of its four steps,
``s(c) = step(4c) + ... + step(4c+3)`` (at most ±2P). With the gains ``Kp`` and
``Ki`` (16 bits unsigned), the initial word ``f_init`` (24 bits) and the
control bit ``loop_en``, and all sums modulo ``2^24``::

    kp_term(c) = Kp * s(c)          (sign-extended)
    ki_term(c) = Ki * s(c)
    W(c)       = f_init + (loop_en ? kp_term(c) + I(c) : 0)
    I(c+1)     = loop_en ? I(c) + ki_term(c) : 0

``I`` is the integrator, zero after reset. ``W(c)`` is the frequency word that
the decision of block ``c`` produces. Block ``b`` is mixed with
``F(b) = W(b-30)`` for ``b >= 30`` and with ``f_init`` before that. The
register read-back ``FREQ_WORD`` returns the word at the NCO.

A carrier above the NCO frequency gives a rising ``theta``, a positive slope,
and a rising word for positive gains. The reset gains (``Kp = 1024``,
``Ki = 8``) are conservative: from an offset of 2,000 NCO units the word
needs about 15,000 blocks to come within 500 units. With ``Ki = 512`` it
settles within 300 blocks, which is what the pull-in tests use.

Before the first word arrives, ``F`` loads the core's ``f_init`` at every
``clk`` edge up to the one that ends the cycle in which block 31 (32 for
``PHASES`` above 16) is accepted, and block ``b`` is mixed with the ``F`` of
the cycle in which block ``b+3`` is accepted.

Derotation
~~~~~~~~~~

Symbol ``n`` of block ``c``, delayed as its 11-bit ``z``, is rotated by
``-theta(n)`` steps with the 10-bit constants of the lanes::

    out_I = sat(rnd(z_I C(theta) + z_Q S(theta), 11), 8)
    out_Q = sat(rnd(z_Q C(theta) - z_I S(theta), 11), 8)

Symbol ``k`` of the block goes to ``out_sym_i[8k+7:8k]`` and
``out_sym_q[8k+7:8k]``. ``out_valid`` is high for one cycle after each
accepted block that pushes a block ``c >= 0`` into the output register; the
outputs hold their value otherwise.

Pipeline
--------

Every register below advances only at an accepted block. An offset is the
number of blocks that a register lags the block in the input register, so at
full rate it is also the cycle in which block 0's result is there.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Registers (offset)
     - Holds
   * - Input
     - ``cpr_input``
     - 0
     - samples and valid; history of the two blocks before
   * - Hilbert filter
     - ``cpr_hilbert``
     - 2, 3
     - ``I_h``, ``Q_h`` of block ``n-3`` at offset 3
   * - NCO and mixer
     - ``cpr_nco``, ``cpr_mixer``
     - 4, 5, 6
     - ``A`` and the word ``F`` beside it; ``z`` at offset 6
   * - Test-phase lanes
     - ``cpr_phase_lane``
     - 7, 8, 9
     - distances at offset 9
   * - Window sums
     - ``cpr_phase_lane``
     - 10, 11
     - sums of the block centered at offset 27
   * - Minimum search
     - ``cpr_min_tree``
     - 28, 29
     - ``idx`` of four symbols
   * - Unwrap
     - ``cpr_unwrap``
     - 30
     - ``theta``, steps, slips
   * - Loop filter
     - ``cpr_loop_filter``
     - 31, 32
     - ``kp_term``, ``ki_term``; then ``I`` and ``W``
   * - Return to NCO
     - ``cpr_nco``
     - 33
     - ``F``
   * - Symbol delay
     - ``cpr_symbol_delay``
     - 6 to 30
     - ``z`` in two memories
   * - Derotation
     - ``cpr_derotate``
     - 31, 32, 33
     - output register at offset 33

The sums' offset counts from the block whose distances are added (block
``c+16`` at offset 11, so block ``c`` at 27). The accumulator step that
mixes block ``n-3`` uses ``F`` at offset 33, the word of block ``n-33``,
which gives ``F(b) = W(b-30)``.

Configuration changes reach the core between two accepted blocks. The loop
filter reads ``Kp`` and ``Ki`` when it loads offset 31, and ``f_init`` and
``loop_en`` when it loads offset 32. The first accepted block after the
internal reset already runs on the captured configuration, and ``F`` starts
at its ``f_init``.

Loop latency
~~~~~~~~~~~~

Counted in accepted blocks from block ``c`` in the input register:

.. list-table::
   :header-rows: 1

   * - Step
     - Offset
   * - block ``c+17`` in the input register (look-ahead for ``c+16``)
     - 17
   * - Hilbert output of ``c+16``
     - 19
   * - mixer output
     - 22
   * - distances
     - 25
   * - window sums of block ``c``
     - 27
   * - decision
     - 29
   * - unwrapped phase
     - 30
   * - new frequency word
     - 32
   * - word at the NCO
     - 33
   * - first accumulator step with the new word
     - 34

The bound is 40, so 6 blocks are spare. For ``PHASES`` above 16 the minimum
search takes a third stage: every offset from the decision on grows by one,
the output leaves after block ``c+33``, ``F(b) = W(b-31)``, and the first
accumulator step with the new word comes at 35.

Memories
~~~~~~~~

Each lane's window bank is one ``rf_2p_32x46`` (32 words of four 8-bit
distances, bits 31:0 used) clocked by the accept-gated clock, so its read data
holds through a gap and advances with its block. The bank is a ring: at the
accepted block that loads distance block ``b`` into the offset 9 register,
the bank writes block ``b-1`` into slot ``(b-1) mod 32`` and reads slot ``b
mod 32``, which still holds block ``b-32``. A read and a write never meet on
one address. Until 32 blocks have been written since reset, a fill count
masks the old value to zero.

The symbol delay is two ``rf_2p_32x46`` (symbols 0 and 1 in one, 2 and 3 in
the other, 44 of 46 bits each) on the same gated clock and the same slot
counter, written at offset 6 and read so that block ``c`` reaches the
derotation with ``theta`` of block ``c``. The delay is fixed in accepted
blocks.

Macro contents are unknown after reset. The project's own simulation model
of ``fakeregfile_32x46`` overwrites the masked bits of a word, registers the
read data, and returns unknown data for a read without ``ren_in`` or a read
of the address being written. The kit's model is not used.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - datapath, core side of the crossings
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite registers

The table gives the 1.0625 GHz grade. The 1.125 GHz grade runs ``clk`` at
888 ps in ``func`` and keeps the rest (see Speed grades).

``clk`` and ``hclk`` are asynchronous. Clock gates (the kit's ICG cell
behind ``cpr_clock_gate``) gate the datapath groups on the registered accept
and register groups on their write enables. Every gate in front of a
register with a synchronous reset includes its domain's reset in its enable,
so synchronous resets always see an edge. The output register has no reset
and its gate opens only for a block that leaves, so the outputs hold steady
through a reset. In ``shift`` mode
``test_mode`` forces every gate open.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

Every register file input asks for 50 ps of hold at every corner, because
the macro has only a typical view. A macro clocked after the registers that
write it therefore needs hold buffers on most of its 104 inputs, and one
clocked ahead of them needs none. The inputs (write data, write and read
addresses) pay for an early clock in setup, and the read path gains the
same amount. The macros are therefore
clocked ahead of their earliest writer, on a branch of their own behind the
same clock gate as the registers (``block_gate``), so that functional and
shift behaviour are as before.

The branch leaves the gate's output beside the register tree's root buffer
and so skips the three levels of that tree below the root. Neighbouring
register files in a row share a trunk buffer (``BUFx16f``) placed beside the
gate, which drives a wire to a leaf buffer (``BUFx16f``) at each macro's
clock pins. The two 25 fF clock pins of one macro load a leaf buffer like
twenty flip-flops. The gate is sized up to ``ICGx8DC`` after the tree is
built, so that its nine trunk buffers do not delay the register tree. The
flow finds the gate as the common source of the macros' clock pins and the
rows from the macros' pin positions, and names no instance.

Each macro's clock must arrive inside a window at every corner. For an
input ``p`` written by register ``w``, hold at corner ``c`` requires

.. math::

   A^{late}_{m} \le A^{early}_{w} + t^{min}_{cq,w} + d^{min}_{w,p} - t_{hold} - u_{hold} + r_{w,m}

where ``A`` are clock arrivals at the clock pins, ``t_cq`` is the writer's
clock-to-output, ``d`` the path from its output to ``p``, ``u_hold`` the
8 ps hold uncertainty and ``r`` the clock reconvergence pessimism that the
timer returns for the shared path down to the gate's output. The window
takes ``t_hold`` as 55 ps, the Liberty's 50 ps raised by the 10% derate on
typical-only instances, although the timer applies that derate to delays
only. The late arrival includes the 5% late derate on the macro's own branch
and the early one the 5% early derate on the writer's, which is what an
offset taken from a mean arrival leaves out. The least of the bound over
the macro's inputs is the window's latest arrival. Its earliest arrival
comes from write setup at SS, where the early macro clock must still follow
the latest writer's data, less the setup time and the 28 ps setup
uncertainty. The tightest input for setup is a read address, which the slot
counter drives through logic to all 18 macros. The read path limits the
latest arrival too, but it gains from an early clock.

The ECO keeps the tree and can only add hold buffers, so the branch is
sized for 20 ps of hold at FF on every macro input on the flow's placement
estimate, a guard band of 10 ps over the repair's 10 ps margin. The guard
band was measured by timing the frozen layout on the updated kit after the
ECO's cell swaps and before its hold repair, which the ECO stage reports.
There the least register file input kept 16.5 ps at FF and none lay under
the margin, where release 1.0's ECO had added 77 buffers on these inputs.
The ECO's repair still added three, because it also takes endpoints a few
ps above its margin (26 against 23 in the frozen layout).

The macro clock window check (``make macro-window``) reads every macro's
arrivals and window at SS and FF from each final layout and fails when a
macro leaves its window. The window's latest arrival is the late arrival
plus the least input margin less the 5 ps between the timer's hold and the
55 ps above, and its earliest arrival is the early arrival less the least
input setup slack. A negative earliest arrival only says how far the input
setup would let the clock move. In the frozen layout the least margin at FF
is 14.0 ps (lane 8), and 10.3 ps in the ECO layout.

.. list-table:: Register file clock windows, frozen layout (run ``full11``, ps)
   :header-rows: 1

   * - Register file
     - SS arrival
     - SS window
     - FF arrival
     - FF window
   * - ``lane[0] bank``
     - 143 to 174
     - -92 to 257
     - 85 to 103
     - -452 to 116
   * - ``lane[1] bank``
     - 143 to 174
     - -93 to 267
     - 85 to 102
     - -454 to 119
   * - ``lane[2] bank``
     - 137 to 168
     - -95 to 259
     - 81 to 98
     - -455 to 116
   * - ``lane[3] bank``
     - 137 to 168
     - -97 to 263
     - 81 to 97
     - -458 to 117
   * - ``lane[4] bank``
     - 138 to 168
     - -101 to 259
     - 81 to 98
     - -461 to 115
   * - ``lane[5] bank``
     - 138 to 169
     - -105 to 268
     - 81 to 98
     - -465 to 120
   * - ``lane[6] bank``
     - 142 to 174
     - -110 to 256
     - 85 to 102
     - -470 to 114
   * - ``lane[7] bank``
     - 143 to 174
     - -227 to 259
     - 85 to 103
     - -518 to 116
   * - ``lane[8] bank``
     - 146 to 178
     - -186 to 253
     - 88 to 106
     - -475 to 115
   * - ``lane[9] bank``
     - 146 to 177
     - -187 to 258
     - 88 to 106
     - -476 to 117
   * - ``lane[10] bank``
     - 138 to 168
     - -188 to 250
     - 81 to 98
     - -477 to 113
   * - ``lane[11] bank``
     - 137 to 168
     - -191 to 258
     - 80 to 97
     - -480 to 117
   * - ``lane[12] bank``
     - 136 to 166
     - -195 to 266
     - 79 to 96
     - -483 to 119
   * - ``lane[13] bank``
     - 136 to 167
     - -199 to 257
     - 80 to 96
     - -487 to 116
   * - ``lane[14] bank``
     - 140 to 171
     - -205 to 257
     - 83 to 100
     - -492 to 116
   * - ``lane[15] bank``
     - 141 to 172
     - -213 to 260
     - 83 to 101
     - -499 to 116
   * - ``symbol delay [0]``
     - 144 to 175
     - -237 to 272
     - 86 to 104
     - -535 to 125
   * - ``symbol delay [1]``
     - 144 to 175
     - -236 to 264
     - 87 to 104
     - -533 to 126


Resets
------

``rst_n`` is asynchronous and passes through a reset synchronizer
(``cpr_reset_sync``, two stages) into the core domain. ``hresetn`` is
asserted asynchronously and deasserted in step with ``hclk``, as AHB
requires, so the hclk domain takes it directly as its synchronous reset and
serves a transfer in the first cycle after it rises. Only its copy into the
core domain is synchronized. ASAP7 has no scan flip-flop with an asynchronous
reset, so only the reset synchronizers use asynchronous reset flip-flops. In
test mode ``test_mode`` holds the synchronized reset inactive, so the core
is never reset while it shifts.

Core reset alone (``rst_n``)
   Clears the pipeline valids, the NCO accumulator, the loop filter, the
   unwrap, the sums and fill counts, the ring pointer, the input history and
   the slip count. The sample stream is ignored and ``out_valid`` is low,
   except that a block accepted in the cycle in which ``rst_n`` falls still
   advances the core: ``out_valid`` can be high in the cycle after the first
   ``clk`` edge that follows the fall, with the next output block, and is
   low from the third edge at the latest (the second when the fall meets
   the run flag's setup time). The
   core then stays in its internal reset, accepting no block, until it has
   captured a fresh configuration from the hclk domain. The hclk domain sees
   the core reset through a synchronizer, drops its side of the handshake,
   and starts a configuration transfer when the core leaves reset.

Fabric reset alone (``hresetn``)
   Returns the registers to their reset values and drops the hclk side of
   both handshakes. The handshakes return to zero (four-phase), so the core
   side needs no copy of ``hresetn``: its acknowledges follow the requests
   down, and a falling request never starts a capture. The core keeps
   running on its last configuration and receives the reset values by a
   transfer that starts when ``hresetn`` rises. The shadow register is not reset and
   loads only when a transfer starts, so the core captures either the whole
   old or the whole new configuration, never a mixture. The core's status
   holding register is likewise not reset. ``hresetn`` drops a
   ``SLIP_CLEAR`` whose transfer has not reached the core, and the count
   keeps its value.

Minimum lengths, derived from the synchronizer depths and the handshake:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - two synchronizer stages and the clears behind them in the core, and
       two stages plus one clear cycle in the hclk domain, so that the
       hclk side has dropped its request before the core leaves reset
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the request drops at the first reset edge and the shadow cannot
       reload for 10 ns, while the core needs at most three ``clk`` cycles
       (2.8 ns at 0.941 ns, 2.7 ns at 0.888 ns) to see the request low and
       stop capturing

From ``rst_n`` rising to the first accepted block takes at most 3 ``clk``
cycles through the synchronizer, 3 ``hclk`` cycles for the hclk side to see
it, 1 ``hclk`` cycle to load the shadow, 3 ``clk`` cycles through the
request synchronizer and 1 to capture: 7 ``clk`` and 4 ``hclk`` cycles, 16.6
ns, which is 18 ``clk`` cycles. When ``hresetn`` rises later, the
hclk side starts the transfer in its first cycle after the rise or once it
sees the core's reset released, whichever is later, so the count holds from
the later of the two rises. The specification's bound is 24 ``clk`` cycles
from the later of the two rises, with ``hclk`` at 400 MHz. A block present in the first cycle after
the internal reset ends is accepted and is block 0.

Configuration and status crossings
----------------------------------

Writes to the configuration registers never wait. When a transfer starts, the
hclk domain copies the whole configuration (``f_init``, ``Kp``, ``Ki``,
``loop_en`` and a pending slip clear) into the shadow register, which stays
unchanged until the acknowledge returns. A request and acknowledge handshake
with two-flop synchronizers (``cpr_sync``) carries it, and the core captures
the shadow in the cycle after the synchronized request arrives. A
configuration write made during a transfer sets a pending flag, which starts
one more transfer when the first ends, so no write is lost and the core ends
on the last written values.

A read of ``FREQ_WORD`` or ``SLIP_COUNT`` holds the bus in wait states until
every transfer started or made pending by earlier writes has been
acknowledged, and only then sends its status request. The core captures the
word at the NCO and the slip count into the holding register and
acknowledges, and the read completes. A read that follows a slip clear
therefore never returns the count from before the clear.

Scan
----

Scan is full. The chains stay inside one clock domain, so no lockup latch is
needed: chains 0 to 6 hold the ``clk`` flip-flops, balanced, and chain 7 the
``hclk`` ones. No chain ends on a synchronizer's first stage. The two flip-flops of the
core reset synchronizer have an asynchronous clear and no scan twin in the
PDK, so they are on no chain; ``test_mode`` holds their output inactive. The RTL declares
``scan_in[7:0]`` and ``scan_out[7:0]`` and ties the outputs low; the chains
are stitched after placement.

The chains are first stitched by place, in columns that start and end at
the south edge, which splits the ``clk`` flip-flops into seven balanced
chains. Once the clock tree is built, each chain is ordered again with its
own flip-flops and ports. A scan input's hold margin at FF is its
neighbour's clock arrival and clock-to-output less its own clock arrival and
hold requirement, less the derate gap on the clock path that the two do not
share. Stitched by place, neighbours mostly share a leaf, so the skew term
is small, and the inputs that needed hold buffers were those where a lightly
loaded neighbour (a fast output) met a high requirement. The new order
therefore:

* groups a chain's flip-flops by the clock gate above them, the latest gate
  first, so that the chain steps from later to earlier branches;
* within that order, swaps and moves flip-flops up to 24 places to bring
  every scan input to a predicted 20 ps of hold at FF (the repair's 10 ps
  margin and a 10 ps guard band), against a cost of wire that rises steeply
  past 40 um per step;
* keeps each chain's first and last flip-flop within 3 ps of its clock's
  mean arrival at FF, and nearest its scan port, so that the scan ports'
  boundary timing stays where the port budgets assume it;
* never ends a chain on a synchronizer's first stage.

About half the scan inputs cannot reach 20 ps, because their neighbours'
clock-to-output is short wherever they are placed, and the order only
lowers the deficit. What remains below the repair's margin gets hold
buffers, which the run records count. The order is written by the clock
tree stage (``flow/scan_order.py`` with ``flow/scan_order.tcl``), and the
floorplan check holds the chains to their count, clocks, balance within one
flip-flop, ports and last stages on every layout.


Floorplan
---------

The outline was sized once, at the RTL freeze, and is fixed from then on, so
that the top level can plan on it. It is a rectangle about 1.3 times as wide
as it is tall, sized from the synthesized area at 52% utilization of the
core less the keep-out, with every flip-flop counted at its scan flop's
size. At the freeze the cells took 6,479.7 um2 with scan flops and the 18
macros 1,838.6 um2. With a core margin of 2.16 um and the keep-out's
27.84 x 27.84 um inside the core, the core needs 8,318.3 / 0.52 + 775.1 =
16,771 um2. A core of 421 rows of 0.27 um (113.67 um) by 2,732 sites of
0.054 um (147.53 um) gives 16,769 um2, and a die of 151.85 x 117.99 um
(17,917 um2, within the specification's goal of 17,920 um2).

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 151.848, 117.990
   * - Core
     - 2.160, 2.160
     - 149.688, 115.830
   * - Keep-out
     - 121.848, 0
     - 151.848, 30.000

The floorplan stage takes these boxes from the flow settings and reports
the utilization that the netlist gives in them. It stops when that leaves
52 +/- 2 points, and the floorplan check rejects such a floorplan too. Two
points are 320 um2, 4.9% of the standard-cell area at the freeze. Repair, the clock
tree and hold buffers take the frozen design from 52.0% to 54.8% once
routed, and the kit-update ECO to 56.1%, which routed clean, so a start at
54% ends near the highest utilization that this block has been seen to
route. Below 50% more than a twentieth of the outline is idle, and the
top level would be better served by a smaller one. A netlist outside the
band therefore needs a new outline, agreed with chip integration.

.. code-block:: text

    north edge: hclk, hresetn, AHB
    x=0    25                                          116        146
    +------+--------------------------------------------+----------+
    | AHB  | W0   W1   W2  ...  W7   (macros, pins west) | unwrap   |
    | in   |   lanes 0-7, a column under each macro      | loop flt |
    | Hilb |======= symbol bus and minimum trees ========| D1  D2   |
    | NCO  |   lanes 8-15, a column over each macro      | derotate |
    | mixer| W8   W9  W10  ...  W15  (macros, pins west) +----------+
    |      |                                            | keep-out |
    +------+--------------------------------------------+----------+
    south edge: scan ports

Samples enter on the west edge into the input register, Hilbert filter, NCO
and mixer, a strip about 25 um wide. The window banks stand in two rows
along the north and south core edges, each over or under its own lane. The
symbol bus and the minimum trees run west to east through the middle. The
unwrap, loop filter, symbol delay memories and derotation sit east of the
lanes and north of the 30 x 30 um keep-out at the southeast corner, which
holds the chip's process and thermal monitor and is closed to placement and
routing. Outputs leave on the east edge. Signals route on M1 to M7; M8 and
M9 carry power.

Power
-----

The estimate is about 55 mW at TT: 27 mW in the 18 macros at 1.5 mW each,
17 mW of clock and flip-flops and 11 mW of logic. M1 and M2 carry the rails,
M5 straps run over every macro at a pitch of 5.4 um or less so that each
macro's M4 supply stripes reach the grid, M6 crosses them, and M8 and M9
form the main grid, whose M9 straps are the block's supply pins. Each macro
draws about 7 mW in the sign-off's power figure, so its own M5 straps lie at
a 1.08 um pitch and reach M8 through via stacks. Static IR
drop is at most 2% per rail within the block. Flip-flops and the clock tree
use LVT; SLVT is for combinational cells on critical paths, at most 28% of
all cells.

Speed grades
------------

The block is built in two grades of the same RTL. Both hold the function
cycle for cycle at every module's outputs, the throughput of four symbols
per cycle and the loop latency of 34 ``clk`` cycles, and both fit the
outline, pins, macro places and abstract of release 1.0, so that a top level
swaps timing views, parasitics and supply figures, not the slot. The
1.0625 GHz grade is released as release 1.1 (commit eabbe37) and the
1.125 GHz grade as release 1.2 (commit 2991d52).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz grade
     - 1.125 GHz grade
   * - Sign-off configurations
     - ``pincer_cpr`` (installed kit), ``pincer_cpr_eco`` (updated kit, by
       the kit-update ECO)
     - ``pincer_cpr_fast``, built from synthesis on the updated kit; no
       banned cell is ever placed
   * - ``clk`` period in ``func``
     - 941 ps (1/1.0625 GHz = 941.18 ps, rounded down)
     - 888 ps (1/1.125 GHz = 888.89 ps, rounded down; 889 ps would run at
       1.12486 GHz, below the rate)
   * - ``clk`` uncertainty, setup and hold
     - 28 ps, 8 ps
     - 28 ps, 8 ps
   * - ``hclk``, scan clocks, AHB-Lite budgets
     - 2.5 ns, 10 ns, 1.25 ns
     - the same
   * - Crossing and ``rst_n`` bound (one core period)
     - 941 ps
     - 888 ps
   * - IF sample input delay; the block's share
     - 376 ps; 565 ps
     - 376 ps; 512 ps
   * - Symbol output delay; the block's share
     - 424 ps; 517 ps
     - 424 ps; 464 ps
   * - Core scan ports in ``func`` (a quarter period)
     - 235 ps
     - 222 ps
   * - Reset release to the first accepted block (7 ``clk`` and 4 ``hclk``
       cycles)
     - 16.6 ns, 18 ``clk`` cycles
     - 16.2 ns, 19 ``clk`` cycles
   * - Bound on that latency
     - 24 ``clk`` cycles
     - 24 ``clk`` cycles
   * - Status read of ``FREQ_WORD`` or ``SLIP_COUNT``
     - 4 to 24 wait states
     - 4 to 24 wait states
   * - Time the core needs to see a dropped request (``hresetn``
       minimum, see Resets)
     - 3 ``clk`` cycles, 2.8 ns
     - 3 ``clk`` cycles, 2.7 ns
   * - Register file power for the IR analysis, per macro at full rate
     - 1.5 mW
     - 1.6 mW (1.5 mW scaled with the clock)
   * - Static IR drop per rail within the block
     - 2%
     - 1%, the block's half of the 2% from the bumps; the top level keeps
       the other half
   * - SLVT share of all cells
     - at most 28%
     - at most 28%
   * - Die area
     - at most 17,920 um2 (151.85 x 117.99 um)
     - the same outline
   * - Standard-cell area at the floorplan, scan flops counted
     - 6,479.7 um2 at the freeze (52.0%)
     - at most 6,798 um2 (54%)

The neighbours' paths to the IF sample and symbol ports do not shrink with
this block's clock, so their budgets stay in picoseconds and the block's
own share falls by 53 ps; the ports are registered and meet it with room.

Latencies inside ``clk`` stay in cycles in both grades. A latency that
crosses from ``hclk`` does not: reset release to the first accepted block
takes 7 ``clk`` and 4 ``hclk`` cycles (see Resets), 7 x 0.941 + 10 = 16.6 ns
or 18 ``clk`` cycles in the 1.0625 GHz grade, and 7 x 0.888 + 10 = 16.2 ns
or 19 ``clk`` cycles in the 1.125 GHz grade, both within the bound of 24.
The testbench's reset runs measure it at each grade's period, since each
grade's design description passes its own period to every run.

Area ceiling. The outline is fixed and the floorplan stage holds the
utilization of the core less the keep-out (15,994.4 um2) within 52 +/- 2
points. At 54% that leaves 8,636.9 um2, of which the 18 register files take
1,838.6 um2, so a grade's standard cells may take at most 6,798 um2 with
scan flops counted: 4.9% over the 6,479.7 um2 at the freeze. The floorplan
check on the grade's floorplan holds its netlist to that ceiling
(``--max-cell-area``), before any other gain is judged.

The status handshake waits three ``clk`` cycles in the request
synchronizer and one to capture, then three ``hclk`` cycles for the
acknowledge, so the wait states count in ``hclk`` cycles and the core's part
only shortens at 0.888 ns. The bounds of 4 and 24 wait states therefore hold
for both grades, and the testbench checks them at each grade's period.

Same function. The 1.125 GHz grade runs the frozen RTL. A change of RTL for
a grade would be a patch that make applies to a copy, as the kit-update
ECO's changes are. It may move logic across an existing register inside a
module but adds or removes no stage, because a stage in the loop changes the
loop's output, and every output of a patched module stays equal to the
frozen module's in every cycle. A sequential equivalence proof of each
patched module against the frozen one (a miter with shared inputs, enables
and reset, outputs compared every cycle, k-induction deeper than the moved
logic) links the copy to the frozen RTL, and an undecided proof fails. The
NCO accumulator closes its loop in one cycle and may not be split. The
grade closed without a patch.

Clock tree, hold and scan. The register-file branch and the scan order are
built as in release 1.1, on the grade's own arrivals, and the register file
window check and the chain check run on the grade's layout. The branch keeps
its 20 ps hold target, a guard band of 10 ps over the repair's margin,
although the grade has no ECO: a later kit change of the grade would again
leave hold buffers as its only repair, and the write inputs keep setup at
SS to spare at 0.888 ns (Register file clocks). The hold buffers in all
should come no higher than release 1.1's ECO layout (920).

IR drop. The released layout drops 0.99% on VDD at the south row of window
banks with the sign-off's macro load (each register file's own Liberty
power plus the specification's 1.5 mW). At 1.125 GHz every current rises
about 6% and each macro carries about 5.6 x 1.059 + 1.6 = 7.5 mW, so the
1.125 GHz grade strengthens the grid at the south banks under the abstract's
obstruction, leaving the supply pins and the abstract as they are. The
released grid's M8 starts 4.9 um above the core, so the south banks reach
it through two rows of via stacks where the north banks have three. The
grade starts M8 half a pitch lower, which adds a VSS strap at the bottom
and swaps the rails of the rest on the same lines, so the south banks get
three rows on each rail, and gives those banks M5 straps at 0.864 um
instead of 1.08 um. With 1.6 mW per macro the grade drops 0.75% on VDD and
0.83% on VSS (sign-off run ``fast``), against 1.023% on VDD before the M8
change. The supply to plan per block is about 34.2 + 18 x 1.6 = 63 mW, the
grade's standard cells at TT on the workload and the register files at the
specification's figure.

RTL freeze
----------

The RTL is frozen at commit 0060539 (``PHASES = 16``): 43,097 cells and
7,465 um2 after synthesis (the Liberty area of every cell, register files
included, before the scan flops), 48,751 cells after routing, and a die of
151.85 x 117.99 um at 52% utilization of the core less the keep-out. From
then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.
