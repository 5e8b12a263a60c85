Closing timing record by path class
===================================

Both layouts passed the whole sign-off: the frozen layout in run ``full3``
and the ECO layout in run ``eco2`` (with ``--release``). The sign-off gives
one worst slack for each mode, corner and check. This record splits those
figures by path class, so that you can see where each layout's margin is
and what the ECO cost.

The classes come from ``make timing-classes`` (``scripts/timing_classes.tcl``),
which times each layout in one session per mode and corner with the
sign-off's own parasitics, constraints and Liberty copies from that run's
folder. In every one of the 16 cases (two layouts, two modes, SS and FF,
setup and hold) the worst over the classes equals the sign-off's figure to
0.001 ps. The session stops when they differ by more than 1 ps, and it was
seen to stop on a copy of the frozen run's report whose SS setup figure had
been raised by 2 ps.

Slack by class
--------------

Slacks are in ps, in mode ``func``. The crossings and ``rst_n`` are held to
their maximum delay of one ``clk`` period, and their hold checks are cut.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, frozen
     - Setup at SS, ECO
     - Hold at SS, frozen
     - Hold at SS, ECO
     - Hold at FF, frozen
     - Hold at FF, ECO
   * - input port to register
     - 353.9
     - 310.4
     - 35.4
     - 45.3
     - 10.4
     - 14.1
   * - register to register (``clk``)
     - 21.8
     - 11.1
     - 29.5
     - 34.8
     - 8.4
     - 12.5
   * - register file read to register
     - 89.3
     - 68.0
     - 221.5
     - 225.8
     - 206.0
     - 205.8
   * - register to register file input
     - 205.8
     - 176.8
     - 73.2
     - 84.6
     - 14.9
     - 21.4
   * - register to output port
     - 227.6
     - 212.7
     - 80.9
     - 80.6
     - 37.5
     - 37.8
   * - register to register (``hclk``)
     - 1896.6
     - 1857.8
     - 26.4
     - 34.0
     - 10.1
     - 12.2
   * - ``clk`` to ``hclk``, maximum delay
     - 718.6
     - 690.7
     - cut
     - cut
     - cut
     - cut
   * - ``hclk`` to ``clk``, maximum delay
     - 590.6
     - 595.9
     - cut
     - cut
     - cut
     - cut
   * - ``rst_n``, maximum delay
     - 942.7
     - 942.8
     - cut
     - cut
     - cut
     - cut

The ECO costs setup in every class on ``clk``, most at the inputs
(43 ps) and at the register files (21 and 29 ps), because the cells that
the updated kit bans were replaced by slower LVT and RVT cells and the
wires are 8 to 12% heavier. Hold improved in nearly every class, since the
ECO's repair added hold buffers on the way.

In ``shift`` the worst setup is the ``hclk`` to ``clk`` maximum delay
(590.6 ps frozen, 595.9 ps ECO at SS) and the worst hold equals the
functional hold (26.4 and 34.0 ps at SS, 8.4 and 12.2 ps at FF), because the
scan flip-flops' data and scan inputs are checked the same way in both
modes.

The two tightest classes
------------------------

