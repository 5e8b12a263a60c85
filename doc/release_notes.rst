Pincer-CPR release notes
========================

Release 1.4
-----------

Release 1.4 corrects the updated kit's list of banned cells and takes the
two layouts on that kit to it. The requirement bans every SLVT flip-flop
and the smallest drive of every SLVT cell. The list banned the smallest
drive of each group of cells that compute one truth table, so where two
cells share a function only the weaker one's smallest drive was banned, and
``BUFx2``, ``CKINVDCx5p33`` and ``ICGx2p67DC`` (SLVT) stayed usable. A cell
is now its name without the drive, the letters after the drive kept, which
also bans ``BUFx4f``, the smallest of the ``BUFx*f`` buffers. The list
grows from 102 to 106 drives.

* The ECO layout held 288 instances of the new drives (287 ``BUFx2`` that
  the ECO's own repair had added, one ``BUFx4f``), the grade 48 (46 and 2);
  neither held ``CKINVDCx5p33`` or ``ICGx2p67DC``. The ECO stage, run again
  on the unchanged frozen database, swaps them to LVT with the rest, and
  the grade is rebuilt from synthesis with them barred. Both layouts
  change; the frozen layout does not (its DEF is release 1.1's).
* The ECO check also refuses a copy of the ECO layout with one ``BUFx2``
  made SLVT, which the old list accepted.
* The grade's clock insertion delays in the integration notes are those of
  its new clock tree (``clk`` 156, 118, 98 ps and ``hclk`` 86, 64, 51 ps at
  SS, TT and FF).
* The interface page, the specification and the integration notes state
  ``out_valid`` in the first cycles of a core reset, the latency and flush
  count for ``PHASES`` above 16, the release bound from the later of the
  two resets, and the outcomes where requests meet around resets.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From the sign-off runs of release 1.4 (``eco14`` and ``fast14``, equal in
every figure to the release run ``rel14``) and of release 1.3 (``rel13``).
No worst setup or hold path of the rows below passes a register-file pin
or drives a net that reaches one (run record "Release 1.4 sign-off").

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO, 1.3 / 1.4
     - 1.125 GHz grade, 1.3 / 1.4
   * - Banned instances by the list of 106 drives
     - 0
     - 288 / **0**
     - 48 / **0** at every stage
   * - Setup WNS at SS, ``func``
     - >= 0
     - +12.5 / +14.2 ps
     - +33.5 / +28.3 ps
   * - Hold at SS and FF
     - >= 0
     - +38.3, +14.0 / +38.2, +13.7 ps
     - +30.4, +9.6 / +31.1, +10.3 ps
   * - Setup in scan shift at SS
     - >= 0
     - +587.1 / +587.1 ps
     - +605.4 / +589.1 ps
   * - Port register skew at SS; clock slew at TT
     - within the sign-off's bars
     - 10.9, 33.0 / 11.2, 33.0 ps
     - 12.0, 41.6 / 6.9, 34.4 ps
   * - Static IR drop, VDD and VSS
     - 2% (grade 1%)
     - 0.99%, 0.89% / 0.99%, 0.89% *(estimate)*
     - 0.75%, 0.83% / 0.75%, 0.83% *(estimate)*
   * - SLVT instances, share
     - at most release 1.0's 4,764 (ECO); at most 28%
     - 6,091, 12.5% / **5,786**, 11.8%: missed
     - 3,821, 7.8% / 4,105, 8.4%
   * - Cells; standard-cell power at TT
     - reported
     - 48,905, 32.6 mW / 48,840, 32.6 mW
     - 48,917, 34.2 mW / 48,785, 34.0 mW
   * - ECO changed share
     - reported
     - 19.9% / 19.4%
     -
   * - Standard cells at the floorplan; utilization
     - at most 6,798 um2 (grade); 52 +/- 2%
     - 6,480 um2, 52.0% (frozen floorplan, unchanged)
     - 6,695, 53.4% / 6,684 um2, 53.3%
   * - Abstract against release 1.0
     - equal
     - equal / equal
     - equal / equal

The frozen layout, on the installed kit, holds 3,229 instances of the 106
drives (3,169 of the old 102, 57 ``BUFx2`` and 3 ``BUFx4f`` more); the
kit update is not judged there.

What a top level must reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts are unchanged. Reload the rest of ``build/handoff_eco`` and
``build/handoff_fast`` (models, constraints, parasitics, netlist, GDS,
manifest), and the grade's clock insertion delays. The frozen set is
unchanged.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is commit 97dbf52. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone of it, standing beside the specification's locked files (run
``rel14``, 56 minutes), gave ``SIGNOFF PASS`` for ``pincer_cpr``,
``pincer_cpr_eco`` and ``pincer_cpr_fast`` under the release bars, proved
every compare point of every equivalence step, refused the clock tree
step's bad input, ran every own script with its bad input refused (the ECO
check's new one among them), and rebuilt the frozen DEF unchanged
(89ad4bacb052) and the new ECO and grade DEFs as runs ``eco14`` and
``fast14`` had (af8c199fccac, 27fe78879600). The run record "Release 1.4
sign-off" gives the counts before and after and the report lines. The
commits after 97dbf52 change documents only.

Release 1.3
-----------

Release 1.3 changes no layout. All three final layouts (the 1.0625 GHz
ECO layout, its frozen reference and the 1.125 GHz grade) rebuild byte for
byte, and their hand-off views are those of release 1.2, so a top level
reloads nothing. It adds proof that every netlist the flow writes keeps
the function:

* Each netlist that the flow writes is proven equal to the one before it:
  the RTL to the placed netlist as before, then the placed to the clock
  tree netlist with the reordered scan chains, that to the routed netlist
  and, for the ECO layout, the frozen routed netlist to the ECO netlist,
  with ``scan_en`` held low and the scan outputs removed. Every compare
  point of every step is proven, the derotation products included, which
  the sign-off's RTL check covers by random cycles (run record
  "Equivalence chain"). ``make equiv-chain`` and ``make fast-equiv`` run
  the chains, and ``make signoff`` runs both.
