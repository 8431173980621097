Via resistance and routed margins
=================================

The release layout of ``r07_release_signoff.rst`` passed sign-off with +1.4 ps of hold at FF in
the bist mode, on the write enable of the C0 color macro, while the flow's own report of the same
layout read +5.1 ps, just over its 5 ps repair margin. This run finds why the two differ, makes
the flow time the routed layout as sign-off does, and repairs the routed layout to margins that
leave room for flat timing in the chip (flow of commits fac3aef and 400b9c1, sign-off of slack,
electrical and clocks with ``--only``).

Diagnosis
---------

The worst hold path runs from ``u_color.u_c0.u_collar.request[14]`` through one gate and one
buffer to ``we_in`` of the macro. Timed in one session of the layout tool with the same
constraints, the data arrival was the same within 0.5 ps for every parasitics file, but the
capture clock reached the macro 3.4 ps later with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics of the release layout
     - Macro clock arrival
     - Hold slack
   * - Flow extraction
     - 188.04 ps
     - 5.34 ps
   * - Flow extraction, via layers given a resistance in the database first
     - 188.04 ps
     - 5.34 ps
   * - OpenROAD extraction after the platform's RC settings, which equals sign-off's own
       extraction line for line below the header
     - 191.42 ps
     - 1.50 ps (1.4 ps in the sign-off report)

The technology LEF gives the via layers no resistance, and the layout tool's extraction keeps them
at zero whatever the database holds. Every via of the clock tree then counts as a short. The
platform's RC settings give 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and
6.3 on V8, which OpenROAD's extraction takes. The extraction of the layout tool is named in the
tools' notes.

Fix
---

Routed layouts are now extracted by ``flow/extract.tcl`` in OpenROAD, from the routed and the
final DEF. The routed repair, the final timing report, the clock report and the hand-off SPEF all
read that extraction. The detailed route and the routed repair no longer extract for themselves.

With the vias counted, the routed layout before repair read -2.8 ps of setup (func, SS) and
-1.6 ps of hold (FF). The routed repair then ran twice:

1. Hold aimed at 8 ps (``ROUTED_HOLD_MARGIN``), setup at 0. The margin is derived in the timing
   budgets of the specification. One cell was resized for setup, and 142 hold buffers were
   inserted and 10 cells resized for hold. The repair touched 306 nets, and the router left no
   violation. Sign-off read setup +3.1 ps, on the fitter's write data into M, and hold +8.1 ps.
2. Setup aimed at 8 ps as well (``ROUTED_SETUP_MARGIN``), about 1% of the period, because the
   repair had stopped at 2.6 ps in the flow. Two more cells were resized (one down, one to a
   faster threshold) and the hold repair was as before. The repair touched 308 nets, and the
   router again left no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup (func, SS)
     - Flow hold (FF)
     - Sign-off setup
     - Sign-off hold
   * - Release layout of ``r07_release_signoff.rst``
     - +1.1 ps (no via resistance)
     - +5.1 ps (no via resistance)
     - +6.8 ps
     - +1.4 ps
   * - Same routed layout before repair, vias counted
     - -2.8 ps
     - -1.6 ps
     - not run
     - not run
   * - Repair 1 (hold 8 ps)
     - +2.6 ps
     - +7.3 ps
     - +3.1 ps
     - +8.1 ps
   * - Repair 2 (setup and hold 8 ps)
     - +9.3 ps (bist +8.2 ps)
     - +7.3 ps
     - +8.3 ps (func), +8.5 ps (bist)
     - +8.1 ps

Both sign-off runs passed slack (63 of 63 items), electrical (19 of 19) and clocks (24 of 24).
They took 33 and 44 minutes. The other checks were not run on these layouts here. They ran in the
whole sign-off of the release, recorded in ``r09_release_signoff.rst``.

The routed clock report now reads the same tree with the vias counted. The skew of ``clk`` at SS
reads 38.3 ps (31.8 ps without via resistance) and 21.8 ps at FF (28.9 ps), with a mean insertion
of 271.7 ps at SS and 169.1 ps at FF.

Timing models
-------------

The hand-off views were written again from the first repaired layout, and a new own check compares
each timing model with flat timing of the block's netlist in a parent that wires every port out.
Every data port agreed within 0.8 ps in setup and 0.0 ps in hold (tolerance 3 ps). Three
asynchronous inputs (``rst_n``, ``ring_rst_n`` and ``bist_start``) are bounded by a maximum delay
that ignores clock latency, which a model can only express as a setup arc less the block's clock
insertion, so their models read up to 239 ps more setup slack than flat timing. The check judges
their setup flat alone, and the integration notes give the bound that the chip must apply.
