Pincer-CPR integration notes
============================

Pincer-CPR is delivered as a hard block, ``pincer_cpr``, of 151.85 x 117.99
um in ASAP7. The chip holds sixteen copies, one per subcarrier and
polarization. This page tells you what the block needs from the top level
and what its views contain, as of release 1.4 (commit 97dbf52) for both
grades.
Ports and registers are described in the Pincer-CPR interface page, and the
release notes say what changed in each release and what a top level must
reload.

Views
-----

Hand off the views of the ECO database, which is the frozen design taken to
the updated kit (see Kit update ECO). ``make`` writes them into
``build/handoff_eco``, and the frozen design's views into
``build/handoff``. Both sets hold the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pincer_cpr.gds``
     - layout, with the register-file macros as empty black boxes
   * - ``pincer_cpr.lef``
     - abstract: outline, pins, obstructions on M1 to M7, supply pins on M9
   * - ``pincer_cpr_SS.lib``, ``pincer_cpr_TT.lib``, ``pincer_cpr_FF.lib``
     - timing models at SS (setup), TT and FF (hold), each written in a
       session with only its own corner's libraries loaded, from the
       functional constraints without driving cells
   * - ``pincer_cpr.v``
     - final netlist, scan chains stitched
   * - ``pincer_cpr_SS.spef``, ``pincer_cpr_TT.spef``, ``pincer_cpr_FF.spef``
     - parasitics extracted from the final layout, one file per corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode, as the block was signed off
   * - ``MANIFEST``
     - every file above with its size and SHA-256, the commit that built
       it, and the kit (installed, or updated by ``eco/kit_update.py``)
       with the sums of its technology LEF, RC settings, extraction rules
       and banned-cell list. The updated kit bans 106 drives (every SLVT
       flip-flop and the smallest drive of each SLVT cell); the ECO set
       and the 1.125 GHz set hold none of them, the frozen set, on the
       installed kit, 3,229 instances

The kit has one set of extraction rules, so the three SPEF files hold the
same wiring and differ only in their headers.

Note the following when you time the block from its models:

* The models' input setup and hold arcs already carry the block's own 5%
  derates, but their clock-to-output arcs carry none. Apply the top
  level's cell-delay derate (5% early and late, as in the block's own
  constraints) to the block's cell like any other cell, or setup at the
  outputs reads about 15 ps optimistic at SS. Do not add a derate on
  timing checks, which would count the block's twice.
* Propagate the top level's clocks into the model's clock pins. The models
  carry the block's clock tree as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, and with ideal clocks the budgets would
  count from the earliest or latest register instead of the mean.
* The register files have only a typical timing view, so every path
  through them carries the sign-off's 10% derate and is an estimate.

The 1.125 GHz grade
~~~~~~~~~~~~~~~~~~~

For subcarriers at 4.5 GBd, hand off the 1.125 GHz grade's views, which
``make fast`` writes into ``build/handoff_fast``. The set holds the same
files, built on the updated kit from synthesis on, and its manifest names
that kit. Its abstract equals release 1.0's (outline, pins with their
shapes, obstructions and supply pins), so the grade goes into the same slot
as the 1.0625 GHz grade. Its ``func.sdc`` gives ``clk`` at 888 ps and the
crossing and ``rst_n`` bounds at 888 ps, and every other budget as the
1.0625 GHz grade. The IF sample and symbol port budgets stay 376 ps and
424 ps, so the block's own share of those paths falls to 512 ps and
464 ps. The view check reads this set back against the grade's own
sign-off run (``fast14``) with the same tolerances, which rest on the same
sources: its largest differences were 10.0 ps in setup at SS and 4.8 ps
in hold at FF (both at ``scan_out[0]``, run ``rel14``).

View check
----------

``make handoff-check`` reads each set back in fresh sessions, as a top
level would, and fails on any of the following:

* a pin that the abstract, the netlist and the three models do not all
  give with the same name, direction and width, an abstract whose size is
  not the die, or a signal pin off the edge that the floorplan gives it;