* The clock tree step refuses a copy of the clock tree netlist with the
  scan restitch fault of the grade's first layout put back.
* CI proves the last netlist of its own flow, the clock tree netlist.
* The updated kit's settings stand in one file that the ECO stage, the
  grade and the views read, and the ECO stage reruns by the content of its
  inputs, as the flow's stages do.
* The README is cut to the design, one picture and one table of targets
  against results; each release's own targets are in its section here.
* ``area_um2`` in the runs table has one meaning, the standard-cell area
  without the register files (``runs/README.rst``).
* The open items stand in ``tb/pending``, the specification's list, and
  ``signoff/pending`` is gone, since the sign-off takes only one list.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit f20ef77. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone of it, standing beside the specification's locked files (run
``rel13``, 103 minutes), gave ``SIGNOFF PASS`` for ``pincer_cpr``,
``pincer_cpr_eco`` and ``pincer_cpr_fast`` under the release bars, proved
every compare point of every equivalence step (2,037 in each RTL step,
29,361 in each netlist step), refused the clock tree step's bad input, ran
every own script with its bad input refused, built release 1.0's views
from 17f5027 within the run for the abstract comparison, and rebuilt the
three final DEFs unchanged (89ad4bacb052, 18375a2ad8dd, b5d258278c9e). The
run record "Release 1.3 sign-off" gives the report lines. The commits
after f20ef77 add ``make fast-bench``, the testbench at the grade's
0.888 ns, which CI also runs, and change documents. Among those, the
targets tables here and in the README mark each figure that rests on the
register file's typical-only view as an estimate (run record "Release 1.3
sign-off", section "Figures on the register file's view").

Release 1.2
-----------

Release 1.2 adds the 1.125 GHz grade of the block, for subcarriers at
4.5 GBd, as a second configuration of the same level, ``pincer_cpr_fast``.
The 1.0625 GHz grade stays as released in 1.1: its RTL, constraints,
design description and flow settings are unchanged, and both of its final
layouts rebuild byte for byte.

* ``clk`` runs at 888 ps, with the crossing and ``rst_n`` bounds at one
  core period (specification, Speed grades). The grade has its own
  constraint pair (``constraints/fast``), design description
  (``design_fast.json``) and flow settings (``flow/settings_fast.tcl``).
* The grade runs the frozen RTL. No RTL patch was needed.
* It is built from synthesis on the updated kit, with LVT logic beside RVT
  and SLVT, so no banned cell is placed at any stage.
* Its pins are placed as in the 1.0625 GHz grade's floorplan, and its
  macros by the same script, so its abstract equals release 1.0's.
* Its grid starts M8 half a pitch lower and gives the south window banks
  denser M5 straps, both under the abstract's obstruction.
* Its clock tree puts one buffer in front of the rest of ``clk``, so that
  the registers behind the datapath's clock gate no longer come later.
