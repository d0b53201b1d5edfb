Phenakite-AZB integration notes
===============================

``azb_top`` is one flat ASAP7 hard macro, closed at 889 ps (1.125 GHz) at SS
0.63 V 100 C. The chip places it eight times as it is, once in each encoder
core, beside the transform lanes that its gate masks drive. Every copy is
the same GDS, with the same orientation, bump alignment and timing views.
The ports and what is seen at them are specified in doc/interface.rst, and
the floorplan, clocking and power grid are derived in doc/plan.rst.

These notes describe release 1.4, which clocks each SRAM through a clock
gate enabled by its access. Release 1.4 mends three RTL faults in the error
rules and the ring reset and sets the ring reset-mask bound to 7200 ps, one
period beyond the port budgets (doc/design_review.rst, rows R5-1 to R5-4).
Its ECO also splits a clock leaf on which a register clock pin reads over
60 ps of slew at SS, and moves the far pins to a copy of the leaf buffer on
the buffer's own input net (``flow/eco.tcl``, section "CLOCK LEAF SLEW").

Run r21 measured the figures below. It built the ECO stage of commit
cd56058 and everything after it (final, views) at 12 threads, on the route
database of run r20, which came from an empty build folder at 79d1fe6.
The stages from synthesis to routing are unchanged in content at cd56058.
``signoff run signoff/azb.toml --record`` on that build passed 27 checks,
with five not applicable. ``clocks`` and ``record`` failed only on the four
rows of ``signoff/pending``, under which nothing failed any more, and the
rows were removed (commit 1c06ed5). The project's own checks passed on the
same build (``check-xsim``, ``check-reset-cones``, ``check-scan``,
``check-clock``, ``check-vt``, ``check-fanout``, ``check-views`` and
``check-ir-share``), and every bad input failed with the line that names
its fault. The release run is r22, from a fresh clone of cd56058 with an
empty build folder at 12 threads, and its route database is byte-identical
to that of r20.

Release 1.4 is signed off by the release run r22. It built the block again
from a fresh clone of cd56058 with an empty build folder, and its ECO and
final databases are byte-identical to r21's. At commit d380252, which moves
the sign-off's IR feed to the window's worst VDD alignment and changes no
stage's inputs, ``signoff run signoff/azb.toml --release`` gave SIGNOFF
PASS (29 passed, five not applicable), and every own check passed
(runs/r22-release.rst).

The sign-off covers R0 at one bump alignment inside the window under
"Power" only. Release 1.3 (run r18, commit e257641) is the previous
signed-off release.

Figures
-------

Each figure names the run that measured it, and the measured figures stand
in tables so that they can be updated after each run. A few figures were
measured only on release 1.3's layout, by runs r15 and r17 (IR runs at
alignments that no release 1.4 run has repeated, and extra deck draws).
They are kept and marked as release 1.3's. A figure marked "estimate" rests
on the SRAM views (``fakeram_256x64`` and ``fakeram7_256x32``), whose
Liberty is typical only and whose power is the view's own. That covers
every slack, clock arrival, power and IR figure, because the clock tree
drives the SRAM clock pins and the SRAM arcs and currents come from those
views. Sizes, pins, chains and latency are exact.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - value
     - source
   * - die (the macro outline)
     - 163.296 x 125.280 um, 20,458 um2
     - frozen outline
   * - core
     - 158.976 x 120.960 um at (2.16, 2.16), 1.31:1
     - frozen outline
   * - margin between die and core
     - 2.16 um on every side
     - frozen outline
   * - utilization
     - 53.0% at the floorplan; 61.1% in the final database
     - r01, r21
   * - SRAMs inside
     - four ``fakeram_256x64``, two ``fakeram7_256x32``
     - RTL

The macro is placed in R0 only. The pin edges, the clock pin at the
southwest corner and the bump alignment under "Power" all hold for R0, and
R0 is the only orientation that has been checked. A mirrored copy is
electrically the same, but it moves the edges: MX puts the controller link
and the ring on the south edge and the clock at the northwest corner, MY
puts the residual pins on the east edge, the gate-mask pins on the west edge
and the clock at the southeast corner, and R180 does both. A mirrored copy
also lands on the bumps at another alignment, which would need its own IR
run. The chip can use MX or MY only if its floorplan accepts those edges
and that IR run passes. The abstract LEF declares no ``SYMMETRY``.

