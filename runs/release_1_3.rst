Release 1.3 sign-off
====================

Release 1.3 is commit f20ef77. It changes no layout: it adds the chain of
equivalence proofs from the RTL to every netlist that the flow writes (run
record "Equivalence chain"), the updated kit's settings in one file, the
ECO stage's rerun by content, one meaning for ``area_um2`` in the runs
table, the open items in ``tb/pending`` and the shorter README. The commits
after f20ef77 add ``make fast-bench`` (the testbench at the grade's period,
also in CI) and change documents.

The release run stood as the specification asks: a clean clone of
f20ef77 standing beside the specification's locked files, so that
``signoff lock`` judged them. In the clone, ``make signoff SIGNOFF_FLAGS=--release`` (run
``rel13``) rebuilt all three layouts from the RTL, gave the three verdicts
under the release bars, ran every own script and every equivalence step,
and built release 1.0's views from commit 17f5027 in a worktree of its own
within the run (``make release-1-0-views``), for the abstract comparison.

Verdicts
--------

Run ``rel13``, clean clone of f20ef77 beside the locked files,
``--release``, 103 minutes in all::

    SIGNOFF PASS pincer_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check was judged and passed in all three ("0 of 36 locked files
are missing or changed", "0 pending rows are not on the locked list"), and
the record check passed in all three against ``runs/signoff.csv``.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF (SHA-256)
     - Equal to
   * - ``pincer_cpr``
     - 89ad4bacb052
     - release 1.1 (``full11``) and 1.2
   * - ``pincer_cpr_eco``
     - 18375a2ad8dd
     - release 1.1 (``eco11``) and 1.2
   * - ``pincer_cpr_fast``
     - b5d258278c9e
     - release 1.2 (run ``fast``)

Equivalence steps
-----------------

From ``build/flow/equiv_chain.txt``, ``build/flow_fast/equiv_chain.txt``
and ``build/equiv_bad/equiv.txt`` of the run::

    RTL to build/flow/5_detail.v: 2037 compare points, 2037 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 34.3 s
    build/flow/5_detail.v to build/flow/6_cts.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 2.8 s
    build/flow/6_cts.v to build/flow/final/pincer_cpr.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 2.0 s
    build/flow/final/pincer_cpr.v to build/flow_eco/final/pincer_cpr_eco.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 2.0 s
    RTL to build/flow_fast/5_detail.v: 2037 compare points, 2037 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 39.4 s
    build/flow_fast/5_detail.v to build/flow_fast/6_cts.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 2.5 s
    build/flow_fast/6_cts.v to build/flow_fast/final/pincer_cpr.v: 29361 compare points, 29361 proven, 0 failed, 0 undecided, 0 skipped; verdict EQUIVALENT, exit 0, 1.9 s
    build/flow/5_detail.v to build/equiv_bad/6_cts_restitch_fault.v: 29361 compare points, 11 failed, the others not counted (the checker stops at a difference), 0 skipped; verdict NOT-EQUIVALENT, exit 1, 3.1 s

The last line is the bad input, which the step refused as it must, naming
the moved inverter ``_050031_`` as the suspect.

Own scripts
-----------

Every own script passed on every final layout, and each ran with its bad
input refused, in the same ``make signoff``:

- release 1.1, frozen and ECO: floorplan with the chain check, SLVT share
  (5,856 of 46,772 and 6,091 of 48,905 cells, both 12.5%), loop latency,
  scan shift simulation, the four-state control check, the ECO check (the
  frozen layout rejected);
- the 1.125 GHz grade: floorplan with the area ceiling and the chain
  check, no banned cell in any of its seven stage DEFs, SLVT share (3,821
  of 48,917 cells, 7.8%), loop latency, scan shift simulation; its bad
  floorplan and planted SLVT full adder refused;
- the view check on all three sets (both bad sets refused);
- the register file window on all three layouts (release 1.0's layout and
  the cut rows refused);
- the abstract comparison of all three sets against release 1.0's views,
  built from 17f5027 within the run (equal; three bad abstracts refused).

CI (``.ci/run`` with an empty home) passed on a clean clone of 2561842,
whose code equals f20ef77's, in 15 minutes (run ``ci13``), with the
equivalence of its last netlist and the bad input, and again on a clean
clone of 4cb61b3, with ``make fast-bench`` added, in 16 minutes (run
``ci13b``).

Figures on the register file's view
-----------------------------------

The register files have only a typical Liberty view, and the targets
tables mark each figure that rests on it as an estimate. To decide the
timing rows, the report of run ``rel13`` (whose three final DEFs are those
of runs ``full11``, ``eco11`` and ``fast``) was read: the sign-off's item
line naming each worst path or pin, below, and each worst setup and hold
path in full in the sign-off's timing reports (``func`` and ``shift``, SS
and FF). No pin on those paths belongs to one of the 18 register files,
and no net on them reaches one (each driven net looked up in the run's
final DEF; the same look-up flagged a register-file read path given to it
as a bad input)::

    pincer_cpr
      slack setup/func/SS: 0.022941 ns (at least 0), mixer.baseband[60]$_DFF_P_/QN to lane[12].phase_lane.symbol[2].rotated_i[7]$_DFF_P_/D
      slack hold/func/SS: 0.025502 ns (at least 0), lane[0].phase_lane.sum[2][2]$_DFF_P_/QN to lane[0].phase_lane.sum[0][5]$_DFF_P_/SI
      slack hold/func/FF: 0.009819 ns (at least 0), lane[2].phase_lane.sum[0][12]$_DFF_P_/QN to search[0].min_tree.tree[2].value[0][9]$_DFF_P_/SI
      slack setup/shift/SS: 0.59345 ns (at least 0), crossing.shadow_clear$_DFF_P_/QN to unwrap.slip_count[3]$_DFF_P_/D
      slack output_setup/func/SS: 0.24123 ns (at least 0), input_stage.out_valid$_DFF_P_/QN to out_valid
      slack output_hold/func/FF: 0.037057 ns (at least 0), registers.hrdata[25]$_DFF_P_/QN to hrdata[25]
      clocks port_skew/func/SS/clk: 0.011318 ns (at most 0.04705), derotate.out_sym_i[9]$_DFF_P_/CLK at 0.2096, mean 0.221; 0 of 176 port registers over
      clocks slew/func/TT: 32.34 ps (at most 60), mixer.baseband[51]$_DFF_P_/CLK; 0 of 6831 pins over
      ir drop/VDD: 0.99186 % (at most 2), 6.94 mV at lane[9].phase_lane.bank.macro (45.268, 10.44)
      ir drop/VSS: 0.89271 % (at most 2), 6.25 mV at lane[15].phase_lane.bank.macro (116.278, 11.208)
    pincer_cpr_eco
      slack setup/func/SS: 0.012504 ns (at least 0), nco.frequency[0]$_DFF_P_/QN to nco.accumulator[23]$_DFFE_PP_/D
      slack hold/func/SS: 0.038294 ns (at least 0), derotate.symbol[3].product_qc[6]$_DFF_P_/QN to derotate.symbol[1].product_is[14]$_DFF_P_/SI
      slack hold/func/FF: 0.01403 ns (at least 0), lane[10].phase_lane.symbol[1].error_i[0]$_DFF_P_/QN to lane[10].phase_lane.symbol[1].error_q[5]$_DFF_P_/SI
      slack setup/shift/SS: 0.58714 ns (at least 0), crossing.shadow_clear$_DFF_P_/QN to unwrap.slip_count[3]$_DFF_P_/D
      slack output_setup/func/SS: 0.22914 ns (at least 0), input_stage.out_valid$_DFF_P_/QN to out_valid
      slack output_hold/func/FF: 0.037186 ns (at least 0), registers.hrdata[25]$_DFF_P_/QN to hrdata[25]
      clocks port_skew/func/SS/clk: 0.010948 ns (at most 0.04705), derotate.out_sym_i[9]$_DFF_P_/CLK at 0.215, mean 0.226; 0 of 176 port registers over
      clocks slew/func/TT: 32.969 ps (at most 60), mixer.baseband[51]$_DFF_P_/CLK; 0 of 6831 pins over
      ir drop/VDD: 0.99186 % (at most 2), 6.94 mV at lane[9].phase_lane.bank.macro (45.268, 10.44)
      ir drop/VSS: 0.89271 % (at most 2), 6.25 mV at lane[15].phase_lane.bank.macro (116.278, 11.208)
    pincer_cpr_fast
      slack setup/func/SS: 0.033488 ns (at least 0), mixer.baseband[27]$_DFF_P_/QN to lane[3].phase_lane.symbol[1].rotated_i[6]$_DFF_P_/D
      slack hold/func/SS: 0.030449 ns (at least 0), lane[14].phase_lane.sum[2][4]$_DFF_P_/QN to lane[14].phase_lane.sum[2][7]$_DFF_P_/SI
      slack hold/func/FF: 0.009578 ns (at least 0), lane[14].phase_lane.sum[2][4]$_DFF_P_/QN to lane[14].phase_lane.sum[2][7]$_DFF_P_/SI
      slack setup/shift/SS: 0.60544 ns (at least 0), crossing.shadow_clear$_DFF_P_/QN to unwrap.slip_count[12]$_DFF_P_/D
      slack output_setup/func/SS: 0.20587 ns (at least 0), input_stage.out_valid$_DFF_P_/QN to out_valid
      slack output_hold/func/FF: 0.043313 ns (at least 0), registers.hrdata[24]$_DFF_P_/QN to hrdata[24]
      clocks port_skew/func/SS/clk: 0.012039 ns (at most 0.0444), input_stage.captured_valid$_DFF_P_/CLK at 0.2375, mean 0.2496; 0 of 176 port registers over
      clocks slew/func/TT: 41.644 ps (at most 60), derotate.symbol[3].product_qc[16]$_DFF_P_/CLK; 0 of 6831 pins over
      ir drop/VDD: 0.747 % (at most 1), 5.23 mV at lane[9].phase_lane.bank.macro (45.268, 10.44)
      ir drop/VSS: 0.82743 % (at most 1), 5.79 mV at symbol_delay.memory[0].ring.macro (128.104, 72.288)

