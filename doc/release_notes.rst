Pincer-CPR release notes
========================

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
the figures by class, and the README the targets. Every target is met in
both layouts except the ECO layout's SLVT count, 6,091 against release
1.0's 4,764, which ``signoff/pending`` lists with its cause.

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
check and the view check were rejected. The README's table gives the main
figures, and the run record "Release 1.0 sign-off from a clean clone" the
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
* The three SPEF files hold the same wiring, because the kit has one set of
  extraction rules.
* No top-level flow has read the views. The view check stands in for it,
  and does not time ``rst_n``, the clock ports, or shift mode from the
  models.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