The margin between die and core holds no cells, and the signal wires cross
it from the pins on M4 and M5. The block needs no halo beyond the outline. The
macro was checked alone, so abutment with the chip's cells or with another
copy has not been checked by the deck.

Pins
----

Every signal pin is a 0.024 um wide, 0.24 um deep shape on the die edge.
Coordinates are pin centres in um, in the macro's own frame (origin at the
southwest die corner, R0). They follow from ``flow/floorplan.tcl`` and the
frozen outline, and were read from the floorplan database.

.. list-table::
   :header-rows: 1
   :widths: 9 7 9 47 28

   * - edge
     - layer
     - pitch (um)
     - ports, in order from south or west
     - span (um)
   * - west
     - M4
     - 0.144
     - ``res_data``, lane l's 176 bits centred in the l-th quarter of the
       core height, bit 0 at the south. ``res_valid``, ``res_first``,
       ``res_qp[5:0]`` and ``res_credit`` between lanes 1 and 2.
     - y 4.620 to 120.540, controls y 61.980 to 63.132
   * - east
     - M4
     - 0.240
     - ``gm_data`` of lanes 0 and 1, then ``gm_valid``, ``gm_ready``,
       ``gm_forced``, ``gm_lanes[3:0]``, ``gm_tag[15:0]``, then ``gm_data``
       of lanes 2 and 3. Each lane's 64 bits are in bit order.
     - y 3.180 to 69.900, controls y 33.900 to 39.180
   * - north
     - M5
     - 0.288
     - ``ring_clk``, ``ring_in_valid``, ``ring_in_data[31:0]``,
       ``ring_out_valid``, ``ring_out_data[31:0]``, above the west end of
       lane 3
     - x 6.156 to 25.164
   * - north
     - M5
     - 0.288
     - ``rc_valid``, ``rc_ready``, ``rc_data[31:0]``, over the issue lists
     - x 144.108 to 153.612
   * - south
     - M5
     -
     - ``clk``, the southwest corner
     - x 2.652
   * - south
     - M5
     - 1.776
     - ``ring_rst_n``, then ``scan_in[n]`` and ``scan_out[n]`` in pairs for
       n = 0 to 16, then ``scan_en``, ``test_mode``, ``rst_n``
     - x 5.148 to 70.860

The supply pins are the M9 straps themselves:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - net
     - layer
     - width (um)
     - pitch (um)
     - straps
   * - VSS
     - M9
     - 1.98
     - 6.0
     - 27, centres x 3.66 to 159.66, over the full core height
   * - VDD
     - M9
     - 1.98
     - 6.0
     - 26, centres x 6.66 to 156.66, over the full core height

VDD and VSS alternate every 3.0 um, starting with VSS at the west.

Layers
------

Inside the block the cells use M1 and M2, signals route on M2 to M7 (the
clock tree on M4 to M7), the SRAM supply pins are on M4, and power runs on
M1 and M2 rails, M8 straps over every rail and SRAM supply pin, and the M9
straps over the whole core. Via stacks from the rails and SRAM pins to M9
cross M3 to M7 everywhere.

The chip may not route over the block on any layer from M1 to M9. The
abstract LEF is written with ``write_abstract_lef -bloat_occupied_layers``,
which covers the whole outline with an obstruction on every layer that has
a shape in the block. M1 to M9 and the LVTN and LVTP implant layers are
blocked over the full die, and only the pins are open.
The chip reaches the supply through its bump pads on the M9 straps (V9 and
Pad), and the signals at the pins on M4 and M5.

Power
-----

The sign-off feeds the grid from the chip's flip-chip bumps, given as feed
points on the M9 straps under each bump pad (``[power]`` in
``signoff/azb.toml``, generated by ``scripts/bump_sources.py`` with its
default arguments). The bumps are a VDD and VSS checkerboard with each net on
a 50 um square grid, and 16 um pads. The block carries the whole drop from
the bumps to the cells, so the specification's 2% per rail is spent inside
the macro, and the chip's drop ahead of the bumps is its own.

