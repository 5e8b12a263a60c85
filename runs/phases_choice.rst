Choice of PHASES
================

The count of test phases sets the size, and the target is about 52,000
placed cells. The first synthesis at ``PHASES = 16`` gave 44,233 cells
(run ``synth_first``), and the same RTL with a registered AHB response gave
42,766 cells and 45,265 after detailed placement, taps and macros aside
(run ``place_registered_response``). Trial syntheses of the datapath at
the other ends of the legal range, made while the RTL was written, gave:

.. list-table::
   :header-rows: 1

   * - PHASES
     - Cells after synthesis
     - Note
   * - 12
     - about 36,200
     - trial synthesis, before the last width trims
   * - 16
     - 42,766
     - ``place_registered_response``
   * - 20
     - about 52,800
     - trial synthesis, before the last width trims; a third minimum-tree stage

The clock tree and hold buffers are still to come after placement. The plan
expects about five hold buffers on each of the 816 macro inputs unless the
macros are clocked late, plus the tree and scan hold repair, which brings
16 phases to roughly 50,000 to 52,000 placed cells. Eighteen phases would
add about 3,500 cells after synthesis and land near 56,000, and would need
the third minimum-tree stage. ``PHASES`` therefore stays at 16.

The placed count after the clock tree and routing is recorded in the run
table once the first full pass is made; the estimate above is not yet
measured.
