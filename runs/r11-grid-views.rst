r11: SRAM halo cuts, early Liberty views and a trial ECO
========================================================

Release 1.0 (run r10) missed 2% on VSS at issue list 0's SRAM (2.65%), and
its Liberty views gave the latest clock-to-output path for hold too. This
run judged a grid change on the r10 layout before any rebuild, wrote the
early views from the r10 final database, and ran the ECO, finish and timing
sign-off once on the r10 routed database with the new grid, to renew the
run record before the release run (r12).

Grid probes
-----------

A script with the steps of ``scripts/grid_probe.tcl`` (``make grid-probe``)
replaced the supply wiring of the r10 final database by the grid of
``flow/power_grid.tcl`` as committed in 1c759bd, and left the signal wiring
as it was. In the probes the cross stacks were chosen by an environment
variable, which ``SRAM_CROSS_STACKS`` replaced before the commit. ``signoff run --only power,ir`` then ran on each probe in
a folder of its own. The cause found in r09 was that each issue list has
one M9 strap of each net, and that issue list 0's VSS strap is not under
the bump pad beside it, so its whole current ran along the strap and off
the macro. The change carries every SRAM pin's M8 strap across the halo, to
0.1 um short of the rows' rail straps, and joins it to each M9 strap of its
net that lies over the halo, with two rows of single V8 cuts at 0.114 um.
It adds 3,300 cuts and nothing on M1 to M7.

.. list-table::
   :header-rows: 1

   * - grid, feed (VDD bump, VSS bump)
     - VDD drop
     - VSS drop
   * - r10 grid, (55, 10), (30, 35)
     - 1.71% (12.0 mV, a clock buffer)
     - 2.65% (18.5 mV, issue list 0)
   * - halo cuts, (55, 10), (30, 35)
     - 1.71% (11.9 mV, a clock buffer)
     - 1.83% (12.8 mV, issue list 1)
   * - halo cuts and cross stacks, (55, 10), (30, 35)
     - 1.70% (11.9 mV, a clock buffer)
     - 1.68% (11.7 mV, issue list 1)
   * - halo cuts, (25, 25), (50, 50)
     - 3.27% (22.9 mV, issue list 1)
     - 1.91% (13.4 mV)
   * - halo cuts, (30, 35), (55, 10)
     - 3.43% (24.0 mV, issue list 1)
     - 1.77% (12.4 mV)
   * - halo cuts, (10, 10), (35, 35)
     - 4.11% (28.8 mV, issue list 1)
     - 1.71% (12.0 mV)

The split by ``scripts/ir_split.py`` (node of the SRAM, drop across its
largest stack at 23 ohm, and the best cell within 3 um of its halo):

.. list-table::
   :header-rows: 1

   * - SRAM, net
     - r10 grid
     - halo cuts
   * - issue list 0, VSS
     - node 18.5 mV, largest stack 308 uA (7.1 mV), best cell around 0.0 mV
     - node 4.5 mV, largest stack 115 uA (2.7 mV), halo cuts 5.0 mA, best
       cell around 0.0 mV
   * - issue list 1, VSS
     - node 15.2 mV, largest stack 135 uA (3.1 mV), best cell around 6.0 mV
     - node 12.8 mV, largest stack 119 uA (2.8 mV), halo cuts 1.2 mA, best
       cell around 3.7 mV
   * - issue list 0, VDD
     - node 11.5 mV, largest stack 137 uA (3.2 mV)
     - node 11.5 mV, halo cuts 1.5 mA
   * - worst cell, VSS
     - hold10231, 10.5 mV (median of its neighbours 6.5 mV)
     - clkbuf_sram_3, 9.5 mV (median of its neighbours 6.3 mV)
   * - worst cell, VDD
     - clkbuf_0 of lane 3 stage 3, 12.0 mV (neighbours 6.9 mV)
     - the same, 11.9 mV (neighbours 6.9 mV)