Placement rule for all eight copies:

- Each copy is placed in R0 so that, in the macro's own frame, chip VDD bump
  centres fall at an x phase of 3.0 to 5.0 um (x = 53 to 55, 103 to 105 and
  153 to 155 um) and a y phase of 20 to 45 um, with VSS bump centres 25 um
  further in x and y, as the checkerboard gives.
- Copies in a row therefore step by a multiple of 50 um, plus at most 2 um,
  and stand at least 200 um apart; copies in a column step by a multiple of
  50 um, plus at most 25 um.
- A copy outside the window is outside the sign-off. On release 1.3's
  layout, VDD reached 2.22% just past its x edge (5.5 um, run r17) and
  2.36% at y phases of 0 to 7.5 um (run r15).

The sign-off charges each SRAM its workload power from its view, which with
gated clocks is 1.28 mW for a decision buffer and 1.26 mW for an issue list
(run r21), and ``make check-ir-share`` adds the rest up to the
specification's 1.5 mW per decision buffer and 0.8 mW per issue list.
``[power]`` feeds at VDD bumps at (55, 20) um, the worst VDD alignment of
release 1.4's sweep on the route database of runs r20 and r21 (1.75%). On
the final database it reads 1.65% (run r22), against 1.53% at (5, 45)
(run r21).

Release 1.2, whose SRAMs drew their views' 3.2 mW, allowed only x = 55,
105 and 155 um with a free y phase, and dropped up to 4.55% on VDD at other
x phases (run r13, 51 alignments).

Release 1.3 bump window
^^^^^^^^^^^^^^^^^^^^^^^

Static IR drop, SRAMs at their workload power, estimates. Release 1.4:
``make ir-sweep`` on the route database of runs r20 and r21 at 21
alignments (``runs/r20-sweep-window.rst``), and the sign-off and
``check-ir-share`` on r21's final database. Release 1.3: ``make ir-sweep``
on the route database of run r17 at 28 alignments
(``runs/r17-sweep-window.rst``), and the sign-off and ``check-ir-share`` on
r17's final database.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - VDD bump phase (x, y), um
     - VDD, release 1.4 (r20, r21)
     - VSS, release 1.4 (r20, r21)
     - VDD, release 1.3 (r17)
     - VSS, release 1.3 (r17)
   * - x 5.0, y 20 to 45, 2.5 um steps
     - 1.43% (y 32.5) to 1.75% (y 20), at y 20, 22.5, 32.5, 40 and 45
     - 0.81% (y 40) to 1.30% (y 32.5), the same five
     - 1.48% (y 30) to 1.89% (y 45)
     - 0.96% (y 40) to 1.30% (y 32.5)
   * - x 4.5, y 20 to 45, 2.5 um steps
     - 1.39% (y 35) to 1.75% (y 20)
     - 0.79% (y 37.5 and 40) to 1.25% (y 32.5)
     - 1.48% (y 30) to 1.88% (y 45)
     - 1.03% (y 40) to 1.25% (y 32.5)
   * - y 45, x 3.0 to 4.0, 0.5 um steps
     - 1.56% at each
     - 1.04% at each
     - 1.88% at each
     - 1.10% at each
   * - x 3.0, y 20 and 32.5
     - 1.75% and 1.43%
     - 1.01% and 1.25%
     - not run
     - not run
   * - sign-off, (5, 20)
     - 1.65% (r22)
     - 1.03% (r22)
     - not run
     - not run
   * - specified SRAM power (``check-ir-share``), (5, 20)
     - 1.65% (r22)
     - 1.03% (r22)
     - not run
     - not run
   * - sign-off, (5, 45)
     - 1.53% (r21)
     - 1.14% (r21)
     - 1.69%
     - 1.11%
   * - specified SRAM power (``check-ir-share``), (5, 45)
     - 1.53% (r21)
     - 1.14% (r21)
     - 1.70%
     - 1.11%
   * - specified SRAM power (``check-ir-share``), (5, 32.5)
     - not run
     - not run
     - 1.37%
     - 1.27%
   * - outside: x 5.5, y 45
     - not run
     - not run
     - 2.22% (eastern VDD pad column off the die)
     - 1.15%
   * - outside: x 5.0, y 17.5 and 47.5
     - not run
     - not run
     - 1.93% and 1.97%
     - 1.10%

