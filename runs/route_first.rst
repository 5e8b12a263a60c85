First routed design and sign-off
================================

The first pass carried the placed design through the clock tree, routing and
fill to a merged GDS, and ran the whole sign-off on it twice: once as routed
first, and once after the power grid was rebuilt (see the power grid record
on the IR drop and the M5 to M8 stacks).

The clock tree met its bounds at the first try. Routing ended without
overflow at global route, and with no violation after the sixth iteration of
detailed routing::

    [INFO GRT-9011] Tightest area (127.7, 68.4) (130.0, 70.7) um: 78% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

The first whole run failed on the IR drop and on two DRC rules in the grid's
via stacks, which the flow could mend, and on two items of the RTL and the
sign-off configuration (inputs that no logic reads, and ``rst_n`` reaching
clock gate enables), which were mended outside the flow. The second run gave::

    SIGNOFF PASS pincer_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, func, SS / TT / FF (ps)
     - 23.0 / 259.2 / 352.5
     - 21.8 / 264.9 / 359.8
   * - hold slack, func, SS / TT / FF (ps)
     - 27.2 / 15.7 / 8.0
     - 26.4 / 15.9 / 8.4
   * - setup slack, shift, SS (ps)
     - 455.1
     - 590.6
   * - clock skew, latency, slew
     - 17.6 ps, 228 ps, 38 ps
     - 13.8 ps, 198 ps, 31 ps
   * - IR drop, worst rail
     - 9.52 % (VDD)
     - 0.99 % (VDD)
   * - DRC markers beyond stock blocks
     - 146 (M6.W.2, V7.M7.EN.1)
     - 0
   * - router violations
     - 0
     - 0
   * - placed cells, cell area
     - 48137, 6860.9 um2
     - 48751, 6928.9 um2
   * - power
     - 159.0 mW
     - 159.5 mW

The second run rests on a new synthesis of the RTL as it then stood, which
has 43079 cells against 42590 before. The second layout held 45619 cells
after detailed placement, 48152 after the clock tree and its hold repair
(2190 hold buffers), and 48751 after the repair at global route (599 more),
without taps and fill.

Unchecked: paths through the register files and their power rest on the
typical-only Liberty and are estimates. The DRC deck ran on 39 of the 192
windows of the die, as the sign-off draws them. No ECO stage was needed.