At issue list 0 the M9 strap under the VSS pad reaches 0.87 um into the
list's western halo, so most of the list's current now leaves through the
halo cuts, and the node falls by 14 mV. Issue list 1 sits at the core's
east edge, where the halo holds only 0.1 um of a VSS strap and none of a
VDD strap, so it gains little. It is now the worst node on VSS. On VDD at
any alignment but the chosen one, its single VDD strap still carries its
whole current to a distant bump, so the placement rule for the eight copies
stays (doc/plan.rst, "Bump alignment").

The cross stacks (``SRAM_CROSS_STACKS = 1``) give each pin a stack under
the other net's M9 straps too, in the columns that the first stacks take,
so no new M5 or M7 column is blocked. They add 1,650 stacks, each with
landing pads on M5, M6 and M7, and so change the routing over the SRAMs.
With a setup margin of 7.9 ps the routing of r10 was kept and they were
left out. ``VSS.current.csv`` and ``VSS.voltage.csv`` of the probes are not
committed. ``r11-ir-vss.png`` shows the VSS drop at every cell terminal of
the chosen probe, blue at none and red at 14 mV (2%).

Early Liberty views
-------------------

``write_timing_model`` keeps the longest path in every clock-to-output arc,
so r10's views read the earliest output times of nine output groups up to
107 ps late. The views stage now writes an early view per corner
(``azb_top_slow_early.lib``, ``azb_top_fast_early.lib``), a copy of the
late view whose output tables are rewritten from the shortest paths: the
arrival from the clock edge at the port, or the delay from the reset port,
at each of the table's seven loads, and the fastest transition at the port.
The view check reads the late view with ``read_liberty -max`` and the early
view with ``-min``. On the r10 views:

::

   check_views: nominal  gm_data          out    min     256      1.06  gm_data[44]
   check_views: nominal  ring_out_data    out    min      32     -4.75  ring_out_data[20]
   check_views: nominal  scan_out         out    min      17      -4.7  scan_out[16]
   check_views: PASS slow
   check_views: nominal  gm_valid         out    min       1      2.97  gm_valid
   check_views: nominal  res_credit       out    min       1      2.94  res_credit
   check_views: PASS fast

The new bad input (``views_late_early_output.py``, 40 ps on res_credit's
early clock arc at FF) fails as expected with ``FAIL fast res_credit min
differs by 42.94 ps``.

Trial ECO
---------

The r10 routed database took the new grid by ``scripts/grid_probe.tcl``,
and its SPEF was extracted again. The routed timing read the same (setup +7.72 ps,
hold +1.46 ps), but the total capacitance of 1,116 nets changed, since the
longer M8 straps lie over their wires in the halos. The ECO then found 62
hold endpoints where r10 found 61, and inserted 65 hold buffers for 64.
The probe keeps the M9 straps as block pins only, where the flow also
writes them as wires, and its extraction differs a little from a rebuild's:
in r12, 1,100 nets changed against r10, and the ECO found 61 endpoints and
inserted 64 buffers, as in r10.
The trial ran the ECO stage (2,752 s, 21.9 GB at 12 threads) and the finish
stage on it, and ``signoff run --only grid,macros,routing,drc,lvs,power,ir,slack,record``:

::

   PASS  lvs          7 of 7 items passed, 248 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  slack        48 of 48 items passed, 829 s
   PASS  macros       11 of 11 items passed, 952 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  routing      6 of 6 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 1559 s
   PASS  record       6 of 6 items passed, 0 s
   figures: wire_length_um=2.5879e+05 power_mw=45.843 period_ns=0.889 setup_slack_ns=0.007866 hold_slack_ns=0.007871

The deck found 18,734 markers, all in the 17 rules that stock blocks break
too (18,887 in r10). The two M8 stock rules fell (M8.S.6 from 691 to 632,
M8.S.8 from 692 to 597), and no rule on V8 or M9 appeared. The figures lie
within the record's tolerance, so ``runs/signoff.csv`` was not renewed.

The first finish stopped in the GDS stream, because the SRAM step left five
empty supply wires, which the DEF writes as a bare ``ROUTED`` statement.
Commit 07ede88 removes them, and the trial's ECO database was cleaned the
same way before its finish.
