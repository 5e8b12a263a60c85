Release 1.4 sign-off
====================

Release 1.4 is commit 97dbf52. It corrects the updated kit's list of
banned cells, which the requirement sets as every SLVT flip-flop and the
smallest drive of every SLVT cell, and takes the two layouts on the
updated kit to the corrected list. The commits after 97dbf52 change
documents only.

The list
--------

The kit-update script grouped cells by the truth table of their outputs
and banned the smallest drive of each group. Where two cells compute one
function, only the weaker cell's smallest drive was banned:

.. list-table::
   :header-rows: 1

   * - Group by truth table
     - Banned
     - Smallest drive left usable
   * - ``BUFx2`` to ``BUFx24``, ``BUFx4f`` to ``BUFx16f``, ``HB1xp67`` to
       ``HB4xp67``
     - ``HB1xp67`` to ``HB4xp67``
     - ``BUFx2``, ``BUFx4f``
   * - ``INVxp33`` to ``INVx13``, ``CKINVDCx5p33`` to ``CKINVDCx20``
     - ``INVxp33``
     - ``CKINVDCx5p33``
   * - ``ICGx1`` to ``ICGx5``, ``ICGx2p67DC`` to ``ICGx8DC``
     - ``ICGx1``
     - ``ICGx2p67DC``

A cell is now its name without the drive, the letters after the drive
kept (``BUFx*``, ``BUFx*f``, ``CKINVDCx*``, ``ICGx*DC``), and the script
stops if the drives of one cell compute different functions. The list
grows from 102 to 106 drives (all SLVT): ``BUFx2``, ``BUFx4f``,
``CKINVDCx5p33`` and ``ICGx2p67DC``; none drops out. ``BUFx4f`` is the
smallest of the ``f`` buffers, which the name rule makes a cell of its
own.

Counts before and after
-----------------------

Instances of the four added drives in each final DEF (``grep`` of the
master names), before the change (release 1.3, DEFs 89ad4bacb052,
18375a2ad8dd, b5d258278c9e) and after (run ``rel14``):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``BUFx2``
     - ``BUFx4f``
     - ``CKINVDCx5p33``
     - ``ICGx2p67DC``
     - All 106 drives
   * - frozen (installed kit, not judged), 1.3 and 1.4
     - 57
     - 3
     - 0
     - 0
     - 3,229 (3,169 by the old list)
   * - ECO, release 1.3
     - 287
     - 1
     - 0
     - 0
     - 288
   * - ECO, release 1.4
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1.125 GHz grade, release 1.3
     - 46
     - 2
     - 0
     - 0
     - 48
   * - 1.125 GHz grade, release 1.4
     - 0
     - 0
     - 0
     - 0
     - 0 in each of its seven stage DEFs

The ECO's 287 ``BUFx2`` were 283 ``rebuffer``, 3 ``hold`` and one
``input`` buffer of its own repair (one ``BUFx4f`` more); the grade's were
46 ``rebuffer`` and 2 ``load_slew``. None was on a clock tree. The ECO
stage ran again on the unchanged frozen database: it swapped 3,229 banned
instances to LVT (3,169 before), rebuilt the carry beside 98 and then 5
full adders, and repaired with all 106 drives as ``dont_use``. The grade
was rebuilt from synthesis with them barred.

The ECO check's bad input
-------------------------

``make eco-check`` now also makes a copy of the ECO DEF with one ``BUFx2``
made SLVT (``tests/cases/eco_bad/swap_master.py``, instance ``hold4011``)
and must see the check refuse it. Before the mend, the same copy against
the old list of 102 (written by the script of commit 9c04b1e, equal to the
list that the release 1.3 layouts were built with)::

    check_eco: 102 banned cells, checking bufx2_slvt.def
    check_eco: 0 banned instances
    check_eco: 18 of 18 macros where the frozen layout has them
    check_eco: changed share 19.44%
    check_eco: PASS

After the mend, in run ``rel14``::

    check_eco: 1 banned instances
    check_eco:   hold4011 BUFx2_ASAP7_75t_SL
    eco-check: the ECO layout passed, and the frozen layout and the ECO layout with a BUFx2 made SLVT were rejected

The release 1.3 ECO layout itself, with its 288 instances, passed the old
check (``check_eco: 102 banned cells ... 0 banned instances ... PASS``).

Runs
----

