Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit baea73e, with an empty
build folder. It rebuilt the design from the RTL to GDS and the hand-off
views, ran the whole sign-off in both modes at SS, TT and FF, and then the
own scripts on the final layout. It took 23 minutes on 8 cores, and the
final DEF was byte for byte the one that run ``full2`` had signed off (SHA-256 d626c9ce80f4), so the record
check compared every main figure with ``runs/signoff.csv``.

The sign-off's closing lines::

    PASS  slack        42 of 42 items passed, 244 s
    PASS  crossings    8 of 8 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  rtl          7 of 7 items passed, 1216 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pincer_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts on the same layout::

    check_floorplan: pass
    check_slvt: 6118 SLVT of 48751 cells, 12.5% (limit 28.0%)
    check_latency: PHASES 16, word delay 30 blocks, latency 34 cycles (limit 40)
    scan_shift: PASS in 4 s
    xcheck: 195 clk and 72 hclk edges checked, 38 blocks out, 0 errors

The DRC deck ran on 39 of the die's 192 windows of 10 um, as the sign-off
samples them on a die of this size; the other windows were not checked.
Timing and power through the register files rest on their typical-only
view and are estimates.

Both levels
-----------

Once the ECO joined ``make signoff``, a second fresh clone, of commit 5f394e8,
ran the whole target in 41 minutes: the frozen
design, its sign-off and own scripts, then the ECO on the updated kit, its
own sign-off and own scripts::

    SIGNOFF PASS pincer_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-scripts: every own script passed
    SIGNOFF PASS pincer_cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_eco: 0 banned instances
    check_eco: changed share 20.17%
    eco-check: the ECO layout passed and the frozen layout was rejected
    signoff-eco-scripts: every own script passed on the ECO layout
