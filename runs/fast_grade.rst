The 1.125 GHz grade
===================

The grade is built from synthesis on the updated kit with ``make fast``
(``GRADE=fast`` in the flow), in ``build/flow_fast``, and signed off with
``signoff/pincer_cpr_fast.toml``. This record follows the runs that decided
its settings, after the timing study of release 1.1's ECO layout (Where the
1.125 GHz grade is short). Figures come from the flow's logs and from the
sign-off runs named.

Synthesis at 0.888 ns
---------------------

Seven trial builds of the frozen RTL at 0.888 ns on the updated kit were
compared by their estimated slack and their standard-cell area with scan
flops at the floorplan, against the ceiling of 6,798 um2 (54% of the core
less the keep-out, less the register files). The area column adds the scan
flops' extra 497.9 um2 to the synthesized Liberty area less the register
files, as at the freeze; the chosen build measured 6,694.9 um2 at the
floorplan, as estimated.

.. list-table::
   :header-rows: 1

   * - Build
     - Logic threshold voltages
     - Cells
     - Area with scan flops (um2)
     - Estimated slack at 0.888 ns
   * - medium effort
     - RVT, SLVT
     - 48,064
     - 7,000
     - -1 ps
   * - high effort
     - RVT, SLVT
     - 46,650
     - 6,862
     - +3 ps
   * - maximum effort
     - RVT, SLVT
     - 45,538
     - 6,785
     - +2 ps
   * - high effort, free period under a trade-off, least 888 ps
     - RVT, SLVT
     - 46,617
     - 6,994
     - 896 ps reached
   * - medium effort
     - LVT, RVT, SLVT
     - 46,480
     - 6,808
     - +11 ps
   * - high effort (chosen)
     - LVT, RVT, SLVT
     - 45,083
     - 6,695
     - +7 ps

A seventh build, aimed at a looser clock, reached 6,734 um2 but was aimed
at 955 ps and was not used. The released grade's synthesis reads RVT and
SLVT logic only, and the updated kit bans 102 SLVT cells, the full adder
among them, so without LVT the build met 0.888 ns only by upsizing, over
the ceiling at medium effort. With LVT logic the full adders are LVT
(2,803 of 5,463) and every build met the estimate under the ceiling. The
chosen build keeps 103 um2 (1.5%) under the ceiling.

First layout: run fast1
-----------------------

The first layout met timing in the flow (setup +24.7 ps at SS after
extraction, hold +10.9 ps) at 53.4% utilization. Its sign-off run failed
three checks:

- ``frozen``: 249 of 302 signal pins had moved, because the pin placer
  follows the netlist::

      fail pins: 249 changes: clk (was M4 0.0 54.144 0.084 54.168, is M4 0.0 52.032 0.084 52.056), ...

  The floorplan stage now takes every signal pin's layer, place and shape
  from the released grade's floorplan when the grade's settings name it.
- ``equiv``: ``derotate.out_sym_i[7:0]`` differed from the synthesized
  netlist, and the workload failed on the final netlist, so ``power`` and
  ``ir`` could not run::

      fail registers: 8 of 6832 registers' next states differ from the synthesised netlist: derotate.out_sym_i[0], ...

  The scan reorder had moved the input of a repair inverter that fed both
  ``scan_out`` of a chain and the derotation, so the derotation read the
  chain's new last flop. The clock tree stage now leaves such a shared
  buffer alone when a chain's last flop changes; where the last flop stays,
  it does as before, so release 1.1's clock tree stage is unchanged
  (``6_cts.def`` 66acfc0af05a). The flow's own equivalence run checks the
  placed netlist, which is before the reorder, so it could not see this.

IR drop: runs fast2 and fast3
-----------------------------

Run ``fast2`` passed every check up to ``ir``, which failed on VDD::

    fail drop/VDD: 1.0231 % (at most 1), 7.16 mV at lane[9].phase_lane.bank.macro (45.268, 10.44)

That layout already had M5 straps at 0.864 um over the south banks, chosen
from an exploratory analysis of the floorplan with every register file at
7.5 mW in the layout tool's own solver. That analysis put the south banks'
drop about twice as high as the sign-off does and promised a fifth less
with the denser straps; the sign-off measured only a few percent, so it is
not used again. The sign-off's current map showed why: all 10.8 mA of
lane[9]'s bank went up through 14 via stacks in two rows, at the M8 VDD
straps at y = 9.8 and 15.2 um, while the north banks had three rows. The
released M8 grid starts 4.9 um above the core, and the south banks start
at its edge. Run ``fast3`` starts M8 half a pitch lower: the M8 lines keep
their places between the M6 pairs, one VSS line is added at y = 4.4 um,
and the rails of the rest swap, so the south banks get three rows of
stacks on each rail (21 on VDD at lane[9]).

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst
     - VSS worst
   * - ``fast2``
     - 1.023% (7.16 mV, lane[9] bank)
     - under 1%
   * - ``fast3``
     - 0.747% (5.23 mV, lane[9] bank)
     - 0.827% (5.79 mV, symbol delay memory 0)

