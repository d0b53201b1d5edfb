r12: clean rebuild and release 1.1
==================================

``make signoff`` ran from a fresh clone of commit 07ede88, the release
commit, with ``build/`` a new, empty folder, at the pinned 12 threads, on
the RTL frozen at 6494ebf. It rebuilt every stage from synthesis to GDS
and views, ran ``signoff run signoff/azb.toml -j 12`` and then the
project's own checks. The grid carries the SRAM pin straps across the halo
(run r11), the views stage writes early Liberty views, and
``signoff/pending`` is empty.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synth
     - 99
     - 0.4
   * - floorplan
     - 81
     - 1.0
   * - scan
     - 321
     - 1.0
   * - place
     - 151
     - 1.0
   * - cts
     - 815
     - 1.4
   * - route
     - 4233
     - 21.2
   * - eco
     - 2876
     - 22.2
   * - final
     - 22
     - 0.8
   * - views
     - 89
     - 1.2
   * - views_shift
     - 37
     - 0.9
   * - views_slow, views_fast
     - 47, 48
     - 1.2
   * - views_slow_early, views_fast_early
     - 123, 117
     - 1.2

The whole ``make signoff`` took 12,619 s (3 h 30 min, 05:02 to 08:33 UTC)
and exited with status 0.

The placement and the clock tree are those of r10 (the same HPWL and tree
report), since nothing below M8 changed, and the detailed router left the
same violation count after every pass (9,235, 1,031, 580, 13, 1, 1, 0). The
route SPEF differs from r10's in 1,100 nets, whose wires lie under the
longer M8 straps in the halos. The ECO found 61 hold endpoints and
inserted 64 buffers, as in r10, and its timing matched r10's (setup
+7.87 ps, hold +7.52 ps at its own report). Nothing else ran on the
machine during route and ECO, apart from the last minute of run r11's
partial sign-off at the start of route.

Sign-off
--------

``SIGNOFF PASS azb``: 28 checks pass, nothing is open and nothing fails::

   PASS  slack        48 of 48 items passed, 254 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1034 s
           note: 18733 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1072 s
           note: survivor 16 (all): rtl/azb_issue_ram.sv:11: u_scoreboard.list_we_q[1] stuck at 1 ...
           note: survivor 30 (all): rtl/azb_qp_scale.sv:68: bit 8 of 'assign quotient_next = ...' stuck at 0 ...
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.007865 hold_slack_ns=0.00787 ...
   SIGNOFF PASS azb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, since the locked
