4K120 speed grade: synthesis and workload at four lanes
=======================================================

The landed RTL was synthesized at ``LANES`` = 4 (``make CONFIG=dru_4k120 synth``, which defines
``DRU_LANES=4`` from the configuration's design file) at commit a1f888e, before any layout, with
the same script, libraries and settings as the 3-lane release. The 3-lane build was synthesized
again at the same commit, and its netlist is byte for byte the release's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells
     - Logic cells
     - Registers
     - Logic area (um2)
     - Macro area (um2)
     - SLVT share
   * - ``dru`` (3 lanes)
     - 104,237
     - 104,216
     - 23,326
     - 15,468.1
     - 19,814.3 (21 macros)
     - 9.20%
   * - ``dru_4k120`` (4 lanes)
     - 113,877
     - 113,854
     - 25,379
     - 16,967.5
     - 20,282.5 (23 macros)
     - 9.72%

The synthesis count includes the macros, one cell each. The sign-off check ``size`` counts logic
cells alone, which is why the release record gives 104,216 where the synthesis report gives
104,237. Areas are the cells' footprints from their abstracts, as the floorplan adds them up.

Logic area by unit
------------------

``make unit-area`` (``scripts/unit_area.py``) gives each gate the unit of the nearest register
or macro that it feeds, since flat synthesis keeps only the registers' names.

.. list-table::
   :header-rows: 1

   * - Unit
     - 3 lanes (um2)
     - 4 lanes (um2)
   * - Plane fitter and solver (``u_fit``)
     - 3,391.3
     - 3,413.2
   * - Blender (``u_blender``)
     - 2,317.4
     - 2,302.8
   * - Cluster control, color read, center update and label store
     - 1,689.4
     - 1,671.5
   * - Each lane (``g_lane[i]``)
     - 1,438.7 to 1,464.9
     - 1,411.0 to 1,440.0
   * - Each accumulator pair's logic (``u_acc*``)
     - 193.9 to 195.9
     - 187.7 to 189.2
   * - Plane store (``u_planes``)
     - 1,068.4
     - 1,061.9
   * - Loader, buffers, ports, ring, BIST and the rest
     - 2,073.9
     - 2,085.2
   * - Total
     - 15,468.1
     - 16,967.5

The fourth lane and its accumulator logic add 1,599.6 um2. The 3-lane gearbox goes, and the
lanes' sums narrow by a bit, so the three other lanes and the shared units shrink slightly, and
the logic grows by 1,499.4 um2 in all. The plan estimated about 1,400 um2 for a lane.

Workload at four lanes
----------------------

``signoff run signoff/dru_4k120.toml --only lock,design,bench`` ran the design file's twelve
runs at four lanes, and every run passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 44 s
    figures: bench_lanes=4 bench_tile_cycles=4384 bench_center_update_cycles=30 bench_bist_cycles=5160

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 lanes (release)
     - 4 lanes
     - Goal at 4 lanes
   * - ``tile_cycles``
     - 5,608
     - 4,384
     - at most 4,800
   * - ``tile_cycles * lanes``
     - 16,824
     - 17,536
     - at most 19,200
   * - Center update (cycles)
     - 30
     - 30
     - at most 40
   * - BIST (cycles)
     - 5,160, 21 macros
     - 5,160, 23 macros
     - at most 12,000
   * - Frames a second at 1,188 MHz, 2,025 tiles a frame
     - 104.6
     - 133.8
     - 120 (4K at 120 Hz)

The fault run that the design file gives the fourth lane (``u_cluster.g_lane3.u_acc3.u_ap``,
read address bit 4 stuck at 1) reads ``BIST_STATUS2`` as 0x80 and ``BIST_RESULT`` as 0x03 in
both of its BIST runs, so AP3's fail flag reaches bit 7 of byte 2 and ``bist_fail``.

Outline
-------

The cells and macros take 37,250.0 um2, so 53% gives a core of 70,283 um2. At the release's
width of 3,379 sites (182.466 um) that is 1,426.6 rows. The outline is fixed at 1,426 rows
(385.020 um), a start of 53.02%, and a die of 186.786 x 389.340 um (72,723 um2), below the
ceiling of 74,000 um2.

Not run
-------

Coverage and mutants were not run at four lanes here. The first placement follows in the next
record.
