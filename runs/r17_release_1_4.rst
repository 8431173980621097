Release 1.4: settings repairs and new layouts of both configurations
====================================================================

Two faults of the settings path, found in both configurations of release 1.3, and three checks
that were weaker than the requirements ask, are repaired in the RTL, the bench and the flow. The
repairs change the netlist, so both configurations were laid out again from synthesis, signed off
in one whole run each, and checked by the own checks on the same layout.

Faults
------

Settings of a waiting tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

*DRU interface*, section Applying settings, gives a tile the set that was pending when the color
port accepted its word 0. The loader took it when word 0 left the port's two-entry stage, which
is later whenever both color sets are full: with both streams valid throughout, the port accepts
word 0 and word 1 of tile 2 at cycle 2,721 and then holds ``color_ready`` low until clustering
frees a set. An apply that completed in between reached tile 2, so software that applies the next
tile's settings after each word 0 had every waiting tile processed with the next tile's settings.

The color port's stage (``rtl/dru_stream_in.sv``) now carries the pending set beside each word,
sampled at the edge that accepts it, and the loader (``rtl/dru_loader.sv``) takes that copy at
word 0. The port accepts words at the same edges as before, so the stream order and the tile rate
stay as they were. The port register and each of the stage's two entries grow by the
43 bits of the set.

Apply during ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~

The ring keeps running while ``rst_n`` is low, so software can raise an apply then. The clk side
of the settings crossing (``rtl/dru_cfg_cdc.sv``) captured a request only after it had seen the
synchronized request low once after its reset. A request that was already high when it left reset
was acknowledged without a copy, and the ring side then cleared busy with the defaults in force.
The same happened on some clk phases when the request reached the clk side 0.5 ns after ``rst_n``
rose, inside its reset synchronizer. The capture term no longer waits for a low request: the
shadow registers are held while busy, so the copy holds what software wrote, and busy falls only
after it.

Checks
------

Bench tests of the two faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``apply_waiting`` streams case ``apply_waiting`` (``tests/gen_cases.py``): one row of four
  tiles, tiles 0 to 2 at one setting and tile 3 at a second, under which tile 2 differs from the
  first in every word. It applies the first setting, offers the row with both streams valid and
  ``out_ready`` high, waits until the port has accepted word 0 of tile 2, applies the second
  setting, checks that busy read 0 while the port held tile 2 after at most two words, and checks
  every output word against the model.
- ``apply_in_reset`` writes the shadow registers, raises an apply 5 ns into a 60 ns ``rst_n`` and
  checks that busy falls only after the release and that the next tile takes the written set. It
  then writes the request's third byte 0.5 ns after a release at four ``clk`` phases (150, 350,
  620 and 760 ps before the next rising edge) and checks the same each time.

Both are in the bench runs of ``design.json`` and ``designs/dru_4k120.json``
(``+test=stalls,depth_lead,apply_waiting,apply_in_reset``), so sign-off's bench and gate-level
checks run them. Each has a kept bad input that restores the fault in a copy of the RTL, and make
requires the run on it to fail with the expected message:

- ``make test-apply-waiting`` (``tests/cases/settings_at_loader``): the loader takes the pending
  set at word 0 as before.
- ``make test-apply-in-reset`` (``tests/cases/apply_without_copy``): the capture waits for a low
  request as before.

In the own checks of the release runs both bad inputs failed as they must, at both lane counts.
On the copy whose loader takes the set when word 0 leaves the port's stage, tile 2 of
``apply_waiting`` differed from the model in all 1,024 words, and tiles 0, 1 and 3 matched. On the
copy whose capture waits for a low request, the tile after the apply written during ``rst_n``
differed in 1,017 of its 1,024 words. Of the four releases of ``rst_n`` 0.5 ns before the write's
third byte, those 630 and 750 ps before a ``clk`` edge lost the apply as well at three lanes (670
and 750 ps at four), and those 110 and 310 ps before an edge did not (150 and 310 ps at four).

