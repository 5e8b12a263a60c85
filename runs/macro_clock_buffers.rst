Macro clock pins on the register tree
=====================================

All 18 register files share the gated clock of ``block_gate`` with about
6,400 flip-flops. The clock tree stage takes the macros' ``wclk`` and
``rclk`` off that net before the tree is built, so that the tree builder
gives them no tree of their own, and hangs them on the register tree
afterwards.

The first pass connected both pins of each macro straight to the nearest leaf
net of the ``block_gate`` branch. Each pin loads 25 fF, as much as twenty
flip-flops, so the leaves that took a macro slowed down. The tree builder's
own estimate after the change read::

    [INFO CTS-0903] Estimated: skew of clk 77.0 ps, slew 165.9 ps, setup slack -13.7 ps, hold slack -58.0 ps

The macros were clocked at up to 298 ps against 219 to 234 ps at the
flip-flops, and the write data, address and mask inputs missed hold by up to
58 ps. Hold repair then inserted 3181 buffers (3.1 % of the cell area).

Fix
---

Each macro now gets a leaf buffer of its own (``BUFx8`` in LVT), placed
beside its pins, whose input is the net one level above the nearest leaf.
The macro then sees about the arrival of that leaf's flip-flops plus the wire
along the pin channel, and no flip-flop leaf carries a macro.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Macro latency (ps)
     - Flip-flop latency (ps)
     - Hold endpoints before repair
     - Hold buffers
     - Setup WNS after repair (ps)
   * - on the nearest leaf
     - 298
     - 219 to 234
     - 1204
     - 3181
     - +15.8
   * - own leaf buffer
     - 262 to 267
     - 219 to 234
     - 1071
     - 1880
     - +22.4

Latencies are the estimates at the slow corner after the tree, with clock
wires priced on M5. After routing and extraction the latest macro clock pin
reads 175 ps at the slow corner.
The figures are from the floorplan before the macro rows were moved onto the
M4 tracks. On the signed-off layout the same stage inserted 2190 hold buffers.
