Power and IR drop as signed off
===============================

The sign-off's power figure for the block, 159.5 mW (frozen layout, run
``full3``) and 160.3 mW (ECO layout, run ``eco2``), is mostly the register
files, and their share is not the specification's. The figures below come
from the sign-off's own per-instance power table (``power/instances.tsv``)
and drop maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) of those
runs, at TT on the workload run of the testbench, with activity from a
simulation without cell delays. They were summed by cell type: clock tree
(clock buffers and clock gates), registers, logic and macros.

Standard cells
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Frozen total (mW)
     - ECO total (mW)
   * - clock tree
     - 1.14
     - 2.80
     - 0.00
     - 3.94
     - 4.01
   * - registers
     - 11.30
     - 2.19
     - 0.02
     - 13.51
     - 13.49
   * - logic
     - 6.08
     - 8.03
     - 0.05
     - 14.15
     - 14.95
   * - all standard cells
     - 18.52
     - 13.02
     - 0.07
     - 31.60
     - 32.45

The columns for internal, switching and leakage power are the frozen
layout's. The ECO adds 0.8 mW of logic, from the repair buffers and the
cells that moved from SLVT to LVT and RVT.

Register files
--------------

Each of the 18 register files draws 5.6 mW in its own Liberty view (98.4 mW
internal, 2.3 mW leakage and 0.1 mW switching at its pins for all 18).
The sign-off adds the specification's 1.5 mW per macro on top of that, so
the IR analysis loads each macro with about 7.1 mW, 127.9 mW in all. The
specification's own figure is 1.5 mW per macro at full rate, 27 mW in all.
The Liberty view is typical only and was not written for this use, so the
loading is about 4.7 times the specification's, and the drop below is an
upper bound for a register file that meets its 1.5 mW.

With the specification's macro power, the block would draw about
31.6 + 27.0 = 58.6 mW at TT (frozen layout), close to the specification's
estimate of 55 mW. That sum is arithmetic on the sign-off's figures, not a
run.

Static IR drop
--------------

The sign-off solved each rail with ideal supplies on the 14 M9 pin shapes
per rail. Both layouts have the same grid and give the same worst points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst point
     - Drop (mV)
     - Drop (%)
   * - VDD
     - lane[9] window bank pins, (45.3, 10.4) um
     - 6.94
     - 0.99
   * - VDD
     - lane[10] and lane[8] window bank pins, south row
     - 6.65, 6.63
     - 0.95
   * - VDD
     - worst standard-cell rail, (26.6, 3.5) um, beside lane[8]'s bank
     - 4.70
     - 0.67
   * - VSS
     - lane[15] window bank pins, (116.3, 11.2) um
     - 6.25
     - 0.89
   * - VSS
     - symbol delay memories 0 and 1, (128.1, 72.3) and (140.7, 72.3) um
     - 5.23, 4.87
     - 0.75, 0.70
   * - VSS
     - worst standard-cell rail, (26.6, 3.8) um, beside lane[8]'s bank
     - 4.59
     - 0.66

The worst points on both rails are register-file pins, in the south row
of window banks and, on VSS, the symbol delay memories. The standard cells
see at most 0.67%. The specification allows 2% per rail for
the whole path from the bumps, so the top level has at least 1% left for
its own grid, more once the register files are held to their 1.5 mW.

Not checked
-----------

The drop was not solved again with the macros loaded at 1.5 mW, since the
sign-off's macro loading is fixed by the locked limits. Glitch power is
left out, since the activity comes from a simulation without cell delays.