The sweep reads the route database, and the sign-off the final database,
which differs by the ECO's cells and the fill. In release 1.4 the sign-off
at (5, 20) reads 1.65% (11.5 mV, run r22) at the same worst node as the
sweep's 1.75% (12.2 mV), ``clkbuf_4_8_0_g_lane[3].u_lane/clk_input``, and
at (5, 45) 1.53% (10.7 mV, run r21) at the same worst node as the sweep's
1.57% (11.0 mV), ``clkbuf_4_0__f_g_lane[0].u_lane/clk_input``. The final
database of run r21 reads 1.65% at (4.5, 20) as well. In
release 1.3 the two differed by 0.2 points (1.69% against 1.89%, run r17,
at ``g_lane[0].u_buffer/hold11848``), a cause not looked into, and the
sweep's higher figures stand. The drop changes with x only where an M9
strap crosses a pad's edge, which happens every 2 um (x phases of 0.66 um
plus a multiple of 2), so the window holds two cases, x 3.0 to 4.66 um and
4.66 to 5.0 um, taken at x 4.5 and 5.0 um. On release 1.4 x 4.5 um was
swept over the whole y range, and x 5.0 um was not run at y 25, 27.5, 30,
35, 37.5 and 42.5 um, where the x 4.5 um twins read 1.39% to 1.60%. On
release 1.3 x 3.0 to 4.0 um was not run away from y 45 um. At y phases of
0 to 7.5 um the southern row of VDD pads lies partly off the die, and VDD
reached 2.08% to 2.36% on release 1.3 (run r15).

Clocks
------

``clk`` enters at the southwest corner and feeds one tree to every flop and
SRAM clock pin. ``ring_clk`` (4.0 ns, 250 MHz) enters on the north edge with
the ring and is asynchronous to ``clk``. Every crossing goes through a
two-flop synchronizer or is held stable behind one, and the constraints
bound each crossing to 889 ps with ``-ignore_clock_latency``. The chip needs
no phase relation between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 38 22 18 12 10

   * - figure
     - value
     - specification
     - run
     - basis
   * - ``clk`` insertion at SS
     - 237.9 to 305.3 ps (latest an SRAM clock pin, flops up to 302.8 ps)
     - at most 350 ps
     - r21
     - estimate
   * - ``clk`` insertion at FF
     - 156.8 to 199.5 ps
     -
     - r21
     - estimate
   * - ``clk`` skew at SS
     - 67.4 ps
     - at most 80 ps
     - r21
     - estimate
   * - ``clk`` skew at FF
     - 42.7 ps
     -
     - r21
     - estimate
   * - port skew at SS (port registers from the mean)
     - 27.1 ps (``u_core_reset/capture_reg``)
     - at most 44.45 ps
     - r21
     - estimate
   * - mean arrival at SS, as the port budgets use it
     - 249.7 ps
     -
     - r21
     - estimate
   * - register clock slew at TT
     - 46.7 ps (``g_lane[2].u_lane/dct.coef10[15]_reg``), the sign-off's
       limit 60 ps
     -
     - r21
     - estimate
   * - ``ring_clk`` insertion and skew
     - reported only
     - no limit
     -
     -

Insertion is the late rising arrival with derates, from the edge at the
``clk`` pin (``make check-clock``). Every port budget counts from the mean
clock arrival at the block's registers, not from the pin. The constraints
take as reference pin the register nearest that mean (``at_mean_arrival``
in the SDC), so the insertion delay is not charged to the budgets. The chip
balances its spine so that the transform lanes' registers and this mean
arrive together.

