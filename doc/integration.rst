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
   * - ``pincer_cpr_SS.lib``, ``pincer_cpr_TT.lib``, ``pincer_cpr_FF.lib``
     - timing models at SS (setup), TT and FF (hold), each written in a
       session with only its own corner's libraries loaded, from the
       functional constraints without driving cells
   * - ``pincer_cpr.v``
     - final netlist, scan chains stitched
   * - ``pincer_cpr_SS.spef``, ``pincer_cpr_TT.spef``, ``pincer_cpr_FF.spef``
     - parasitics extracted from the final layout, one file per corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode, as the block was signed off
   * - ``MANIFEST``
     - every file above with its size and SHA-256, the commit that built
       it, and the kit (installed, or updated by ``eco/kit_update.py``)
       with the sums of its technology LEF, RC settings, extraction rules
       and banned-cell list

The kit has one set of extraction rules, so the three SPEF files hold the
same wiring and differ only in their headers.

Note the following when you time the block from its models:

* The models carry no on-chip variation. Apply the top level's derate
  (5% early and late, as in the block's own constraints) to the block's
  cell like any other cell, or setup at the outputs reads about 15 ps
  optimistic at SS.
* Propagate the top level's clocks into the model's clock pins. The models
  carry the block's clock tree as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, and with ideal clocks the budgets would
  count from the earliest or latest register instead of the mean.
* The register files have only a typical timing view, so every path
  through them carries the sign-off's 10% derate and is an estimate.

View check
----------

``make handoff-check`` reads each set back in fresh sessions, as a top
level would, and fails on any of the following:

* a pin that the abstract, the netlist and the three models do not all
  give with the same name, direction and width, an abstract whose size is
  not the die, or a signal pin off the edge that the floorplan gives it;
* a port whose slack from the SS model (setup) or the FF model (hold),
  with the port budgets of ``func.sdc`` at the boundary, lies more than
  16 ps (setup) or 11 ps (hold) from the flat timing of the final netlist
  with the sign-off's own parasitics at that corner;
* a clock insertion delay in a model more than 1 ps from the table under
  Clocks and resets;
* a GDS whose top cell or bounding box differs from the abstract's, or a
  SPEF that misses a wired net of the netlist.

The flat side is timed in the sign-off's own timer, and its worst output
slacks equal the sign-off's (227.6 ps in setup at SS and 37.5 ps in hold at
FF on the frozen layout). The tolerances lie about a third over the
largest differences measured on both sets, 11.8 ps in setup (on
``scan_out``, whose long wires the sign-off extracts lighter than the
views do, so the model is pessimistic there) and 8.2 ps in hold (on
``hwdata[12]`` in the ECO set). The check is seen to fail on an abstract
with ``hsel`` removed and on a model written with ideal clocks (``make
handoff-check-bad``). It runs in ``make signoff`` on both sets.

The check does not time ``rst_n`` (bounded only by its maximum delay), the
clock ports, or ``scan_en`` and ``test_mode`` (held by case analysis). It
compares setup at SS and hold at FF only, and reads the TT models for pins
and insertion delay alone. Shift mode is not timed from the models. The
register files have no layout in the GDS, and the check cannot tell whether
their typical view holds at SS and FF.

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
the chip grid to every strap.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - Frozen (``full3``)
     - ECO (``eco2``)
   * - clock tree
     - 3.9 mW
     - 4.0 mW
   * - registers
     - 13.5 mW
     - 13.5 mW
   * - logic
     - 14.2 mW
     - 15.0 mW
   * - standard cells in all
     - 31.6 mW
     - 32.5 mW
   * - 18 register files, as the sign-off loads them
     - 127.9 mW
     - 127.9 mW
   * - total, the sign-off's figure
     - 159.5 mW
     - 160.3 mW

The sign-off loads each register file with its typical Liberty view's
5.6 mW plus the specification's 1.5 mW, about 7.1 mW. The specification
gives 1.5 mW per register file at full rate, so plan the chip's supply on
about 31.6 + 27 = 59 mW per block, and use the sign-off's 160 mW only as an
upper bound.

With that conservative load and ideal supplies at the M9 pins, the static
drop in the ECO database is 0.99% on VDD and 0.89% on VSS, at the pins of
the south row of window banks. The standard cells see at most 0.67%. The
specification allows 2% per rail for the whole path from the bumps, and
the drop in the block and in the top level add, so the top level has at
least 1% left for its own grid. The run record "Power and IR drop as
signed off" gives the worst points of each rail.

Clocks and resets
-----------------

``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous, and the block
contains every crossing between them. The timing models carry the block's
clock tree as the following insertion delays, the midpoint of the
earliest and latest register for a rising edge with a sharp input
transition at the clock port. The view check compares every model with
this table.

.. list-table:: Clock insertion delay
   :header-rows: 1

   * - Set
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - frozen
     - ``clk``
     - 183
     - 136
     - 110
   * - frozen
     - ``hclk``
     - 68
     - 51
     - 41
   * - ECO
     - ``clk``
     - 187
     - 139
     - 112
   * - ECO
     - ``hclk``
     - 69
     - 51
     - 41

At SS the registers of ``clk`` lie between 155 and 211 ps in the frozen
set (159 and 215 ps in the ECO set). The port budgets count from the mean
clock arrival at the registers that meet the ports, with the port's own
driving cell. The sign-off measured that mean at 198 ps (SS), 144 ps (TT)
and 115 ps (FF) on ``clk``, and 103, 73 and 56 ps on ``hclk`` (frozen
layout, run ``full3``). A top level that balances its own tree to the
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
