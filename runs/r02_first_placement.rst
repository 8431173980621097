First placement of the full block
=================================

The first run of the layout flow took the 3-lane netlist (88,757 cells, 17,292 registers,
21 macros) through floorplan, pins, taps, grid, scan swap, global placement, scan stitch and
detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (width x height)
     - 175.7 x 351.5 um, die 180.0 x 355.9 um
   * - Start utilization (cells and macros over the core)
     - 52.99%
   * - Placed utilization
     - 56.19%
   * - Middle band density (logic over the band less its macros)
     - 47.2%
   * - func setup WNS / TNS
     - -130.7 ps / -37.1 ns
   * - bist setup WNS / TNS
     - -130.7 ps / -38.5 ns
   * - shift setup WNS
     - +4,768 ps
   * - Hold WNS, every mode, ideal clocks
     - -7.0 ps
   * - Scan chains
     - 16 chains of 1,080 to 1,081 flops (0.09% apart), one lockup latch

Failing endpoints in the func mode, grouped by unit, from the placed layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Failing endpoints
   * - Solver dividers (``u_fit.u_solver.u_div_*``)
     - -130.7
     - 167
   * - Center-update dividers (``u_cluster.u_update``)
     - -121.1
     - 130
   * - Assignment lanes (``u_cluster.g_lane[*].u_lane``)
     - -113.1
     - 448
   * - Collar comparator (``u_color.u_c6.u_collar.fail``)
     - -80.8
     - 1
   * - Color read register (``u_color.pair_data``)
     - -80.5
     - 9
   * - Solver sign registers
     - -80.6
     - 10
   * - Blender row starts and output
     - -68.2
     - 90
   * - Fitter residual test
     - -56.1
     - 1

Diagnosis
---------

Every failing path is logic depth inside one stage, not wire: the dividers subtract and select
a wide remainder in one cycle, the lanes add absolute differences and multiply by the weight in
consecutive single stages, and the collar compares 128 bits of macro output in the cycle after a
240 ps macro read. The first placement of the 4-lane build had also shown ``rst_n`` reaching
``out_valid`` through the datapath's reset tree 89 ps late, which was fixed in the RTL by a
separate reset synchronizer for the three port gates.

Next
----

The RTL of each unit above gets more pipeline stages or narrower compares, within the 40-cycle
center update and the tile budget, and the next placement judges them.

Not run
-------

No clock tree, routing or sign-off timing. Hold was not repaired.