``eco14`` and ``fast14`` are ``signoff run --record`` of the two changed
layouts in the project's checkout, on the layouts that commit 1f885d1
builds (``SIGNOFF PASS`` each), after a first run of the ECO layout
without ``--record`` (``eco14a``, also ``SIGNOFF PASS``). They renewed ``runs/signoff.csv``, since
the grade's wire length had moved 4%: a first run of the grade without
``--record`` (``fast14a``) passed every check but the record
(``fail wire_length_um: 2.2974e+05, recorded as 2.392e+05``). A release
run on 1f885d1 without ``--record`` was stopped by hand within a minute,
and one started with ``--release --record`` did not count: the
sign-off refuses to record in a release run ("CI and releases compare
figures with the record; write it in a run of your own"), and its view
check of the grade failed on the integration notes' old clock insertion
delays (169 against 155.5 ps at SS for ``clk``), which commit a009fd5
renewed.

Run ``rel14`` is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of 97dbf52 standing beside the specification's locked files, so that
``signoff lock`` judged them, 56 minutes in all::

    SIGNOFF PASS pincer_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in all three ("0 of 36 locked files are missing or
changed", "0 pending rows are not on the locked list"), and the record
check passed in all three (17 of 17). Every figure of ``rel14``'s ECO and
grade reports equals that of ``eco14`` and ``fast14``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF (SHA-256)
     - Equal to
   * - ``pincer_cpr``
     - 89ad4bacb052
     - releases 1.1 to 1.3
   * - ``pincer_cpr_eco``
     - af8c199fccac
     - run ``eco14``
   * - ``pincer_cpr_fast``
     - 27fe78879600
     - run ``fast14``

Report lines
~~~~~~~~~~~~

From ``report.json`` of ``rel14``::

    eco  setup/func/SS   0.014228 ns (at least 0), loop_filter.integrator[2]$_DFF_P_/QN to loop_filter.word[21]$_DFF_P_/D
    eco  hold/func/SS    0.038207 ns (at least 0), derotate.symbol[3].product_qc[6]$_DFF_P_/QN to derotate.symbol[1].product_is[14]$_DFF_P_/SI
    eco  hold/func/FF    0.013654 ns (at least 0), hwdata[8] to registers.cfg_f_init[8]$_SDFF_PP0_/D
    eco  setup/shift/SS  0.58708 ns (at least 0), crossing.shadow_clear$_DFF_P_/QN to unwrap.slip_count[3]$_DFF_P_/D
    eco  output_setup/func/SS  0.22854 ns (at least 0), input_stage.out_valid$_DFF_P_/QN to out_valid
    eco  output_hold/func/FF   0.037118 ns (at least 0), registers.hrdata[25]$_DFF_P_/QN to hrdata[25]
    eco  port_skew/func/SS/clk 0.011189 ns (at most 0.04705), derotate.out_sym_i[9]$_DFF_P_/CLK at 0.2147, mean 0.2259
    eco  slew/func/TT    32.987 ps (at most 60), mixer.baseband[51]$_DFF_P_/CLK
    eco  drop/VDD 0.99186 % (at most 2), drop/VSS 0.89271 % (at most 2)
    fast setup/func/SS   0.028342 ns (at least 0), mixer.baseband[36]$_DFF_P_/QN to lane[8].phase_lane.symbol[1].rotated_q[7]$_DFF_P_/D
    fast hold/func/SS    0.031108 ns (at least 0), mixer.symbol[0].quadrature_sine[1]$_DFF_P_/QN to mixer.symbol[0].in_phase[0]$_DFF_P_/SI
    fast hold/func/FF    0.010309 ns (at least 0), same path
    fast setup/shift/SS  0.58915 ns (at least 0), crossing.shadow_clear$_DFF_P_/QN to slip_gate.gate/ENA
    fast output_setup/func/SS  0.21426 ns (at least 0), input_stage.out_valid$_DFF_P_/QN to out_valid
    fast output_hold/func/FF   0.043952 ns (at least 0), registers.hreadyout_reg$_SDFF_PP1_/QN to hreadyout
    fast port_skew/func/SS/clk 0.0068981 ns (at most 0.0444), input_stage.sample[4].middle_used.current_sample[0]$_DFF_P_/CLK at 0.2258, mean 0.2189
    fast slew/func/TT    34.419 ps (at most 60), hilbert.symbol[0].term_2[11]$_DFF_P_/CLK
    fast drop/VDD 0.747 % (at most 1), drop/VSS 0.82743 % (at most 1)

Figures on the register file's view
-----------------------------------

Each worst setup and hold path of the three layouts (``func`` and
``shift``, SS and FF; the frozen layout's are those of run ``rel13``)
was read in the run's timing reports, its data path from the start pin
named by the item to the end pin, and each net that a pin on it drives
was looked up in the run's final DEF (a one-off look-up, not kept in the
repository). No pin belongs to one of the 18 register files and no such
net reaches one. The same look-up flagged the worst setup path at FF in
both layouts, which starts at a register file's ``rdata_out[0]``
(``lane[15]``, 394.8 ps, ECO; ``lane[3]``, 318.6 ps, grade): that figure
is an estimate, and no targets table gives it (the frozen layout's,
``lane[15]`` ``rdata_out[16]``, 400.9 ps, likewise). The clock skew (15.5 ps frozen,
15.7 ps ECO, 12.0 ps grade) is smaller than the 43.2, 44.8 and 38.5 ps by
which the port registers' mean arrival at SS (221.0, 225.9, 218.9 ps)
follows the latest register-file clock at SS (177.8, 181.1, 180.4 ps in
the run's register file window tables), so it counts no register-file clock pin. The setup, hold,
shift, port, skew and slew rows therefore stand unmarked; IR drop (worst
points on register files) and every power figure with the register files
stay estimates.

Equivalence
-----------

From the run's chains::

    RTL to build/flow/5_detail.v: 2037 compare points, 2037 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow/5_detail.v to build/flow/6_cts.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow/6_cts.v to build/flow/final/pincer_cpr.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow/final/pincer_cpr.v to build/flow_eco/final/pincer_cpr_eco.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    RTL to build/flow_fast/5_detail.v: 2037 compare points, 2037 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow_fast/5_detail.v to build/flow_fast/6_cts.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow_fast/6_cts.v to build/flow_fast/final/pincer_cpr.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT
    build/flow/5_detail.v to build/equiv_bad/6_cts_restitch_fault.v: 29361 compare points, 11 failed, ...; verdict NOT-EQUIVALENT (the bad input, refused)

Own scripts
-----------

Every own script passed in the same run, each with its bad input refused:

- frozen and ECO: floorplan with the chain check, SLVT share (5,856 of
  46,772 and 5,786 of 48,840 cells), loop latency (34 cycles), scan shift
  simulation, the four-state control check, and the ECO check above;
- the grade: floorplan with the area ceiling (6,684.3 um2 of standard
  cells against 6,798, utilization 53.29%) and the chain check, no banned
  cell in any stage DEF, SLVT share (4,105 of 48,785, 8.4%), loop latency,
  scan shift simulation; its bad floorplan and planted SLVT full adder
  refused;
- the view check on all three sets, largest differences (setup at SS,
  hold at FF): frozen -13.0 and +6.0 ps, ECO -14.4 and +6.5 ps (both at
  ``out_valid``), grade -10.0 and +4.8 ps (both at ``scan_out[0]``); the
  grade's clock insertion delays matched the integration notes' renewed
  table (156.0/155.5, 118/118.2, 98/97.9, 86/86.3, 64/64.1, 51/51.4 ps);
  both bad sets refused;
- the register file window on all three layouts, every register file
  inside (release 1.0's layout and the cut rows refused);
- the abstract comparison of all three sets against release 1.0's views,
  built from 17f5027 within the run: equal (304 pins, 330 port shapes, 16
  obstruction shapes); three bad abstracts refused.

Still open
----------

- The ECO layout's SLVT count, 5,786 against release 1.0's 4,764
  (``tb/pending``, ``slvt_count_eco``); the new drives took 287 SLVT
  ``BUFx2`` out of it.
- No earlier ECO script or metal change became unneeded: the ECO stage
  and its recipe are unchanged, and only its banned list grew.

CI
--

``.ci/run`` with an empty home passed on a clean clone of ad5d417, the
records of this release, in 7.5 minutes (run ``ci21``).

Pictures
--------

The ECO layout (``img/eco14_routed.png``, drawn from the run's final DEF
by ``flow/picture.tcl`` with wires) and the grade
(``img/fast14_routed.png``, ``make fast``'s routed picture of the run).

.. image:: img/eco14_routed.png
   :width: 400

.. image:: img/fast14_routed.png
   :width: 400
