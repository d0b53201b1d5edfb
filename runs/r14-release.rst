r14: clean rebuild and release 1.2
==================================

``make signoff`` ran from a fresh clone of commit a38b972, the release
commit, with ``build/`` a new, empty folder, at the pinned 12 threads, on
the RTL frozen at 6494ebf. It rebuilt every stage from synthesis to GDS
and views, ran ``signoff run signoff/azb.toml -j 12`` and then the
project's own checks. Against release 1.1 (07ede88, run r12) the commit
changes ``flow/power_grid.tcl`` (grid options, all off in the flow),
``signoff/azb.toml`` ``[power]`` (VDD bumps at (55, 20) um of the die, the
worst alignment that the placement rule allows, run r13) and
``scripts/bump_sources.py`` (its defaults to the same alignment), and adds
the sweep and power-split scripts. ``signoff/pending`` is empty.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synth
     - 106
     - 0.4
   * - floorplan
     - 72
     - 1.0
   * - scan
     - 305
     - 1.0
   * - place
     - 162
     - 1.0
   * - cts
     - 876
     - 1.4
   * - route
     - 4369
     - 21.6
   * - eco
     - 3262
     - 22.3
   * - final
     - 32
     - 0.8
   * - views
     - 69
     - 1.2
   * - views_shift
     - 38
     - 0.9
   * - views_slow, views_fast
     - 70, 53
     - 1.2, 1.2
   * - views_slow_early, views_fast_early
     - 144, 159
     - 1.2, 1.2

The whole ``make signoff`` took 13,134 s (3 h 39 min, 14:11 to 17:50 UTC)
and exited with status 0. Its peak memory was 22.3 GB, in the ECO.

Route and ECO took 136 s and 386 s longer than in r12. Beside them, at two
threads, ran the extra deck draws below, so 14 of the machine's 15 cores
were busy; that is the likely cause, and it was not measured apart. The
release check ran beside the sign-off and own checks at three threads.

Same layout as release 1.1
--------------------------

Every stage's input stamp (``build/azb/STAGE/inputs.sha256``, the SHA-256
of the stage's input files and its settings) was compared with r12's:

- ``floorplan``: only ``flow/power_grid.tcl`` and its five new settings
  differ; the synthesized netlist is the same file.
- ``scan``, ``place``, ``cts``, ``route``, ``final`` and ``views``: the
  same, so each of the floorplan, scan, placement, clock-tree, route and
  ECO databases is byte for byte r12's. ``eco``'s stamp differs only by the
  route SPEF, whose ``*DATE`` line is the only difference.
- The final DEF is the same file as r12's. The final GDS differs only in
  the date fields of its library and 154 structure headers (BGNLIB and
  BGNSTR records); every other record of the 8,705,587 is the same.
- The views (abstract LEF, netlist, late and early Liberty at SS and FF,
  both SDCs) are the same files as r12's.

So the grid options, off in the flow, draw the grid of release 1.1, and
the IR sweep of run r13 on r12's final database is the sweep of this
layout too. Before and after are the same: VDD 1.43% to 4.55% and VSS
1.46% to 2.30% over the whole bump period; at the allowed x phase of 5 um,
VDD 1.65% to 1.87% and VSS 1.77% to 1.89% over y phases 0 to 40 um.

Sign-off
--------

``SIGNOFF PASS azb``: 28 checks pass, nothing is open and nothing fails::

   PASS  slack        48 of 48 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  ir           2 of 2 items passed, 901 s
           note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 144 points of power.sources
   PASS  drc          3 of 3 items passed, 1003 s
           note: 18733 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=45.842 period_ns=0.889 setup_slack_ns=0.007865 hold_slack_ns=0.00787 ...
   SIGNOFF PASS azb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, since the locked
files lie outside it. The static drop is 1.8689% on VDD (13.1 mV) and
1.8876% on VSS (13.2 mV), both at issue list 1's SRAM, with each SRAM at
its view's power, as the r13 sweep and r13's sign-off of the r12 build
read at this alignment.

Figures beside r12
------------------

The sign-off's ``report.json`` of r14 and r12 were compared figure by
figure and item by item. Of 94 figures, 91 are equal; of 276 item texts,
271 are equal. What differs:

.. list-table::
   :header-rows: 1

   * - figure or item
     - r12
     - r14
     - cause
   * - ``ir/drop/VDD``
     - 1.706%, 11.9 mV at a clock buffer of lane 3
     - 1.8689%, 13.1 mV at issue list 1's SRAM
     - ``[power]`` feeds at VDD bumps (55, 20) um in place of (55, 10)
   * - ``ir/drop/VSS``
     - 1.827%, 12.8 mV at issue list 1's SRAM
     - 1.8876%, 13.2 mV at issue list 1's SRAM
     - the same
   * - ``rtl/registers``
     - 7,253 of 7,843 next states proved equal to the RTL
     - 7,458 of 7,843
     - a proof bounded in time, on a machine loaded differently; the item
       passes in both
   * - ``rtl_simulation_s``
     - 5.342 s
     - 4.874 s
     - run time
   * - ``drc/deck``, ``mutants/all``
     - path of the build folder
     - path of the build folder
     - none in the result