Port budgets in ``func`` (external delay, from the mean arrival of the
port's clock):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - ports
     - max (ps)
     - min (ps)
     - clock
   * - ``res_valid``, ``res_first``, ``res_qp``, ``res_data`` in,
       ``res_credit`` out
     - 400
     - 20 in, 0 out
     - ``clk``
   * - ``rc_valid``, ``rc_data`` in, ``rc_ready`` out
     - 490
     - 20 in, 0 out
     - ``clk``
   * - ``gm_ready`` in, every other ``gm_`` port out
     - 445
     - 20 in, 0 out
     - ``clk``
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]`` in,
       ``scan_out[15:0]`` out
     - 445
     - 20 in, 0 out
     - ``clk``
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data`` in,
       ``ring_out_valid``, ``ring_out_data`` out
     - 1600
     - 20 in, 0 out
     - ``ring_clk``
   * - ``scan_in[16]`` in, ``scan_out[16]`` out
     - 445
     - 20 in, 0 out
     - ``ring_clk``

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_L`` and every port
carries 4 fF. The only reset exception is the asserting edge: the fall of
``rst_n`` reaches ``res_credit``, ``rc_ready`` and ``gm_valid`` through the
synchronizer's clear within 1778 ps, and the fall of ``ring_rst_n`` reaches
``ring_out_valid`` within 7200 ps. Both are in the SDC and must stay in the
chip's constraints.

Resets
------

Each domain has a two-flop reset synchronizer that asserts at once and
releases on its own clock. Below, e is the first rising edge of the
domain's clock that samples the reset pin high, and cycle t is the period
that ends with edge t.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - behaviour
   * - ``rst_n``
     - Asynchronous assert, released on ``clk``. Drops the region and the
       orders in flight, frees both buffer halves and both issue lists,
       restarts region and order numbering at 0, clears the core status and
       returns the pending set and shadow banks to their reset values. The
       ring node keeps its registers. ``res_credit``, ``rc_ready`` and
       ``gm_valid`` are low from the fall of the pin. The logic leaves reset
       at edge e+2, and ``res_credit`` and ``rc_ready`` are high from cycle
       e+3, so the first request is taken in cycle e+3 and the first
       ``res_first`` may come in cycle e+4.
   * - ``ring_rst_n``
     - Asynchronous assert, released on ``ring_clk``. Returns the staging
       registers and ``OVERRUN`` to their reset values and lowers the commit
       request. The core keeps its banks, and a commit already acknowledged
       completes. ``ring_out_valid`` is low from the fall of the pin. Ring
       words up to cycle e+1 are dropped, and a word in cycle e+2 is taken.
   * - either, with ``test_mode`` high
     - The pin drives the logic's reset directly, and the logic leaves reset
       at edge e.

``rst_n`` is the encoder core's reset, and it also restarts the residual
generator and the reconstruction controller.

At power-up both resets are asserted together, and ``rst_n`` stays low
until ``ring_clk`` has had a rising edge with ``ring_rst_n`` low and ``clk``
two more edges after it. Otherwise the core can take a power-up value of
the request flop as a commit of the held bank, which has no reset.

Scan
----

Every flop is an SDFH scan flop except the reset synchronizers, which need
an asynchronous clear and stay plain. The chains are stitched by placement,
and every stage inverts the shifted data, because SDFH has only a QN output.
In ``func`` both ``scan_en`` and ``test_mode`` are held low. In shift both
are high: ``scan_en`` selects the chain inputs and enables every clock gate,
and ``test_mode`` replaces the synchronized resets with the pins. Shift runs
at 200 MHz (5.0 ns) on both clocks, which come from separate pins with no
fixed phase. No chain crosses between them. Every port has a 2.0 ns budget
in and out in shift.

.. list-table::
   :header-rows: 1
   :widths: 24 16 36 24

   * - chains
     - clock
     - length
     - run
   * - 0 to 15 (``scan_in[15:0]``, ``scan_out[15:0]``)
     - ``clk``
     - 466 flops, 467 in chains 3, 7, 11 and 15
     - r21
   * - 16 (``scan_in[16]``, ``scan_out[16]``)
     - ``ring_clk``
     - 146 flops
     - r21

All 17 chains shift through in simulation of the placed netlist, which
holds the chains as the scan stage stitched them (``make check-scan``,
r21). Only ``func`` and shift are timed. Capture
(``scan_en`` low, ``test_mode`` high) is not a timed mode.

