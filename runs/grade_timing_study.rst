Where the 1.125 GHz grade is short
==================================

Before any flow run of the 1.125 GHz grade, release 1.1's ECO layout
(final DEF 18375a2ad8dd, the layout that its sign-off run judged) was timed
at 0.888 ns on its own parasitics: ``make grade-study`` reads the netlist,
the SS parasitics and the prepared Liberty of that sign-off run through the
same session as the timing-class and clock-window scripts, applies the
grade's constraints (``constraints/fast/func.sdc``), and lists every
failing setup endpoint at SS in ``func`` with its worst path
(``scripts/grade_study.tcl``). ``scripts/grade_study.py`` counts them by
unit from the endpoint's hierarchy. Nothing in the layout was changed: this
is timing only, run ``study11``.

Result
------

Worst slack -40.5 ps, total -5,101.5 ps (the timer's own figures).

========================== ========= ========= ===========
Unit                         Failing    WNS ps      TNS ps
========================== ========= ========= ===========
register-file write                0         -         0.0
NCO and mixer                     65     -40.5      -864.3
window sums                       10     -19.2       -90.6
lanes                            184     -37.7     -2706.4
minimum trees                     47     -21.3      -352.8
unwrap and loop filter             9     -26.1      -121.5
derotation                        49     -29.1      -623.5
input and Hilbert filter          23     -36.3      -341.3
registers and crossing             0         -         0.0
output ports                       0         -         0.0
register-file read                 0         -         0.0
all endpoints                    387     -40.5     -5100.4
========================== ========= ========= ===========

The register-file read row counts paths that start at a read clock; none
fails, since the register-file branch of release 1.1 clocks the macros
ahead of the registers that read them. Of the 387 failing endpoints, 160
miss by less than 10 ps and 12 by 30 ps or more.

By startpoint, 184 of the failing paths start at ``mixer.baseband`` (the
mixer's output register into the lanes' rotations), 50 at the window sums,
20 and 18 at the derotation's cosine and sine, 18 at ``nco.table_values``,
13 at ``nco.frequency`` and 13 at the input stage's sample history.

What limits the paths
---------------------

- The worst path (-40.5 ps) runs from ``nco.frequency[0]`` into
  ``nco.accumulator[23]`` through 17 full adders and majority cells in a
  row: eleven ``FAx1`` carry stages of about 36 to 46 ps each. All of them
  are LVT, since the updated kit bans the only SLVT full adder, so a
  threshold-voltage swap cannot shorten them; a faster carry structure
  can.
- The lanes' worst path (-37.7 ps) runs from ``mixer.baseband[36]`` to
  ``lane[8].phase_lane.symbol[1].rotated_q[7]``: the rotation's products
  and sum, again a chain of ten ``FAx1`` cells with carries rebuilt by the
  ECO beside them.
- On both worst paths the launching register's clock arrives later than
  the capturing one's (233 against 204 ps and 250 against 204 ps with the
  derates, of which the reconvergence credit gives back up to 24 ps), so
  the clock tree costs time on these paths; skew that favours the NCO and
  mixer boundary is one of the gains the plan lists.

So the shortfall is spread across units (every path within 53 ps of
failing at 0.941 ns fails), it sits in chains of full adders that SLVT
cannot reach, and no single path fix closes it. The gains are chosen from
this: synthesis aimed at 0.888 ns on the updated kit, so that the adder
structure is built for the period with the kit's allowed cells, first; then
placement and clock skew where the worst paths after placement call for
them; a change of RTL only with a timing report that needs it.
