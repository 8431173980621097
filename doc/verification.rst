DRU verification
================

The block is checked against the reference model in ``model/``, which gives the arithmetic of
*DRU specification* bit for bit. The model has its own hand-worked checks
(``tests/test_model.py``) and writes the stimulus and expected output of six cases into
``tests/cases/`` (``tests/gen_cases.py``). The top-level testbench (``tb/dru_tb.sv``) drives the
block only through its ports and the register ring, and compares every output word with the
model's.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run (``+test=``)
     - What it shows
   * - ``workload``
     - Twelve tiles of natural content and two striped worst-case tiles with both inputs always
       valid and the output always ready. Prints ``lanes``, ``tile_cycles`` and
       ``center_update_cycles``, and fails if ``tile_cycles * lanes`` exceeds 19,200 or the
       center update exceeds 40 cycles or reads below 16
   * - ``stalls``
     - Random gaps on both inputs, random ``out_ready``, and stalls of 12,000, 2,000 and 3,000
       cycles, including around plane-set swaps
   * - ``depth_lead``
     - Depth one tile ahead of color, then random interleaving of the two streams
   * - ``cfgapply``
     - Settings applied between tiles while earlier tiles are in flight, a write while busy,
       read-back of every register, and a frame passing through with a hop count above 0
   * - ``edges``
     - Directed tiles: slopes across left and top edges, objects across an edge, the window
       rule at pixel (0,0), zero confidence, threshold 0, collinear samples, a row-2 label in
       grid row 0, saturation, and a frame one tile wide
   * - ``reset_clk``
     - ``rst_n`` alone at random phases, handshake outputs low at every edge while it is low,
       defaults after it, and a word offered in the first cycle after it
   * - ``reset_ring``
     - ``ring_rst_n`` alone during traffic and during an apply
   * - ``reset_both``
     - Both resets at the minimum length, swept across a settings transfer
   * - ``bist``
     - A full BIST run (``bist_cycles``), two runs in a row, a restart, and a held
       ``bist_start``
   * - ``bist_fault`` (two runs)
     - A stuck bit in L1 that must set exactly its status bit, and a stuck bit in every macro
   * - ``single``
     - Single-color tiles, including one where one label takes 4,081 pixels

The 11 runs of the current build take about 9 s of simulation together.

Coverage and mutants
--------------------

The sign-off coverage check reached 100% of RTL lines and 99.4% of branches. The mutant check
caught 26 of 30 drawn mutants and 19 of 20 in control logic. The survivors of the latest draw
change nothing that can be seen at the ports, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port-level test sees it
   * - Solver multiplier ``busy`` stuck at 1
     - ``busy`` feeds only the solver's clock-gate enable, and every solver register loads under
       its own enable, so a clock that never stops costs only power
   * - ``held[0]`` inverted in ``held[!head]`` (plane store)
     - Tiles enter the plane sets in order and ``head`` flips on each blender finish, so when both
       sets are empty the next tile's set always equals ``head``
   * - Test enable inverted on one plane-store clock gate
     - The gated registers reload values that cannot change while their tile waits in that slot
   * - Accumulator update enabled in the last iteration
     - The extra sums go to a bank whose valid flags make it read as zero until it is written
       again, and no center update follows the last iteration
   * - Fit controller's checkerboard register loads only when idle
     - The models plant stuck-at faults, and March C- reads both values of every bit under either
       background, so both backgrounds find the same faults

Own checks
----------

``make own-checks`` runs the checks that sign-off does not make. Each one is run on a kept bad
input as well, and must fail there.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
     - Bad input
   * - ``scan-sim``
     - Shifts a pattern through all 16 chains of the stitched netlist and measures each length
     - Two scan connections swapped
   * - ``xcheck``
     - Four-state run from an unknown start: no control output unknown after 40 ns of reset,
       on the RTL and on the synthesized netlist
     - A stream port flop without its reset
   * - ``layout-figures``
     - SLVT share of the cells (at most 25%) and utilization of the final layout
     - A layout with every fourth RVT cell made SLVT

Known weaknesses
----------------

The RTL's concurrent assertions are checked from the first clock edge. In a simulation that
starts from a random state and runs traffic before the first reset, some of them can fire on
that state. The sign-off bench starts from reset, so it is not affected.

The macro models plant only stuck-at-1 read bits, so faults that only a checkerboard background
finds (bridging between neighbouring bits) are not modelled.