Timing margins
--------------

The chip times each copy flat, where hold inside the block can read a few
ps worse than in the block alone, because the chip's clock driver and wires
differ from the block's port model. The ECO on the routed database
therefore repairs hold with an 8 ps margin at its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 48 22 14 16

   * - figure
     - slack
     - run
     - basis
   * - setup, ``func``, SS
     - +14.2 ps
     - r21
     - estimate
   * - setup, ``func``, TT / FF
     - +116.1 / +164.3 ps
     - r21
     - estimate
   * - setup, shift, SS
     - +2,124.4 ps
     - r21
     - estimate
   * - hold, ``func`` and shift, SS / TT / FF
     - +9.2 / +10.2 / +5.5 ps
     - r21
     - estimate
   * - removal at ``u_core_reset/release_n_reg``, ``func`` and shift,
       SS / TT / FF
     - +6.3 / +7.2 / +3.6 ps
     - r21
     - estimate
   * - TNS, every mode and corner
     - 0
     - r21
     - estimate

These slacks include 25 ps setup and 8 ps hold uncertainty on ``clk``,
100 ps setup uncertainty on ``ring_clk``, 5% OCV on cells and nets and 10%
on the SRAMs, with maximum RC at SS and minimum RC at FF. The chip's
figures compare with these only under the same margins. In its flat timing
the chip may take up to the setup slack at SS and the hold and removal
slack at FF inside a copy,
for example through a slower transition at ``clk`` than the modelled
``BUFx4_ASAP7_75t_L`` or heavier loads at the ports. Beyond that the fix is
on the chip side, because the macro is placed as it is and is not edited.

Verdict latency
---------------

The verdict latency is fixed by the pipeline and is the same for every TU
size: a TU's verdicts reach the decision buffer's write stage 8 cycles after
the edge that samples its last block at the pins, inside the specification's
12 (bench ``workload``, ``bench_verdict_latency_cycles``, run r21). The
transform lanes see the answer on the gate-mask stream, where ``gm_valid``
rises first in cycle t + 11 for a pair whose odd block was on the pins in
cycle t. The conditions for that figure are given in the interface note,
section "Gate-mask stream". The transform lanes therefore delay their copy
of the residual by 11 cycles, and queue it further while an answer is late.

Hand-off views
--------------

``make views`` builds the flow to GDS and then the views. Nothing here is
committed, and each set is rebuilt from a checkout. The Liberty views rest
on the SRAM views, so their timing is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - view
     - file under ``build/azb/``
     - content
   * - GDS
     - ``final/azb_final.gds``
     - the routed and filled layout
   * - abstract LEF
     - ``views/azb_top.lef``
     - outline, pins, obstruction over every occupied layer
   * - Liberty, SS
     - ``views/azb_top_slow.lib``
     - timing model at SS from the netlist, SPEF and ``func`` constraints,
       inputs without a driving cell
   * - Liberty, FF
     - ``views/azb_top_fast.lib``
     - the same at FF
   * - early Liberty, SS
     - ``views/azb_top_slow_early.lib``
     - the SS view with every output arc taken from the shortest path, for
       hold
   * - early Liberty, FF
     - ``views/azb_top_fast_early.lib``
     - the same at FF
   * - routed netlist
     - ``views/azb_top.v``
     - without fill and tap cells
   * - SPEF
     - ``views/azb_top.spef``
     - one RC corner, the kit's only extraction model
   * - SDC, ``func``
     - ``views/azb_top_func.sdc``
     - the ``func`` constraints as applied to the routed design, reference
       pins chosen at SS
   * - SDC, shift
     - ``views/azb_top_shift.sdc``
     - the same for shift

The Liberty views were written with ``views/azb_top_model_slow.sdc`` and
``views/azb_top_model_fast.sdc``, which are the ``func`` constraints without
the driving cell. Their clocks are propagated, so every setup, hold and
clock-to-output arc counts from the edge at the clock pin and includes the
insertion delay. The insertion itself is stated as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on ``clk`` and ``ring_clk``, which a clock
tree builder balances against unless it is told to ignore them. The models
leave out the OCV derates.

