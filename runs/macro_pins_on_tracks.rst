Macro pins between the M4 tracks
================================

The first detailed route stopped before its first iteration, since the router
found no way into any pin of the register files::

    [ERROR DRT-0073] No access point for symbol_delay.memory\[0\].ring.macro/rdata_out[0] (fakeregfile_32x46).
    2508 pins have none (fakeregfile_32x46/raddr_in[0] FS: 8, fakeregfile_32x46/raddr_in[0] N: 10, ...)

The macro's pins are 24 nm wide on M4 and keep a 48 nm pitch, centred
0.108 um above the macro's origin. The M4 tracks lie at 0.012 um plus
multiples of 0.048 um. The floorplan put the north row and the symbol delay
memories on the 0.27 um row grid and the flipped south row on the core's
edge, so every pin of all 18 macros lay between two tracks.

Fix
---

The floorplan now reads the track grid of the pin layer and the centre of a
signal pin from the macro, and moves each row of macros to the nearest place
at which the pins lie on tracks. The north row moves down and the south row
up, so both stay inside the core. The shift is at most 24 nm.

.. list-table::
   :header-rows: 1

   * - Row
     - y before (um)
     - Pins on tracks
     - Detailed route
   * - on the row grid
     - 98.28, 2.16, 64.26
     - none
     - DRT-0073, stopped
   * - on the M4 tracks
     - moved by 24 nm at most
     - every signal pin
     - 0 violations after 6 iterations
