Design review
=============

The plan was reviewed against the requirements by reading only, and a second
set of cases came from a later reading of the plan. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named as ``+test=NAME`` of the
top-level testbench (see Pincer-CPR verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` held 16 cycles in mid-traffic with the stream ignored: valid-gated clocks stay off, so the NCO, integrator, fill counts and pointers never see a reset edge
     - serious
     - every clock gate's enable includes its domain's reset
     - ``resets``, ``reset_sweep`` and ``random_start`` runs; four-state simulation of control outputs after reset
   * - R2
     - a 13-cycle gap after block c+17 moves the decision of block c onto block c+17 instead of c+30
     - serious
     - the whole datapath advances only at an accepted block
     - ``gaps`` run (identical outputs with no, single and long gaps)
   * - R3
     - ``FREQ_INIT`` then ``KP`` written on consecutive ``hclk`` cycles: the core loads mixed bits, or the second write is never carried
     - serious
     - shadow copied when a transfer starts, pending flag for writes during a transfer
     - ``config`` run
   * - R4
     - the kit's macro model does not parse and ORs each write into the old word, so the sums drift from the second lap of the ring
     - serious
     - own model with masked overwrite and registered read
     - ``gaps`` and ``workload`` runs wrap every ring at least twice
   * - R5
     - phase parked on the lane P-1 / lane 0 boundary: noise toggles and each toggle counted a slip
     - serious
     - a slip is a wrapped step of at least P/4
     - ``slips`` run
   * - R6
     - released together at minimum length, the core accepts blocks before its configuration arrives, and the first decisions carry windows of no real block
     - serious
     - internal reset until a configuration is captured, fixed delay in accepted blocks, partial windows centered on their block
     - ``resets`` run (first block after the internal reset, 24-cycle bound)
   * - R7
     - a NONSEQ write in the first ``hclk`` cycle after ``hresetn`` rises is dropped with OKAY
     - serious
     - the hclk domain takes ``hresetn`` directly as its synchronous reset
     - ``resets`` run (access in the first cycle after each reset)
   * - R8
     - lanes rotating by ``+p`` steps give a negative slope for a carrier above the NCO, and the loop runs away
     - serious
     - one sign convention: mixer by ``exp(-j phi)``, lane p by ``-p`` steps, derotation by ``-theta``
     - ``pullin_pos`` and ``pullin_neg`` runs with ``FREQ_WORD`` read back
   * - R9
     - lane columns confined to 75 um were 69% full before growth while the east third was nearly empty
     - serious
     - macro rows and lane columns run to the keep-out; east units north of it
     - first placement run record (global route without overflow, tightest spot 76%)
   * - R10
     - 55 mW in 146 x 112 um with sparse M5 straps: some macros' M4 stripes have no strap over them
     - serious
     - M5 straps at 5.4 um or less over the macro rows, M6 to M9 grid
     - sign-off ``grid``, ``macros`` and ``ir``: the first whole run read 9.5% on VDD, and with M5 straps at 1.08 um over each macro joined to M8 the second reads 0.99% (runs ``full1``, ``full2``)
   * - R11
     - the window was stated as n-64 to n+63
     - minor
     - n-63 to n+64
     - model and RTL agree bit for bit in every run
   * - R12
     - synthesis-to-placement growth underestimated
     - minor
     - plan about 45,000 after synthesis; macros may be clocked late
     - cell counts in the run table
   * - R13
     - the die arithmetic did not close
     - minor
     - core sized from the synthesized area; the floorplan check states its utilization
     - floorplan check in CI
   * - R14
     - ``PHASES`` above 16 needs five compare levels in two stages
     - minor
     - a third minimum-tree stage above 16 (latency 35)
     - loop latency check at ``PHASES = 16`` (34 cycles); the model covers the third stage
   * - R15
     - full-scale samples wrap in the mixer
     - minor
     - saturate to 11 bits
     - ``fullscale`` run
   * - R16
     - scan outputs tied low in RTL, driven after stitching
     - minor
     - compare in functional mode with scan ports listed as inserted
     - equivalence of the placed, stitched netlist with the RTL in ``make ci`` (``scan_en`` held at 0, scan outputs removed)
   * - S1
     - a gap right after an accepted block captures the read data of the next slot while the distance stage stays put, so the sums add ``new(b) - old(b+1)``
     - serious
     - memories clocked by the accept-gated clock, so read data holds through a gap
     - ``gaps`` run
   * - S2
     - ``hresetn`` while the core captures the shadow: the shadow changes under the capture and the core runs on a mixture
     - serious
     - shadow excluded from ``hresetn``, loaded only when a transfer starts
     - ``reset_sweep`` run (``hresetn`` swept over a transfer)
   * - S3
     - first decision after reset steps from index 0 to 6: a false slip and a false slope
     - serious
     - the first decision only loads the previous index
     - ``slips`` run (first-decision case)
   * - S4
     - gain write, ``SLIP_CLEAR``, then a ``SLIP_COUNT`` read: the read overtakes the clear and returns the old count
     - serious
     - status reads wait until every earlier transfer is acknowledged
     - ``slips`` run (read after clear)
   * - S5
     - the plan clocks the macros up to 60 ps late to save hold buffers on their inputs, but a late capture clock makes hold on those inputs harder
     - minor
     - each macro gets its own leaf buffer under the register tree, about 40 ps after the latest flip-flop, and its inputs get hold buffers; the specification gives the reason
     - sign-off ``slack`` and ``clocks`` (run ``full2``: hold +8.4 ps at FF, skew 13.8 ps)
   * - S6
     - the plan's reset gains (``Kp`` 1024, ``Ki`` 8) were said to pull in from 2,000 NCO units within a few hundred blocks; the model needs about 15,000
     - minor
     - the specification states the slow pull-in of the reset gains, and the pull-in runs use ``Ki`` 512
     - ``pullin_pos`` and ``pullin_neg`` runs
   * - S7
     - the test-mode bypass mux of the reset synchronizer was mapped with a consensus term, so ``rst_n`` reached the clock gate enables directly in functional mode
     - serious
     - ``test_mode`` holds the synchronized reset inactive through an OR
     - sign-off ``crossings`` (run ``full2``)

Release 1.1
-----------

Release 1.0's closing timing record showed that the plan had clocked the
register files late, which is the first row below. The change that moved
them ahead of their writers and reordered the scan chains was then read by
a reviewer who had no part in it, against the requirements, the
specification's clocking and scan sections and the flow. Rows R17 to R21
come from the plan's own review of the change, and rows T1 to T6 from that
reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - the plan clocked the macros late to save hold buffers, but a later capture edge raises every input's hold need: 1,812 of the ECO layout's 3,664 hold buffers (frozen 1,735 of 2,821) serve register-file inputs
     - serious
     - the macros hang on a branch of their own from the gate's output, ahead of the registers that write them
     - ``make timing-classes``: hold buffers by endpoint class, release 1.0 beside 1.1
   * - R18
     - an offset from the writers' mean arrival leaves the inputs driven from the earliest leaf short, and the late and early derates on the unshared branches cost 10 to 13 ps
     - serious
     - the window is set from each input's own writer with the sign-off's derates and CRPR; the flow reports each macro's least hold slack at FF
     - ``make macro-window`` on both final layouts at SS and FF
   * - R19
     - a window sized with no margin on the frozen kit is eaten by the kit update, since the ECO keeps the tree and can only add hold buffers
     - serious
     - 10 ps of guard band over the repair's 10 ps margin, for macro and scan inputs; the ECO stage reports both classes on the updated kit after its swaps and before each hold repair
     - ECO stage log, then ``make timing-classes`` on the ECO layout
   * - R20
     - an unchanged SLVT count is a larger share once hold buffers are removed
     - minor
     - the target is an SLVT count no higher than release 1.0's, and at most 28% of cells
     - SLVT check on both layouts, count and share in the release figures
   * - R21
     - chains ordered from later to earlier leaves put the scan ports on the tree's extremes, 56 ps of hold apart at SS between two chained slices
     - moderate
     - each chain's first and last flip-flop lie within 3 ps of the mean arrival at FF and nearest its scan port; views and insertion delays are written again
     - view check on both sets, sign-off hold on the scan ports in ``shift``, scan shift simulation
   * - T1
     - the ECO's hold repair also pads endpoints that lie a few ps above its 10 ps margin, so a count at 10 ps predicted no buffer where release 1.0's ECO added 465
     - moderate
     - the guard band is judged by the buffers that the ECO adds by class, not by the count at the margin alone
     - ``make timing-classes`` on the ECO layout
   * - T2
     - the frozen layout's setup at the flow's last report fell from 17.1 to 11.2 ps, short of release 1.0's sign-off figure
     - serious
     - the repairs aim 5 ps past zero in setup
     - sign-off ``slack`` at SS on both layouts
   * - T3
     - the specification promised every scan input a predicted 15 ps, but 308 stayed below it and the settings asked 20 ps
     - moderate
     - the specification states the 20 ps as an aim that about half the inputs cannot reach, and the clock tree stage reports the inputs left under the repair's margin
     - clock tree stage log, scan-only row of ``make timing-classes``
   * - T4
     - the window check judged a margin that excluded each writer's logic and wire against the timer's 50 ps hold, so it failed macros that need no buffer and passed one 2 ps outside the plan's 55 ps
     - moderate
     - the margin is the hold slack less the delay that hold buffers add, judged against 55 ps
     - ``make macro-window`` on both layouts, and on release 1.0's views, which it refuses
   * - T5
     - the specification said the read path pays for an early clock; it is the inputs that pay and the read path that gains
     - minor
     - text corrected, with the read address as the tightest input
     - ``make macro-window`` (input and read setup at SS)
   * - T6
     - the 40 um wire limit of the scan order is a cost, and four steps exceed it (98 um the longest)
     - minor
     - the specification states it as a cost that rises steeply past 40 um
     - floorplan check of the chains; routing DRC in the sign-off

Release 1.2
-----------

The 1.125 GHz speed grade was reviewed twice by reading. Rows R22 to R28
come from the plan's review of the grade, against the requirements, the
plan, the locked limits and the release 1.1 records. Rows G1 to G13 come
from a reading of the specification's speed grade section, the grade's
constraints, design description, sign-off configuration and flow settings
by a reviewer who had no part in them, made before the grade's first
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - the grade's IR drop would break the 1%/1% split with the top level: release 1.1 drops 0.99% on VDD at the south banks, and every current rises about 6% with the clock
     - serious
     - the grade's lock holds 1% per rail; the south banks get denser M5 straps under the abstract's obstruction; supply power and the IR split are among what a top level reloads
     - sign-off ``ir`` on the grade's layout against 1%
   * - R23
     - a patched module would be proven only against its own copy, and nothing would link the copy to the frozen RTL but the vectors
     - serious
     - a patch keeps every output of its module equal to the frozen module's in every cycle, proven by a sequential equivalence run; an undecided proof fails
     - no patch was needed: the grade closed on the frozen RTL, which the sign-off's ``equiv`` check compares with the netlist
   * - R24
     - a period of 0.889 ns signs off 1.12486 GHz, below the rate
     - minor
     - 0.888 ns for the period and the crossing bound, rounded down as the released grade's 0.941 ns
     - the locked limits and the sign-off's ``slack`` and ``sdc`` checks
   * - R25
     - shared constraint files and design description would move release 1.1, or run the workload at the wrong period
     - minor
     - the grade has its own constraint pair (``constraints/fast``) and design description (``design_fast.json``); release 1.1's DEFs are checked byte for byte
     - SHA-256 of both release 1.1 DEFs in the release run; sign-off ``power`` on the grade at 0.888 ns
   * - R26
     - latencies that cross from ``hclk`` change in ``clk`` cycles, so "every latency in cycles stays" is false
     - minor
     - the claim covers latencies inside ``clk``; the specification gives the crossing figures per grade
     - the testbench's ``resets`` and ``reset_sweep`` runs at 0.888 ns in the grade's sign-off
   * - R27
     - the fixed outline leaves about 5% of cell area, and the first gain spends area
     - minor
     - a ceiling of 6,798 um2 of standard cells at the floorplan, checked at the first synthesis
     - ``check_floorplan.py --max-cell-area`` in ``make ci`` and ``make signoff``, with its bad input
   * - R28
     - SLVT cannot reach the banned FAx1 adders, and the paths within 53 ps of failing are many
     - minor
     - release 1.1's ECO layout is timed at 0.888 ns by unit before any flow run
     - ``make grade-study`` (Where the 1.125 GHz grade is short)
   * - G1
     - nothing signs off or checks the grade: ``make signoff`` and CI cover only release 1.1
     - serious
     - ``make signoff`` runs the grade's sign-off and its own scripts; CI builds it through placement with its checks and the early run
     - ``make signoff``, ``make ci`` (``ci-fast``)
   * - G2
     - nothing checks that release 1.1 still rebuilds unchanged, though shared scripts were edited
     - serious
     - every shared script keeps release 1.1's behaviour without the grade's settings; both final DEFs are compared by hash after each change
     - release run record (both DEF hashes)
   * - G3
     - "same RTL" has no rule or proof for an RTL change
     - serious
     - the specification states the rule for a patch and its proof; the NCO accumulator loop may not be split
     - no patch was applied (R23)
   * - G4
     - the IR split differs between the grades
     - minor
     - the specification states that the released grade's limit is 2% and its measured 0.99% keeps within the split
     - sign-off ``ir`` on all three layouts
   * - G5
     - banned cells and macro places are not checked on the grade
     - minor
     - every stage's DEF of the grade is checked for banned cells and macro places
     - ``eco/check_eco.py`` in ``ci-fast`` and ``fast-scripts``, with a planted SLVT full adder as bad input
   * - G6
     - the south-only grid change is not shown to be enough
     - minor
     - the specification gives the measured drop of the grade
     - sign-off ``ir`` on the grade
   * - G7
     - the specification lacks the grade's supply figure, hold-buffer target, window and chain checks, and what a top level reloads
     - minor
     - added to the speed grade section
     - ``make fast-scripts``, ``make timing-classes`` on the grade
   * - G8
     - the status-read wait range, the configuration transfer and the ``hresetn`` minimum are given at 0.941 ns only
     - minor
     - the specification gives them for both grades
     - the ``ahb``, ``config`` and ``slips`` runs at 0.888 ns in the grade's sign-off
   * - G9
     - only the sign-off runs the testbench at 0.888 ns, and the testbench checks the 24-cycle bound, not the derived 19
     - minor
     - the grade's sign-off runs all eleven runs at 0.888 ns; the measured figure is recorded from its ``resets`` run
     - grade sign-off ``bench``
   * - G10
     - area figures conflict: two points are 4.9% (320 um2), not 4% (330 um2); the freeze figure's measure is unnamed
     - minor
     - text corrected
     - the document itself
   * - G11
     - the grade's shift constraints said the core period came from 0.888 ns; it stays 10 ns in shift
     - minor
     - comment corrected
     - the document itself
   * - G12
     - the grade keeps the ECO's 10 ps hold guard band though it has no ECO
     - minor
     - the specification states why the guard band stays
     - ``make fast-scripts`` (register file window on the grade)
   * - G13
     - the review table has no release 1.2 rows
     - minor
     - this part
     - the document itself

Release 1.3
-----------

A derivative in a smaller outline was planned after release 1.2 and
reviewed by reading against the requirements, the plan and the released
records; rows R29 to R31 are its serious findings, and the plan was
withdrawn because no fix keeps both the requirements and the smaller
outline. Rows F1 to F6 come from a reading of release 1.2's records (the
grade's timing study, synthesis trials, grid change, branch balance,
pictures and release run). Release 1.3 changes no layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - a 14,900 um2 outline starts at about 63% of the core less the keep-out, against the 52% that the requirements fix; at 54% this netlist needs about 17,250 um2
     - serious
     - none that keeps the smaller outline: the derivative is withdrawn and every configuration keeps the 52% start
     - the floorplan check (52 +/- 2 points) on every configuration, in ``make ci`` and ``make signoff``
   * - R30
     - eight banks with their pin channels and halos need 83.2 um of width west of the keep-out, which has about 81.8 um
     - serious
     - withdrawn with R29
     - none needed: the released floorplan is unchanged
   * - R31
     - scaling the west edge would move the pins under the abutting channelizer (``clk`` from 54.1 to about 49 um)
     - serious
     - withdrawn with R29; every configuration keeps release 1.0's pins
     - ``make abstract-compare`` and ``make fast-checks`` against release 1.0's abstract on every hand-off set
   * - F1
     - the flow's equivalence run proves the placed netlist, while CI's flow goes on through the clock tree and the scan restitch; in run ``fast1`` the restitch made ``derotate.out_sym_i[7:0]`` read a scan flop, and only the sign-off's equiv and workload runs on the final netlist caught it
     - serious
     - each netlist that the flow writes is proven equal to the one before it (placed, clock tree, routed, ECO), with registers paired by name; CI proves its last netlist, the clock tree netlist
     - ``make equiv-chain`` and ``make fast-equiv`` (in ``make signoff``); ``ci-equiv``; the clock tree step refuses ``fast1``'s fault put back into a copy of the clock tree netlist (``equiv-cts-bad``)
   * - F2
     - the sign-off's RTL check leaves about 1,900 registers' next states (the derotation products) to 20,000 random cycles, and nothing in the flow proved them after placement
     - serious
     - the RTL step (with the synthesis stages as hints) and the netlist steps prove every compare point, the derotation products among them
     - the step counts of run ``rel13`` (run record "Equivalence chain")
   * - F3
     - the README was about 15,000 characters with three release tables
     - minor
     - the README keeps the design, one picture and one table of targets against results for the three layouts; the release tables moved to the release notes
     - the README itself
   * - F4
     - ``area_um2`` in the runs table counted the register files up to release 1.2's 1.0625 GHz rows and not in the grade's rows
     - minor
     - one meaning, the standard-cell area, stated in the runs documentation; rows corrected from the figures on record, five left empty with the old figure in their note
     - ``runs/README.rst`` and the rows' notes
   * - F5
     - the updated kit's settings were written twice (the ECO stage and the grade's settings), and the grade's south-bank grid repeated the macro grid's lines
     - minor
     - ``flow/updated_kit.tcl`` holds them for the ECO, the grade and the views; the macro grid is one procedure called for each grid
     - the three final DEFs unchanged (89ad4bacb052, 18375a2ad8dd, b5d258278c9e) in run ``rel13``
   * - F6
     - the release run of 1.2 took release 1.0's views from an existing worktree
     - minor
     - the release run builds release 1.0's views from 17f5027 within the run
     - run ``rel13``

Release 1.4
-----------

Row K1 comes from holding the kit-update script against the
requirement's ban, rows D9 to D12 from holding the interface page and the
specification against the design's behaviour at its ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - the ban list grouped cells by truth table, so ``BUFx2``, ``CKINVDCx5p33`` and ``ICGx2p67DC`` (SLVT) stayed usable beside a weaker cell of the same function; the ECO layout held 287 ``BUFx2`` and one ``BUFx4f``, the grade 46 and 2
     - serious
     - a cell is its name without the drive, and its smallest drive is banned (106 drives); the ECO and the grade rebuilt on the list
     - ``make eco-check`` refuses the ECO layout with one ``BUFx2`` made SLVT (accepted under the old list); run ``rel14`` (run record "Release 1.4 sign-off")
   * - D9
     - ``out_valid`` can be high in the cycle after a core reset's fall, which the interface page and the specification denied
     - minor
     - both state the bound (low from the third ``clk`` edge after the fall at the latest)
     - the documents themselves; no test holds the bound
   * - D10
     - the latency and flush count on the interface page were those of ``PHASES`` up to 16 only, and the 24-cycle release bound was counted from ``rst_n`` alone
     - minor
     - ``c+33`` and 34 blocks for ``PHASES`` above 16; the bound counts from the later of the two resets
     - the documents themselves
   * - D11
     - outcomes where requests meet around resets were left open (``f_init`` before the first word, ``cfg_busy``, status reads and ``SLIP_CLEAR`` near a reset's edges, writes around the core's release, a word joining old gains with a new ``f_init``)
     - minor
     - each stated in its table row or sentence
     - the documents themselves
   * - D12
     - three sentences added for rows D10 and D11 were false: a block before the loop's first word is mixed with the ``F`` of block ``b+3``'s accept cycle (the ``f_init`` of the cycle before), not the ``f_init`` held at that accept; ``cfg_busy`` can read 0 for one ``hclk`` cycle after ``core_ready`` falls; with ``hresetn`` rising last the transfer waits for the core's release too, not 1 ``hclk`` and 4 ``clk`` cycles
     - minor
     - the specification's Loop filter and Resets and the interface's STATUS row state the behaviour (``cfg_busy`` 1 from 4 ``hclk`` cycles after ``rst_n`` falls)
     - the documents themselves; no test holds these cases