On the repaired RTL every tile of both tests matched the model in sign-off's bench and gate-level
checks at both lane counts. Busy read 0 while tile 2 waited at the port after its first two
words, and the four releases fell 153, 353, 657 and 753 ps before a ``clk`` edge at three lanes
and 147, 383, 619 and 751 ps at four.

Ring resets
~~~~~~~~~~~

The tasks ``ring_reset`` and ``both_reset`` of ``tb/dru_tb.sv`` waited two rising ``ring_clk``
edges after the release before the tests that call them sent a frame, which the tests called the
first ring cycle after the reset. They now drive ring bytes from the first ``ring_clk`` edge after
the release: the head of a ``COLOR_WEIGHT`` write at the first two rising edges, which the node
must drop, since its synchronizer holds it in reset through both, and a read frame from the third
edge, the first that *DRU interface* allows. The monitor fails on ``ring_out_valid`` after an edge
at which the node was held, and the tests read ``ID`` after ``ring_rst_n`` alone and ``REVISION``
after both resets in that first frame, then check that ``COLOR_WEIGHT`` kept its default. A
release that falls on a ``ring_clk`` edge is moved 10 ps later, since the simulator may order it
either side of the synchronizer's sample.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` printed the starting utilization as a note once the outline was
fixed in sites and rows. It now fails unless the floorplan's utilization is 53% within half a
point (``START_UTILIZATION`` and ``START_UTILIZATION_TOLERANCE`` in ``flow/settings.mk``), in each
configuration. The kept bad input ``tests/cases/floorplan_thin_netlist`` leaves every twentieth
cell out and must fail.

``make signoff``
~~~~~~~~~~~~~~~~

``make signoff`` now runs the sign-off command and then, on the same layout, ``own-checks``,
``check-floorplan``, ``test-floorplan-check``, ``crossing-patterns`` and
``test-crossing-patterns`` with ``make -k``, and fails when the sign-off or any of them fails. The
metal-only ECO of release 1.3 is out of the build and CI, since the new layouts carry ``REVISION``
in their RTL: its make files are in ``eco/`` and run at commit bad1c21.

Layouts
-------

Both configurations were built from synthesis by ``make gds`` and ``make CONFIG=dru_4k120 gds``
side by side in one empty ``build/`` at commit 8a1049c, from 00:27 to about 01:05 UTC, at the
pinned four threads a stage (six in detailed routing and the routed repairs), and their views by
``make -j4 views`` and ``make -j4 CONFIG=dru_4k120 views``. The views committed at commits
92a5c0d and af0d63a came from an earlier build of the same inputs, and all 22 files of each
configuration are equal byte for byte to those of this build (and pass sign-off's ``rebuilt``
check below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Synthesized cells, logic cells, registers
     - 102,934, 102,913, 23,456
     - 115,415, 115,392, 25,505
   * - Release 1.2, for comparison
     - 104,237, 104,216, 23,326
     - 113,877, 113,854, 25,379
   * - Starting utilization (``check-floorplan``)
     - 52.94%
     - 53.22%
   * - Placed setup WNS, SS, ideal clocks (``make place``)
     - +22.5 ps (release 1.2: +37.4)
     - +17.6 ps (release 1.2: +20.0)
   * - Setup WNS and FF hold WNS after the clock tree stage
     - +19.1 ps, +5.4 ps
     - +13.7 ps, +5.3 ps
   * - Hold buffers of the clock tree stage
     - 2,223 (100 in the setup repair, 2,123 in the hold repair; release 1.2: 1,594)
     - 3,286 (142 and 2 in the setup repair, 3,142 in the hold repair; release 1.2: 2,371)
   * - Global route, final overflow
     - 0
     - 0
   * - Routed setup WNS and FF hold WNS on the routed extraction
     - +39.7 ps, +1.1 ps
     - +30.3 ps, -0.8 ps
   * - First routed repair
     - 53 hold buffers, 4 cells resized for slew, 1 buffer; 122 nets routed again
     - 61 hold buffers, 1 cell resized; 123 nets routed again
   * - FF hold WNS on the extraction of the first repair
     - +3.4 ps
     - +8.1 ps
   * - Second routed repair
     - 1 hold buffer; 2 nets routed again
     - nothing to repair
   * - Router violations after each repair
     - 0
     - 0

The synthesized cell count moved by 1.3% against release 1.2 in each configuration, down at three
lanes and up at four, while the registers grew by 130 and 126. The color port's register and its
two stage entries now carry the 43 bits of the pending set, 129 flops, and synthesis keeps or
merges a few other registers differently. The logic area is
15,424.0 um2 at three lanes and 17,109.7 um2 at four by the cells' LEF areas (``make
unit-area``), which the specification's section Planned size gives by unit. The count of
combinational cells was not traced further.

