r15: SRAM clock gates, release run stopped in the ECO
=====================================================

Release 1.2 (run r14) drew 45.84 mW on the workload of the sign-off's power
check, and the six SRAMs drew 19.10 mW of it (run r13's split). Almost all
of that is the clock energy of the SRAM views, 1.345 pJ on each rising and
each falling clock edge whether ``ce_in`` is high or not, about 3.03 mW per
SRAM at 889 ps. No SRAM clock was gated. This run measured where the power
goes, gated each SRAM's clock by its access and rebuilt from synthesis as
the release run of release 1.3. The rebuild reached a routed database with
no router marker and positive setup and hold, and then stopped three times in the
ECO stage, so release 1.3 is not signed off and release 1.2 remains the
signed-off release.

Measurements before the change
------------------------------

The build folder of r14 did not survive on this machine, so r14's commit
(a38b972) was rebuilt to the clock tree at the pinned 12 threads. The
synthesized netlist and every database up to the scan stage are the same
files as the release build of this run's RTL change where the change does
not reach, and the flow repeats exactly, so these are r14's databases.

``scripts/power_estimate.sh`` runs the locked testbench's ``workload`` run
on the netlist of a placed or clock-tree database (Verilator, the kit's cell
models, SRAM models that write the addressed word), records the activity as
SAIF, and computes the power with OpenSTA at TT with placement parasitics.
On r14's clock-tree database it reads 45.95 mW, against 45.84 mW in r14's
sign-off on the routed database, so the estimate is used to judge changes
before routing. It annotates 99.3% of the pins.

The workload is 1,289 core cycles (1,145.9 ns). Each lane takes a residual
block in 963 of them (74.7%), the controller's requests are written to the
issue lists and answered 480 times, and ten regions run after the last
reset. Every answer of this workload comes from the bypass registers, so no
decision buffer is read.

.. list-table:: SRAM access, fraction of the workload's cycles
   :header-rows: 1

   * - SRAM
     - access (``ce``)
     - write
     - read
     - clocked in r14
   * - decision buffer, each lane
     - 37.4%
     - 37.4%
     - 0
     - 100%
   * - issue list 0 and 1, each
     - 37.3%
     - 18.7%
     - 18.6%
     - 100%

.. list-table:: Clock gates of r14 and the flops behind them
   :header-rows: 1

   * - gate, in each lane
     - enable duty
     - flops
   * - ``gate_input``
     - 74.5%
     - 176
   * - ``gate_stage1``, ``gate_stage2``
     - 74.5%, 74.6%
     - 270, 273
   * - ``g_gate[3]`` to ``g_gate[7]``
     - 74.7% to 75.0%
     - 118, 171, 163, 50, 46
   * - ``gate_even``, ``gate_odd``
     - 37.2%, 37.8%
     - 18, 46
   * - scoreboard ``u_bypass_gate``, each lane
     - 37.3%
     - 64
   * - scoreboard ``u_head_gate``
     - 37.4%
     - 277
   * - scoreboard ``u_skid_gate`` 0, 1, 2
     - 0.08%, 0, 0
     - 277 each

The 48 gates clock 6,685 of the 7,607 flops. The other 922 are clocked
straight from the tree:

.. list-table:: Flops with no clock gate, placed estimate of r14
   :header-rows: 1

   * - unit
     - flops
     - Q toggles per cycle
     - power (mW)
   * - lanes (control pipeline)
     - 80
     - 0.26
     - 0.16
   * - scoreboard
     - 373
     - 0.077
     - 0.59
   * - sequencer
     - 166
     - 0.12
     - 0.26
   * - settings
     - 153
     - 0.0005
     - 0.22
   * - ring node (``ring_clk``, 4 ns)
     - 146
     - 0.0009
     - 0.05
   * - reset synchronizers
     - 4
     - 0.002
     - 0.004

Power by unit, estimated on r14's clock-tree database, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - r14
     - release 1.3
   * - lanes 0 to 3, each
     - 3.98 to 4.16
     - 3.97 to 4.20
   * - decision buffer SRAM, each
     - 3.18
     - 1.28
   * - scoreboard with its issue lists
     - 7.76
     - 3.98
   * - issue list SRAM, each
     - 3.16
     - 1.26
   * - sequencer
     - 0.29
     - 0.29
   * - settings
     - 0.22
     - 0.22
   * - ring node
     - 0.05
     - 0.05
   * - clock tree (buffers and gates)
     - 7.18
     - 7.04
   * - other (top-level logic, repair buffers)
     - 1.27
     - 1.30
   * - total
     - 45.95
     - 34.43

Estimates of each change
------------------------

- SRAM clock gates: each SRAM then clocks in 37% of the cycles, so its clock
  energy falls to 37% of 6.1 mW, about 11.4 mW off the six SRAMs less the
  gates' own power. Taken.
- Gates on the registers that load seldom: the settings (153 flops), the
  scoreboard's tags, lengths and counters and the sequencer's close flags
  (about 350 flops below 0.05 toggles per cycle) draw 0.5 to 0.6 mW in all,
  most of it at their clock pins. A gate would save at most that, less its
  own power and its enable's logic, which is 1.5% of the new total. Not
  taken, since the SRAM gates alone bring the workload power well under the
  41.0 mW target. The QP-derived scale and its copies are already behind
  the lanes' stage gates.

The change
----------

``azb_decision_ram`` and ``azb_issue_ram`` now each clock their SRAM through
an ``azb_clock_gate`` whose enable is the SRAM's ``ce`` and whose test
enable is ``scan_en``. The ``ce`` of every SRAM comes from registers
(``wr_en`` and ``read_ce`` for the decision buffers, ``list_ce_q`` for the
issue lists) through at most one OR gate, so no enable had to be computed a
cycle early. With the clock stopped the SRAM keeps its last read on
``rd_out``. Nothing reads it outside the cycle after a read
(doc/design_review.rst, R4-1). The bench, its workload and the model are
unchanged, and the bench, coverage and mutant checks pass on the new RTL
(28 of 30 and 20 of 20 caught, the same survivors 16 and 30).

Clock tree
----------

The SRAM clock pins hang on the register tree as before, now through their
gates. Seven arrangements were built to the clock-tree stage and judged with
``check-clock`` on estimated parasitics (the clock-tree stage reads about
40 ps later than the routed design; r14 itself reads 253.2 to 337.3 ps
here):

.. list-table:: clk at SS, late arrivals at the clock-tree stage (ps)
   :header-rows: 1

   * - arrangement
     - min
     - flop max
     - SRAM pins
     - skew
   * - r14 (buffer of the root's size per SRAM)
     - 253.2
     - 337.3
     - below the flop max
     - 84.1
   * - x2 gate on the nearest leaf's input net
     - not run
     - not run
     - up to 362.1 (midway arrival, the stage's own report)
     - 140.4 (midway)
   * - x2 gate moved up the branch until its pin meets the leaf's registers
     - 226.9
     - 356.6
     - up to 356.6, from the root net of the register tree
     - 129.7
   * - x5 LVT gate, moved up at most two buffers
     - 244.2
     - 346.6
     - below the flop max, from the root net of the register tree
     - 102.4
   * - x5 SLVT gate, moved up at most one buffer
     - 236.0
     - 350.2
     - below the flop max
     - 114.2
   * - x5 SLVT gate, from a buffer beside the leaf's parent
     - 219.0
     - 331.8
     - up to 346.2
     - 127.2
   * - x5 SLVT gate left to the tree builder as a sink
     - 216.6
     - 333.6
     - below the flop max
     - 117.0
   * - x5 SLVT gate on the nearest leaf's input net, taken
     - 236.0
     - 330.5
     - up to 344.2
     - 108.2

Gates fed from higher nets put long wires on the upper nets of the tree and
made the registers near the issue lists 16 to 20 ps later. The earliest
sink is the core reset synchronizer in every arrangement, and its clock is
chosen anew for removal on each tree, so the minimum moves by up to 28 ps
from one tree to the next. The arrangement taken has the lowest flop
maximum and leaves the upper tree as the builder made it. Its SRAM pins are the latest sinks,
about 14 ps after the latest flop, and its earliest sink is again the core
reset synchronizer, whose clock is chosen for removal. The clock tree has
835 cells against 820 in r14, and its estimated power is 7.04 mW against
7.18 mW.

``scripts/clock_levels.tcl`` and ``scripts/clock_level_power.py`` on the
clock-tree database of this run, with the estimated power::

   clock     level kind     cells  driving sinks  sinks       mW
   clk           1 buffer       2              0      0    0.049
   clk           2 buffer       3              0      0    0.040
   clk           3 buffer       5              0      0    0.071
   clk           4 buffer       9              0      0    0.112
   clk           4 gate         3              0      0    0.010
   clk           5 buffer      15              0      0    0.161
   clk           5 gate         8              0      0    0.024
   clk           6 buffer      25              1      1    0.308
   clk           6 gate         9              0      0    0.016
   clk           7 buffer     101             42    810    1.074
   clk           7 gate         8              0      0    0.020
   clk           8 buffer     197            169   2243    2.024
   clk           8 gate        11              0      0    0.023
   clk           9 buffer     196            151   2158    1.522
   clk           9 gate         8              0      0    0.020
   clk          10 buffer     129            120   1104    0.969
   clk          10 gate         1              0      0    0.002
   clk          11 buffer      35             30    352    0.394
   clk          12 buffer      43             43    791    0.575
   clk          12 gate         6              6      6    0.052
   ring_clk      1 buffer       1              0      0    0.005
   ring_clk      2 buffer       4              0      0    0.015
   ring_clk      3 buffer      16             16    148    0.050
   all                        835                  7613    7.536

Level 12 holds the six SRAM gates and the 43 leaf buffers below the lane
gates. r14's tree had 820 cells in 11 levels, with 7.63 mW by the same
estimate. Each lane gate stays where placement put it, beside the enable
logic and the flops that it clocks; the tree builder then clusters its flops
under leaf buffers of their own. Gate positions against their flops were
not measured.

Build
-----

``make signoff`` ran from a fresh clone of commit 1b6f3e1 with ``build/`` a
new, empty folder, at the pinned 12 threads (21:54 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synth
     - 124
     - 0.4
     - the same netlist as the trial builds
   * - floorplan
     - 107
     - 1.0
     -
   * - scan
     - 357
     - 1.0
     -
   * - place
     - 181
     - 1.0
     -
   * - cts
     - 830
     - 1.4
     - the taken arrangement above; setup +1.9 ps, hold +6.5 ps
   * - route
     - 3,661
     - 21.7
     - 0 router markers after 13 passes; setup +7.38 ps, hold +1.17 ps
   * - eco
     - stopped after about 2,000
     - 21.9
     - ``[ERROR DRT-1231] Pin g_lane\[2\].u_lane/block\[53\]_reg/SI does not have access point``

The run ended after 2 h 1 min with status 2. The ECO had repaired hold to
its 8 ps margin with 113 hold buffers (64 in r14) and a clock buffer in
front of the core reset synchronizer, legalized them with at most 9.9 um of
displacement, and stopped in the second search-and-repair pass of detailed
routing, where the router found no access point on the scan input of a flop
that the ECO had not moved.

The first guess was that a new cell legalized against the flop blocked the
pin, so commit 1200e7a made the ECO keep a free site on each side of every
new or resized cell (``ECO_PADDING``). Rerun from the same route database
(every earlier stage's input stamp unchanged), the ECO stopped at the same
pin in the same pass. The guess was wrong, so the padding was taken out
again. A third ECO on a copy of the route database ran the router's pin
access analysis (``pin_access``) once more before detailed routing, since
the router's access points of an ECO can be stale. It stopped at the same
pin in the same pass as well. The cause is still open. The flow's ECO is
r14's.

The routed database also shows a second fault. The core reset
synchronizer ``u_core_reset/release_n_reg``, clocked early at the clock-tree
stage for its removal check, leads the mean clock arrival by 65.5 ps at SS
(midway arrival), and by 52.3 ps after the ECO's clock buffer. It clocks a
port path (``res_credit``, ``rc_ready``, ``gm_valid``), so it must stay
within the port skew of 44.45 ps. In r14 it stayed within 38 ps. The routed
clock reaches the other sinks in 234.4 to 300.2 ps (midway), so without the
synchronizer the skew would be 65.8 ps.

.. image:: r15-route.png

The route database of r15 (``scripts/layout_picture.py`` on its DEF, no
fill yet): lanes 0 to 3 from red (south) to blue, the scoreboard green,
sequencer and settings purple, the ring node brown, the SRAMs dark grey.

Sign-off
--------

No sign-off ran, since the run made no final database. ``signoff/pending``
lists what is open (README, "Open items").

The sign-off's power check did run on the routed database, once in each
run of the IR sweep below (``signoff run --only ir`` on a copy of
``signoff/azb.toml`` whose database is the route stage's, with its own
extraction). Every run gives the same power. It is 34.07 mW on the locked
workload, against 45.84 mW in r14's sign-off on the final database and the
41.0 mW target. The ECO would add about 113 hold buffers and one clock
buffer to this database, which the clock-tree estimate puts at well under
0.1 mW. Of the 11.78 mW saved, 11.45 mW is the SRAMs' (19.10 to 7.64 mW),
which rests on the views' clock energy and is an estimate.

Figures beside r14
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (final database)
     - r15 (route database)
     - cause
   * - workload power
     - 45.84 mW
     - 34.07 mW
     - SRAM clocks gated (37% access)
   * - SRAM power, each decision buffer / issue list
     - 3.19 / 3.16 mW
     - 1.28 / 1.26 mW
     - the same
   * - setup, ``func``, SS
     - +7.9 ps (after the ECO)
     - +7.38 ps (before the ECO)
     - same worst path, ``g_lane[1].u_lane/dct.column_b`` at the end of the
       DCT column adders
   * - hold, FF
     - +7.9 ps (after the ECO)
     - +1.17 ps (before the ECO), ``u_scoreboard/list_wdata_q[17]_reg/D``
     - the ECO repairs hold to 8 ps
   * - router markers
     - 0
     - 0 (route stage)
     -
   * - clock skew, SS, midway arrival at the route stage
     -
     - 106.7 ps, 65.8 ps without the core reset synchronizer
     - the synchronizer's early clock (above)
   * - hold buffers inserted by the ECO
     - 64
     - 113
     - the new tree and placement

Setup and hold in the other modes and corners, the views, DRC, LVS and the
own checks were not measured for r15.

Power split
-----------

``scripts/power_split.py`` on the power folder of one IR sweep run on the
route database::

   group            internal  switching    leakage      total  share
   SRAM                6.859      0.012      0.773      7.644  22.4%
   clock               4.136      3.042      0.032      7.210  21.2%
   sequential          8.565      1.156      0.021      9.742  28.6%
   combinational       4.933      4.474      0.063      9.470  27.8%
   all                24.493      8.684      0.890     34.066 100.0%
   
   Vt class         internal  switching    leakage      total  share instances
   SRAM                6.859      0.012      0.773      7.644  22.4%         6
   SLVT                4.258      3.182      0.046      7.487  22.0%      1883
   LVT                13.375      5.490      0.071     18.936  55.6%     59123
   all                24.493      8.684      0.890     34.066 100.0%

Against r14 (runs/r14-release.rst) the SRAM group fell by 11.45 mW, the
clock group by 0.08 mW and the combinational group by 0.24 mW. The
sequential group is unchanged, since no register gained a gate.

IR drop and the bump phase
--------------------------

``make ir-sweep`` (``scripts/ir_sweep.py``) ran on the route database of
r15, since no final database exists: 25 coarse alignments 10 um apart and 16
fine ones 2.5 um around the worst of each rail (``r15-sweep-route.rst``),
then ten at release 1.2's allowed x phase of 5 um with y at 0 to 7.5, 20,
30 and 40 to 47.5 um (``r15-sweep-band.rst``). Each SRAM is at its view's
workload power, 1.28 mW a decision buffer and 1.26 mW an issue list. The
ECO's hold buffers are not in this database.

::

   ir_sweep: VDD worst 2.181% (15.3 mV) at VDD bump (40.0, 2.5), VSS bump (15.0, 27.5): g_lane[0].u_buffer/hold11844 (72.981, 22.95)
   ir_sweep: VDD MISS over 2.0% at 11 of 41 alignments
   ir_sweep: VSS worst 1.664% (11.6 mV) at VDD bump (30.0, 32.5), VSS bump (5.0, 7.5): clkbuf_0_g_lane[0].u_lane/clk_input (5.832, 18.36)
   ir_sweep: VSS within 2.0% at all 41 alignments
   ir_sweep: VDD worst 2.362% (16.5 mV) at VDD bump (5.0, 7.5), VSS bump (30.0, 32.5): g_lane[0].u_buffer/hold11844 (72.981, 22.95)
   ir_sweep: VDD MISS over 2.0% at 4 of 10 alignments

Over all 51 alignments VDD reads 1.454% (best, VDD bump at (20, 30) um) to
2.362% (worst, (5, 7.5) um), and VSS 0.832% ((20, 40) um) to 1.664%
((30, 32.5) um). VSS holds 2% everywhere, against 2.30% at worst in r13.
With a third of the SRAM current, issue list 1 is no longer the worst node
of either rail. Two groups of alignments miss 2% on VDD:

- VDD y phases from 0 to 7.5 um (2.02% to 2.36% at x phases 0, 5, 30,
  37.5, 40 and 42.5 um; x phases 10 and 20 um pass at y 0 with 1.95%), and
  y 47.5 um at x 40 um (2.03%). For y phases below 8 um the southern row of
  VDD pads lies partly off the die, since a 16 um pad counts only where it
  lies wholly on it, so the south-centre cells around lane 0's decision
  buffer reach a pad 50 um or more to the north. The worst node is an SRAM
  input hold buffer of lane 0 at (73.0, 23.0) um.
- x phase 10 um with y phases 30 and 40 um (2.03% and 2.08%), at issue
  list 1: the VDD pad column at x = 160 um lies partly off the die.

So the release 1.2 rule (VDD bumps at x = 55, 105 and 155 um, any y phase)
would not hold for this layout. At x phase 5 um, y phases from 20 to
47.5 um pass (1.48% to 1.97%), and 0 to 7.5 um fail. The edge between
7.5 and 20 um, and the x edges of the passing band, were not measured in
steps of 0.5 um, and ``make check-ir-share`` was not run on this layout.

Not checked
-----------

- No sign-off check ran on a final database of the new RTL: no slack in the
  other modes and corners, no DRC, LVS, views, ``check-clock``,
  ``check-scan``, ``check-views`` or ``check-ir-share``.
- The bench, coverage and mutant checks ran on the new RTL (CI's part of
  the sign-off), and pass.
- ``scripts/power_estimate.sh`` ran end to end on r14's and the new
  clock-tree databases and on the new placed database. Its r14 clock-tree
  figure (45.95 mW) is within 0.3% of r14's sign-off (45.84 mW). Its SRAM
  model writes the addressed word, as the sign-off's corrected fakeram
  model does. It has no bad-input case in CI. By hand, it failed as it
  should on a missing database (``power_estimate: FAIL no database``), and
  ``scripts/clock_level_power.py`` failed on a level list and a power table
  of two different databases (``FAIL delaybuf_40_clk has no power``), as
  did ``scripts/clock_levels.tcl`` on a missing database.
- The estimates use the workload's whole run, reset and ring set-up
  included, as the sign-off's power check does.
