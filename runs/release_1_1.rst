Release 1.1 sign-off
====================

Release 1.1 is commit eabbe37. Its layouts come from the flow of run
``flow11c`` (see the run record "Register file branch and scan order").
Both were first signed off in the project's checkout with ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv`` because the
figures moved (runs ``full11`` and ``eco11``). ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of eabbe37 (run ``rel11``, 66
minutes) then rebuilt everything from the RTL and gave both verdicts again
under the release bars.

First attempt
-------------

The first whole run (``full11a``) stopped in the sign-off's gate-level
simulation of the frozen layout::

    ERROR: Cannot add cell `\macro_clock_trunk_0' because a signal with the
    same name was already created

The clock tree stage had given each trunk buffer and its output net the
same name, which Verilog cannot hold. The nets are now named
``macro_trunk_clock_N``, and the layouts are otherwise unchanged.

In the second run the hand-off check then failed on both sets, and only on
the clock insertion delays, because the integration notes still gave
release 1.0's::

    FAIL insertion: clk at SS is 155.7 ps in the model and 183 ps on the page

The register files are now the earliest ``clk`` pins in the models, which
pulls the midpoint down. The table now holds the new figures, and the check
was run again and passed.

Verdicts
--------

Runs ``full11`` and ``eco11``, in the project's checkout::

    SIGNOFF PASS pincer_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pincer_cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to compare because ``--record`` renews it.

Run ``rel11``, clean clone of eabbe37, ``--release``::

    SIGNOFF PASS pincer_cpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood outside the folder of the specification's locked files, so
the lock check had nothing to compare there. In the project's checkout at
the same commit ``--only lock`` passes for both configurations. Both final
DEF files equal those of ``full11`` and ``eco11`` (SHA-256 89ad4bacb052 and
18375a2ad8dd), and the record check passed on both. In the clone,
``release-1-0-views`` built release 1.0's views from 17f5027 in a worktree,
and the window check and the abstract comparison read those.
The own scripts all passed on both layouts: floorplan with the chain check,
SLVT share, loop latency, scan shift simulation through all eight reordered
chains (951 x 6, 950 and 173 flip-flops), the four-state control check, the
ECO check, the hand-off view check, the register file clock window and the
abstract comparison. Each bad input was rejected::

    check_handoff: PASS frozen set    (largest differences -13.0 ps SS, +6.0 ps FF)
    check_handoff: PASS ECO set       (largest differences -14.4 ps SS, -8.5 ps FF)
    check_macro_window: PASS, all 18 register files inside their windows at SS and FF
    compare_abstract: PASS, build/handoff_eco/pincer_cpr.lef has the outline, pins and obstructions of
      .../build/handoff_eco/pincer_cpr.lef   (release 1.0, commit 17f5027)
    macro-window: release 1.0's layout and the cut rows were both rejected
    abstract-compare-bad: the comparison refused all three abstracts for the expected reasons

Figures
-------

From ``make timing-classes`` on the two runs' own parasitics, with release
1.0's runs ``full3`` and ``eco2`` beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 1.0
     - Frozen, 1.1
     - ECO, 1.0
     - ECO, 1.1
   * - hold buffers, register file inputs
     - 1,735
     - 23
     - 1,812
     - 26
   * - hold buffers, scan inputs only
     - 677
     - 85
     - 1,280
     - 210
   * - hold buffers, port registers and ports
     - 314
     - 255
     - 373
     - 375
   * - hold buffers, other registers
     - 95
     - 286
     - 199
     - 309
   * - hold buffers, all
     - 2,821
     - 649
     - 3,664
     - 920
   * - setup WNS at SS (ps)
     - 21.8
     - 22.9
     - 11.1
     - 12.5
   * - setup at SS, register file read (ps)
     - 89.3
     - 157.0
     - 68.0
     - 147.8
   * - setup at SS, register file inputs (ps)
     - 205.8
     - 232.1
     - 176.8
     - 207.8
   * - hold at FF (ps)
     - 8.4
     - 9.8
     - 12.2
     - 14.0
   * - SLVT instances
     - 6,118
     - 5,856
     - 4,764
     - 6,091
   * - SLVT share (%)
     - 12.5
     - 12.5
     - 9.3
     - 12.5
   * - cells
     - 48,751
     - 46,772
     - 51,021
     - 48,905
   * - standard-cell power at TT, workload (mW)
     - 31.6
     - 31.4
     - 32.5
     - 32.6
   * - ECO changed share (%), banned instances after
     - --
     - --
     - 20.17, 0
     - 19.92, 0

The scan-only row counts a buffer that serves only a port register's scan
input as scan-only. Release 1.0's closing record counted those under port
registers (531 and 1,094 then). Against either baseline both layouts meet
the quarter.

Hold buffers on other registers rose from 95 to 286 (frozen). The registers
behind ``block_gate`` now come about 5 ps after the other branches of
``clk`` at FF, so paths from the ungated registers and the other clock
gates into the datapath need more hold. Release 1.1 does not address the
port registers' buffers, as planned.

Targets
-------

Every target of the release is met in both layouts except the SLVT
instance count of the ECO layout, 6,091 against release 1.0's 4,764. The
ECO recipe is unchanged, and its setup repair made 4,125 threshold-voltage
swaps against release 1.0's 3,635, after rebuilding the carries beside 90
full adders against 16. A flow without the 5 ps setup margin (run
``flow11b``) gave 5,892, still over, and left about 424 scan-only hold
buffers in its ECO layout by the flow's count. The miss is listed in
``signoff/pending`` as ``slvt_count_eco``. The share, 12.5%, is far under
the 28% limit.

Not covered
-----------

The pictures in ``runs/img`` are of the frozen
layout. The ECO's guard band was judged from the buffers it added, not from
a separate timing of the frozen layout with the margins as the ECO's
repair counts them.