The tree stage's hold repair took about 40% more buffers than in release 1.2, most of them into
macro pins (1,271 against 841 in ``dru``, by ``build/cts/hold_classes.txt``). The cause was not
traced.

In ``dru`` the first routed repair timed its 53 hold buffers' wires on estimates and aimed at
8 ps, but the extraction of its layout read 3.4 ps at FF. The second round, on that extraction,
added one buffer, and the sign-off run reads 8.2 ps at FF. In ``dru_4k120`` the second round found
nothing below its margin.

Sign-off of ``dru``
-------------------

``make -j2 signoff RECORD=1`` ran from 01:16:43 to 03:47:36 UTC in the working tree at commit
8a1049c, on the layout above, with a CI run, the speed grade's views and its own checks beside it
for parts of the time. The sign-off command ran at four jobs and ended at 03:15 with::

    PASS  rebuilt      22 of 22 items passed, 4 s
    PASS  bench        16 of 16 items passed, 3439 s
    PASS  slack        84 of 84 items passed, 3505 s
    PASS  gatesim      24 of 24 items passed, 4838 s
    PASS  drc          3 of 3 items passed, 6921 s
            note: 103017 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7092 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other 23 checks passed as well. Its figures, from ``build/signoff/dru/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.2
   * - Worst setup slack, SS (func)
     - +39.3 ps
     - +46.6 ps
   * - Worst hold slack, FF, TT and SS, every mode
     - +8.2, +13.9, +18.4 ps
     - +8.1, +14.4, +20.9 ps
   * - ``tile_cycles``, center update, ``bist_cycles``
     - 5,608, 30, 5,160
     - 5,608, 30, 5,160
   * - Simulation time of the 12 bench runs
     - 26.3 s
     - 
   * - Lines, branches
     - 99.89% (1,747 of 1,749), 99.41% (675 of 679)
     - 99.89%, 99.41%
   * - Mutants caught, all and control logic
     - 27 of 30, 20 of 20, the same three survivors
     - 27 of 30, 20 of 20
   * - Static IR drop, VDD and VSS
     - 1.34% (at ``hold19363``), 1.59% (at ``clock_macro_buffer_8``)
     - 1.19%, 1.06%
   * - Power, workload, TT; macros, leakage, clock
     - 173.4 mW; 137.3, 2.8, 8.6 mW (100% of 488,840 pins annotated)
     - 173.1 mW; 137.4, 2.8, 8.5 mW
   * - DRC, judged rules; stock markers; ``GATE.S.1``
     - 0; 103,017 in 15 rules, 141 of 703 windows; 11 markers at one place
     - 0; 103,994 in 16 rules; 22 markers at two places
   * - LVS opens, shorts; router violations
     - 0 of 125,415 nets, 0; 0
     - 0, 0; 0
   * - Cells: synthesized logic, placed; cell area; utilization
     - 102,913, 116,137; 18,254.5 um2; 57.71%
     - 104,216, 116,871; 18,223.5 um2; 57.7%
   * - Wire length, vias
     - 1,026,062 um, 1,187,008
     - 1,006,980 um
   * - Crossings found
     - 769
     - 

The 11 ``GATE.S.1`` markers lie at x 140.0 um, y 92.3 to 92.6 um. ``make drc-probe`` was not run
on them.

Sign-off of ``dru_4k120``
-------------------------

