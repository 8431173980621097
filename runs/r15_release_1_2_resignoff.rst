Release 1.2: sign-off with constraints a corner
===============================================

The first sign-off of release 1.2 (record *Release 1.2: sign-off of both configurations*, commit
f5d1f84) left one own check failing: ``make readback-sdc`` read the port figures of ``dru`` up to
1.82 ps off sign-off's. The hand-off views then held one SDC a mode, written in one session for
all corners, so each port budget counted from one reference register at every corner, where
sign-off picks the register nearest each corner's mean clock arrival.

Commit d46d8e8 writes the constraints one file a mode and corner (``dru_MODE_slow.sdc``,
``_typical`` and ``_fast``, 12 in each configuration), each in a fresh OpenROAD session of that
corner alone, set up as sign-off sets up a corner: the corner's cell libraries, the final DEF, and
the routed parasitics read before the constraints. The layout tool, one corner a session, and
OpenSTA without the layout were tried first and still picked other registers at some corners
(*Tools of the DRU flow*, section Views and read-back). The committed views therefore changed from
14 to 22 files in each configuration, and both configurations were signed off again. Commit
8050442 adds only the tools' notes to d46d8e8.

Run
---

One fresh clone of commit 8050442 with an empty ``build/`` and an empty ``HOME``:

- ``make views`` from 23:50 UTC, and ``make CONFIG=dru_4k120 views`` from 00:05, once the detailed
  route of ``dru`` had ended. The 12 constraint sessions of each configuration ran one after the
  other, about 2.5 minutes each, since ``make`` ran without ``-j``.
- ``make signoff RECORD=1`` from 00:52 to 02:21 (89 minutes at four jobs, with the speed grade's
  flow and a CI run beside it for most of it).
- ``make CONFIG=dru_4k120 signoff RECORD=1`` from 02:21 to 04:09 (108 minutes at four jobs, alone but for the hand-off
  checks of ``dru``).

The routed DEFs and the netlists ``views/dru.v`` are byte for byte those of the first release 1.2
clone, in both configurations (SHA-256 below), so the layouts did not change. The GDS and the
SPEF differ from that clone's only in their date stamps: KLayout's layout comparison of the two
``dru`` GDS files found the same geometry, and the two SPEF files are equal after their ``*DATE``
lines.

``dru``
-------

``make signoff RECORD=1`` ended with::

    PASS  rebuilt      22 of 22 items passed, 3 s
    PASS  slack        84 of 84 items passed, 2338 s
    PASS  gatesim      24 of 24 items passed, 3870 s
    PASS  drc          3 of 3 items passed, 5148 s
            note: 103994 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5316 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check gave the items and notes of the first release 1.2 run, except ``rebuilt``, which now
compares 22 views. The 18 figures written to ``runs/signoff.csv`` equal the committed ones, so the
file did not change: setup +46.6 ps at SS, hold +8.1 ps (FF), +14.4 ps (TT) and +20.9 ps (SS)
and 173.06 mW of power. The same three mutants survive, and the DRC deck found the
same 22 markers of ``GATE.S.1`` (see below).

``dru_4k120``
-------------

``make CONFIG=dru_4k120 signoff RECORD=1`` ended with::

    PASS  rebuilt      22 of 22 items passed, 3 s
    PASS  slack        84 of 84 items passed, 3185 s
    PASS  gatesim      24 of 24 items passed, 4709 s
    PASS  drc          3 of 3 items passed, 6259 s
            note: 110399 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6465 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru_4k120: 29 passed; not applicable: frozen, antenna, levels, faults, record

As for ``dru``, every check gave the items of the first release 1.2 run but ``rebuilt``, and the
figures written to ``runs/signoff.csv`` equal the committed ones: setup +28.9 ps at SS, hold
+8.1 ps (FF), +14.3 ps (TT) and +22.1 ps (SS). The same three mutants survive.

Hashes of the build products
----------------------------

SHA-256 in this clone. The DEF and netlist hashes equal those of the first release 1.2 clone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``build/gds/dru.gds``
     - ``9009d90c78b62630926bcf860c6bee3e50bff09b1d5310faca6a606aac9ab5a3``
   * - ``build/views/dru.v``
     - ``0df1910e9b1c894b8d7b0ad6637a4546cab36fe7dc767ffb951cc2362b3db7eb``
   * - ``build/route/dru_final.spef``
     - ``18e81fc759512fdef358bcc2d8d7e143c1d8881f0549aec167e2ae1ead6d39e9``
   * - ``build/route/dru_final.def``
     - ``399472486f68722f14e1606f2b8892a996267b76c77b3269386313482c73d33c``
   * - ``build/dru_4k120/gds/dru.gds``
     - ``11b0335d56f7106e075bcb63a467b4737641d5f74f8d2b2e82af1041a215b710``
   * - ``build/dru_4k120/views/dru.v``
     - ``b5b512302be94b5861c654f0f635b4e30e9c25ce94b52a1db87d139413165339``
   * - ``build/dru_4k120/route/dru_final.spef``
     - ``bc5d8b1f9a205437aa04deadf18d6580c72cc7a3d66ce5777b09ea29ae89b092``
   * - ``build/dru_4k120/route/dru_final.def``
     - ``5f263092b78b38311d807c92083e74919e87a80649ed71c38505c339b8899075``