The worst register-to-register path at SS (frozen layout) runs from the NCO
table to a mixer product, through a chain of full adders. The launch clock
reaches its register at 216.8 ps (late) and the capture clock its own at
178.5 ps after the edge (early). The two share the trunk down to
``clkbuf_2_0_0``, and the 21.3 ps that the derates put on that shared part
are returned as clock reconvergence pessimism::

    Startpoint: nco.table_values[49]$_DFF_P_ (clocked by clk)
    Endpoint: mixer.symbol[3].quadrature_sine[24]$_DFF_P_ (clocked by clk)
       0.0    0.0   clock clk (rise edge)
      27.1   27.1 ^ clk (in)
      30.3   57.4 ^ block_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
      32.5   89.9 ^ clkbuf_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      39.2  129.1 ^ clkbuf_2_0_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      37.6  166.7 ^ clkbuf_4_1__f__007661_/Y (BUFx16f_ASAP7_75t_L)
      47.5  214.3 ^ clkbuf_leaf_20__007661_/Y (BUFx8_ASAP7_75t_L)
       2.5  216.8 ^ nco.table_values[49]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      95.2  312.0 v nco.table_values[49]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      ... 28 cells, 6 of them FAx1_ASAP7_75t_SL ...
      37.9 1068.7 ^ _085239_/Y (XOR2x2_ASAP7_75t_SL)
           1068.8   data arrival time
     941.0  941.0   clock clk (rise edge)
      22.7  963.7 ^ clk (in)
      24.2  987.8 ^ block_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
      27.2 1015.0 ^ clkbuf_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      33.9 1048.9 ^ clkbuf_2_0_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      28.9 1077.8 ^ clkbuf_4_2__f__007661_/Y (BUFx12f_ASAP7_75t_L)
      40.2 1118.1 ^ clkbuf_leaf_32__007661_/Y (BUFx8_ASAP7_75t_L)
       1.4 1119.5 ^ mixer.symbol[3].quadrature_sine[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -28.0 1091.5   clock uncertainty
      21.3 1112.8   clock reconvergence pessimism
     -22.2 1090.6   library setup time
             21.8   slack (MET)

The worst register-file read at SS is a window bank of lane 15. Its clock
comes from its own buffer at 246.9 ps, against 182.6 ps at the register that
it feeds. The read itself takes 240 ps in the register file's typical view,
derated by 10%::

    Startpoint: lane[15].phase_lane.bank.macro (clocked by clk)
    Endpoint: lane[15].phase_lane.pair_23[8]$_DFF_P_ (clocked by clk)
       0.0    0.0   clock clk (rise edge)
      27.1   27.1 ^ clk (in)
      30.3   57.4 ^ block_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
      32.5   89.9 ^ clkbuf_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      37.9  127.8 ^ clkbuf_2_3_0__007661_/Y (BUFx16f_ASAP7_75t_L)
      37.0  164.8 ^ clkbuf_4_11__f__007661_/Y (BUFx16f_ASAP7_75t_L)
      75.4  240.2 ^ macro_clock_buffer_6/Y (BUFx8_ASAP7_75t_L)
       6.7  246.9 ^ lane[15].phase_lane.bank.macro/rclk (fakeregfile_32x46)
     239.8  486.7 ^ lane[15].phase_lane.bank.macro/rdata_out[16] (fakeregfile_32x46)
      ... 14 cells ...
           1009.7   data arrival time
     941.0  941.0   clock clk (rise edge)
      ... the same trunk to clkbuf_4_11__f__007661_ ...
      43.9 1123.0 ^ clkbuf_leaf_160__007661_/Y (BUFx8_ASAP7_75t_L)
       0.5 1123.6 ^ lane[15].phase_lane.pair_23[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -28.0 1095.6   clock uncertainty
      26.6 1122.2   clock reconvergence pessimism
     -23.3 1099.0   library setup time
             89.3   slack (MET)

In the ECO layout the same two classes are the tightest: 11.1 ps from
``nco.table_values[17]`` to ``mixer.symbol[1].quadrature_sine[24]``, and
68.0 ps from lane 15's window bank to ``pair_01[8]``.

Hold buffers
------------

The flow's hold repair names its buffers ``hold*``. Each was followed to the
pins that it serves, at FF in ``func``. A buffer that serves a register
file input counts there even when it also serves registers. "Port
registers" read an input port or drive an output port.

.. list-table::
   :header-rows: 1

   * - Endpoints served
     - Frozen
     - ECO
   * - register file inputs
     - 1,735
     - 1,812
   * - port registers
     - 460
     - 559
   * - other registers
     - 626
     - 1,293
   * - all
     - 2,821
     - 3,664

The register files take most of the buffers. Their Liberty asks for 50 ps
of hold on every input at every corner, and they are clocked after the
registers that drive them. Of the other
registers, most buffers serve only a scan input (531 of 626 frozen, 1,094
of 1,293 in the ECO), since a scan input is often wired straight from the
next flip-flop. The ECO adds 843 buffers, two thirds of them on scan inputs.
No hold buffer serves an output port directly.

The timing record now counts scan-only buffers as a row of their own,
after register-file inputs and before port registers. A buffer that serves
only a port register's scan input then counts as scan-only too, which
gives 677 (frozen) and 1,280 (ECO) for these layouts, with 314 and 373 on
port registers (see the run record "Release 1.1 sign-off").

Not covered
-----------

The record does not split TT, pulse width, minimum period, slew or
capacitance by class, and it traces hold buffers in ``func`` at FF only.
The classes are checked against the sign-off only through their worst; two
of them were compared by hand and agree (output setup at SS, 227.574 ps,
and output hold at FF, 37.539 ps). The sessions run in OpenROAD, the timer
that the sign-off runs, because the layout tool's own timer counts output
budgets from the early clock arrival and gave port slacks up to 35 ps off
the sign-off's. They read the sign-off's copies of the sequential Liberty,
in which the clock gates' clock arcs have no ``when`` condition; with the
kit's own files every gated clock is cut in ``shift``.
