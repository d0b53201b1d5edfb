r17: release run of release 1.3
===============================

Runs r15 and r16 stopped in the ECO stage, and the second ECO attempt of
r16 (r16b) was cut off when the machine was shut down; its build folders
did not survive. This run rebuilt release 1.3 from synthesis in a fresh
clone with an empty build folder.

Changes against r16
-------------------

Commit 594d2e7, against 524837c (r16's build commit), changes only the ECO
stage:

- ``flow/eco.tcl`` and ``flow/eco_run.sh`` (commit b02aa7a): a run of the
  stage that stops with DRT-1231 names the pins in ``access_pins.txt`` and
  exits with status 3; the stage then runs again from the route database,
  repeats the same repair, and unroutes those pins' nets with the new
  buffers' nets before routing.
- Commit 594d2e7: one such retry (``ECO_ACCESS_RETRIES`` = 1). A retry that
  still stops so, or an attempt that ends with markers (status 4), hands
  over to a last run in which every net loses its wires and is routed again
  on its global-route guides (``ECO_REROUTE_ALL``), as the kit notes
  describe for this fault (``signoff help closing``, asap7 at 20,000 cells
  and more).

Every other stage's inputs are those of r16.

Build
-----

``make signoff`` ran from a fresh clone of commit 594d2e7 with ``build/`` a
new, empty folder, at the pinned 12 threads (06:59 UTC). The IR sweep
below ran beside the ECO and the sign-off (three runs of two threads).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synth
     - 45
     - 0.4
     -
   * - floorplan
     - 48
     - 1.0
     -
   * - scan
     - 151
     - 1.0
     -
   * - place
     - 100
     - 1.0
     -
   * - cts
     - 465
     - 1.4
     - setup +10.28 ps, hold +6.50 ps, ``release_n_reg`` removal slack
       13.6 ps at FF: the figures of r16
   * - route
     - 1,604
     - 21.1
     - 0 markers after the fifth pass (919, 501, 15, 4, 0); setup +7.85 ps,
       hold +0.84 ps; clk at SS 227.4 to 299.7 ps (midway), skew 72.3 ps:
       the figures of r16
   * - eco
     - 2,185
     - 21.6
     - two attempts, 0 markers; setup +6.89 ps, hold +7.38 ps
   * - final
     - 12
     - 0.8
     -
   * - views (six sessions)
     - 266
     - 1.2
     -
   * - whole ``make signoff``
     - 6,409 (1:46:49)
     - 21.6
     - exit 2: SIGNOFF OPEN, one own check failed (below)

The stage times are about half of r16's, whose route and ECO ran beside IR
runs of their own; every figure up to the route stage came out as in r16.

ECO
---

The stage read the route stage's SPEF (setup +7.85 ps, hold +0.84 ps, the
synchronizer 32.1 ps ahead of the mean, under ``SYNC_MAX_LEAD``). Hold
repair to 8 ps found 111 endpoints under the margin; its summary line says
2 inserted buffers, but the ECO database has 111 cells more than the route
database (61,165 against 61,054; 90 more named ``hold*``), read by a count
of both databases. 219 nets lost their wires.

- Attempt 0: detailed routing reached 189 markers after its first pass and
  stopped with DRT-1231 on ``g_lane[2].u_lane/block[53]_reg/SI`` in its
  second, as in r15 and r16. The stage wrote the pin to
  ``access_pins.txt`` and exited with status 3.
- Attempt 1: the same repair, and 220 nets unrouted (the pin's net
  ``g_lane[2].u_lane/_00798_`` with them). Markers by pass: 251, 189, 189,
  0. The stage wrote the database and exited 0, so the last resort
  (every net routed again) did not run.

After the ECO, with the stage's own extraction: setup +6.89 ps at SS, hold
+7.38 ps at FF. The 189 markers that r16's in-session retry could not clear
(M1 and M2 metal spacing at clock nets) went in the fourth pass here. The
reading is that they were the first attempt's patches round the pin, which
a router that cannot reach the pin cannot rip up; this was not proven.

Sign-off at commit 594d2e7
--------------------------

``signoff run signoff/azb.toml`` gave ``SIGNOFF OPEN``: 27 checks passed,
six were not applicable (lock, frozen, antenna, rebuilt, levels, faults),
and ``record`` was open on its pending row alone (power_mw 34.088 mW,
recorded 45.841 mW). The own checks passed except ``check-views``:

