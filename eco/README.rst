Kit update ECO
==============

Pincer-CPR was frozen and signed off on the installed ASAP7 kit. The kit
update that followed bans every SLVT flip-flop and the smallest SLVT drive of
each function, and raises the wire capacitance per unit length by 12% on M1
to M5 and by 8% on M6 and M7. The ECO takes the frozen final database to the
updated kit without touching the RTL, the constraints or the stage scripts
of the frozen design, and keeps the outline, the pins and the places of the
18 register files.

The updated kit
---------------

``eco/kit_update.py`` derives the updated kit from the installed one into
``build/kit_eco``. Nothing of the kit is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Read by
   * - ``banned_cells.txt``, ``.rpt``
     - the banned cells with the reason for each
     - the ECO stage (as dont_use) and ``eco-check``
   * - ``lib/*_SLVT_*``
     - the SLVT Liberty of every corner, the banned cells marked ``dont_use``
     - the sign-off's corners
   * - ``setRC.tcl``
     - layer capacitance raised, and the average signal and clock wires by 12%
     - the ECO stage's estimates
   * - ``asap7_tech_1x_201209.lef``
     - ``CAPACITANCE CPERSQDIST`` on M1 to M7, the raised per-um value over the minimum width
     - the ECO stage and the sign-off's ``[platform]``
   * - ``rcx_patterns.rules``
     - coupling and fringe columns of M1 to M7 raised, resistance kept
     - extraction in the ECO stage, the hand-off and the sign-off

The banned cells are found in the SLVT Liberty files, not listed by hand.
A cell is its name without the drive, the letters after the drive kept:
``BUFx2`` to ``BUFx24`` are drives of the cell ``BUFx*``, ``BUFx4f`` to
``BUFx16f`` of ``BUFx*f``, ``ICGx2p67DC`` to ``ICGx8DC`` of ``ICGx*DC``, and
the drive is read from the name (``xp33`` is 0.33, ``x1p5`` is 1.5). Every
flip-flop is banned, and of each other cell its smallest drive, even where
another cell computes the same function (``BUFx2`` beside the hold buffers
``HB1xp67`` to ``HB4xp67``, ``CKINVDCx5p33`` beside the ``INV`` drives,
``ICGx2p67DC`` beside the ``ICG`` drives). The script stops if the drives of
one cell compute different functions. Fill, taps and decap cells have no
function and stay. The update bans 106 drives of 96 cells, and the frozen
layout holds 3229 instances of 25 of them (most are ``FAx1``, ``MAJx2``,
``OR2x2``, ``AND2x2``, ``AO21x1`` and ``AO32x1``; 57 are ``BUFx2`` and 3
``BUFx4f``). No flip-flop of the frozen layout is SLVT.

The ECO stage
-------------

``flow/9_eco.tcl`` runs on ``build/flow/final/pincer_cpr.odb`` with the
updated kit, and writes ``build/flow_eco/final/pincer_cpr_eco`` (``.odb``,
``.def``, ``.v``, ``.gds``, the timing and electrical reports, and
``.eco.rpt`` with the banned-instance count and the changed share). Its
steps:

1. Swap each banned instance for its LVT twin, which has the same footprint
   and pins, so that its wires stay.
2. Repair slew, capacitance and setup on the global routes with the raised
   RC, with the banned cells as dont_use.
3. Rebuild the carry of the full adders whose carry-out still misses by more
   than 20 ps. ``FAx1`` has no other drive, and the 24-bit ripple chains of
   the loop filter's integrator and of the NCO accumulator lose about 10 ps
   a bit in LVT. The carry-out is taken over by an AOI21 that receives the
   latest input directly and the other two through an AND2 and an OR2. The
   adder keeps its sum.
4. Repair setup again, then hold.
5. Legalize only the added and resized cells, with every other cell locked,
   take the wires off each net whose pins changed or moved, and route those
   nets again, globally and in detail.
6. Repeat steps 2, 4 and 5 on the extracted wires of the first round, with
   the carry rebuilt wherever it still misses.
7. Fill, write the views, and time the result on extracted wires.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-kit``
     - derives the updated kit into ``build/kit_eco``
   * - ``make eco``
     - rebuilds the frozen layout if its inputs changed, then runs the ECO stage and the GDS merge
   * - ``make eco-handoff``
     - writes GDS, abstract LEF, Liberty and SPEF at SS and FF, netlist and SDC per mode into ``build/handoff_eco``
   * - ``make eco-check``
     - fails on a banned instance or a moved register file, prints the changed share, and shows that the frozen layout and a copy of the ECO layout with one ``BUFx2`` made SLVT fail
   * - ``signoff run signoff/pincer_cpr_eco.toml``
     - the whole sign-off of the ECO layout on the updated kit, with the limits of the frozen design

The sign-off configuration names the updated technology LEF under
``[platform]``, and the updated extraction rules and Liberty under each
corner. Its ``[frozen]`` table holds the pins and the outline to the frozen
DEF. Standard cells may move in the ECO, so ``placement`` is not kept, and
``eco-check`` compares the places of the register files instead.

Results
-------

Release 1.4, sign-off run ``rel14`` (the frozen layout's figures are those
of run ``full11``, whose DEF the run rebuilt unchanged).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout
     - ECO layout
   * - banned instances
     - 3229
     - 0
   * - logic cells
     - 46772
     - 48840
   * - cells added, removed
     -
     - 2073, 5
   * - cells resized, swapped in threshold voltage
     -
     - 1935, 5077
   * - changed share of the frozen cells
     -
     - 19.4%
   * - SLVT share
     - 12.5%
     - 11.8%
   * - setup slack at SS, func (ps)
     - 22.9
     - 14.2
   * - hold slack at SS and FF, func (ps)
     - 25.5, 9.8
     - 38.2, 13.7
   * - static IR drop, worst rail
     - 0.99%
     - 0.99%
   * - sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (``pincer_cpr_eco``)

Moved cells are listed apart (913 in ``.eco.rpt``) and do not count toward
the share. A cell whose threshold voltage changed counts once, as swapped,
and the share is the sum of added, removed, resized and swapped cells over
the frozen cells.
