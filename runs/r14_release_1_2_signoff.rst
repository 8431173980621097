Release 1.2: sign-off of both configurations
============================================

Release 1.2 was built and signed off from a fresh clone of commit f5d1f84 with an empty
``build/`` and an empty ``HOME``. The clone ran ``make views`` and ``make CONFIG=dru_4k120
views`` first, then ``make signoff RECORD=1`` and ``make CONFIG=dru_4k120 signoff RECORD=1`` one
after the other, each of which rebuilds whatever is missing and then runs the whole sign-off of
its configuration at four jobs.

The first detailed route of ``dru`` in that clone was killed by the machine's out-of-memory
killer at 19:22 UTC, while the speed grade's clock tree stage and other jobs ran beside it. The
flow of ``dru`` was started again in the same clone from its saved global route, and its routed
DEF, netlist and GDS are byte for byte those of the working tree's own build of the same commit
(SHA-256 below), so the layout does not depend on the restart.

``dru``
-------

``make signoff RECORD=1`` ran from 19:46 to 21:01 UTC (the sign-off itself 75 minutes at four
jobs) and ended with::

    PASS  rebuilt      14 of 14 items passed, 3 s
    PASS  slack        84 of 84 items passed, 1965 s
    PASS  drc          3 of 3 items passed, 4363 s
            note: 103994 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4474 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (record *Release sign-off, rebuilt*)
     - Release 1.2
   * - Timed modes
     - func, bist, shift
     - func, bist, shift, capture
   * - Worst setup, SS
     - +8.3 ps
     - +46.6 ps (func and bist)
   * - Worst hold, FF, TT and SS, every mode
     - +8.1, +14.7, +23.1 ps
     - +8.1, +14.4, +20.9 ps
   * - Static drop, VDD and VSS
     - 1.39% and 1.30%
     - 1.19% and 1.06%
   * - Power, workload at 1,188 MHz, TT
     - 173.8 mW
     - 173.1 mW (macros 137.4 mW, leakage 2.8 mW, clock network 8.5 mW), 100% of 488,909
       pins annotated
   * - Placed cells, utilization by sign-off
     - 119,238, 58.0%
     - 116,871, 57.7%
   * - Coverage, lines and branches
     - 99.89%, 99.41%
     - 99.89%, 99.41%
   * - Mutants, all and control logic
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Committed views against the built ones
     - not listed
     - 14 of 14 equal

The ``rebuilt`` check compared the 14 committed views of ``views/dru/`` with those that the clone
built, and every one was equal. The DRC deck, which runs on a sample of 141 of the 703 windows,
found no marker in a judged rule. It found 22 markers of ``GATE.S.1`` in two places
(139.7, 92.3 um and 60.5, 264.6 um), a rule that it counts among those that stock blocks break
too and does not judge. Release 1.0 had no marker of that rule, so it is likely to come from the
decoupling cells, whose poly reaches their cell edge. This was not looked into further.

The three surviving mutants are the multiplier's ``busy``, ``held[0]`` in the plane store and the
test enable of the slot 0 clock gate, the three that *DRU verification* explains.

``dru_4k120``
-------------

``make CONFIG=dru_4k120 signoff RECORD=1`` ran from 21:01 to 22:26 UTC (85 minutes at four jobs,
its flow already built) and ended with::

    PASS  rebuilt      14 of 14 items passed, 3 s
    PASS  slack        84 of 84 items passed, 2382 s
    PASS  gatesim      24 of 24 items passed, 3619 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru_4k120: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (record *4K120 speed grade: release sign-off*)
     - Release 1.2
   * - Worst setup, SS
     - +23.5 ps
     - +28.9 ps
   * - Worst hold, FF, TT and SS, every mode
     - +8.1, +12.4, +20.5 ps
     - +8.1, +14.3, +22.1 ps
   * - Static drop, VDD and VSS
     - 1.22% and 1.04%
     - 1.22% and 1.04%
   * - Power, workload at 1,188 MHz, TT
     - 196.9 mW
     - 196.5 mW (macros 153.5 mW, leakage 3.1 mW, clock network 11.0 mW), 100% of 537,629
       pins annotated
   * - Placed cells, utilization by sign-off
     - 133,248, 58.5%
     - 128,106, 57.9%
   * - Coverage, lines and branches
     - 99.89%, 99.26%
     - 99.89%, 99.26%
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30 (one more proved equivalent), 20 of 20
   * - Tile period, center update, BIST
     - 4,384, 30, 5,160 cycles
     - 4,384, 30, 5,160 cycles

The DRC deck ran on 149 of the 741 windows and found no marker in a judged rule, and 110,399
markers in 14 rules that stock blocks break too. The surviving mutants are the same three as in
``dru``.

Hashes of the build products
----------------------------

