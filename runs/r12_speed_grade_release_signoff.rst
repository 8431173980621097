4K120 speed grade: release sign-off
===================================

Release 1.1 is the 4K120 speed grade, ``dru_4k120``. One ``make CONFIG=dru_4k120 signoff
RECORD=1`` ran in a fresh clone of commit b0fdd38, with an empty ``build/`` and an empty
``HOME``. It synthesized the RTL at ``LANES`` = 4, built the layout, the GDS and the hand-off
views with their checks, and then ran ``signoff run signoff/dru_4k120.toml -j 4 --record`` as one
run with no ``--only``. It started at 10:32:04 and ended at 12:33:04 UTC on 2026-12-26, 121
minutes in all, of which the sign-off run took 99 (5,926 s).

The routed DEF of the clone has the SHA-256 2e3e0c1fcc139c25..., byte for byte the final DEF of
the routed repair in ``r11_speed_grade_first_layout.rst``. Between commits f22d654 and b0fdd38
no file under ``flow/``, ``constraints/``, ``rtl/``, ``designs/`` or ``tools/`` changed except the
picture script, and the ``Makefile`` did not change; the commits between change the sign-off
configuration, the documents, CI and the scan chain list's markers.

Verdict
-------

Every line of the run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  grid         7 of 7 items passed, 754 s
    PASS  equiv        6 of 6 items passed, 874 s
    PASS  rtl          6 of 6 items passed, 970 s
    PASS  power        4 of 4 items passed, 1777 s
    PASS  gatesim      24 of 24 items passed, 1900 s
    PASS  crossings    14 of 14 items passed, 1998 s
    PASS  placement    4 of 4 items passed, 2807 s
    PASS  ir           2 of 2 items passed, 3838 s
    PASS  macros       19 of 19 items passed, 3882 s
    PASS  drc          3 of 3 items passed, 3949 s
    PASS  parasitics   3 of 3 items passed, 4149 s
    PASS  electrical   25 of 25 items passed, 4150 s
    PASS  slack        84 of 84 items passed, 4164 s
    PASS  corners      17 of 17 items passed, 4164 s
    PASS  mutants      2 of 2 items passed, 4368 s
    PASS  exceptions   3 of 3 items passed, 5903 s
    PASS  clocks       32 of 32 items passed, 5904 s
    PASS  constrained  33 of 33 items passed, 5904 s
    PASS  sdc          39 of 39 items passed, 5905 s
    PASS  routing      6 of 6 items passed, 5926 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru_4k120: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four modes are ``func``, ``bist``, ``shift`` and ``capture``, each timed at SS, TT and FF.
The record check wrote the 18 figures of ``dru_4k120`` to ``runs/signoff.csv`` beside the 18 of
``dru``, which it kept, and that file is committed. A later run of either configuration compares
its figures with its own rows within 2%.

