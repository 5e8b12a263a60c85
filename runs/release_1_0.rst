Release 1.0 sign-off from a clean clone
=======================================

Release 1.0 is commit 17f5027. A fresh clone of it, with an empty build
folder, ran::

    make signoff SIGNOFF_FLAGS=--release

This rebuilt the frozen design from the RTL to GDS, the kit-update ECO and
both hand-off sets, ran both whole sign-offs under the release bars (run
``rel1``), the own scripts on both final layouts, and the hand-off check on
both sets with its bad inputs. Both final DEF files came out byte for byte
as in runs ``full3`` and ``eco2`` (SHA-256 d626c9ce80f4 frozen,
87ee384760d1 ECO), and every main figure equalled theirs, so the record
check passed without a new ``--record``.

The verdicts::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pincer_cpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pincer_cpr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own scripts::

    check_floorplan: pass
    check_slvt: 6118 SLVT of 48751 cells, 12.5% (limit 28.0%)
    check_latency: PHASES 16, word delay 30 blocks, latency 34 cycles (limit 40)
    scan_shift: PASS in 3 s
    xcheck: 195 clk and 72 hclk edges checked, 38 blocks out, 0 errors
    check_eco: 0 banned instances
    check_eco: changed share 20.17%
    eco-check: the ECO layout passed and the frozen layout was rejected
    check_slvt: 4764 SLVT of 51021 cells, 9.3% (limit 28.0%)
    scan_shift: PASS in 5 s
    check_handoff: PASS frozen set
    check_handoff: PASS ECO set
    handoff-check-bad: the check refused both bad sets for the expected reasons

The hand-off check's largest differences between model and flat port
slacks were 11.8 ps in setup at SS (``scan_out``, ECO set) and 8.2 ps in
hold at FF (``hwdata``, ECO set), against tolerances of 16 and 11 ps. The
models' clock insertion delays (``clk`` 183, 136 and 110 ps at SS, TT and FF
in the frozen set, 187, 139 and 112 ps in the ECO set) equal the
integration notes' table.

The lock check was not applicable in the clone, because the clone stood
outside the folder that holds the specification's locked files. Run in the
project's own checkout at the same commit, it passed for both
configurations (``signoff run ... --only lock``: 2 of 2 and 1 of 1 items).
The kit has no antenna rules, the frozen configuration freezes nothing,
and neither configuration lists a rebuilt view, a hardened sub-block or a
fault, so those checks had nothing to judge. The whole target took 52
minutes on 8 cores.

What was not run: DRC on the windows that the sign-off did not sample (see
the record "DRC on further window draws"), and the timing record by path
class, which ``make timing-classes`` repeats on demand.
