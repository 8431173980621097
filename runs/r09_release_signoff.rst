Release sign-off, rebuilt
=========================

The release was built and signed off again after the extraction fix and the routed margins of
``r08_via_resistance_and_margins.rst``, and with the bench test of the return from memory BIST
(``bist_return``). One ``make signoff RECORD=1`` ran in a fresh clone of commit 9c6c75a, with an
empty ``build/`` and an empty ``HOME``. It synthesized the frozen RTL, built the layout, the GDS
and the hand-off views with their checks, and then ran ``signoff run signoff/dru.toml -j 4
--record`` as one run with no ``--only``. It started at 01:52:56 and ended at 03:31:33 UTC on
2026-12-26, 99 minutes in all, of which the sign-off run took 80. An earlier start of the same
run on commit 400b9c1 was stopped during its sign-off part so that the run would include the new
bench test.

The routed DEF of the clone is byte for byte the one of the second repair in
``r08_via_resistance_and_margins.rst`` (SHA-256 4b60191f11c778b9...). It supersedes the layout of
``r07_release_signoff.rst``, whose hand-off parasitics carried no via resistance.

Verdict
-------

Every line of the run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  bench        16 of 16 items passed, 264 s
    PASS  crossings    11 of 11 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  grid         7 of 7 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 871 s
    PASS  equiv        6 of 6 items passed, 992 s
    PASS  rtl          6 of 6 items passed, 1094 s
    PASS  power        4 of 4 items passed, 1867 s
    PASS  parasitics   3 of 3 items passed, 2389 s
    PASS  electrical   19 of 19 items passed, 2390 s
    PASS  slack        63 of 63 items passed, 2403 s
    PASS  corners      14 of 14 items passed, 2404 s
    PASS  ir           2 of 2 items passed, 2884 s
    PASS  gatesim      24 of 24 items passed, 3110 s
    PASS  macros       19 of 19 items passed, 3547 s
    PASS  routing      6 of 6 items passed, 3914 s
    PASS  exceptions   3 of 3 items passed, 4371 s
    PASS  constrained  26 of 26 items passed, 4372 s
    PASS  clocks       24 of 24 items passed, 4372 s
    PASS  sdc          30 of 30 items passed, 4373 s
    PASS  drc          3 of 3 items passed, 4687 s
    PASS  mutants      2 of 2 items passed, 4775 s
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
     - +8.3 ps (func, SS, the fitter's ``u_sum_zu`` into ``wd_in[212]`` of M), +8.5 ps in bist
   * - Worst hold slack
     - +8.1 ps (every mode, FF, a scan path between two edge-plane registers); +14.7 ps at TT and
       +23.1 ps at SS
   * - Static drop
     - VDD 1.39% (9.75 mV), VSS 1.30% (9.07 mV), both at a clock buffer beside AC1
   * - Power, workload at 1,188 MHz, TT
     - 173.8 mW (macros 137.4, internal 110.5, switching 12.5, leakage 2.8, clock 9.2), with
       100% of 493,495 pins annotated from the ``workload`` run
   * - Router rules
     - 0 violations
   * - DRC and LVS
     - pass. The deck ran on 141 of the die's 703 windows (sign-off's sample), and 102,710
       markers in 15 rules that stock blocks break too are not judged
   * - Die, core and cell area
     - 68,941 um2, 66,558 um2, 18,477 um2
   * - Wire length
     - 995,829 um
   * - Cells counted by sign-off
     - 104,216 synthesized, 119,238 placed
   * - Bench
     - 16 of 16 items, ``tile_cycles`` 5,608, center update 30 cycles, ``bist_cycles`` 5,160;
       ``bist_return`` passed in its run on the RTL and in the eight gate-level runs of that
       run (synthesized and final netlist, four start states each)
   * - Coverage and mutants
     - lines 99.9%, branches 99.4%; 26 of 30 mutants and 19 of 20 in control logic caught

Setup and hold by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.3 ps
     - +23.1 ps
     - +14.7 ps
     - +8.1 ps
   * - bist
     - +8.5 ps
     - +23.1 ps
     - +14.7 ps
     - +8.1 ps
   * - shift
     - +4,871.5 ps
     - +23.1 ps
     - +14.7 ps
     - +8.1 ps

Own checks
----------

``make own-checks`` ran in the same clone after the sign-off run, on its layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass, 16 chains of 1,457 (12 chains) and 1,458 flops (4) shifted end to end through the
       sign-off netlist; the swapped-input case fails as it must
   * - ``xcheck``
     - pass on the RTL and the synthesized netlist, 14,301 samples; the case without the skid
       count reset fails on both
   * - ``assertions``
     - pass, the three reset runs from an unknown start with every assertion live; the
       label-buffer cases fail
   * - ``test-bist-return``
     - the RTL whose color macros stay on their collars after BIST fails ``bist_return``
   * - ``layout-figures``
     - pass, SLVT 3.91% of 119,238 logic cells, utilization 57.53%; the bad input, with half
       the RVT cells made SLVT, fails
   * - ``check-views``
     - pass, 324 abstract pins equal to the layout and the pin order; 564 and 596 port checks of
       the timing models, least margin 24.8 ps (SS) and 10.5 ps (FF); timing models within 0.8 ps
       of flat timing in a parent for every data port. The three bad inputs fail, the early
       output of the model by 21.0 ps

The clock report of the same layout (``build/route/clock.txt`` of the layout run of
``r08_via_resistance_and_margins.rst``, whose DEF is the clone's byte for byte) gives, in every
mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (range)
     - Skew
   * - ``clk``
     - SS
     - 271.7 ps (254.7 to 293.0)
     - 38.3 ps
   * - ``clk``
     - FF
     - 169.1 ps (161.1 to 182.8)
     - 21.8 ps
   * - ``ring_clk``
     - SS
     - 109.7 ps (109.1 to 110.3)
     - 1.2 ps
   * - ``ring_clk``
     - FF
     - 69.3 ps (68.6 to 70.1)
     - 1.5 ps

Repeat on the tagged commit
---------------------------

A second ``make signoff``, without ``RECORD``, ran in a fresh clone of the tagged commit 3f24026
(``v1.0``) with an empty ``build/`` and ``HOME``, from 03:42:28 to 05:25:18 UTC (103 minutes). It
compared its figures with ``runs/signoff.csv`` and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the first run, with the same setup and hold slacks (+8.3 ps and
+8.1 ps), so the release commit rebuilds the signed-off layout and views and reproduces the
verdict.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit bfeac97, which differs from 9c6c75a only in documents
and records, with an empty ``HOME``, ended with ``6 passed, 0 failed`` in 7.1 minutes (425 s of
steps side by side), and so did a fresh clone of the tagged commit 3f24026 (7.1 minutes). The
run of the bench with ``bist_return`` is part of the function step.

Not run
-------

The DRC deck judged a sample of windows, as sign-off runs it. Antenna, levels and faults have
nothing to judge in this project. The commits after 9c6c75a change only the documents and the
records, which the sign-off run does not read.
