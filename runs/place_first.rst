First placement
===============

The first pass through detailed placement, on the first RTL, met the core
clock and missed the fabric clock on one path::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: hresp (output port clocked by hclk)
      1250.0 1250.0 v input external delay
      1289.4 v _073538_/Y (NOR2x2_ASAP7_75t_SL)
      -1250.0 1175.0   output external delay
      -115.0   slack (VIOLATED)

Repair could not close it, since the port budgets leave no time for the two
gates. With the AHB response registered in
``cpr_ahb_regs`` the same flow met both clocks at the slow corner.

The placement also showed a sound floorplan. Global routing of the placed
design ended without overflow, and its tightest spot was at the pins of the
symbol delay memories (84 % of what detailed routing can fill). The cells
leave the macro rows between the banks almost empty, since those rows are
cut for the pin channels and halos.

.. list-table::
   :header-rows: 1

   * - Run
     - Func WNS (ps)
     - TNS (ps)
     - Worst path
   * - first RTL
     - -135.3
     - -265.5
     - ``hresetn`` to ``hresp``
   * - registered response
     - +16.4
     - 0
     - ``lane[5].phase_lane.bank.macro`` to ``lane[5].phase_lane.pair_23[8]``

The worst path now starts at a window bank. The read data of
``lane[5].phase_lane.bank.macro`` (240 ps after the clock, with the 10 %
derate of its typical-only model) passes the fill mask and nine adder cells
to ``pair_23`` in the same cycle. A macro clocked 60 ps late, as the clock
plan allows, would leave this path 44 ps short.

.. list-table::
   :header-rows: 1

   * - Figure at detailed placement
     - Value
   * - die
     - 151.74 x 117.72 um
   * - utilization at the floorplan, over the core less the keep-out
     - 51.99 %
   * - cells, without taps and macros
     - 45265
   * - SLVT share
     - 20.5 %
   * - global route overflow
     - 0

Unchecked: slacks are at the slow corner with ideal clocks and wires
estimated from the placement. Hold is not judged before the clock tree.
