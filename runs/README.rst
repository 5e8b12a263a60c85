Runs
====

``runs.csv`` has one row per run of the flow, the sign-off or a study, and
names the record (a file in this folder) that says what the run decided.
``signoff.csv`` holds the sign-off command's own figures, written by
``signoff run --record``; the sign-off's ``record`` check compares the
final layouts against it.

Columns of ``runs.csv``
-----------------------

``run``
   The run's name, as its record and the commit messages use it.
``record``
   The record in this folder.
``stage``
   The last stage that the run reached or the stage whose figures the row
   gives (synthesis, detailed placement, clock tree, global route,
   routing, ECO route, sign-off, timing study).
``wns_ps``, ``tns_ps``
   Worst and total negative setup slack at SS, in ps (the sign-off's for
   sign-off rows, the layout tool's otherwise; a positive ``wns_ps`` is
   the worst slack).
``hold_ps``
   Worst hold slack in ps (at FF for sign-off rows).
``overflow``
   Global-route overflow.
``drc``
   DRC markers beyond the stock blocks, or router violations before
   sign-off.
``area_um2``
   Standard-cell area in um2, the 18 register files not counted: for
   sign-off rows the sign-off's cell area (``cell_area_um2`` in
   ``signoff.csv``), for synthesis rows the Liberty area of the standard
   cells. Up to release 1.2 the rows of the 1.0625 GHz layouts counted the
   register files as well (at their Liberty area of 1,483.4 um2 after
   synthesis and their LEF size of 1,838.6 um2 in the layout), while the
   1.125 GHz grade's rows did not, so the grade read 19% smaller than the
   released frozen layout. Release 1.3 corrected those rows from the
   figures on record (the sign-off's cell area at the run's commit, or the
   run's own record) and says so in each row's note. Five rows of flow
   stages whose figure was the layout tool's design area, which also
   counts the tap cells, and for which no split is on record, have the
   column empty and keep the old figure in their note.
``cells``
   Cell count, taps and fill cells aside.
``note``
   What the row shows, in a few words.