* The scan reorder no longer moves the input of a buffer that the function
  shares with a chain's ``scan_out``, which broke the grade's first
  layout; release 1.1's layouts never met that case and are unchanged.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The grade's figures come from its sign-off run ``fast``, its own scripts
and ``make fast-timing-classes`` on that run's parasitics; release 1.1's
from run ``eco11``. A figure marked *(estimate)* rests on the register
file's typical-only view. The timing rows were read in the sign-off
reports of run ``rel13``, which rebuilt both layouts: no worst setup or
hold path passes a register-file pin (run record "Release 1.3 sign-off",
section "Figures on the register file's view").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, ECO (0.941 ns)
     - Target
     - 1.125 GHz grade (0.888 ns)
   * - Setup WNS at SS with OCV, ``func``
     - +12.5 ps
     - >= 0
     - +33.5 ps
   * - Hold at SS and FF, both modes
     - +38.3 ps, +14.0 ps
     - >= 0
     - +30.4 ps, +9.6 ps
   * - Port budgets (376 ps in, 424 ps out, AHB 1.25 ns), scan shift
     - met
     - met
     - met; shift setup +605.4 ps
   * - Static IR drop per rail
     - 0.99% VDD, 0.89% VSS (against 2%) *(estimate)*
     - at most 1%
     - 0.75% VDD, 0.83% VSS *(estimate)*
   * - SLVT share; banned instances
     - 12.5%; 0 after the ECO
     - at most 28%; 0, none ever placed
     - 7.8%; 0 at every stage
   * - Standard-cell area at the floorplan; utilization
     - 6,480 um2; 52.0%
     - at most 6,798 um2; 52 +/- 2%
     - 6,695 um2; 53.4%
   * - Outline, pins, obstructions, supply pins
     - as release 1.0
     - equal to release 1.0's abstract
     - equal
   * - Hold buffers in all
     - 920
     - at most 920
     - 683
   * - Register-file windows; scan chains
     - pass (window *(estimate)*)
     - pass
     - pass *(estimate)*; pass
   * - Clock skew and slew
     - 16.1 ps, 33.0 ps
     - within the sign-off's bars
     - 19.2 ps, 41.6 ps
   * - Throughput; loop latency; reset release to first block
     - 4.0; 34; 18 cycles
     - 4.0; 34; 19 cycles, at most 24
     - 4.0; 34; 19 cycles by the specification's count (10 to 13 in the bench runs)
   * - Cells; standard-cell power at TT; supply to plan per block
     - 48,905; 32.6 mW; about 59 mW *(estimate)*
     - reported
     - 48,917; 34.2 mW; about 63 mW *(estimate)*
   * - Release 1.1's final DEFs
     - 89ad4bacb052, 18375a2ad8dd
     - unchanged
     - unchanged

Which grade to instantiate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades are the cell ``pincer_cpr`` with the same abstract, so a top
level places either in the same slot. Instantiate the 1.125 GHz grade where
the subcarrier runs at 4.5 GBd and the 1.0625 GHz grade elsewhere. Moving
a slot to the 1.125 GHz grade keeps placement, pin access and the supply
grid, and reloads from ``build/handoff_fast``:

* the timing models at SS, TT and FF and the constraints by mode, at
  888 ps;
* the parasitics, the netlist (with its own scan order) and the GDS;
* the clock insertion delays of the grade in the integration notes;
* the supply figure, about 63 mW per block against 59 mW, and the IR
  split, 0.75% and 0.83% of the 1% that the block keeps.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``pincer_cpr_fast`` gave ``SIGNOFF PASS`` in the project's checkout (run
``fast``), with every own script passing on its final layout: floorplan
with the area ceiling and the chain check, no banned cell at any stage,
SLVT share, loop latency, scan shift simulation, the view check, the
register file window and the abstract comparison. Release 1.2 is commit
2991d52. ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it,
standing beside the specification's locked files (run ``rel12``), gave
``SIGNOFF PASS`` for all three configurations under the release bars, with
every own script passing, and rebuilt release 1.1's two layouts and the
grade's layout of run ``fast`` byte for byte. The run record "Release 1.2
sign-off" gives the report lines. ``make signoff`` builds and signs off all
three configurations.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit eabbe37 and release 1.0 commit 17f5027. Check out
the commit into a worktree of its own and run ``make`` (views) or ``make
signoff`` there. The current commit also rebuilds release 1.1's layouts
byte for byte with ``make``, and ``make release-1-0-views`` builds release
1.0's views in a worktree.

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, outline, pins, macro places and
abstract, and changes only how the layout clocks the register files and
orders the scan chains. It removes most of release 1.0's hold buffers.

