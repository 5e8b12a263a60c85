Taps under the pin channels
===========================

The first floorplan kept a channel free on the west side of every macro with
a hard placement blockage. The tap step had already filled the rows there
with taps and end caps, so detailed placement stopped::

    [ERROR DPL-0033] detailed placement checks failed during check placement.

The placement check named 1282 fixed cells under a blockage, the first of
them ``PHY_EDGE_ROW_359_8_Right_0``.

Fix
---

The floorplan now cuts the rows out of each pin channel, and out of the
keep-out, before the taps are placed, so no cell can stand there. The
keep-out also keeps its placement blockage and a routing blockage on every
layer.

.. list-table::
   :header-rows: 1

   * - Channel
     - Fixed cells under a blockage
     - Detailed placement
   * - placement blockage
     - 1282
     - DPL-0033
   * - rows cut
     - 0
     - legal