files lie outside it. The static drop is 1.71% on VDD (11.9 mV at a clock
buffer of lane 3) and 1.83% on VSS (12.8 mV at issue list 1's SRAM), with
each SRAM at its view's power.

Figures beside r10
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - setup, func SS / TT / FF (ps)
     - +7.9 / +112.9 / +165.4
     - +7.9 / +114.2 / +164.8
   * - setup, shift SS / TT / FF (ps)
     - +608.7 / +697.2 / +737.5
     - +608.6 / +697.2 / +737.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +20.7 / +13.1 / +7.9
     - +21.7 / +13.1 / +7.9
   * - TNS, every mode and corner
     - 0
     - 0
   * - router markers, deck markers beyond stock rules (stock)
     - 0, 0 (18,887)
     - 0, 0 (18,733)
   * - LVS
     - pass
     - pass
   * - placed cells, cell area, utilization
     - 58,034, 8,212 um2, 61.5%
     - 58,034, 8,212 um2, 61.5%
   * - wire length, vias (signal)
     - 258,791 um
     - 258,791 um, 499,083
   * - power on the workload
     - 45.8 mW
     - 45.8 mW
   * - static drop VDD / VSS (sign-off)
     - 1.71% / 2.65%
     - 1.71% / 1.83%
   * - mutants
     - 28 of 30
     - 28 of 30
   * - clk insertion SS / FF, skew SS / FF (``check-clock``)
     - 247.1-299.1 / 161.1-197.7, 52.0 / 36.6 ps
     - 247.1-299.1 / 161.1-197.8, 52.0 / 36.6 ps
   * - SLVT share, worst flop fanout
     - 3.7%, 15
     - 3.7%, 15
   * - ``check-views``
     - fails on the earliest output times (up to 107 ps)
     - pass, earliest output times within 4.8 ps

The drop on VSS moved with the grid (run r11). Three slacks moved by up to
1.3 ps, each on a path that ends at the scoreboard, beside the issue lists:
hold at SS from ``rc_data[28]`` to ``u_scoreboard/list_wdata_q[28]_reg``
(+20.7 to +21.7 ps), and setup at TT and FF from ``rst_n`` to
``u_scoreboard/held[1]_reg`` (+112.9 to +114.2 ps, +165.4 to +164.8 ps).
Two things changed in the layout: the longer M8 straps, which changed the
capacitance of 1,100 nets, and the ECO's reroute, which placed the same 64
hold buffers but routed their nets a little differently (21,803 vertical
and 36,882 horizontal wires in its track assignment, against 21,819 and
36,867). Which of the two moved each path was not traced. The stock deck
markers fell by 154, in M8.S.6 and M8.S.8, the
M8 stock rules, as in the trial of r11.

Worst paths
-----------

The worst paths are r10's: setup at SS in ``func`` from
``g_lane[1].u_lane/block[35]_reg`` to ``g_lane[1].u_lane/dct.column_a[13]_reg``
(+7.9 ps, the DCT column adder tree in one 889 ps stage), setup in shift
from ``rst_n`` to ``res_credit`` (+608.6 ps), and hold at FF in both modes
from ``g_lane[2].u_lane/dct.column_b[0]_reg`` to the scan input of
``g_lane[2].u_lane/block[171]_reg`` (+7.9 ps, the ECO's 8 ps hold target).
runs/r10-release.rst lists the next ones and what limits each.

Release check
-------------

``signoff run signoff/azb.toml --release -j 6 --out ...`` ran on the same
build and checkout, in a folder of its own, while ``make signoff`` ran its
own sign-off beside it (07:36 to 08:14 UTC)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS azb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release allows nothing open, and nothing is.

Own checks
----------

The own checks ran after the sign-off in the same ``make signoff``:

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
     - pass: abstract against the GDS (1,132 signal pins, 53 M9 supply
       shapes); late and early Liberty at SS and FF within 10 ps of the
       routed netlist, the largest 9.1 ps (``res_data[642]`` setup at SS)
   * - ``check-ir-share``
     - pass: 1.57% on VDD (11.0 mV) and 1.25% on VSS (8.7 mV) with the
       SRAMs at 1.5 and 0.8 mW, an estimate
   * - bad inputs
     - all 19 failed as expected with the line that names their fault:
       SLVT swap, 31-load flop, cut chain, mirrored SRAM, moved pin, M5
       strap, cell in a halo, narrow core, missing logic, no taps, open
       channel, unchained flop, signal layers to M9, ``gm_valid`` without
       reset, late clock, moved LEF pin, changed Liberty arc, late early
       output arc (new), and a terminal 30 mV low for ``check-ir-share``

``check-views`` on the earliest output times, Liberty minus netlist::

   check_views: nominal  gm_data          out    min     256      1.06  gm_data[44]
   check_views: nominal  ring_out_data    out    min      32     -4.75  ring_out_data[20]
   check_views: PASS slow
   check_views: nominal  gm_valid         out    min       1      2.97  gm_valid
   check_views: nominal  res_credit       out    min       1      2.94  res_credit
   check_views: PASS fast

Views built
-----------

``make views`` wrote the abstract LEF, the routed netlist, its SPEF, one
SDC a mode, the late Liberty views at SS and FF and the early ones beside
them, each corner in a session of its own; the GDS is the final stage's.
None is committed.

Not checked
-----------

- The deck ran on 45 of the 221 windows; no further draws were run on this
  layout.
- Hold at FF inside the block is 7.9 ps; the chip's flat timing with the
  copies was not run here.
- Capture mode is not timed.
- Which of the halo M8 and the ECO's reroute moved the three slacks above
  was not traced.
