First synthesis
===============

The first synthesis of the whole RTL (``PHASES`` = 16) sized the core. It ran
at the slow corner with the functional constraints, LVT flip-flops and
RVT and SLVT logic, and every register of the RTL kept. It gave 44233 cells,
6939 of them registers, in 7681.6 um2, and by its own estimate of the layout
it missed hclk by 188 ps and clk by 36 ps. The latest path ran from
``hresetn`` to ``hresp``.

The area holds the 18 register files at their Liberty area (1483.4 um2), so
the cells take 6198.1 um2. Each of the 6937 plain flip-flops grows by
0.073 um2 when its scan twin replaces it, which gives 6703.9 um2 of cells at
the floorplan. With the macros at their LEF size (1838.6 um2), 52 % of the
core less the keep-out and a width 1.3 times the height, the die came to
153.90 x 119.34 um. SLVT cells were 24.8 % of all cells.

The missed hclk path ran from ``hresetn`` through two gates to ``hresp`` and
``hreadyout``. Its input and output budgets of 1.25 ns each fill the whole
2.5 ns period, so no layout could meet it. The AHB response of
``cpr_ahb_regs`` was then registered in the RTL (``hresp_reg``,
``hreadyout_reg``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Worst estimate (ps)
   * - first
     - 44233
     - 6939
     - 7681.6
     - -188 (hclk), -36 (clk)
   * - registered AHB response
     - 42766
     - 6831
     - 7435.9
     - +1 (clk)

Unchecked: the estimate rests on ideal clocks and wires by fanout.
