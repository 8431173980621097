Release sign-off
================

Release 1.0 was signed off by one ``make signoff RECORD=1`` in a fresh clone of commit 86bc045,
with an empty ``build/`` and an empty ``HOME``. The make call synthesized the frozen RTL, built the
layout, the GDS and the hand-off views with their checks, and then ran ``signoff run
signoff/dru.toml -j 4 --record`` as one run with no ``--only``. It started at 20:37:31 UTC and
ended at 22:00:29 UTC on 2026-12-25, 83 minutes in all, of which the sign-off run took 70.

The routed DEF of the clone is byte for byte the one of the layout run of
``r06_label_column_and_grid.rst`` (SHA-256 4a196414f68bbb04...), and so is its synthesized netlist
(e2b5f71ecde66a3b...). The GDS differs only in its time stamps.

Verdict
-------

Every line of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 48 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  crossings    11 of 11 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  placement    4 of 4 items passed, 513 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 670 s
    PASS  grid         7 of 7 items passed, 1218 s
    PASS  parasitics   3 of 3 items passed, 1898 s
    PASS  electrical   19 of 19 items passed, 1898 s
    PASS  slack        63 of 63 items passed, 1908 s
    PASS  corners      14 of 14 items passed, 1908 s
    PASS  power        4 of 4 items passed, 2198 s
    PASS  gatesim      24 of 24 items passed, 2669 s
    PASS  macros       19 of 19 items passed, 2720 s
    PASS  ir           2 of 2 items passed, 3143 s
    PASS  exceptions   3 of 3 items passed, 3668 s
    PASS  constrained  26 of 26 items passed, 3669 s
    PASS  clocks       24 of 24 items passed, 3669 s
    PASS  sdc          30 of 30 items passed, 3669 s
    PASS  routing      6 of 6 items passed, 3714 s
    PASS  drc          3 of 3 items passed, 4007 s
    PASS  mutants      2 of 2 items passed, 4207 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv``, which is committed. A later run compares its figures
with that file within 2%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +6.8 ps (func, SS, into ``wd_in[254]`` of M)
   * - Worst hold slack
     - +1.4 ps (bist, FF, a collar's request into ``we_in`` of C0)
   * - Static drop
     - VDD 1.39% (9.75 mV), VSS 1.30% (9.07 mV), both at a clock buffer beside AC1
   * - Power, workload at 1,188 MHz, TT
     - 173.7 mW (macros 137.4, internal 110.5, switching 12.5, leakage 2.8, clock 9.2), with
       100% of 493,237 pins annotated from the ``workload`` run
   * - Router rules, opens and shorts
     - 0, 0 of 128,915 nets, 0
   * - DRC and LVS
     - pass. The deck ran 258 rules on 141 of the die's 703 windows (sign-off's sample), and
       102,708 markers in 15 rules that stock blocks break too are not judged
   * - Die, core and cell area
     - 68,941 um2, 66,558 um2, 18,468 um2
   * - Wire length
     - 995,766 um
   * - Cells counted by sign-off
     - 104,216

Setup and hold by mode and corner equal those of the layout run (table in
``r06_label_column_and_grid.rst``).

Own checks
----------

``make own-checks`` ran on the same layout (the build of the layout run, whose DEF is the clone's
byte for byte), after the scan shift was moved to the sign-off netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass, 16 chains of 1,457 and 1,458 flops shifted end to end through the sign-off netlist;
       the swapped-input case fails as it must
   * - ``xcheck``
     - pass on the RTL and the synthesized netlist, 14,301 samples; the case without the skid
       count reset fails on both
   * - ``assertions``
     - pass, the three reset runs from an unknown start with every assertion live; the
       label-buffer case fails
   * - ``layout-figures``
     - pass, SLVT 3.91% of 119,109 logic cells, utilization 57.52%; the bad input, with half
       the RVT cells made SLVT (45.32%), fails
   * - ``check-views``
     - pass, 324 abstract pins equal to the layout and the pin order, 564 and 596 port checks of
       the timing models, least margin 24.4 ps (SS) and 10.0 ps (FF); both bad inputs fail

The clock report of the routed layout (``build/route/clock.txt``) gives 269.9 ps mean insertion
and 31.8 ps skew on ``clk`` at SS (167.7 ps and 28.9 ps at FF), and 113.6 ps and 1.2 ps on
``ring_clk`` (73.1 ps and 1.3 ps at FF), the same in every mode.

Repeat on the tagged commit
---------------------------

A second ``make signoff``, without ``RECORD``, ran in a fresh clone of the tagged commit cb5e8fb
(``v1.0``) with an empty ``build/`` and ``HOME``, from 22:22:11 to 23:46:58 UTC (85 minutes). It
compared its figures with ``runs/signoff.csv`` and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the first run, with the same setup and hold slacks, so the
release commit rebuilds the signed-off layout and views and reproduces the verdict.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit 1d93b72, with an empty ``HOME`` and the machine
otherwise idle, ended with ``6 passed, 0 failed`` in 7.0 minutes (model 8 s, cases 5 s, function
412 s, place 48 s, flow 90 s, early 253 s, side by side). The first CI of the project took about 27
minutes under load and 12.5 minutes unloaded with its steps one after another.

Not run
-------

The DRC deck judged a sample of windows, as sign-off runs it. Antenna, levels and faults have
nothing to judge in this project. The commits after 86bc045 change only the CI script, the
documents, the records, a kept bad input and the own checks' make rules, none of which the sign-off
run reads.
