Power grid: static IR drop and the M5 to M8 stacks
==================================================

The first whole sign-off run on the routed design missed the IR drop limit on
both rails and found two kinds of DRC marker in the grid::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.5193 % (at most 2), 66.6 mV at lane[15].phase_lane.bank.macro (116.116, 10.44)
            fail drop/VSS: 6.601 % (at most 2), 46.2 mV at symbol_delay.memory[1].ring.macro (140.47, 72)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 128 of 'Max. vertical width of M6 : 640nm' at (126.66, 101.86) ...
            fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The sign-off's power figure gives each register file about 7.1 mW (its
Liberty power and the specification's 1.5 mW), 128 mW of the 159 mW in
total. The macros fed their current through two M5 straps of 0.12 um each,
single-cut vias to the 0.288 um M6 straps, and the core's M5 straps beside
them, since no stack reached M8 over a macro. The cells in the pin channels
beside the south row sagged with them, to 0.640 V.

Both DRC rules come from the M5 to M8 stacks. A stack under a 1.6 um M8
strap had 20 rows of cuts, so its M6 pad was 1.54 um tall, and its V7 array
had one row more than its V6 array, which left the last V7 cut with no M7
around it.

Fix
---

The grid was rebuilt on the placed design in a scratch session for each
variant, and the drop solved with the sign-off's own instance powers.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - first grid
     - 9.49 %
     - 6.58 %
   * - stacks of at most 7 rows
     - 11.66 %
     - 7.94 %
   * - and macro M5 straps to M8
     - 6.97 %
     - 3.94 %
   * - and macro M5 straps 0.216 um at a 1.08 um pitch
     - 1.78 %
     - 1.06 %
   * - and M8 straps 1.4 um at a 5.4 um pitch
     - 0.99 %
     - 0.84 %

The floorplan now keeps the stacks to 7 rows, which keeps the M6 pad at
0.52 um and the V6 and V7 arrays of equal length. Each macro's own M5
straps are 0.216 um wide at a 1.08 um pitch and reach M8 through stacks,
and M8 has both straps of each 5.4 um pitch in the gap between two M6 pairs.
The routed design with this grid solved to 0.99 % on VDD and 0.89 % on VSS.
A window check with the flow's DRC deck found no M6.W.2 marker on the new
stacks.

Unchecked until the next whole run: the drop with the sign-off's powers of
the new netlist, and the DRC deck over the whole die.
