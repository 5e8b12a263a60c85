Register file branch and scan order
===================================

Release 1.0 carried 2,821 hold buffers in the frozen layout and 3,664 in the
ECO layout. Its closing timing record traced 1,735 (ECO 1,812) of them to
register-file inputs and most of the rest to scan inputs. This record
covers the runs that chose release 1.1's register-file branch and scan
order. Every run below started from release 1.0's placed design, which the
flow rebuilds bit for bit (``5_detail.def`` equal to release 1.0's).

Register file branch
--------------------

The first runs timed the tree that the tree builder gives release 1.0
(``explore`` runs, placement estimate, before any repair), with the macros
hung in different ways. Arrivals are early arrivals at FF, and hold is the
least slack over each macro's inputs at any corner.

.. list-table::
   :header-rows: 1

   * - Branch
     - Macro arrival (ps)
     - Least input hold (ps)
     - Inputs under 20 ps
     - Writers moved (ps)
   * - release 1.0: leaf buffer fed from the level above the leaves
     - 144 to 149
     - -54 to -42
     - about 600
     - 0
   * - one buffer at each macro, fed from the root buffer's output
     - 110 to 126
     - -7 to +20
     - about 360
     - 0
   * - trunk beside the root buffer, leaf at each macro
     - 98 to 109
     - +3 to +16
     - 209
     - 0
   * - one row buffer driving a row of macros
     - 117 to 752
     - down to -715
     - 780
     - 0
   * - trunk per macro on the gate's output, gate unchanged (ICGx1)
     - 166 to 176
     - +20 to +32
     - 3
     - +96
   * - the same with the gate sized to ICGx5
     - 97 to 108
     - +20
     - 0
     - +28
   * - the same with the gate sized to ICGx8DC
     - 86 to 97
     - +21
     - 0
     - +16
   * - ICGx8DC, trunk per pair of macros (chosen)
     - 82 to 92
     - +18
     - 4
     - +9

The long wires to the macro rows cost about 20 ps, so only a branch that
skips the levels of the register tree below its root buffer gets the
macros far enough ahead. Hung on the gate's output, the trunks load the
gate, and the registers behind it move later with the macros. A row buffer
driving eight macros (400 fF of pins over 85 um) is far too slow. With the
gate sized to ICGx8DC and one trunk for each pair of neighbours, the
registers behind the gate move 9 ps and the ungated branch 4 ps, since the
larger gate also loads ``clk``.

The first flow run (``flow11``) sized the gate before the tree was built.
The tree builder then built a tree of seven levels instead of six, and the
registers behind the gate came 28 ps after the other branches of ``clk``.
The repair added 846 hold buffers and setup fell to 5.6 ps. Sizing the gate
after the tree, as the flow now does, keeps release 1.0's tree.

Scan order
----------

Before reordering, the scan inputs of release 1.0's chains were timed on
the same tree. Their neighbours sit on the same leaf, so the launch and
capture clocks differ by less than 5 ps, and the 414 scan inputs under the
repair's 10 ps margin owe it to the neighbour's short clock-to-output (28
to 34 ps where its output has few loads) against a high hold requirement,
not to skew. Pairing the fastest outputs with the easiest inputs across the
whole design would leave none under 15 ps, so an order that chooses each
input's neighbour can remove most of these buffers. The clock gates matter
too, because the registers behind ``block_gate`` sit about 5 ps after the
other branches, and a chain that steps from an earlier branch into a later
one loses that much.

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Scan inputs under 10 ps before repair
     - Hold buffers after the clock tree stage
   * - ``flow11``
     - local swaps from the placed order, target 15 ps
     - 84
     - 458
   * - ``flow11b``
     - grouped by clock gate first, target 15 ps
     - 17
     - 366
   * - ``flow11c``
     - grouped by clock gate, target 20 ps, setup repair margin 5 ps
     - 22
     - 276

The 20 ps target cannot be reached by about half the inputs, but it raises
the inputs between 10 and 20 ps, which the ECO's repair would otherwise
take. The scan wire grew from 13.9 to 19.6 mm over the eight chains, and
routing stayed free of violations.

Layouts
-------

Hold buffers were counted here from each DEF by following every ``hold*``
buffer to the pins that it drives. The record's own class counts come from
``make timing-classes`` (see the release figures in the README), which
follows buffers through logic as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers, frozen
     - Hold buffers, ECO
     - SLVT, frozen
     - SLVT, ECO
     - Setup at the flow's last report, frozen / ECO (ps)
   * - release 1.0
     - 2,821
     - 3,664
     - 6,118
     - 4,764
     - 17.1 / 4.9
   * - ``flow11b``
     - 665
     - 1,130
     - 5,772
     - 5,892
     - 11.2 / 4.7
   * - ``flow11c``
     - 649
     - 920
     - 5,856
     - 6,091
     - 17.3 / 6.3

``flow11c`` became release 1.1's flow. On the updated kit, after the ECO's
cell swaps and before its first hold repair, no register-file input and one
scan input lay under the 10 ps margin (least 20.0 and 8.5 ps). The ECO's
repair still added 271 hold buffers, since it also takes endpoints that lie
a few ps above its margin. The ECO's setup repair put back more SLVT cells
than release 1.0's did (6,091 against 4,764), because it starts from less
setup slack after the swaps.

Not covered
-----------

The exploration runs were timed on placement estimates before repair, not
on extracted parasitics. The hold buffer counts of this page follow buffers
only, and the flow runs other than ``flow11c`` were not signed off.