::

   check_views: nominal  res_data  inp  setup  704  10.07  res_data[38]  over tolerance
   check_views: nominal  res_data  inp  hold   704  -8.24  res_data[38]
   check_views: FAIL slow res_data setup differs by 10.07 ps at res_data[38], over 10.0 ps

The Liberty views are written without the SDC's driving cell, so that the
chip does not count its own drivers twice. The writer's setup and hold
constraints are scalars taken at the input transition of its session,
which was a sharp edge. Under the SDC's BUFx4, ``res_data[38]`` has a
30.2 ps rising transition at SS; its path runs through three BUFx2 (a hold
buffer, the input buffer and another hold buffer) to
``g_lane[0].u_lane/block[38]_reg``, and the slower edge costs it 10 ps
there. A trial with 14 ps on every input (clock ports too) took the
difference to 7.12 ps.

Commit 247dee2 gives the model each data input's transition under the
SDC's BUFx4, read in a session of its own on the routed netlist and the
views' SPEF (``flow/view_slews.tcl``), and keeps the clock ports' sharp
edge, since the chip's tree drives them and the insertion arcs matched.
``make views check-views check-bad-views`` on the same build:

.. list-table::
   :header-rows: 1

   * - nominal difference, Liberty minus netlist
     - sharp edges (594d2e7)
     - each input's transition (247dee2)
   * - ``res_data`` setup, SS (worst port)
     - 10.07 ps (``res_data[38]``)
     - 2.06 ps (``res_data[305]``)
   * - ``res_data`` hold, SS
     - -8.24 ps
     - -0.90 ps
   * - largest at SS, any port
     - 10.07 ps
     - 5.32 ps (``scan_out[16]``, max)
   * - largest at FF, any port
     - 6.77 ps (``rc_data[31]`` setup)
     - 3.78 ps (``rc_data[15]`` setup)
   * - clk insertion, SS nominal
     - netlist 222.7 to 304.9 ps, Liberty 224.8 to 304.8 ps
     - the same

The three broken views still fail with the lines that name them.

Recorded figures
----------------

``signoff run signoff/azb.toml --record`` on this build (the clone at
247dee2, whose stages and sign-off inputs are those of 594d2e7) wrote
``runs/signoff.csv``. Its only failure was the pending row, which then
had nothing under it. Against release 1.2 (r14):

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r17
     - cause
   * - power_mw (workload, TT)
     - 45.841
     - 34.088
     - SRAM clock gates: the SRAM group falls from 19.10 to 7.64 mW
   * - setup_slack_ns (SS)
     - 0.007865
     - 0.006888
     - a new layout from the RTL change; the worst path
       (``g_lane[1]`` block to DCT column) is inside a lane, which the
       change did not touch
   * - hold_slack_ns (FF)
     - 0.007871
     - 0.007375
     - the ECO repairs hold to 8 ps at its own extraction; sign-off reads
       0.6 ps less
   * - cell_area_um2
     - 8,211.92
     - 8,200.24
     - fewer repair buffers (57,871 logic cells against 58,034)
   * - synth_cells
     - 47,613
     - 47,619
     - six SRAM clock gates
   * - timed_endpoints
     - 31,908
     - 31,920
     - twelve more; the six gates' enable and test-enable pins would
       account for them (not traced endpoint by endpoint)
   * - wire_length_um
     - 258,791
     - 255,721
     - a new layout, -1.2%

Timing, sign-off of r17 (both modes, every corner)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery / removal
     - output setup / hold
   * - func, SS
     - +6.89 ps
     - +20.68 ps
     - +307.1 / +21.8 ps
     - +106.9 / +79.4 ps
   * - func, TT
     - +119.2 ps
     - +14.37 ps
     - +338.7 / +18.5 ps
     - +178.1 / +52.2 ps
   * - func, FF
     - +170.5 ps
     - +7.38 ps
     - +356.6 / +11.9 ps
     - +219.7 / +35.7 ps
   * - shift, SS
     - +1,872.5 ps
     - +20.68 ps
     - +2,808.8 / +21.8 ps
     - +624.7 / +79.4 ps
   * - shift, TT
     - +2,164.7 ps
     - +14.37 ps
     - +2,835.9 / +18.5 ps
     - +693.4 / +52.2 ps
   * - shift, FF
     - +2,326.6 ps
     - +7.38 ps
     - +2,846.3 / +11.9 ps
     - +732.9 / +35.7 ps

