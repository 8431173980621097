First sign-off of the routed layout
===================================

The layout of the first clock tree and routing run (RTL of commit 82a7c3b, flow of commit
ddb143e) was signed off with ``signoff run signoff/dru.toml`` in three parts, each with its own
output folder, so that the design-rule check could run beside the rest within the machine's
memory: every check but DRC and LVS (``-j 8``, 70 minutes), DRC and LVS (``-j 4``, 34 minutes),
and crossings and structure again after their entries were added (``-j 2``, 6 minutes).
Together they cover every check of the block. Frozen, rebuilt and levels have nothing to judge
in this project, and record was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
     - pass
   * - structure, crossings
     - fail in the first part (16 reserved inputs and 154 crossings not yet listed), pass after
       the entries were added
   * - placement, macros, grid, power, parasitics, corners
     - pass
   * - slack (setup and hold, three modes, SS, TT and FF)
     - pass, worst setup +9.9 ps, worst hold +5.1 ps
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
   * - goals
     - pass: ``tile_lane_cycles`` 16,824, center update 30, BIST 5,164 cycles
   * - drc, lvs
     - pass (0 violations, 86,041 markers in rules that stock blocks break too)
   * - routing
     - fail: 2 M4 spacing markers
   * - ir
     - fail: VDD 3.19%, VSS 2.52%, against 3%
   * - antenna, faults
     - not applicable

Excerpts from the reports::

    FAIL  routing      5 of 6 items passed, 4190 s
            fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: _023327_ and
            inst:u_labels.u_l2.g_macro.u_macro at 141.772 44.184 um, _023455_ and
            inst:u_labels.u_l0.g_macro.u_macro at 129.748 44.184 um
    FAIL  ir           1 of 2 items passed, 3435 s
            fail drop/VDD: 3.1867 % (at most 3), 22.3 mV at u_cluster.u_acc2.u_ac.u_macro (66.554, 247.392)
    PASS  slack        63 of 63 items passed, 2319 s
    PASS  drc          3 of 3 items passed, 2045 s
    figures: synth_cells=1.0422e+05 die_area_um2=68941 core_area_um2=66558 cell_area_um2=18384
             wire_length_um=1.0205e+06 power_mw=173.71 setup_slack_ns=0.009852 hold_slack_ns=0.005072

Diagnosis
---------

The two spacing markers sit where signal wires on M4 pass the pin faces of label buffers L0 and
L2 at the same height, which the router's own check after the repair round also reports. The
VDD drop peaks at the accumulator regfile AC2, in the middle of the band, which is furthest from
the M8 and M9 supply straps and draws the regfile's 1.5 mW through the band's sparse M5 to M7
straps. Both stay in ``signoff/pending`` with their figures. Power and IR drop rest on the
specification's macro powers and typical-only macro views, so they are estimates.

Next
----

The floorplan stacks L1 directly on L0 and P directly on L2, which hems in the bottom pins of L0
and L2, so the column needs a gap. A denser strap pitch over the middle band follows for the
drop, then the layout again.
