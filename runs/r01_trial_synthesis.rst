Trial synthesis at both lane counts
===================================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints, with the project's synthesis script, once at ``LANES`` = 4 and once at
``LANES`` = 3. Registers are kept under their source names, so the counts include every
duplicated register that the lanes need for timing. Macros count as one cell each.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell and macro area (um2)
     - Logic area (um2)
     - Worst slack estimate (ps)
   * - 4
     - 100,346
     - 18,232
     - 34,193
     - 13,912
     - -346
   * - 3
     - 90,980
     - 17,290
     - 32,569
     - 12,756
     - -219

The slack is the synthesis tool's own estimate with ideal clocks and wires by fan-out, before
any repair, so it only ranks the two builds.

Both counts are far above the planned 50,000 cells. The per-unit runs show where the cells go:
a lane with its nine weighted distances is about 11,000 cells, the exact-integer plane solver
and fitter about 24,000, and the plane store and blender about 18,000 (all in the synthesis
tool's counts). The plan's 9,000 um2 of logic is exceeded by 40 to 55%.

Choice
------

``LANES`` is set to 3, the count nearer to 50,000. The block then sustains three pixels a
cycle. The workload run at 3 lanes measures ``tile_cycles`` = 5,578, so ``tile_cycles * lanes``
is 16,734 against the specification's 19,200, which carries 4K at 90 Hz. At 3 lanes there are
six accumulator regfiles (AC0 to AC2, AP0 to AP2), so the block has 21 macros, and bits 3 and 7
of ``BIST_STATUS2`` read 0.

The 4-lane build still passes every bench run (``tile_cycles`` = 4,382, 17,528 against 19,200).
It stays available by defining ``DRU_LANES=4``.

Not run
-------

No placement was run at ``LANES`` = 4, so its placed timing and area are unknown.
