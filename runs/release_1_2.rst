Release 1.2 sign-off
====================

Release 1.2 is commit 2991d52. It adds the 1.125 GHz grade,
``pincer_cpr_fast``, whose layout comes from the flow of run ``fast`` (see
the run record "The 1.125 GHz grade"), and keeps release 1.1's two
configurations as released. The commits after 2991d52 change documents
only.

The release run stood as the specification asks: a clean clone of
2991d52 standing beside the specification's locked files, so that
``signoff lock`` judged them. In the clone, ``make signoff
SIGNOFF_FLAGS=--release RELEASE_1_0_DIR=...`` (run ``rel12``) rebuilt all
three layouts from the RTL, gave the three verdicts under the release bars
and ran every own script. ``RELEASE_1_0_DIR`` named an existing clean
worktree of 17f5027 whose views ``make release-1-0-views`` had built from
that commit, so the run did not build release 1.0 again; the target checked
that the views' manifests name the commit.

Verdicts
--------

Run ``rel12``, clean clone of 2991d52 beside the locked files,
``--release``, 96 minutes in all::

    SIGNOFF PASS pincer_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pincer_cpr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check was judged and passed in all three (3, 2 and 3 items), and
the record check passed in all three (17 of 17 figures within the bars of
``runs/signoff.csv``). The grade's ``frozen`` check found its pins and
outline equal to release 1.1's frozen layout.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF (SHA-256)
     - Equal to
   * - ``pincer_cpr``
     - 89ad4bacb052
     - release 1.1 (``full11``)
   * - ``pincer_cpr_eco``
     - 18375a2ad8dd
     - release 1.1 (``eco11``)
   * - ``pincer_cpr_fast``
     - b5d258278c9e
     - run ``fast``, which wrote the grade's rows of ``runs/signoff.csv``

Own scripts
-----------

Every own script passed on every final layout, and each ran with its bad
input refused, in the same ``make signoff``:

- release 1.1, frozen and ECO: floorplan with the chain check, SLVT share
  (5,856 of 46,772 and 6,091 of 48,905 cells, both 12.5%), loop latency,
  scan shift simulation, the four-state control check, the ECO check (the
  frozen layout rejected);
- the 1.125 GHz grade: floorplan with the area ceiling (6,694.9 um2) and
  the chain check, no banned cell in any of its seven stage DEFs, SLVT
  share (3,821 of 48,917 cells, 7.8%), loop latency, scan shift
  simulation; its bad floorplan and planted SLVT full adder refused;
- the view check on all three sets (the frozen, ECO and 1.125 GHz sets
  pass; the abstract without ``hsel`` and the model with ideal clocks
  refused);
- the register file window on all three layouts (every register file
  inside its window at SS and FF; release 1.0's layout and the cut rows
  refused);
- the abstract comparison of all three sets against release 1.0's (equal;
  three bad abstracts refused).

Release 1.0's views came from an existing clean worktree of 17f5027 built
by ``make release-1-0-views``, named with ``RELEASE_1_0_DIR``; the run did
not build them again.

CI (``.ci/run`` with an empty home) passed on a clean clone of 2991d52 in
15 minutes, the grade's ``ci-fast`` included.