* a port whose slack from the SS model (setup) or the FF model (hold),
  with the port budgets of ``func.sdc`` at the boundary, lies more than
  25 ps (setup) or 16 ps (hold) from the flat timing of the final netlist
  with the sign-off's own parasitics at that corner;
* a clock insertion delay in a model more than 1 ps from the table under
  Clocks and resets;
* a GDS whose top cell or bounding box differs from the abstract's, or a
  SPEF that misses a wired net of the netlist.

The flat side is timed in the sign-off's own timer, and its worst output
slacks equal the sign-off's (227.6 ps in setup at SS and 37.5 ps in hold at
FF on release 1.0's frozen layout). The check is seen to fail on an abstract with
``hsel`` removed and on a model written with ideal clocks (``make
handoff-check-bad``). It runs in ``make signoff`` on both sets. It prints
the largest difference at each corner, and with ``--differences FILE`` it
writes the flat and model slack of every compared port.

Slack tolerances
~~~~~~~~~~~~~~~~

Each tolerance is the sum of the bounds of the sources below. The bounds
add, rather than combine as a root sum of squares, because every source is
a fixed offset of one layout and not a random error, and on one port
several of them can make the model pessimistic together. The figures come
from timing release 1.0's two sets (sign-off run ``rel1``) at SS and FF,
flat and from their models.

*On-chip variation.* The model writer folds the block's own derates into
the setup and hold arcs of the inputs, and the top level's 5% cell derate
leaves check arcs alone, so these are derated once. The clock-to-output
arcs carry no derate. The check derates each of them by 5% as one cell,
which is what the flat timing does to the cells and wires of the launch
clock and the data path. Both sides take the capture edge of a budget from
the reference register's derated arrival in the flat timing. What is left
is 5% of the model's own error on an arc, under 0.5 ps. No port path starts
or ends at a register file, so their 10% derate does not enter.

*Clock reconvergence pessimism.* The flat timing credits none at the
ports, because a budget's clock edge arrives as the reference register's
arrival and not as a clock path that shares pins with the port register's.
On an input, the shared part of the ``clk`` tree (the clock port, the
block's clock gate and up to two buffer levels, at most 128 ps late at SS)
therefore stays derated both ways, which costs up to 12 ps at SS. The
models' clock tree arcs hold only the earliest and latest register and
cannot carry a credit either. Both sides keep the same pessimism, so the
bound is 0. The check prints the flat slack with and without the credit,
and the two columns are equal on every port of both sets.

*Table interpolation.* The check drives every input with a BUFx4 cell,
which gives about 50 ps of transition at the clock ports and 15 ps at the
data inputs at SS, and it loads the outputs with 4 or 10 fF. These fall
between the points of the models' tables (40 and 80 ps of clock
transition, 10 and 20 ps of data transition, 2.88 and 11.52 fF of load).
Timing the model and the flat netlist at table points and halfway between
them moved the difference by at most 1.3 ps at SS and 0.4 ps at FF.

*Extraction of long port wires.* The models are written from the layout
tool's own extraction, which uses the sign-off's extraction rules in
another engine and puts every capacitance to ground. The flat timing reads
the sign-off's extraction. The long wires of the port paths come out
heavier in the models. The path to ``scan_out[6]`` runs 106 um through two
INVx1 inverters from the derotator to the south edge, and its two longest
wires are extracted 9% heavier for the models (7.16 against 6.58 fF and
4.41 against 4.03 fF in the ECO set). Flat timing with the hand-off
parasitics instead of the sign-off's moves the port slacks by up to
10.2 ps at SS (``scan_out[6]``, ECO set) and 3.2 ps at FF.

*Register pairing in the check arcs.* A model holds one setup and one hold
arc per input and data edge, even where the input reaches registers on
several leaves of the tree. The writer can then pair the latest data
arrival with the earliest capture clock among those registers, and in hold
the earliest data with the latest clock. The flat timing bounds this per
input, as the gap between its worst slack and the slack of that pairing.
The gap reaches 14.6 ps at SS (``haddr``, ECO set) and 9.8 ps at FF
(``hsize``). Only the AHB-Lite inputs have it. Each of them reaches 2 to
103 registers on ``hclk`` leaves, while ``in_sample``, ``in_valid`` and
``scan_in`` reach one register each.