So every other figure is r12's: setup in ``func`` at SS / TT / FF
+7.9 / +114.2 / +164.8 ps, in shift +608.6 / +697.2 / +737.5 ps; hold in
both modes at SS / TT / FF +21.7 / +13.1 / +7.9 ps; TNS 0 in every mode and
corner; 0 router markers, 0 deck markers beyond stock rules (18,733 stock);
LVS pass; 58,034 placed cells, 8,212 um2, 61.5%; 258,791 um of signal wire,
499,083 vias; 45.8 mW on the workload; mutants 28 of 30. The own checks
below also equal r12's, apart from ``check-ir-share``. The worst paths are r12's
(runs/r12-release.rst, "Worst paths").

Release check
-------------

``signoff run signoff/azb.toml --release -j 3 --out ...`` ran on the same
build and checkout, in a folder of its own, beside the own checks of
``make signoff`` and three deck draws (16:58 to 17:54 UTC, 3,345 s, peak
8.1 GB), and exited with status 0::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS azb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release allows nothing open, and nothing is.

Own checks
----------

The own checks ran after the sign-off in the same ``make signoff``. Their
output equals r12's line for line, run times aside, except
``check-ir-share`` and its bad input, whose feed alignment moved:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xsim``
     - pass (354 core and 79 ring samples, 12 answers)
   * - ``check-scan``
     - pass, 17 chains, 7,603 scan flops
   * - ``check-clock``
     - pass, clk 247.1 to 299.1 ps at SS, skew 52.0 ps; 161.1 to 197.8 ps
       at FF, skew 36.6 ps
   * - ``check-vt``
     - pass, SLVT on 2,155 of 58,034 cells (3.7%)
   * - ``check-fanout``
     - pass, worst flop fanout 15
   * - ``check-views``
     - pass: abstract against the GDS; late and early Liberty at SS and FF
       within 10 ps of the routed netlist, the largest 9.1 ps
       (``res_data[642]`` setup at SS)
   * - ``check-ir-share``
     - pass at the new alignment: 1.77% on VDD (12.4 mV) and 1.35% on VSS
       (9.5 mV) with the SRAMs at 1.5 and 0.8 mW, an estimate (r12, at
       release 1.1's alignment: 1.57% and 1.25%)
   * - bad inputs
     - all 19 failed as expected with the line that names their fault

::

   ir_sram_share: PASS VDD: worst 12.4 mV (1.77% of 0.7 V, limit 2.0%) at clkbuf_sram_2 (71.8200, 122.8500), SRAMs at 1.5 and 0.8 mW in place of 3.19 and 3.16 mW; as run 13.1 mV
   ir_sram_share: PASS VSS: worst 9.5 mV (1.35% of 0.7 V, limit 2.0%) at clkbuf_sram_3 (96.0660, 123.1200), SRAMs at 1.5 and 0.8 mW in place of 3.19 and 3.16 mW; as run 13.2 mV

The first of its two extra power and IR runs (issue list and decision
buffer power added in turn) reads 2.20% on VDD with the added power, as
intended; the check reads only their reports.

Power split
-----------

``scripts/power_split.py build/signoff/azb/power`` on this run's power
folder gives the split of run r13 (runs/r13-power-split.rst) unchanged::

   group            internal  switching    leakage      total  share
   SRAM               18.254      0.072      0.773     19.099  41.7%
   clock               4.188      3.066      0.032      7.286  15.9%
   sequential          8.564      1.160      0.021      9.744  21.3%
   combinational       5.026      4.620      0.067      9.713  21.2%
   all                36.031      8.918      0.893     45.842 100.0%

   Vt class         internal  switching    leakage      total  share instances
   SLVT                4.344      3.236      0.049      7.629  16.6%     10258
   LVT                13.433      5.610      0.071     19.113  41.7%    293429

Layout picture
--------------

``scripts/layout_picture.py`` on this run's final DEF gives the same file
as ``r12-final.png`` (compared byte for byte), so the README shows that
one.

More deck draws
---------------

The deck checks 45 of the die's 221 windows in each run, drawn with a seed.
Eight more draws (``signoff run signoff/azb.toml --only drc --seed N``,
N = 7 to 14, each with its own ``--out``) ran on r12's final GDS, which is
this run's layout (above):

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - stock markers (not judged)
     - time (s), threads
   * - 7
     - PASS, 3 of 3 items
     - 19,439
     - 1,641, 2
   * - 8
     - PASS
     - 19,179
     - 1,767, 2
   * - 9
     - PASS
     - 19,863
     - 2,039, 2
   * - 10
     - PASS
     - 19,198
     - 1,877, 2
   * - 11
     - PASS
     - 19,634
     - 1,779, 2
   * - 12
     - PASS
     - 19,834
     - 1,206, 3
   * - 13
     - PASS
     - 19,102
     - 1,195, 3
   * - 14
     - PASS
     - 19,486
     - 1,206, 3

Seeds 12 to 14 ran after the route and ECO, beside the release check. No
draw found a marker beyond the stock rules. With the default draw of this
run's sign-off, the nine draws reached 153 of the die's 221 windows::

   union: 153 of 221 windows

``scripts/drc_windows.py`` counts the windows that the draws reached: the
deck's windows split the die into 17 columns and 13 rows, and each window
file is assigned to the window that holds the median centre of its
per-layer boxes (straps longer than 30 um left out). It gives 45 distinct
windows for each draw's 45 files, and fails on a folder with no window
file (seen on an empty folder).

Not checked
-----------

- 68 of the die's 221 windows have not been checked by the deck.
- The sweep was not rerun on this build; it rests on the byte-for-byte
  equality of the layout with r12's, above.
- Hold at FF inside the block is 7.9 ps; the chip's flat timing with the
  copies was not run here.
- Capture mode is not timed.
