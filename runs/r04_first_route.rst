First clock tree, routing and routed repair
===========================================

The RTL of commit 82a7c3b (3 lanes, 104,237 cells and 23,326 registers after synthesis, 21
macros) was taken from synthesis to the routed, repaired database and GDS in one make run
(``make eco gds views``), at 4 threads (6 for the router).

Placement
---------

The outline grew with the re-pipelined logic: core 182.5 x 364.8 um (66,560 um2), die 186.8 x
369.1 um (68,940 um2), at a start utilization of 53.01%. After detailed placement the
utilization is 56.34% and the middle band is 48.96% dense. Placed setup WNS at SS is +4.0 ps with
no negative slack, and hold before the tree is -6.9 ps.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (mean)
     - Skew at registers
     - Worst slew at a clock pin
   * - clk, SS
     - 269.9 ps
     - 31.8 ps
     - 57.6 ps
   * - clk, FF
     - 167.7 ps
     - 28.9 ps
     - 33.0 ps
   * - ring_clk, SS
     - 113.6 ps
     - 1.2 ps
     - 19.8 ps

The 21 macro clock pins sit 10.6 ps before to 26.5 ps after the registers' mean arrival at SS,
because they hang on the register tree. The constraints set no clock-path slew limit, so the
network slew (118 ps at worst, at a macro clock buffer's input) is reported only.

Routing and repair
------------------

Global routing ended with 8 tracks of overflow on 8 gcell edges (the tightest area at 141 um,
192 um is at 114%). Detailed routing left 2 violations, which the repair round did not clear.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Router violations
   * - After the clock tree and its repair
     - +9.0
     - +6.5
     - n/a
   * - After detailed routing
     - -2.6
     - -1.2
     - 2
   * - After the routed repair round (48 nets)
     - +2.8
     - +5.3
     - 2

These slacks are the flow's own, with its parasitic estimate. The sign-off run on this layout is
recorded separately.

Not run or not met
------------------

The 2 router violations and the 8 tracks of global overflow remain. IR drop, DRC and LVS are
judged by the sign-off run.