*Delay calculation.* With extraction and pairing taken off, the model and
the flat timing still differ by up to 3.1 ps at SS and 4.6 ps at FF
(``hwdata[12]``, ECO set). This residue includes the interpolation above
and comes from the model writer's own delay calculation. It is measured on
release 1.0's sets, not derived.

The largest extraction difference falls on the outputs and the largest
pairing gap on the inputs, so the two are added port by port, and the
largest sum (``haddr[1]`` at SS and ``hsize[0]`` at FF, both in the ECO
set) enters the tolerance. The tolerance is that sum plus the on-chip
variation and the delay calculation, rounded up to a whole ps. Without the
pairing and the delay calculation the bounds would add up to 12 ps in setup
and 4 ps in hold, below the 8.2 ps that ``hwdata[12]`` of the ECO set shows
in hold.

.. list-table:: Bounds of the slack difference between model and flat timing
   :header-rows: 1

   * - Source
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - on-chip variation
     - 0.5
     - 0.5
   * - clock reconvergence pessimism
     - 0
     - 0
   * - delay calculation, with table interpolation
     - 3.1
     - 4.6
   * - extraction, largest on one port
     - 10.2
     - 3.2
   * - register pairing, largest on one port
     - 14.6
     - 9.8
   * - extraction and register pairing, largest sum on one port
     - 21.1
     - 10.4
   * - tolerance
     - 25
     - 16
   * - largest difference, release 1.0 frozen set
     - 10.7 (``scan_out[6]``)
     - 5.6 (``hresetn``)
   * - largest difference, release 1.0 ECO set
     - 11.8 (``scan_out[6]``)
     - 8.2 (``hwdata[12]``)

Release 1.4's sets differ by at most 14.4 ps in setup and 6.5 ps in hold
(both at ``out_valid``, ECO set; the frozen set 13.0 and 6.0 ps), against
the sign-off runs ``full11`` and ``eco14`` (run ``rel14``).
The bounds of extraction, pairing and delay calculation were measured on
release 1.0's layouts, and new wires or a new clock tree can move them.

The check does not time ``rst_n`` (bounded only by its maximum delay), the
clock ports, or ``scan_en`` and ``test_mode`` (held by case analysis). It
compares setup at SS and hold at FF only, and reads the TT models for pins
and insertion delay alone. Shift mode is not timed from the models. The
register files have no layout in the GDS, and the check cannot tell whether
their typical view holds at SS and FF.

Placement and pins
------------------

The block is placed in its R0 orientation so that its pins face their
neighbours. ``in_sample``, ``in_valid``, ``clk`` and ``rst_n`` are on the
west edge, next to the channelizer, which must abut. ``out_sym_i``,
``out_sym_q`` and ``out_valid`` are on the east edge, towards the demapper
one block away. The AHB-Lite ports, ``hclk`` and ``hresetn`` are on the
north edge, and the scan and test ports on the south edge.

The southeast corner holds a 30 x 30 um keep-out for the chip's process and
thermal monitor. The block places no cell and routes no wire there, on any
layer. Signals use M1 to M7 inside the block. Over the block you can route
on M8 and M9 only where they do not meet the block's supply straps.

Supply
------

VDD and VSS are on M9 straps 1.6 um wide at a 10.8 um pitch, running north
to south over the whole block (they stop short of the keep-out). Connect
the chip grid to every strap.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - Frozen (``full3``)
     - ECO (``eco2``)
   * - clock tree
     - 3.9 mW
     - 4.0 mW
   * - registers
     - 13.5 mW
     - 13.5 mW
   * - logic
     - 14.2 mW
     - 15.0 mW
   * - standard cells in all
     - 31.6 mW
     - 32.5 mW
   * - 18 register files, as the sign-off loads them
     - 127.9 mW
     - 127.9 mW
   * - total, the sign-off's figure
     - 159.5 mW
     - 160.3 mW

The sign-off loads each register file with its typical Liberty view's
5.6 mW plus the specification's 1.5 mW, about 7.1 mW. The specification
gives 1.5 mW per register file at full rate, so plan the chip's supply on
about 31.6 + 27 = 59 mW per block, and use the sign-off's 160 mW only as an
upper bound.