r14: setup +7.9 ps at SS; hold +21.7, +13.1 and +7.9 ps at SS, TT and FF.

Clock (``check-clock``, final database, views' SPEF, late arrivals with
derates):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - r14 insertion, skew
     - r17 insertion, skew
   * - clk, SS
     - 247.1 to 299.1 ps, 52.0 ps
     - 243.0 to 320.2 ps, 77.1 ps (flops up to 303.0 ps)
   * - clk, FF
     - 161.1 to 197.8 ps, 36.6 ps
     - 159.7 to 207.9 ps, 48.2 ps
   * - ring_clk, SS
     - not listed
     - 96.4 to 102.8 ps, 6.4 ps

The SRAM clock pins are now the latest sinks (312.9 to 320.2 ps at SS),
behind their clock gates, and ``u_core_reset/release_n_reg`` the earliest
(243.0 ps), from its tap for removal. Both limits (350 ps, 80 ps) hold;
skew has 2.9 ps left. Port skew (sign-off ``clocks``): 32.3 ps at SS,
24.2 ps at TT and 19.7 ps at FF against 44.45 ps, all at
``release_n_reg`` (r14: 24.2 ps at SS). Flop fanout 18 (r14: 15), limit
24. SLVT on 1,970 of 57,871 logic cells, 3.4% (r14: 3.7%).

Power
-----

The sign-off's power check on the locked workload (TT, ``func``), by
``scripts/power_split.py`` on its folder. Release 1.2 is run r13's split of
the same layout as r14.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (mW)
     - release 1.3, r17 (mW)
   * - SRAM
     - 19.099 (41.7%)
     - 7.644 (22.4%)
   * - clock
     - 7.286 (15.9%)
     - 7.215 (21.2%)
   * - sequential
     - 9.744 (21.3%)
     - 9.741 (28.6%)
   * - combinational
     - 9.713 (21.2%)
     - 9.488 (27.8%)
   * - all
     - 45.841
     - 34.088

By kind in r17: internal 24.517, switching 8.680, leakage 0.891 mW. By Vt
class: SRAM 7.644 (6 instances), SLVT 7.502 (9,293 instances, fill
included), LVT 18.942 mW (294,530).

Per SRAM (mW, internal + switching + leakage):

.. list-table::
   :header-rows: 1

   * - SRAM
     - release 1.2
     - r17
   * - ``g_lane[0..3].u_buffer/sram`` (decision buffers)
     - 3.19 each
     - 1.278, 1.281, 1.280, 1.281 (internal 1.149, leakage 0.129 each)
   * - ``u_scoreboard/g_list[0..1].u_list/sram`` (issue lists)
     - 3.16 each
     - 1.262, 1.263 (internal 1.132, leakage 0.129 each)

The SRAM figures rest on the views' clock energy (1.345 pJ an edge) and
leakage, which are typical-only abstract figures: the saving of 11.46 mW in
the SRAM group is an estimate. The rest of the block moved by 0.30 mW
(45.841 - 19.099 = 26.742 against 34.088 - 7.644 = 26.444). The workload
clocks each SRAM in 37.3 to 37.4% of its cycles (duty table of run r15,
``r15-release.rst``). No register gained a clock gate (README, open items).

IR drop
-------

- Sign-off at VDD bumps (55, 45) um: VDD 1.694% (11.9 mV at
  ``g_lane[0].u_buffer/hold11848``), VSS 1.110% (7.77 mV).
- ``make check-ir-share`` there, SRAMs at the specified 1.5 and 0.8 mW:
  VDD 1.70%, VSS 1.11%.
- At the window's VSS worst, (55, 32.5) um, the same check on the final
  database (a scratch copy of the configuration with that alignment's
  sources, and the two SRAM runs on it): VDD 1.37%, VSS 1.27%.
- Sweep on the route database of this run (``r17-sweep-window.rst``, 28
  alignments, generated by ``scripts/ir_sweep.py``):