GDS, scan-inserted netlist and parasitics stay build products. These are their SHA-256 in the
release clone. The routed DEF of each configuration is the same in the working tree's build.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``build/gds/dru.gds``
     - ``3143eb96c7abe0c56a4dfc5be51fad800e8439262ea96ad128e6367c706b9234``
   * - ``build/views/dru.v``
     - ``0df1910e9b1c894b8d7b0ad6637a4546cab36fe7dc767ffb951cc2362b3db7eb``
   * - ``build/route/dru_final.spef``
     - ``743709bfefb15e4091408891bb4f628427318da868a99f27bdbb5692e21e055d``
   * - ``build/route/dru_final.def``
     - ``399472486f68722f14e1606f2b8892a996267b76c77b3269386313482c73d33c``
   * - ``build/dru_4k120/gds/dru.gds``
     - ``16d78ef72e3b1294c0a9a4a198a1a423bb0740d122cce0e11fd5f3a00baf1a8a``
   * - ``build/dru_4k120/views/dru.v``
     - ``b5b512302be94b5861c654f0f635b4e30e9c25ce94b52a1db87d139413165339``
   * - ``build/dru_4k120/route/dru_final.spef``
     - ``f1dc3fc53f0fc5afafa2ee02bab196d20b84741cf2b8d43a04603e8675f25496``
   * - ``build/dru_4k120/route/dru_final.def``
     - ``5f263092b78b38311d807c92083e74919e87a80649ed71c38505c339b8899075``

Own checks on the same layouts
------------------------------

``make own-checks`` and ``make CONFIG=dru_4k120 own-checks`` ran in the working tree, whose routed
DEFs and synthesized netlists are byte for byte those of the release clone. The read-back of the
constraints compares with a sign-off report, so it ran again after each release run against that
run's ``report.json`` (``SIGNOFF_REPORT=``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Own check
     - ``dru``
     - ``dru_4k120``
   * - ``scan-sim``
     - 16 chains of 1,457 and 1,458 flops shift their pattern
     - 16 chains of 1,585 and 1,586 flops shift their pattern
   * - ``scan-test``, 32 patterns
     - 746,112 bits judged, 0 wrong, 439 masked (0.06%), 48 crossing bits in either order;
       tile after scan matches
     - 811,808 bits judged, 0 wrong, 152 masked (0.02%), 81 crossing bits in either order;
       tile after scan matches
   * - ``xcheck``
     - 14,301 samples, no unknown output
     - 12,818 samples, no unknown output
   * - ``assertions``
     - ``reset_clk``, ``reset_ring``, ``reset_both`` pass
     - ``reset_clk``, ``reset_ring``, ``reset_both`` pass
   * - ``layout-figures``
     - SLVT 5.50% of 116,871; 1,107 spares in 123 clusters; 98,504 decoupling cells
       (20,674 um2)
     - SLVT 4.45% of 128,106; 1,062 spares in 118 clusters; 106,735 decoupling cells
       (21,527 um2)
   * - ``decap-leakage``
     - 1.06 uW at TT, 1.27 uW at SS
     - 1.10 uW at TT, 1.31 uW at SS
   * - ``check-views``
     - models within 0.5 ps of flat setup, 0.0 ps of hold; least port margin 46.8 ps (SS),
       22.8 ps (FF)
     - models within 0.7 ps of flat setup, 0.0 ps of hold; least port margin 19.5 ps (SS),
       10.5 ps (FF)
   * - ``compare-views``
     - 14 of 14 committed views equal the built ones
     - 14 of 14 committed views equal the built ones
   * - ``readback-lef``
     - harness 227.1 x 409.4 um, 0 markers, 0 opens, 0 unrouted nets
     - harness 227.1 x 429.7 um, 0 markers, 0 opens, 0 unrouted nets
   * - ``readback-sdc``
     - fails: worst setup and hold within 0.22 ps, but 8 of 24 port figures 1.14 to 1.82 ps off
     - passes: all 48 figures within 0.67 ps of sign-off
   * - ``crossing-patterns``
     - all 30 patterns match crossings of the run
     - all 31 patterns match crossings of the run

Every bad input of these checks failed as it must, each with its expected line. For ``dru`` the
dropped port budget read 6.96 ps over sign-off on ``out_data`` setup at FF, beside the port
figures that the good SDC already misses by up to 1.82 ps, so that bad input is weak there.

CI
--

``bash .ci/run`` in a fresh clone of commit c1e8515 with an empty ``HOME`` passed 13 steps and
failed none in 1,661 s at 14 threads, on a machine that ran the release flows and other checks
beside it. The scan capture tests took 99 s and 109 s beside the bench. A second run, in a fresh
clone of commit 448d062 at 10 threads (``CI_CORES=10``) beside the speed grade's sign-off, passed
13 of 13 in 2,633 s, most of it the bench, coverage and mutants of ``dru`` at one job. Neither
figure was taken on an idle machine, and both are over the 20 minutes that CI aims at.