``make -j2 CONFIG=dru_4k120 signoff RECORD=1`` ran from 02:49:58 to 04:57:38 UTC at commit
dd535fa, whose build inputs are those of 8a1049c, on the layout above, beside the last part of the
sign-off of ``dru`` and its own checks. The sign-off command ran at four jobs and ended at 04:56
with::

    PASS  rebuilt      22 of 22 items passed, 6 s
    PASS  bench        16 of 16 items passed, 2222 s
    PASS  slack        84 of 84 items passed, 3353 s
    PASS  gatesim      24 of 24 items passed, 5141 s
    PASS  drc          3 of 3 items passed, 7278 s
    PASS  mutants      2 of 2 items passed, 7394 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru_4k120: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other 23 checks passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.2
   * - Worst setup slack, SS (func)
     - +31.7 ps
     - +28.9 ps
   * - Worst hold slack, FF, TT and SS, every mode
     - +7.2, +12.6, +20.9 ps
     - +8.1, +14.3, +22.1 ps
   * - ``tile_cycles``, center update, ``bist_cycles``
     - 4,384, 30, 5,160
     - 4,384, 30, 5,160
   * - Simulation time of the 12 bench runs
     - 19.6 s
     - 
   * - Lines, branches
     - 99.89% (1,745 of 1,747), 99.26% (674 of 679)
     - 99.89%, 99.26%
   * - Mutants caught, all and control logic
     - 27 of 30 (one more proved equivalent), 20 of 20, the same three survivors
     - 27 of 30, 20 of 20
   * - Static IR drop, VDD and VSS
     - 1.91%, 1.60% (both at ``clkbuf_leaf_20_clk``)
     - 1.22%, 1.04%
   * - Power, workload, TT; macros, leakage, clock
     - 198.2 mW; 153.4, 3.1, 12.2 mW (100% of 544,413 pins annotated)
     - 196.5 mW; 153.5, 3.1, 11.0 mW
   * - DRC, judged rules; stock markers
     - 0; 111,880 in 16 rules, 149 of 741 windows, none of ``GATE.S.1``
     - 0
   * - LVS opens, shorts; router violations
     - 0 of 140,805 nets, 0; 0
     - 0, 0; 0
   * - Cells: synthesized logic, placed; cell area; utilization
     - 115,392, 130,791; 20,437.0 um2; 58.48%
     - 113,854, 128,106; 20,062.3 um2; 57.9%
   * - Wire length, vias
     - 1,148,606 um, 1,346,071
     - 1,126,220 um
   * - Crossings found
     - 782
     - 

The worst hold at FF is a port path: from the input ``scan_in[13]`` to the scan input of
``u_fit.u_solver.u_div_slope_y.remainder[11]`` (7.2 ps). The next is ``color_data[77]`` into the
color port (7.5 ps). The paths between registers keep 8.0 ps at FF. The flow's own timing of the
final layout read every path at 8.1 ps or more, so the second routed repair had nothing to do. An
input's budget counts from the register nearest the mean clock arrival, which sign-off picks at
each corner alone and the flow with both corners loaded, the same difference that made the hand-off
constraints be written one corner a session. That this explains the 0.9 ps was not checked path by
path. Hold stays positive, but these two inputs keep less than the about 8 ps that *DRU
specification*, section Timing budgets, keeps at sign-off for flat timing in the chip.

Own checks on the same layouts
------------------------------

``make signoff`` ran ``own-checks check-floorplan test-floorplan-check crossing-patterns
test-crossing-patterns`` with ``make -k -j 2`` after each sign-off command. For ``dru`` they ran
from 03:15 to 03:47 and every check passed and every bad input failed as it must. For
``dru_4k120`` the same targets but the crossing patterns had been run once before its sign-off, by
``make -k -j2 CONFIG=dru_4k120 own-checks check-floorplan test-floorplan-check`` from 01:42 to
02:14 on the same build, while the sign-off of ``dru`` ran. There every check passed but the
constraint read-back and its bad input, which read the sign-off run's ``report.json`` and had none
yet. ``make CONFIG=dru_4k120 signoff`` then ran the targets again after its sign-off command, and
make rebuilt those whose inputs had changed: the crossing patterns and their bad input, the floorplan check's bad
input from the other configuration, the leakage of the decoupling cells, the view comparison and its
bad input, and the constraint read-back, which then passed, with its bad input, which failed as
it must.