Each corner has two views, which serve different checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - serves
   * - ``azb_top_slow.lib``, ``azb_top_fast.lib`` (late)
     - setup at the block's inputs and at the receivers of its outputs,
       hold at its inputs, and the clock insertion; read with
       ``read_liberty -max`` (the max library of ``set_min_library``)
   * - ``azb_top_slow_early.lib``, ``azb_top_fast_early.lib`` (early)
     - hold at the receivers of the block's outputs; read with
       ``read_liberty -min`` (the min library)

The late views hold the longest path in each clock-to-output arc, since
``write_timing_model`` keeps one path an arc. The early views are the late
ones with every output table rewritten from the shortest path: the arrival
from the clock edge at the port, or the delay from the reset port, at each
load of the table, and the fastest transition at the port. The input arcs
are the late views' own, written with each data input's transition under
the SDC's ``BUFx4`` (the clock pins with a sharp edge) and without the
driver's delay, which is the chip's. ``make check-views`` holds each pair to the routed
netlist and SPEF under the ``func`` SDC, port group by port group, within
10 ps: input setup and hold and the latest output times from the late
view, the earliest output times from the early view. The largest
differences, Liberty minus netlist in slack, run r21:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - input setup
     - -4.5 ps (``ring_in_data[27]``)
     - +3.1 ps (``res_qp[5]``)
   * - input hold
     - +5.2 ps (``ring_in_data[27]``)
     - -2.7 ps (``gm_ready``)
   * - latest output time (late view)
     - +5.3 ps (``ring_out_data[4]``)
     - -2.1 ps (``gm_data[89]``)
   * - earliest output time (early view)
     - -4.8 ps (``ring_out_data[4]``)
     - +2.8 ps (``gm_valid``)

The specification and the reference model go with the views: doc/plan.rst,
doc/interface.rst and ``model/azb_ref_pkg.sv``.

Open items
----------

- Only VDD bumps inside the window (x phase 3.0 to 5.0 um, y phase 20 to
  45 um) and R0 hold 2% as measured (section "Release 1.3 bump window").
  On the route database of runs r20 and r21, x 5.0 um was not run at six
  of its y phases. On release 1.3's (run r17), x 3.0 to 4.0 um was swept at
  y 45 um only. Other orientations need their own IR sweep.
- Detailed routing stops after 13 passes, because the router's
  stubborn-tile pass needed more than the machine's 47 GB twice. Runs r06,
  r07, r08, r10, r12, r14, r15, r16, r17 and r20 reached 0 markers within
  them at the route stage. The route database of runs r20 and r21 reached
  0 after the fifth pass.
- The deck checks 45 of the die's 221 windows in each run. On the final
  database of run r21 two more draws (seeds 2 and 3) passed, and the three
  reached 100 windows. On release 1.3's layout five draws reached 133
  windows (run r17). The other windows were not checked, nor was abutment
  with the chip.
- Mutant 16 (issue list 1 write enable stuck at 1) survives (run r21). It
  writes only an entry that has just been read and that the next order
  rewrites before reading, so no port shows it.
- Mutant 30 (bit 8 of a partial sum of lane 1's QP quotient stuck at 0) is
  equivalent by arithmetic (doc/design_review.rst, "Surviving mutants").
  The check's equivalence proof finished in run r21, which counted it
  equivalent. It did not finish in its time in runs r14 and r20, which
  counted the mutant as a survivor.
- Control mutant 104 (``drain_tag`` and ``drain_lanes`` loaded on every
  accepted request) survives, and 19 of the 20 control mutants are caught
  (run r21). It is equivalent under the drain's room rule
  (doc/design_review.rst, "Surviving mutants").
- A commit in flight when ``rst_n`` asserts is either applied after the
  reset or lost, never applied in part. Software commits again after a core
  reset.
- The verdict latency is counted to the decision buffer's write stage (the
  pack register). An even 4x4 block's verdict is written to the SRAM with
  its odd partner.
- The SPEF of the views is a single RC corner, while the sign-off times
  setup with maximum RC and hold with minimum RC.