Goals of the speed grade, as the ``goals`` check read them::

    bench_lanes                  4      (at least 4)
    bench_tile_cycles            4384   (at most 4800)
    tile_lane_cycles             17536  (at most 19200)
    bench_center_update_cycles   30     (at most 40)
    bench_bist_cycles            5160   (at most 12000)
    die_area_um2                 72723  (at most 74000)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +23.5 ps (``func`` and ``bist``, SS, from ``u_rst_sync.stage2`` to
       ``u_ring.u_cdc.pending_cfg[21]``); +4,868.9 ps in ``shift`` and ``capture``
   * - Worst hold slack
     - +8.1 ps (every mode, FF, the scan path from ``u_loader.color_seeds[254]`` to
       ``u_cluster.u_update.centers[350]``); +12.4 ps at TT and +20.5 ps at SS
   * - Outputs
     - setup +123.4 ps (SS) and hold +74.0 ps (FF) against the port budgets
   * - Static drop
     - VDD 1.217% (8.52 mV) at AC0, VSS 1.038% (7.27 mV) at AP1, against 3%
   * - Power, workload at 1,188 MHz, TT
     - 196.9 mW (macros 153.4, internal 128.0, switching 14.9, leakage 3.1, clock 11.4), with
       100% of 547,897 pins annotated from the ``workload`` run
   * - Router rules
     - 0 violations, 0 shorts, 0 of 144,905 signal nets open
   * - DRC and LVS
     - pass. The deck ran 258 rules on 149 of the die's 741 windows (sign-off's sample), and
       112,100 markers in 15 rules that stock blocks break too are not judged. LVS traced the
       GDS's metal to the cells' pins with 0 shorts and 0 of 144,907 nets open
   * - Die, core and cell area
     - 72,723 um2 (186.786 x 389.340 um), 70,253 um2, 20,485.6 um2 of cells and 20,282.5 um2 of
       macros; utilization 58.5% as sign-off counts it
   * - Wire length
     - 1,111,098 um, 1,340,791 vias
   * - Cells counted by sign-off
     - 113,854 synthesized (113,656 logic cells with buffers and ties aside), 25,379 registers,
       133,248 placed
   * - Clocks
     - ``clk`` insertion 311.4 ps at SS, skew 31.1 ps, port skew 12.6 ps (at most 42.1 ps);
       clock slew 42.9 ps at most (TT, limit 60 ps)
   * - Equivalence
     - the final netlist equals the synthesized one: 78 outputs, 25,379 registers' next states,
       clocks and resets, and 3,107 macro inputs
   * - Bench
     - 16 of 16 items at 4 lanes, ``tile_cycles`` 4,384, center update 30 cycles,
       ``bist_cycles`` 5,160 for 23 macros; the twelve runs passed on the RTL and the 24
       gate-level items on the synthesized and the final netlist, four start states each,
       the AP3 fault run (``u_cluster.g_lane3.u_acc3.u_ap``, read address bit 4 stuck at 1)
       among them
   * - Crossings
     - 14 of 14 items in ``func``, ``bist`` and ``capture``, no unlisted crossing. The fail flags
       of AC3 and AP3 (``u_cluster.g_lane3.u_acc3.u_ac`` and ``u_ap``) are listed as qualified
       into ``bist_fail`` and ``u_ring.u_bist_status.status[18]`` and ``[22]`` (``BIST_STATUS2``
       bits 3 and 7), and the reset bypass of ``capture`` (631
       crossings from ``rst_n``) under its own entry
   * - Coverage
     - lines 99.89% (1,747 of 1,749), branches 99.26% (675 of 680)
   * - Mutants
     - 27 of 30 caught (one more proved equivalent), 19 of 20 in control logic

Setup and hold by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.5 ps
     - +250.4 ps
     - +20.5 ps
     - +12.4 ps
     - +8.1 ps
   * - bist
     - +23.5 ps
     - +250.4 ps
     - +20.5 ps
     - +12.4 ps
     - +8.1 ps
   * - shift
     - +4,868.9 ps
     - +4,923.4 ps
     - +20.5 ps
     - +12.4 ps
     - +8.1 ps
   * - capture
     - +4,868.9 ps
     - +4,923.4 ps
     - +20.5 ps
     - +12.4 ps
     - +8.1 ps

The survivors of the mutant draw at 4 lanes are the solver multiplier's ``busy`` stuck at 1,
``held[0]`` inverted in the plane store, the test enable inverted on a clock gate of the shared
gate module, and, in control logic, the BIST controller's ``running`` inverted ahead of the
checkerboard register of the fit controller. Each is a survivor of the 3-lane release too, with
the reason that the release notes give.

Own checks
----------

``make CONFIG=dru_4k120 own-checks`` ran in the same clone during the sign-off run, on its
layout, and every check passed, each bad input failing as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass, 16 chains of 1,585 and 1,586 flops shifted their own pattern end to end through the
       sign-off netlist; the swapped-input case fails
   * - ``xcheck``
     - pass on the RTL and the synthesized netlist, 12,818 samples and no unknown output after
       the 40 ns reset; the case without the skid count reset fails on both
   * - ``assertions``
     - pass, ``reset_clk``, ``reset_ring`` and ``reset_both`` from an unknown start with every
       assertion live; the two label-buffer cases fail
   * - ``test-bist-return``
     - the RTL whose color macros stay on their collars after BIST fails ``bist_return``
   * - ``layout-figures``
     - pass, SLVT 4.34% of 133,248 logic cells (5,787 SLVT, 20,755 LVT, 106,706 RVT),
       utilization 58.03% routed; the bad input, with half the RVT cells made SLVT (44.38%),
       fails
   * - ``check-views``
     - pass, 324 abstract pins equal to the layout and the pin order (264 west, 58 east); 564
       port checks of the timing models in ``func``, ``bist`` and ``capture`` and 596 in
       ``shift``, least margin 35.1 ps (SS) and 14.6 ps (FF); the models within 0.5 ps of flat
       timing in setup and 0.0 ps in hold for every data port, in every mode at SS and FF. The
       three bad inputs fail, the early output of the model by 20.8 ps