* The register files hang on a branch of their own from the output of the
  datapath's clock gate, ahead of the registers that write them, instead
  of behind the register tree (specification, Register file clocks). The
  gate is sized up to ``ICGx8DC`` once the tree is built.
* Each scan chain keeps its flip-flops and ports and is ordered again
  after the clock tree, grouped by clock gate and with local moves that
  raise the scan inputs' hold at FF, and with its ends near the mean clock
  arrival and the scan ports (specification, Scan).
* The clock tree and routing repairs aim 5 ps past zero in setup.
* The ECO recipe is unchanged and runs on the new frozen database.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The hold buffer, class and SLVT figures come from ``make timing-classes``
on the own parasitics of runs ``full11`` (frozen) and ``eco11`` (ECO), and
those of release 1.0 from runs ``full3`` and ``eco2``. A figure marked
*(estimate)* rests on the register file's typical-only view. The setup and
hold rows were decided from the sign-off reports of run ``rel13`` for
release 1.1's layouts and from the class table of the run record "Closing
timing record by path class" for release 1.0's: in every case the worst
path is register to register or a crossing's maximum delay (run record
"Release 1.3 sign-off", section "Figures on the register file's view").

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0, ECO (frozen)
     - Release 1.1, ECO (frozen)
   * - Hold buffers on register-file inputs
     - at most a tenth of 1.0's
     - 1,812 (1,735)
     - 26 (23)
   * - Hold buffers on scan inputs only
     - at most a quarter of 1.0's
     - 1,094 (531); 1,280 (677) with port registers' scan inputs
     - 210 (85), port registers' scan inputs included
   * - Hold buffers in all
     - at most 1,300 (1,000)
     - 3,664 (2,821)
     - 920 (649)
   * - Setup WNS at SS, ``func``
     - no worse than 1.0's
     - +11.1 ps (+21.8 ps)
     - +12.5 ps (+22.9 ps)
   * - Register-file read, setup at SS
     - reported
     - +68.0 ps (+89.3 ps) *(estimate)*
     - +147.8 ps (+157.0 ps) *(estimate)*
   * - Register-file inputs, setup at SS
     - at least 0
     - +176.8 ps (+205.8 ps) *(estimate)*
     - +207.8 ps (+232.1 ps) *(estimate)*
   * - SLVT instances and share
     - no more than 1.0's, at most 28%
     - 4,764, 9.3% (6,118, 12.5%)
     - **6,091**, 12.5% (5,856, 12.5%), missed in the ECO layout
   * - Cells
     - reported
     - 51,021 (48,751)
     - 48,905 (46,772)
   * - Standard-cell power at TT, workload
     - reported
     - 32.5 mW (31.6 mW)
     - 32.6 mW (31.4 mW)
   * - ECO changed share, banned instances
     - reported, 0
     - 20.2%, 0
     - 19.9%, 0
   * - Hold at SS and FF
     - slack >= 0
     - +34.0 ps, +12.2 ps (+26.4 ps, +8.4 ps)
     - +38.3 ps, +14.0 ps (+25.5 ps, +9.8 ps)
   * - Static IR drop
     - at most 2% per rail
     - 0.99% (0.99%) *(estimate)*
     - 0.99% (0.99%) *(estimate)*
   * - Abstract against release 1.0
     - unchanged
     -
     - unchanged (outline, 304 pins with their shapes, obstructions, supply pins)

The ECO layout carries more SLVT cells than release 1.0's because the
unchanged ECO recipe's setup repair puts more cells back in SLVT after the
banned cells are swapped out. The miss stays listed in the open items (``tb/pending``)
with its cause (run record "Release 1.1 sign-off"). The scan-only count
follows the rule of the timing record, under which a buffer that serves
only a port register's scan input counts as scan-only. Release 1.0's
closing record counted those under port registers, which gave its 1,094
and 531.

What a top level must reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract (``pincer_cpr.lef``) has release 1.0's outline, pins, layers,
obstructions and supply pins exactly, which ``make abstract-compare``
checks against release 1.0's views rebuilt from their commit. Placement,
pin access and the supply grid of a top level therefore stay as they are.
Reload everything else from the release 1.1 set:

* the timing models at SS, TT and FF, whose clock trees and port arcs
  changed;
* the parasitics, the netlist (new clock buffers, scan order and hold
  buffers) and the GDS;