In ``shift`` the worst hold paths are those of ``func``. The sign-off's clock
skew figures (15.5, 16.1 and 19.2 ps in the frozen, ECO and grade layouts)
are smaller than the 43 ps or more by which the port registers' mean clock
arrival at SS (221, 226 and 250 ps) follows the latest register-file clock
(178, 181 and 187 ps in the run's register file window check), so they
count no register-file clock pin. So:

- estimates: the static IR drop, whose worst points lie on register files
  that the sign-off loads from their typical view (an upper bound); the
  power and supply figures that include the register files; the register
  file window and the setup of register-file reads and inputs, which are
  timed on the view's arcs;
- not estimates: setup at SS, hold at SS and FF in both modes, scan shift
  setup, the port budgets, port register skew and clock slew, in all three
  layouts. Standard-cell power leaves the register files' own power out.
  Hold buffer counts are counts of placed cells.

Release 1.0's layouts (runs ``full3`` and ``eco2``) were decided from the
class table of the run record "Closing timing record by path class": the
worst class in each case is a register-to-register class or a crossing's
maximum delay, never a register-file class. Their clock skew (13.8 and
12.9 ps) is smaller than the 64 ps between a register file's clock
(246.9 ps) and the register that it feeds (182.6 ps) given there, so it
too counts no register-file clock pin.

The worst setup at FF, which no targets table gives, is a register-file
read in all three layouts (for example ``eco``: 0.39481 ns,
``lane[15].phase_lane.bank.macro/rdata_out[0]`` to
``lane[15].phase_lane.pair_01[8]$_DFF_P_/D``), and so is an estimate.
