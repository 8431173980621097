4K120 speed grade: first layout
===============================

The 4-lane netlist of the synthesis record was laid out at commit f22d654 with
``make CONFIG=dru_4k120 eco``, through the same stage scripts as the release and the
configuration's own outline (3,379 sites by 1,426 rows), four modes (``func``, ``bist``,
``shift`` and ``capture``) timed at SS and FF from the clock tree on, and four threads a stage.
Nothing else differs from the 3-lane flow.

Floorplan and placement
-----------------------

The floorplan found 23 macros and four accumulator pairs, and placed the pairs at the release's
column, spaced evenly over the middle band (94.3 to 299.2 um). The band's density after detailed
placement is 50.02%, against 49.26% at 3 lanes, as the plan expected. The west edge carries the
262 stream pins and ``clk`` and ``rst_n`` at a pitch of 1.458 um over 385.0 um, and the floorplan
check passed every item. Scan stitching gave 16 chains of 1,585 and 1,586 flops (0.06% apart),
with the ring registers on chain 8.

Placed timing at SS with ideal clocks, on estimated wires, in the ``func`` mode::

    u_cluster.g_lane[2].u_lane.color_sum[58]  -51.5 (VIOLATED)
    u_cluster.g_lane[2].u_lane.color_sum[59]  -36.8 (VIOLATED)
    u_fit.u_fitter.s4_zv_carry[13]            -29.3 (VIOLATED)

The worst path is a lane's own: from ``pixel_copy`` through the nine-stage carry chain of the
color distance to ``color_sum``, 826 ps of cells with no long wire. The same path met with 19 ps
at 3 lanes. The lanes' logic is the same RTL in both builds, so the fourth lane creates no new
path, and synthesis simply mapped this chain differently in the larger netlist. No RTL change was
made for it. The miss of 51.5 ps is 6.1% of the period, slightly over the 5% that the plan asks
before routing. The repair after the clock tree, which sizes the chain's cells, was judged first.

Clock tree, routing and the routed repair
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - Router violations
   * - Clock tree, before repair
     - -62.2
     - -121.2 (shift and capture)
     -
     -
   * - Clock tree, after repair
     - +8.0
     - +5.5
     -
     -
   * - Global route
     - +11.5
     - -4.7
     - 0
     -
   * - Detailed route, extracted
     - +26.1
     - -0.3
     -
     - 0
   * - Routed repair (316 nets touched)
     - +26.1
     - +7.0
     -
     - 0

Setup repair after the tree closed the lane and fitter paths, and the routed layout is 26 ps
better than its estimate, as at 3 lanes. Hold repair at the tree added 8,127 buffers, against
5,616 at 3 lanes, with the capture mode among the modes that it repairs. How the buffers split
between the modes was not measured. Utilization went
from 53.02% at the start to 59% after routing.

The clock report of the final layout, with its routed parasitics (``func`` mode; the other modes
give the same tree):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion, mean (range)
     - Skew
   * - ``clk``
     - SS
     - 25,267
     - 311.4 ps (297.9 to 328.9)
     - 31.1 ps
   * - ``clk``
     - FF
     - 25,267
     - 192.7 ps (182.0 to 207.6)
     - 25.6 ps
   * - ``ring_clk``
     - SS
     - 112
     - 111.7 ps (110.9 to 112.3)
     - 1.3 ps
   * - ``ring_clk``
     - FF
     - 112
     - 71.3 ps (70.2 to 71.9)
     - 1.7 ps

The ``clk`` tree is about 40 ps longer than at 3 lanes (271.7 ps at SS), because the band is
20 um taller. The routed repair's hold figure is 7.0 ps, 1 ps short of its 8 ps aim, because the
repair pads only the ends that miss and one end sat at 7.0 ps before it.