.. list-table::
   :header-rows: 1

   * - Own check
     - ``dru``
     - ``dru_4k120``
   * - ``scan-sim``
     - 16 chains shift their own pattern; 23,446 of 23,446 scan flops on the chains
     - 16 chains; 25,495 of 25,495
   * - ``scan-test``
     - 750,272 bits judged in 32 patterns, 0 wrong, 11 masked, 91 crossing bits; tile after scan
       matches
     - 815,840 bits, 0 wrong, 28 masked, 128 crossing bits; tile after scan matches
   * - ``equivalence-capture``
     - equivalent, 50,103 compare points, 146 s
     - equivalent, 54,498 compare points, 161 s
   * - ``xcheck``
     - no unknown output in 14,301 samples, RTL and synthesized netlist
     - 12,818 samples
   * - ``assertions``
     - ``reset_clk``, ``reset_ring``, ``reset_both`` pass from an unknown start
     - pass
   * - ``layout-figures``
     - SLVT 5.32% of 116,137 logic cells; utilization 57.20%; 963 spares in 107 clusters; 98,892
       decoupling cells
     - SLVT 4.45% of 130,791; 57.96%; 1,053 in 117; 104,903
   * - ``decap-leakage``
     - 1.065 uW at TT
     - 1.079 uW at TT
   * - ``check-views``
     - abstract equal to the layout; port budgets met with 40.6 ps at SS and 20.8 ps at FF; models
       within 0.7 ps (setup) and 0.0 ps (hold) of flat timing
     - 28.0 ps at SS, 3.7 ps at FF; within 0.6 ps and 0.0 ps
   * - ``compare-views``
     - 22 files equal the built ones
     - 22 files
   * - ``readback-lef``
     - 322 pins routed in the harness, no marker, open or unrouted net
     - the same
   * - ``readback-sdc``
     - 48 figures within 1 ps of sign-off, at most 0.041 ps apart
     - 48 figures within 1 ps, at most 0.039 ps apart
   * - ``check-floorplan``
     - starting utilization 52.94%; chains 1,465 to 1,466 flops (0.07% apart)
     - 53.22%; 1,593 to 1,594 (0.06%)
   * - ``crossing-patterns``
     - all 30 crossing patterns match crossings of the netlist
     - all 31 crossing patterns match
   * - ``test-apply-waiting``, ``test-apply-in-reset``
     - fail as they must (see Checks)
     - fail as they must

CI
--

``bash .ci/run`` in a fresh clone of commit 8a1049c with an empty ``HOME`` and ``CI_CORES=6``,
from 00:46 to 01:20 UTC, beside the layout runs and the views of both configurations, passed its
13 steps in 2,005 s (33 min 28 s with the package step). The
step ``early-4k120`` took 813 s and ``function`` 949 s. Once both release runs had ended, ``bash .ci/run`` in a
fresh clone of commit d2b3289, whose CI inputs are those of 8a1049c, with an empty ``HOME`` and the
default 14 cores on an otherwise idle machine, passed its 13 steps in 1,059 s (17 min 43 s with the
package step), within the 20 minutes that CI aims at. The step ``early-4k120`` set the time with
990 s, and ``early`` took 923 s.

What stays open
---------------

- The speed grade's hold at FF is 7.2 ps on ``scan_in[13]`` and 7.5 ps on ``color_data[77]``,
  under the flow's 8 ps aim, as described above. No ECO was made for it in this release.
- The tree stage's hold repair took 2,223 and 3,286 buffers against 1,594 and 2,371 in release
  1.2, most of the growth into macro pins. The cause was not traced.
- The 11 ``GATE.S.1`` markers in the sampled windows of ``dru`` were not probed.
- ``make spare-clock-cost`` was not run on these layouts, and the clock reports of
  ``scripts/clock_report.tcl`` (``make build/route/clock.txt``) were not written; the clock
  figures given are sign-off's.
- The limits of release 1.2 stand: typical-only SRAM timing views, three mutant survivors in each
  configuration, and the capture equivalence refusing its first bad input only without an answer.

``signoff/pending`` is empty.