::

   y 45:  x 3.0 1.88/1.10  3.5 1.88/1.10  4.0 1.88/1.10  4.5 1.88/1.10  5.0 1.89/1.15   (VDD%/VSS%)
   x 4.5: y 20 1.84/1.14  22.5 1.75/1.14  25 1.65/1.13  27.5 1.59/1.16  30 1.48/1.20
          y 32.5 1.53/1.25  35 1.59/1.06  37.5 1.65/1.04  40 1.73/1.03  42.5 1.80/1.15
   x 5.0: y 20 1.84/1.10  22.5 1.75/1.11  25 1.65/1.17  27.5 1.59/1.21  30 1.48/1.25
          y 32.5 1.53/1.30  35 1.59/1.00  37.5 1.66/0.98  40 1.73/0.96  42.5 1.80/1.19
   outside: (5.5, 45) 2.22/1.15 MISS   (5.0, 17.5) 1.93/1.10   (5.0, 47.5) 1.97/1.10

Inside the window VDD reads 1.48% (best, (4.5, 30) and (5, 30)) to 1.89%
(worst, (5, 45)), VSS 0.96% ((5, 40)) to 1.30% ((5, 32.5)). Where r15's
route database was swept at the same alignment, VDD reads within 0.01
points of it. x phase
5.5 um misses as on r15 (the eastern VDD column off the die), so the x edge
stays at 5.0 um. y 17.5 and 47.5 um pass at x 5 um but stay outside the
rule, since r15 showed y 0 to 7.5 um over 2% and the steps between were
not taken at every x. Not run: x 3.0 to 4.0 um at y phases other than
45 um (the drop moves with x only where a strap crosses a pad edge, at x
phases of 0.66 plus a multiple of 2 um, so x 3.0 to 4.66 um is one case,
represented by x 4.5 um), and the sweep on the final database (the ECO
added 111 cells and moved none).

Layout
------

.. image:: r17-final.png

The final database of r17 (``scripts/layout_picture.py`` on its DEF):
lanes 0 to 3 from red (south) to blue, the scoreboard green, sequencer and
settings purple, the ring node brown, the SRAMs dark grey and fill light
grey.

Router and deck
---------------

Route stage 0 markers, ECO 0 markers; sign-off ``routing``: 0 violations,
0 shorts, 0 of 58,993 signal nets open. The deck ran 258 rules on 45 of the
die's 221 windows; 18,820 markers lie in 18 rules that stock blocks break
too and are not judged, and no other marker. LVS (metal traced to the
cells' pins): pass.

More deck draws
---------------

Four more draws (``signoff run signoff/azb.toml --only drc --seed N``,
N = 2 to 5, each with its own ``--out``, two threads) ran on r17's final
GDS, beside the release run:

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - stock markers (not judged)
     - time (s)
   * - 2
     - PASS, 3 of 3 items
     - 18,840
     - 813
   * - 3
     - PASS
     - 18,939
     - 821
   * - 4
     - PASS
     - 19,323
     - 779
   * - 5
     - PASS
     - 19,199
     - 761

With the sign-off's own draw they reached 133 of the die's 221 windows
(``scripts/drc_windows.py``). The other 88 were not checked.

Release run (r18)
-----------------

``make signoff`` from a fresh clone of the release commit e257641 with a
new, empty build folder, at 12 threads (09:28 UTC), with CI's command and
the deck draws above running beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synth
     - 63
     - 0.4
   * - floorplan
     - 48
     - 1.0
   * - scan
     - 194
     - 1.0
   * - place
     - 101
     - 1.0
   * - cts
     - 552
     - 1.4
   * - route
     - 1,676
     - 21.1
   * - eco (two attempts, as in r17)
     - 2,286
     - 21.6
   * - final
     - 14
     - 0.8
   * - views (six sessions)
     - 426
     - 1.2
   * - whole ``make signoff``
     - 7,180 (1:59:40)
     - 21.6

The clock-tree, route and final databases are byte for byte r17's (the
GDS differs only in its header's date), and the ECO took the same two
attempts (0 markers). ``signoff run signoff/azb.toml``: ``SIGNOFF PASS
azb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``, with ``record`` 17 of 17 against the figures recorded from r17.
Every own check passed (``check-xsim``, ``check-scan``, ``check-clock``,
``check-vt``, ``check-fanout``, ``check-views``, ``check-ir-share`` and
the three bad-input sets), and ``make`` exited 0. Every figure above
came out the same.

``signoff run signoff/azb.toml --release`` on the same build: SIGNOFF PASS (28 passed, six not applicable).