* the clock insertion delays of the integration notes, if the top level
  balances its tree to the block;
* the scan chain order, for test pattern generation, from the netlist.

The constraints by mode are unchanged apart from the clock arrivals that
the port budgets take from the layout.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit eabbe37. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone of it (run ``rel11``) gave ``SIGNOFF PASS`` for both
configurations under the release bars, and every own script passed on both
layouts, the register file clock window and the abstract comparison among
them. Both final layouts equal those of the checkout's runs ``full11`` and
``eco11``. The run record "Release 1.1 sign-off" gives the report lines and
the figures by class, and "Targets of release 1.1" above the targets.
Every target is met in
both layouts except the ECO layout's SLVT count, 6,091 against release
1.0's 4,764, which the open items (``tb/pending``) list with its cause.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below still hold. In addition:

* The ECO layout's SLVT count is over release 1.0's, although its share
  (12.5%) is far under the 28% limit.
* The registers behind the datapath's clock gate come about 5 ps after the
  other branches of ``clk`` at FF, so hold buffers on other registers rose
  (286 frozen, 309 ECO, against 95 and 199).
* The mean clock arrival at the port registers of ``clk`` is 23 ps later
  at SS than in release 1.0 (221 ps frozen, 226 ps ECO).
* The clock window check takes the register files' hold from their
  typical-only view, and the window is an estimate like every figure that
  rests on that view.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make release-1-0-views`` adds a detached worktree of commit 17f5027 under
``build/release_1_0`` (or the folder that you give as ``RELEASE_1_0_DIR``)
and runs ``make handoff eco-handoff`` there, with its own build folder. The
flow repeats exactly, so the abstracts, models, netlists, parasitics and
constraints equal release 1.0's hand-off sets byte for byte. The GDS files
differ only in the dates of their library and structure records. You can
also check out 17f5027 and run ``make`` or ``make signoff`` as release
1.0's notes below describe.


Release 1.0
-----------

Release 1.0 (commit 17f5027) is the first hand-off of Pincer-CPR to chip
integration. It
contains the ECO database, which is the frozen design taken to the updated
kit, and the hand-off views written from it. The frozen design and its own
views stay in the repository as the reference that the ECO is judged
against.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - RTL
     - frozen at commit 0060539 (``PHASES = 16``, 18 register files)
   * - Outline
     - 151.85 x 117.99 um, fixed in the flow settings since the RTL freeze
   * - Layout handed off
     - the kit-update ECO of the frozen layout, 51,021 cells
   * - Kit
     - ASAP7 as updated by ``eco/kit_update.py``: 102 cells banned, wire
       capacitance raised by 12% on M1 to M5 and 8% on M6 and M7
   * - Modes
     - functional (``func``) and scan shift (``shift``)
   * - Corners
     - SS (setup), TT (power) and FF (hold), with OCV of 5%

Targets of release 1.0
----------------------

