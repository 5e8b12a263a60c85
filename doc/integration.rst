Pincer-CPR integration notes
============================

Pincer-CPR is delivered as a hard block, ``pincer_cpr``, of 151.85 x
117.99 um in ASAP7. The chip holds sixteen copies, one per subcarrier and
polarization. This page tells you what the block needs from the top level
and what its views contain. Ports and registers are described in the
Pincer-CPR interface page.

Views
-----

Hand off the views of the ECO database, which is the frozen design taken to
the updated kit (see Kit update ECO). ``make`` writes them into
``build/handoff_eco``, and the frozen design's views into
``build/handoff``. Both sets hold the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pincer_cpr.gds``
     - layout, with the register-file macros as empty black boxes
   * - ``pincer_cpr.lef``
     - abstract: outline, pins, obstructions on M1 to M7, supply pins on M9
   * - ``pincer_cpr_SS.lib``, ``pincer_cpr_FF.lib``
     - timing models at SS (setup) and FF (hold), each written in a session
       of its own from the functional constraints without driving cells
   * - ``pincer_cpr.v``
     - final netlist, scan chains stitched
   * - ``pincer_cpr_SS.spef``, ``pincer_cpr_FF.spef``
     - parasitics extracted from the final layout
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode, as the block was signed off

The macros have only a typical timing view, so every path through them in
the timing models carries the sign-off's 10% derate and is an estimate.

Placement and pins
------------------

The block is placed in its R0 orientation so that its pins face their
neighbours. ``in_sample``, ``in_valid``, ``clk`` and ``rst_n`` are on the
west edge, next to the channelizer, which must abut. ``out_sym_i``,
``out_sym_q`` and ``out_valid`` are on the east edge, towards the demapper
one block away. The AHB-Lite ports, ``hclk`` and ``hresetn`` are on the
north edge, and the scan and test ports on the south edge.

The southeast corner holds a 30 x 30 um keep-out for the chip's process and
thermal monitor. The block places no cell and routes no wire there, on any
layer. Signals use M1 to M7 inside the block. Over the block you can route
on M8 and M9 only where they do not meet the block's supply straps.

Supply
------

VDD and VSS are on M9 straps 1.6 um wide at a 10.8 um pitch, running north
to south over the whole block (they stop short of the keep-out). Connect
the chip grid to every strap. The ECO database's static drop with ideal
supplies at its M9 pins is 0.99% on VDD and 0.89% on VSS at TT on the
workload, with 160.3 mW, most of it in the macros (an estimate from their
typical view). The
specification allows 2% per rail for the whole path from the bumps, and the
drop in the block and in the top level add, so the top level has about 1%
left for its own grid.

Clocks and resets
-----------------

``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous, and the block
contains every crossing between them. Inside the block, the clock tree's
insertion delay is about 198 ps at SS and 115 ps at FF on ``clk``, and
103 ps and 56 ps on ``hclk``. The port budgets count from the mean clock
arrival at the registers, so a top level that balances its own tree to the
block must add these latencies.

``rst_n`` is asynchronous and must stay low for at least 16 ``clk`` and 4
``hclk`` cycles. ``hresetn`` must be deasserted in step with ``hclk`` and
stay low for at least 4 ``hclk`` cycles. The block accepts samples again
at most 24 ``clk`` cycles after ``rst_n`` rises.

Scan
----

Hold ``scan_en`` and ``test_mode`` low in functional mode. In shift mode
both clock ports carry the 10 ns scan clock. Chains 0 to 6 are on ``clk``
(950 or 951 flip-flops each) and chain 7 on ``hclk`` (173). Every stage
inverts, because the PDK's scan flip-flop has only an inverting output, so
chain 6, with an even count, does not invert and the others do.