Utilization was 53.02% at the start (the floorplan of ``r10_speed_grade_synthesis.rst``, which
the clone's floorplan repeats). The own check counts logic cells and macros over the core and
leaves every physical cell (taps, fill and the like) out; sign-off's count differs, and reads
58.5% where the own check reads 58.03%.

The clock report of the same layout (``make CONFIG=dru_4k120
build/dru_4k120/route/clock.txt``, run in the clone with the routed parasitics) gives the same
tree in each of the four modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean insertion (range)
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

Crossing patterns
~~~~~~~~~~~~~~~~~

``make CONFIG=dru_4k120 crossing-patterns`` (``scripts/crossing_patterns.py``, commit 50f2cf2)
then read the crossings table of this run and matched every instance pattern of the crossing
entries of ``signoff/dru_4k120.toml`` against it: all 31 patterns match crossings of the 4-lane
netlist, ``u_cluster.g_lane3.u_acc3.u_a*.u_collar.fail`` with 12 (the fail flags of AC3 and AP3
into ``bist_fail`` and their status bits, in ``func``, ``bist`` and ``capture``). Its bad input,
the configuration with the accumulators' pattern renamed to a fifth accumulator
(``make CONFIG=dru_4k120 test-crossing-patterns``), fails on that pattern alone.

Clock macro pins
~~~~~~~~~~~~~~~~

The 23 macro clock pins arrive 3.6 ps before to 27.7 ps after the register mean at SS, and 0.6
ps before to 24.3 ps after at FF.

Repeat of ``dru`` on the same commit
------------------------------------

A second fresh clone of commit b0fdd38, with an empty ``build/`` and ``HOME``, built the 3-lane
configuration with ``make views`` from 10:32:10 UTC, beside the speed grade's flow, and its
routed DEF has the SHA-256 4b60191f11c778b9..., byte for byte the release record's (*Release
sign-off, rebuilt*). Once the speed grade's run had ended, ``make signoff`` (without ``RECORD``)
ran in that clone from 12:33:18 to 13:45:01 UTC, the sign-off run alone, and compared its
figures with the ``dru`` rows of ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the release's figures: setup +8.3 ps, hold +8.1 ps, VDD 1.39%,
173.8 mW, 104,216 synthesized logic cells, coverage 99.89% and 99.41%, and 26 of 30 and 19 of 20
mutants. So commit b0fdd38 reproduces release 1.0 as well as release 1.1.

``scripts/crossing_patterns.py`` on this run's crossings table finds all 28 patterns of
``signoff/dru.toml``. Given the speed grade's configuration, it names the three patterns that the
3-lane netlist lacks: the ``g_lane3`` fail flags and the two reset pins of the capture entry.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit 45e2332, which differs from b0fdd38 in the documents,
the records and the new ``crossing-patterns`` targets, with an empty ``HOME``, ended with ``10
passed, 0 failed`` in 929 s: the bench of both configurations (``function`` with coverage and
mutants of ``dru`` in 408 s, ``function-4k120`` in 61 s), both through scan stitching with their
floorplan checks and equivalence (``flow`` 108 s, ``flow-4k120`` 96 s), and the early sign-off
runs of both stitched layouts (261 s and 307 s).

Not run
-------

The DRC deck judged a sample of windows, as sign-off runs it. Antenna, levels and faults have
nothing to judge in this project. The SRAM macros have only a typical timing view, so every
timing, power and IR figure that rests on them is an estimate.
