DRC on further window draws
===========================

On a die of this size the sign-off runs the kit's DRC deck on 39 of the
die's 192 windows, and its ``--seed`` option draws others. The ECO layout,
which release 1.0 hands off, was therefore checked on four more draws
besides the one of its whole run ``eco2``::

    signoff run signoff/pincer_cpr_eco.toml --only drc --seed N --out build/signoff_runs/drc_eco_seedN

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict of ``drc``
     - Markers in rules that stock blocks break too (not judged)
   * - ``eco2``
     - default
     - PASS, 3 of 3 items
     - 18,877
   * - ``drc_eco_seed2``
     - 2
     - PASS, 3 of 3 items
     - 17,609
   * - ``drc_eco_seed3``
     - 3
     - PASS, 3 of 3 items
     - 19,151
   * - ``drc_eco_seed4``
     - 4
     - PASS, 3 of 3 items
     - 20,287
   * - ``drc_eco_seed5``
     - 5
     - PASS, 3 of 3 items
     - 19,609

Every draw ran 258 rules on 39 windows and found no judged marker. The
draws overlap, and the sign-off does not list its windows. Binning each
window's clipped layout by its centre on a 16 x 12 grid gives about 100
distinct windows over the five draws, so roughly half of the die has been
checked. That count is an estimate from the window files, not a figure of
the sign-off. The frozen layout was checked only on its own draw.
