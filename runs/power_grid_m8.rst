Power grid: M8 straps parallel to M6
====================================

The first floorplan joined the M6 straps to the M8 straps by via stacks,
as the power plan first read. Both layers run horizontally in ASAP7, so the
straps never cross and the grid builder found no place for a via. It then
reported the whole core as a channel on M6 and stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 29.5290) - (151.7400, 117.1890) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A second try joined M5 to M8 instead, with M8 straps of 1.6 um at a 10.8 um
pitch. Those straps overlapped the M6 pairs, so every via stack hit an M6
strap of the other net::

    violation type: Obstructed - core - M5 -> M8
        srcs: net:VDD
        bbox = (2.5920, 6.5600) - (2.7120, 8.1600) on Layer -

Fix
---

Each M8 strap now lies in the 4.7 um gap between two M6 pairs (offset
2.5 um, spacing 3.8 um, pitch 10.8 um), and the M5 straps reach it by via
stacks with short M6 and M7 pads, at a cut pitch of 0.078 um. M7 keeps no
strap and stays free for signals. The macros' own grid got a halo of 0.54 um,
half that of the rows, after the grid builder warned that the rails next to
the north row had no via over two strap pitches.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M6 to M8
     - PDN-0179, no grid
   * - M5 to M8, M8 over the M6 pairs
     - every M5 to M8 stack obstructed
   * - M5 to M8, M8 between the M6 pairs
     - ``All shapes on net VDD are connected``, and VSS alike

Unchecked: the via spacing of this stack against the DRC deck, and the static
IR drop, which need the routed layout.
