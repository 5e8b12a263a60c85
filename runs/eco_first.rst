Kit update ECO, first pass
==========================

The kit update bans every SLVT flip-flop and the smallest SLVT drive of each
function, and raises the wire capacitance by 12% on M1 to M5 and by 8% on M6
and M7. The frozen layout holds 3635 banned instances of 23 cells and no SLVT
flip-flop. On the updated kit, before any change, the layout tool's
extracted timing still read +13.4 ps of setup slack at SS, so the raised
capacitance alone costs little. The ban costs much more. With every banned
instance swapped for its LVT twin, setup fell to -138.7 ps (TNS -15.3 ns),
and hold was unchanged at +9.1 ps.

Cause
-----

The first ECO stage swapped, repaired setup and hold on the global routes,
legalized the changed cells and routed them again. Repair stopped with the
loop filter's integrator 56.5 ps short::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
        final |       0 |    4432 |      694 |      0 |     6 |    +0.8% |  -56.500 |    -1809.8 |    182 | loop_filter.integrator\[23\]$_DFF_P_/D

The path runs through a ripple chain of 18 ``FAx1`` cells, carry-out to carry-in.
``FAx1`` is the only drive of the full adder, so the update bans it in SLVT,
and each LVT stage took 29 to 43 ps. No size or threshold voltage was left
to win that back. The NCO accumulator has the same kind of chain and came
next in line. After routing the first stage read -53.5 ps (TNS -1.66 ns) on
extracted wires, and only the integrator's top bits were worse than -30 ps.

Fix
---

The ECO stage now rebuilds the carry of each full adder whose carry-out
misses by more than 20 ps after the first repair. An AOI21 gives the
inverted majority that ``CON`` gave, and the adder keeps only its sum. A
first version, with the carry-in always on the direct input and one round
only, rebuilt 161 adders and ended at -31.2 ps. Synthesis often feeds a
carry into ``A`` or ``B`` of the next adder, which then passed an OR2 and
the AOI21 about as slowly as the adder itself. The input with the least
slack now goes to the direct input, and the other two go through an AND2 and
an OR2. A second round then repairs on the extracted wires of the first,
rebuilds the carries that still miss, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Step (slow corner)
     - Setup WNS (ps)
     - TNS (ps)
   * - frozen layout, updated kit
     - +13.4
     - 0
   * - banned cells swapped to LVT
     - -138.7
     - -15348
   * - first repair, global routes
     - -56.5
     - -1810
   * - carry rebuilt at 16 adders, second repair, global routes
     - -13.2
     - -38
   * - first round routed, extracted
     - -3.5
     - -6.6
   * - second round (3 more adders), extracted
     - +4.9
     - 0

These are the layout tool's figures.

Sign-off
--------

The whole sign-off of ``signoff/pincer_cpr_eco.toml`` on the updated kit
(run ``eco1``) gave::

    SIGNOFF PASS pincer_cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote its figures to
``runs/signoff.csv`` under ``pincer_cpr_eco``. Equivalence with the
synthesized netlist holds for all 6832 registers and 99 outputs, so the
rebuilt carries keep the function. The ``frozen`` check found no change of
pins or outline, and counted the changes as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``full2``)
     - ECO (``eco1``)
   * - setup slack, func, SS / TT / FF (ps)
     - 21.8 / 264.9 / 359.8
     - 11.1 / 248.1 / 346.4
   * - hold slack, func, SS / TT / FF (ps)
     - 26.4 / 15.9 / 8.4
     - 34.0 / 19.2 / 12.2
   * - IR drop, worst rail
     - 0.99 % (VDD)
     - 0.99 % (VDD)
   * - SLVT share
     - 12.5 %
     - 9.3 %
   * - banned instances
     - 3635
     - 0
   * - logic cells
     - 48751
     - 51021
   * - cell area (um2)
     - 6928.9
     - 7130.8
   * - clock skew, slew
     - 13.8 ps, 31 ps
     - 12.9 ps, 31.6 ps
   * - power at TT (workload, estimate)
     - 159.5 mW
     - 160.3 mW
   * - DRC markers beyond stock blocks, router violations
     - 0, 0
     - 0, 0

Of the 48751 frozen cells, the ECO added 2286, removed 16, resized 1727
and swapped 5803 to another threshold voltage (3635 of them banned), a
changed share of 20.2%. It moved 1113 cells. Most additions are buffers of
the setup repair and 843 hold buffers, and 57 cells rebuild the carry of 19
full adders.

Unchecked: paths through the register files and their power rest on the
typical-only Liberty and are estimates, as on the frozen layout. The updated
kit's Liberty is the installed one with the banned cells marked
``dont_use``, since the update changes no cell timing. The DRC deck ran on
the windows that the sign-off draws, as before. Of the own scripts of
``make signoff``, the scan shift through all eight chains of the ECO
netlist, the floorplan check on the ECO DEF and the loop latency check on
run ``eco1`` passed, and ``make eco-check`` passed. The four-state check
reads only the RTL, which the ECO leaves as it is, and was not run again.
