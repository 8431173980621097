Label column and power grid
===========================

The first sign-off (``r05_first_signoff.rst``) left two misses: two M4 spacing markers at the
pin faces of L0 and L2, and a static drop of 3.19% on VDD at the regfile AC2. This run takes the
frozen RTL through the whole layout again with a new label and plane column, a fixed outline and
a new grid (flow of commit 998772d), and then through the sign-off checks of slack, electrical,
clocks, IR drop and routing, in one run of their own (``--only``, ``-j 4``, 50 minutes).

Spacing markers
---------------

The south tier stacked L1 directly on L0 and P directly on L2, so the top pins of the lower macro
and the bottom pins of the upper one met at y = 44.2 um with no keep-out between them. The router
left two M4 spacing markers there, where wires to ``rd_out[0]`` of L0 and L2 passed the other
macro's edge::

    fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: _023327_ and
    inst:u_labels.u_l2.g_macro.u_macro at 141.772 44.184 um, _023455_ and
    inst:u_labels.u_l0.g_macro.u_macro at 129.748 44.184 um

The column now gives each stacked macro the same 2 um keep-out on every side as the other
macros, starting it on the first row above the keep-outs of the one below. The column is
88.2 um tall, so the middle band starts at 94.3 um in place of 90.2 um. P stays on top of L2,
nearest the blender, which the placer puts just above the pair. The floorplan check now fails on
any two macros closer than two keep-outs, and it found no other such pair. Every other pin face
in both tiers belongs to a single 84 um macro facing its partner across a 12 um channel, and the
regfile pairs face each other across their 16 um lane, so none of them has the pattern.

The outline no longer follows the netlist. It is fixed at 3,379 sites by 1,351 rows, the core
that the 53% starting utilization gave the frozen RTL, and the die stays 68,941 um2.

IR drop
-------

The current files of the first sign-off showed the whole 11.5 mA of the regfile AC2 (8.05 mW at
the workload's activity, the limits' 1.5 mW included) entering the one M5 strap of each rail
that crossed it, then a single M7 strap that reached an M8 strap only every 21.6 um. The heaviest
segment, on M8 next to AC2, carried 4.6 mA. The grid was derived again in the specification's
power section. Four grids were then compared on the first routed layout, with its cells and
workload power, by re-gridding a copy of its database and solving the VDD drop as sign-off does,
over the M9 pins:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
   * - First grid (M5, M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at 21.6 um)
     - 3.19%, 22.3 mV at AC2
   * - M8 and M9 at 10.8 um
     - 2.59%, at AC0 and AC2
   * - M8 and M9 at 10.8 um, eight M5 straps of each rail over each regfile (1.08 um)
     - 1.85% (VSS 1.27%)
   * - The same with M7 at 5.4 um
     - 1.67%

The third grid was taken. A denser M7 gains only 0.2% and would take more of the top signal
layer. The regfile straps take 0.7% of the M5 routing resource and leave the other layers as
they were (global route of the first layout and of this one):

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource before
     - Resource after
     - Usage after
   * - M2
     - 1,598,398
     - 1,599,580
     - 8.25%
   * - M3
     - 2,299,886
     - 2,298,995
     - 21.08%
   * - M4
     - 1,704,651
     - 1,705,071
     - 17.20%
   * - M5
     - 2,307,002
     - 2,291,554
     - 15.30%
   * - M6
     - 1,597,128
     - 1,597,128
     - 13.82%
   * - M7
     - 1,647,623
     - 1,647,623
     - 16.07%

The tightest global-route tile is 113% full at (141.4, 193.8) um, as before (114%), and no
layer overflows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (ddb143e)
     - This layout (998772d)
   * - Placed setup slack, SS (layout tool's estimate)
     - +4.0 ps
     - +8.8 ps
   * - Global route setup slack, SS (estimate)
     - -2.6 ps
     - -16.0 ps, TNS -35.9 ps, on four write-data pins of M
   * - Routed repair, setup and hold (layout tool's extraction)
     - +2.8 ps, +5.3 ps
     - +1.1 ps, +5.1 ps
   * - Router markers after the repair round
     - 2
     - 0
   * - Sign-off setup slack (worst of three modes, SS, TT, FF)
     - +9.9 ps
     - +6.8 ps (func, SS, into ``wd_in[254]`` of M)
   * - Sign-off hold slack
     - +5.1 ps
     - +1.4 ps (bist, FF, collar request into ``we_in`` of C0)
   * - Static drop, VDD and VSS
     - 3.19%, 2.52%
     - 1.39%, 1.30%

Sign-off of this layout by mode and corner (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +6.8
     - +208.0
     - +270.3
     - +14.8
     - +9.7
     - +3.7
   * - bist
     - +8.5
     - +208.0
     - +270.3
     - +14.8
     - +9.7
     - +1.4
   * - shift
     - +4,871
     - +4,906
     - +4,924
     - +14.8
     - +9.7
     - +3.7

Both slacks are lower than on the first layout. The worst setup paths now end at M's write data,
from the fitter's sum registers, because M moved up by less than a row onto a row boundary; the
worst hold path is a collar's request into a color macro's write enable in BIST at the fast
corner, which the repair round kept above its 5 ps margin in its own extraction. Both pass.

Not run in this run: the checks other than slack, electrical, clocks, ir and routing. They run in
the whole sign-off of this layout.
