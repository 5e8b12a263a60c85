Release 1.3 sign-off
====================

Release 1.3 is commit f20ef77. It changes no layout: it adds the chain of
equivalence proofs from the RTL to every netlist that the flow writes (run
record "Equivalence chain"), the updated kit's settings in one file, the
ECO stage's rerun by content, one meaning for ``area_um2`` in the runs
table, the open items in ``tb/pending`` and the shorter README. The commits
after f20ef77 add ``make fast-bench`` (the testbench at the grade's period,
also in CI) and change documents.

The release run stood as the specification asks: a folder holding a clean
clone of f20ef77 and a link named ``shared`` to the specification's locked
files. In the clone, ``make signoff SIGNOFF_FLAGS=--release`` (run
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