The figures come from the sign-off runs ``full3`` (frozen) and ``eco2``
(ECO); run ``rel1`` rebuilt both layouts byte for byte and gave every
figure again. A figure marked *(estimate)* rests on the register file's
typical-only view. The setup, hold and skew rows were decided from the
class table of the run record "Closing timing record by path class":
every worst class is register to register or a crossing's maximum delay,
and the skew is smaller than the register files' offset from the
registers given there (run record "Release 1.3 sign-off", section "Figures
on the register file's view").

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Frozen (``full3``)
     - ECO, released (``eco2``)
   * - Throughput
     - 4 symbols per cycle
     - 4.0 (bench ``workload``)
     - same RTL
   * - Loop latency
     - at most 40 cycles
     - 34
     - 34
   * - Core setup at SS, 0.63 V, 100 C, OCV, 28 ps
     - slack >= 0
     - +21.8 ps
     - +11.1 ps
   * - Setup in scan shift at SS
     - slack >= 0
     - +590.6 ps
     - +595.9 ps
   * - Hold at SS and FF, 8 ps
     - slack >= 0
     - +26.4 ps SS, +8.4 ps FF
     - +34.0 ps SS, +12.2 ps FF
   * - Port budgets (376 ps in, 424 ps out, 1.25 ns AHB)
     - met
     - met
     - met
   * - Clock skew and slew
     - within the sign-off's bars
     - 13.8 ps, 30.8 ps
     - 12.9 ps, 31.6 ps
   * - Die area
     - at most 17,920 um2
     - 17,917 um2 (151.85 x 117.99 um)
     - unchanged
   * - Utilization at the floorplan
     - 52 +/- 2% of the core less the keep-out
     - 52.0%
     - outline kept
   * - SLVT share
     - at most 28% of cells
     - 12.5%
     - 9.3%
   * - Static IR drop
     - at most 2% per rail
     - 0.99% VDD, 0.89% VSS *(estimate)*
     - 0.99% VDD, 0.89% VSS *(estimate)*
   * - Power at TT (workload), standard cells
     - estimate only
     - 31.6 mW
     - 32.5 mW
   * - Power at TT, with the register files as the sign-off loads them
     - estimate only
     - 159.5 mW *(estimate)*
     - 160.3 mW *(estimate)*
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Banned instances after the kit update
     - 0
     - 3,635
     - 0
   * - Changed instances
     - reported
     -
     - 20.2% of the frozen cells
   * - Cells
     - about 52,000 placed
     - 48,751 (43,079 after synthesis)
     - 51,021
   * - Hand-off view check
     - pass
     - pass
     - pass

The sign-off loads each register file with 7.1 mW, its typical view's
5.6 mW and the specification's 1.5 mW, so the IR drop is an upper bound and
the total power is not the block's figure for the chip's supply plan (see
the integration notes, Supply).

Hand-off set
------------

``make`` rebuilds everything from the committed files. The ECO's views are
written into ``build/handoff_eco``, and the frozen design's into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pincer_cpr.gds``
     - layout, with the register files as empty black boxes
   * - ``pincer_cpr.lef``
     - abstract
   * - ``pincer_cpr_SS.lib``, ``pincer_cpr_TT.lib``, ``pincer_cpr_FF.lib``
     - timing models, one corner per session
   * - ``pincer_cpr_SS.spef``, ``pincer_cpr_TT.spef``, ``pincer_cpr_FF.spef``
     - parasitics of the final layout
   * - ``pincer_cpr.v``
     - final netlist, scan chains stitched
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode
   * - ``MANIFEST``
     - size and SHA-256 of every file, the commit and the kit

Check a set with ``make handoff-check`` before you use it. It reads the
views back as a top level would and compares them with the layout and the
block's flat timing (see the integration notes, View check). The
integration notes also give the pin sides, the supply and IR budget, the
clock insertion delays and the resets.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` was run on a clean clone of commit
17f5027 (run ``rel1``). It rebuilt everything from the RTL, and both
configurations passed under the release bars, under which nothing may be
open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``signoff/pincer_cpr.toml`` (frozen)
     - ``rel1``, ``--release``
     - SIGNOFF PASS pincer_cpr: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff/pincer_cpr_eco.toml`` (ECO)
     - ``rel1``, ``--release``
     - SIGNOFF PASS pincer_cpr_eco: 29 passed; not applicable: lock,
       antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which stood outside the
folder of the specification's locked files. It passed for both
configurations in the project's own checkout of the same commit. Both
final DEF files equal those of runs ``full3`` and ``eco2``, and every main
figure equalled theirs. The own scripts passed on both layouts: floorplan,
SLVT share, loop latency, scan shift simulation, four-state control check,
the ECO check and the hand-off view check, and the bad inputs of the ECO
check and the view check were rejected. "Targets of release 1.0" above
gives the main figures, and the run record "Release 1.0 sign-off from a clean clone" the
report lines.

Known limitations
-----------------

* DRC ran on the 39 of the die's 192 windows that the sign-off samples
  on a die of this size, not on the whole die. Four more draws on the ECO
  layout passed too, and the five together reached about half of the die
  (see the run record "DRC on further window draws").
* The register files have only a typical Liberty view. Timing through
  them carries a 10% derate at every corner and is an estimate, and so is
  their power. The sign-off loads each with 7.1 mW (its view's 5.6 mW and
  the specification's 1.5 mW), so the IR drop of 0.99% is an upper bound.
* The register files have no layout in the kit. The GDS holds them as
  empty black boxes, and DRC and LVS see only their LEF pins.
* The sign-off's RTL check covers about 1,900 of its 22,501 compare points
  (the derotation products) by 20,000 random cycles rather than by proof.
  From release 1.3 the flow's equivalence chain proves them on every
  netlist from placement to the final one (run record "Equivalence
  chain").
* The three SPEF files hold the same wiring, because the kit has one set of
  extraction rules.
* No top-level flow has read the views. The view check stands in for it,
  and does not time ``rst_n``, the clock ports, or shift mode from the
  models.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