At 1.125 GHz every current rises with the clock. The grade's standard cells
draw 34.0 mW at TT on the workload (sign-off run ``fast14``: clock tree
4.3 mW, registers 14.3 mW, logic 15.4 mW), so plan about 34.0 + 18 x 1.6
= 63 mW per block for the grade. Its sign-off loads each register file with
its typical view's power scaled to the clock plus the specification's
1.6 mW and gives 169.7 mW, again an upper bound. With that load the grade
drops 0.75% on VDD (at lane[9]'s bank) and 0.83% on VSS (at symbol delay
memory 0) within the block, under its 1% share, so the top level keeps
1% for its own grid in both grades. The grade's grid differs from the
1.0625 GHz grade's only under the abstract's obstruction (specification,
Speed grades).

With that conservative load and ideal supplies at the M9 pins, the static
drop in the ECO database is 0.99% on VDD and 0.89% on VSS, at the pins of
the south row of window banks. The standard cells see at most 0.67%. The
specification allows 2% per rail for the whole path from the bumps, and
the drop in the block and in the top level add, so the top level has at
least 1% left for its own grid. The run record "Power and IR drop as
signed off" gives the worst points of each rail.

Clocks and resets
-----------------

``clk`` (941 ps, 888 ps in the 1.125 GHz grade) and ``hclk`` (2.5 ns) are
asynchronous, and the block contains every crossing between them. The
timing models carry the block's clock tree as the following insertion
delays, the midpoint of the earliest and latest register for a rising edge
with a sharp input transition at the clock port. The view check compares
every model with this table.

.. list-table:: Clock insertion delay
   :header-rows: 1

   * - Set
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - frozen
     - ``clk``
     - 156
     - 118
     - 98
   * - frozen
     - ``hclk``
     - 68
     - 51
     - 41
   * - ECO
     - ``clk``
     - 158
     - 120
     - 99
   * - ECO
     - ``hclk``
     - 69
     - 51
     - 41
   * - 1.125 GHz
     - ``clk``
     - 156
     - 118
     - 98
   * - 1.125 GHz
     - ``hclk``
     - 86
     - 64
     - 51

The earliest ``clk`` pin in the models is a register file's clock pin
(111 ps at SS in the frozen set), because the register files are clocked
ahead of the registers (specification, Register file clocks), so the
midpoint lies below the registers' own mean. The port budgets count from
the mean clock arrival at the registers that meet the ports, with the
port's own driving cell. The view check's flat sessions measured that mean
at 221 ps (SS) and 128 ps (FF) on ``clk``, and 103 and 56 ps on ``hclk``,
in the frozen set, and at 226, 131, 105 and 57 ps in the ECO set (sign-off
runs ``full11`` and ``eco14``, where the sign-off's port register check
gives the same means). In the 1.125 GHz set that check gives 219, 128, 120
and 66 ps (run ``fast14``). TT was not measured. The mean on ``clk``
lies 23 ps later at SS than in release 1.0 (198 ps), since the sized clock
gate loads the clock port and the registers behind it moved about 9 ps at
FF. A top level that balances its own tree to the block must add these
latencies.

``rst_n`` is asynchronous and must stay low for at least 16 ``clk`` and 4
``hclk`` cycles. ``hresetn`` must be deasserted in step with ``hclk`` and
stay low for at least 4 ``hclk`` cycles. The block accepts samples again
at most 24 ``clk`` cycles after the later of ``rst_n`` and ``hresetn``
rising, at most 18 cycles by the
specification's count in the 1.0625 GHz grade and 19 in the 1.125 GHz
grade.

Scan
----

Hold ``scan_en`` and ``test_mode`` low in functional mode. In shift mode
both clock ports carry the 10 ns scan clock. Chains 0 to 6 are on ``clk``
(950 or 951 flip-flops each) and chain 7 on ``hclk`` (173). Every stage
inverts, because the PDK's scan flip-flop has only an inverting output, so
chain 6, with an even count, does not invert and the others do.
