Run table
=========

Each row is one build of the full block at the commit named, at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 25 ps setup uncertainty, before the clock tree unless the stage says
otherwise. Slacks are from the layout tool's placement-based parasitic estimate. A record of
each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 10 8 9 7 14 19

   * - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, util.)
     - Record
   * - c4f0f96
     - synthesis, both lane counts
     - -219 est.
     - -150 est.
     - n/a
     - n/a
     - n/a
     - 32,569 (3 lanes)
     - ``r01_trial_synthesis.rst``
   * - d79dbe9
     - detailed placement
     - -130.7
     - -37.1
     - -7.0
     - not run
     - not run
     - 34,707 (56.2%)
     - ``r02_first_placement.rst``
   * - 82a7c3b
     - detailed placement
     - +4.0
     - 0.0
     - -6.9
     - not run
     - not run
     - 35,151 (56.3%)
     - ``r03_repipelining.rst``
   * - ddb143e
     - routed repair and GDS
     - +2.8
     - 0.0
     - +5.3 (FF)
     - 8 tracks
     - 2
     - 35,151 (56.3%)
     - ``r04_first_route.rst``
   * - ddb143e
     - sign-off, three parts
     - +9.9
     - 0.0
     - +5.1
     - 8 tracks
     - 2 (router), 0 (DRC deck)
     - 35,151 (56.3%)
     - ``r05_first_signoff.rst``
   * - 998772d
     - sign-off of slack, electrical, clocks, IR and routing
     - +6.8
     - 0.0
     - +1.4
     - 0
     - 0 (router)
     - 38,284 (57.5%, routed)
     - ``r06_label_column_and_grid.rst``
   * - 86bc045
     - whole sign-off from a fresh clone, SIGNOFF PASS
     - +6.8
     - 0.0
     - +1.4
     - 0
     - 0 (router), 0 (DRC deck)
     - 38,284 (57.5%, routed)
     - ``r07_release_signoff.rst``
   * - fac3aef
     - routed repair with the vias counted, hold to 8 ps; sign-off of slack, electrical, clocks
     - +3.1
     - 0.0
     - +8.1
     - 0
     - 0 (router)
     - not recorded (same cells but one)
     - ``r08_via_resistance_and_margins.rst``
   * - 400b9c1
     - routed repair with setup and hold to 8 ps; sign-off of slack, electrical, clocks
     - +8.3
     - 0.0
     - +8.1
     - 0
     - 0 (router)
     - 38,631 (57.5%, routed)
     - ``r08_via_resistance_and_margins.rst``
   * - 9c6c75a
     - whole sign-off from a fresh clone, SIGNOFF PASS
     - +8.3
     - 0.0
     - +8.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 38,631 (57.5%, routed)
     - ``r09_release_signoff.rst``
   * - f22d654
     - 4-lane synthesis and workload, ``dru_4k120``
     - -312 est.
     - -24.8 est.
     - n/a
     - n/a
     - n/a
     - 37,250 (53.02%)
     - ``r10_speed_grade_synthesis.rst``
   * - f22d654
     - 4-lane detailed placement, ``dru_4k120``
     - -51.5
     - -0.4
     - -7.7
     - not run
     - not run
     - 39,709 (56.5%)
     - ``r11_speed_grade_first_layout.rst``
   * - f22d654
     - 4-lane routed repair, ``dru_4k120``
     - +26.1
     - 0.0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 41,130 (59%, routed)
     - ``r11_speed_grade_first_layout.rst``
   * - b0fdd38
     - whole sign-off of ``dru_4k120`` from a fresh clone, SIGNOFF PASS
     - +23.5
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 41,131 (58.5%, routed)
     - ``r12_speed_grade_release_signoff.rst``
   * - f5d1f84
     - ``dru`` with capture, spare and decoupling cells, chains by clock gate, ``ring_clk`` balanced: placement
     - +37.4
     - 0.0
     - -6.9
     - n/a
     - n/a
     - 17,852 (56.6%)
     - ``r13_release_1_2_layouts.rst``
   * - f5d1f84
     - ``dru``, routed and repaired
     - +46.6
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router)
     - 57.15% routed
     - ``r13_release_1_2_layouts.rst``
   * - f5d1f84
     - ``dru_4k120``, placement after setup repair at detailed placement
     - +20.0
     - 0.0
     - -7.7
     - n/a
     - n/a
     - 19,578 (56.7%)
     - ``r13_release_1_2_layouts.rst``
   * - f5d1f84
     - ``dru_4k120``, routed and repaired
     - +27.3
     - 0.0
     - +6.1 (FF)
     - 0
     - 0 (router)
     - 57.43% routed
     - ``r13_release_1_2_layouts.rst``
   * - f5d1f84
     - whole sign-off of ``dru`` from a fresh clone, SIGNOFF PASS, ``rebuilt`` passing
     - +46.6
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 38,038 (57.7%, routed)
     - ``r14_release_1_2_signoff.rst``
   * - f5d1f84
     - whole sign-off of ``dru_4k120`` from the same clone, SIGNOFF PASS, ``rebuilt`` passing
     - +28.9
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 40,345 (57.9%, routed)
     - ``r14_release_1_2_signoff.rst``
   * - 8050442
     - whole sign-off of ``dru`` from a fresh clone, constraints a mode and corner, SIGNOFF PASS,
       ``rebuilt`` 22 of 22
     - +46.6
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 38,038 (57.7%, routed)
     - ``r15_release_1_2_resignoff.rst``
   * - 8050442
     - whole sign-off of ``dru_4k120`` from the same clone, constraints a mode and corner, SIGNOFF
       PASS, ``rebuilt`` 22 of 22
     - +28.9
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 40,345 (57.9%, routed)
     - ``r15_release_1_2_resignoff.rst``
   * - 0bd4bfe
     - metal-only ECO of the release 1.2 ``dru`` layout (``dru_eco1``), 10 spares, 26 nets
       rerouted, whole sign-off SIGNOFF PASS with ``frozen`` and ``rebuilt`` passing
     - +46.6
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck); 2 stock M4.S.5 markers added (clip DRC)
     - 38,038 (57.7%, routed)
     - ``r16_release_1_3_eco.rst``
   * - 05ffa94
     - metal-only ECO of the release 1.2 ``dru_4k120`` layout (``dru_4k120_eco1``), 9 spares, 25
       nets rerouted, whole sign-off SIGNOFF PASS with ``frozen`` and ``rebuilt`` passing
     - +28.9
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 (router), 0 (DRC deck), 0 added (clip DRC)
     - 40,345 (57.9%, routed)
     - ``r16_release_1_3_eco.rst``
   * - 8a1049c
     - release 1.4 layout of ``dru`` from synthesis, placed (setup before the tree)
     - +22.5
     - 0.0
     - n/a
     - 0 (global route)
     - not run
     - 52.94% at the start
     - ``r17_release_1_4.rst``
   * - 8a1049c
     - release 1.4 layout of ``dru_4k120`` from synthesis, placed (setup before the tree)
     - +17.6
     - 0.0
     - n/a
     - 0 (global route)
     - not run
     - 53.22% at the start
     - ``r17_release_1_4.rst``
   * - 8a1049c
     - whole ``make signoff`` of ``dru`` from an empty ``build/``, SIGNOFF PASS, own checks on the
       same layout passing, ``rebuilt`` 22 of 22
     - +39.3
     - 0.0
     - +8.2 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 38,069 (57.7%, routed)
     - ``r17_release_1_4.rst``
   * - dd535fa
     - whole ``make CONFIG=dru_4k120 signoff`` of the same build inputs, SIGNOFF PASS, own checks on
       the same layout passing, ``rebuilt`` 22 of 22
     - +31.7
     - 0.0
     - +7.2 (FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 40,720 (58.5%, routed)
     - ``r17_release_1_4.rst``