Hand-off checks in the clone
----------------------------

``make handoff-checks test-view-checks`` and the same with ``CONFIG=dru_4k120`` ran in the clone,
the read-back after each sign-off against the run's own ``report.json``; the speed grade's checks
that need no report ran while its sign-off was still going. The view checks themselves ran within
``make views``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``dru``
     - ``dru_4k120``
   * - ``check-views``
     - passes: models within 0.5 ps of flat setup, 0.0 ps of hold
     - passes: models within 0.7 ps of flat setup, 0.0 ps of hold
   * - ``compare-views``
     - 22 of 22 committed views equal the built ones
     - 22 of 22 committed views equal the built ones
   * - ``readback-lef``
     - harness 227.1 x 409.4 um, 322 pins, 0 markers, 0 opens, 0 unrouted nets
     - harness 227.1 x 429.7 um, 322 pins, 0 markers, 0 opens, 0 unrouted nets
   * - ``readback-sdc``
     - passes: 48 of 48 figures within 1 ps; setup and hold equal to 0.001 ps, output checks at
       most 0.041 ps apart (output setup of ``shift`` and ``capture`` at SS)
     - passes: 48 of 48 figures within 1 ps; setup and hold equal to 0.001 ps, output checks at
       most 0.043 ps apart (output setup of ``capture`` at FF)
   * - Bad inputs
     - each fails as it must; the dropped budget of ``out_data[62]`` reads +4.75, +6.60 and
       +8.10 ps over sign-off at SS, TT and FF
     - each fails as it must; the dropped budget reads +2.63 ps (TT) and +10.08 ps (FF) at the
       outputs

The first release 1.2 run read 8 of 24 port figures of ``dru`` 1.14 to 1.82 ps off, and the
dropped budget there stood beside those misses; with the constraints of each corner the good
input agrees within 0.041 ps, so that bad input is now clear of the tolerance by 4.7 ps or more.

The other own checks (``scan-sim``, ``scan-test``, ``xcheck``, ``assertions``, ``layout-figures``,
``decap-leakage``, ``equivalence-capture`` and the rest) were not run again in this clone. They
ran on the same layouts (the same DEFs and netlists) for the first release 1.2 run, with the
results given in its record.

Two checks were added after commit 8050442 and ran in the working tree, whose routed DEFs and
netlists are the same as this clone's:

- ``make test-equivalence-capture`` runs a second bad input, the port buffer of ``out_valid`` made
  an inverter. The equivalence checker refused it with a counterexample in both configurations,
  in about two minutes each (*DRU verification*, section Capture equivalence).
- ``make drc-probe`` reruns the kit's ``GATE.S.1`` rule on a clip of the GDS around each of the
  two places where sign-off's DRC found its 22 markers in ``dru``:

  .. list-table::
     :header-rows: 1
     :widths: 30 35 35

     * - Clip
       - 139.7, 92.3 um
       - 60.5, 264.6 um
     * - As laid out
       - 11 markers
       - 11 markers
     * - Every decoupling cell swapped for plain filler of its width
       - 11
       - 11
     * - Without the LVT cell at the place
       - 0 (``ICGx8DC_ASAP7_75t_L``)
       - 0 (``OA332x1_ASAP7_75t_L``)
     * - Without its RVT neighbour
       - 0 (``TAPCELL_ASAP7_75t_R`` in the row below, rotated)
       - 1 (``FILLERxp5_ASAP7_75t_R`` beside it)
     * - Without any other touching cell
       - 11
       - 11

  So the markers do not come from the decoupling cells, as the first release 1.2 record supposed,
  but from an LVT cell beside an RVT tap cell or half-site filler. Each cell alone passes the
  rule. The probe fails on a place without a marker (``make test-drc-probe``). The rule is one
  that sign-off does not judge, and the layout was not changed for it.

CI
--

``bash .ci/run`` in a fresh clone of commit be7ffe4 with an empty ``HOME`` and ``CI_CORES=10``
passed 13 steps and failed none in 2,863 s, beside the whole sign-off of ``dru`` and the speed
grade's flow. The bench, coverage and mutants of ``dru`` at one job took 1,847 s of it. CI was not
timed on an idle machine, and it stays over the 20 minutes that it aims at.
