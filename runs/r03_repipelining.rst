Re-pipelining for the placed clock
==================================

The first placement (run table, commit d79dbe9) missed the 841.7 ps clock by 130.7 ps, with
every failing path inside one stage. Each unit was re-pipelined on its own checkout and judged
by a placement of the whole block, then the changes were merged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Worst slack before (ps)
     - After, own run (ps)
   * - Solver dividers
     - Non-restoring remainder with copies of the add or subtract decision, two-cycle end
     - -130.7
     - -38.4
   * - Center-update dividers
     - Non-restoring, one quotient bit a stage, carry-save lane sums
     - -121.1
     - +30.4
   * - Lanes
     - Six stages: differences, sums, one carry-save product tree, carry resolve, two minimum picks
     - -113.1
     - +33.2
   * - Collar comparator
     - 16-bit group compare registered in the read cycle, sticky flag a cycle later
     - -80.8
     - over +200
   * - Color read
     - One read register per macro before the set select
     - -80.5
     - over +200
   * - Blender
     - Separate select, add and blend stages, carry-save row starts, copies of the head select
     - -68.2
     - +21.5
   * - Fitter residual test
     - One residual tree in two stages, bounds a stage later
     - -88.0 (after the first merge)
     - +27.4

After the first three merges the whole block placed at -88.0 ps WNS and -0.98 ns TNS, all of
it in the fitter's residual test. The synthesis script was also set to aim at 90% of the period
with the 5% derate, because placed slack had moved by up to 250 ps between runs where synthesis
built slow ripple adders for paths that its wire-blind estimate called easy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed WNS, func, SS
     - -130.7 ps
     - +4.0 ps (fitter owner's placement of the final RTL)
   * - Cells / registers after synthesis
     - 88,757 / 17,292
     - 104,237 / 23,326
   * - ``tile_cycles`` (3 lanes)
     - 5,578
     - 5,608
   * - ``center_update_cycles``
     - 25
     - 30

Every bench run passed bit-exactly at 3 and 4 lanes after each merge. The added registers
(about 6,000) are the cost of the pipeline, and the count is further from the 50,000 estimate.