Everything else in ``fast3`` passed; ``record`` failed only because
``runs/signoff.csv`` had no row for the grade yet. Setup +28.9 ps at SS,
hold +9.2 ps.

Branch balance
--------------

On ``fast3`` the registers behind ``block_gate`` came later than the rest
of ``clk`` at FF (sign-off parasitics, mean earliest arrival)::

    block_gate.gate   6350 registers, mean 128.7 ps
    output_gate.gate    64 registers, mean 120.2 ps
    (ungated)          107 registers, mean 120.7 ps

The gate drives the register files' nine trunk buffers besides its own
tree. Hanging the trunks on one root buffer balanced the registers but
clocked the register files one stage later, which left 56 of their inputs
under the 20 ps hold target (least 9.9 ps) in the flow's estimate. The
grade instead puts one clock buffer in front of the rest of the tree,
chosen by size to bring the two means closest; in the flow's estimate
BUFx12f left the gated registers 1.3 ps after the rest, against 8.5 ps
before, with the register files' least hold margin at 29.2 ps as before.

Gains not taken
---------------

The plan listed further gains, each to be judged at placement: placing the
NCO and mixer strip so that the table's fan-out to the four mixers is
short, SLVT on the other cells, and clock skew across the NCO to mixer
boundary, with a change of RTL last. The first layout already met 0.888 ns
with 24.7 ps to spare in the flow and the sign-off's timing agreed
(+28.9 ps in ``fast3``), so none of them was tried, and the grade runs the
frozen RTL. Its SLVT share is 7.8%, under release 1.1's 12.5%.

Final layout: run fast
----------------------

The flow with the balanced branch (``make fast``) gave the layout that run
``fast`` signed off with ``--record``, which wrote the grade's rows into
``runs/signoff.csv``::

    SIGNOFF PASS pincer_cpr_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With the sign-off run's FF parasitics the mean earliest ``clk`` arrival of
the 6,350 gated registers is 129.7 ps and that of the other 308 registers
129.8 ps (128.4 to 133.8 ps by branch), against 128.7 and 121.5 ps in
``fast3``, and the clock skew fell from 28.9 to 19.2 ps. The
own scripts passed on it (``make fast-scripts``): the area ceiling
(6,694.9 um2 at the floorplan), no banned cell in any of the seven stage
DEFs, 18 macros where release 1.1 has them, SLVT 3,821 of 48,917 cells
(7.8%), loop latency 34 cycles, the scan shift simulation through all eight
chains, the view check (largest differences 10.8 ps setup, 6.4 ps hold),
every register file inside its window at SS and FF (read setup at least
107.2 ps, write setup at least 265.0 ps at SS) and the abstract equal to
release 1.0's. Each script's bad input was refused (``make
fast-scripts-bad``, and the earlier checks' own bad inputs).

``make fast-timing-classes``, beside release 1.1's ECO layout (run
``eco11``)::

    hold buffers, register-file inputs      26  ->  14
    hold buffers, scan inputs only         210  ->  96
    hold buffers, port registers and ports 375  -> 332
    hold buffers, other registers          309  -> 241
    hold buffers, all                      920  -> 683
    setup WNS at SS (ps)                  12.5  -> 33.5

The unbalanced ``fast3`` had 14, 100, 285 and 308 (707 in all): the
balance took 67 buffers off the other registers and added 47 at the port
registers, whose branch now comes later.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast2``
     - ``fast3``
     - ``fast``
   * - setup at SS, ``func``
     - passed
     - +28.9 ps
     - +33.5 ps
   * - hold at FF
     - passed
     - +9.2 ps
     - +9.6 ps
   * - IR drop, VDD and VSS
     - 1.023%, under 1%
     - 0.747%, 0.827%
     - 0.747%, 0.827%
   * - clock skew
     -
     - 28.9 ps
     - 19.2 ps
   * - cells
     -
     - 49,184
     - 48,917

The picture shows the grade's routed layout (``runs/img/fast_routed.png``,
from ``make fast``).

.. image:: img/fast_routed.png
