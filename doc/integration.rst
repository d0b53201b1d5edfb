Phenakite-AZB integration notes
===============================

``azb_top`` is one flat ASAP7 hard macro, closed at 889 ps (1.125 GHz) at SS
0.63 V 100 C. The chip places it eight times as it is, once in each encoder
core, beside the transform lanes that its gate masks drive. Every copy is
the same GDS, with the same orientation, bump alignment and timing views.
The ports and what is seen at them are specified in doc/interface.rst, and
the floorplan, clocking and power grid are derived in doc/plan.rst.

The block is signed off in release 1.2. Every sign-off check of the release
run (r14, commit a38b972) passes, and so do the project's own checks. The
sign-off covers R0 at the bump alignment under "Power" only.

These notes describe release 1.2. The release 1.3 change on main, which
clocks each SRAM through a clock gate enabled by its access, is not signed
off (run r15), and nothing below changes with it until it is, except where
a figure names r15.

Figures
-------

Each figure names the run that measured it, and the measured figures stand
in tables so that they can be updated after each run. The release run r14
rebuilt the layout of r12 byte for byte, so figures that r12 measured on
that layout stand for r14 too. A figure marked
"estimate" rests on the SRAM views (``fakeram_256x64`` and
``fakeram7_256x32``), whose Liberty is typical only and whose power is the
view's own. That covers every slack, clock arrival, power and IR figure,
because the clock tree drives the SRAM clock pins and the SRAM arcs and
currents come from those views. Sizes, pins, chains and latency are exact.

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
     - 53.0% at the floorplan, 61.5% after routing
     - r01, r14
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
  centres fall at x = 55, 105 and 155 um, and VSS bump centres 25 um further
  in x and y, as the checkerboard gives. The y phase of the bump grid is
  free.
- This fixes every copy's x origin to one phase of the bump grid. Copies in
  a row step by a multiple of 50 um, so they are at least 200 um apart.
  Copies in a column may stand at any pitch, abutted too.
- A copy at another x phase is outside the sign-off, and drops up to 4.55%
  on VDD.

The sign-off charges each SRAM the power of its view, about 3.2 mW at
889 ps, which is more than the specification's 1.5 mW per decision buffer
and 0.8 mW per issue list. ``[power]`` feeds at the worst alignment that
the rule allows of those swept, VDD bumps at y = 20, 70 and 120 um.

Static IR drop over the bump period (run r13, on the r12 layout, which is
release 1.2's byte for byte (run r14), SRAMs at
their views' power, estimates; ``make ir-sweep``, 51 alignments):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - VDD bump x phase
     - VDD, over y phases 0 to 40 um
     - VSS, over the same
   * - 5 um, the rule
     - 1.65% to 1.87%
     - 1.77% to 1.89%
   * - 0 and 2.5 um
     - 1.43% to 1.93%
     - 1.92% to 2.09%
   * - 10 to 40 um
     - 2.68% to 4.55%
     - 1.46% to 2.30%

The worst point of both rails is issue list 1's SRAM, in the north-east
corner: at most x phases no whole VDD pad lies near it, and the cells around
it drop 16 mV on VDD at the worst alignment before the list's own share.
``make check-ir-share`` gives the drop with the specification's SRAM power,
by superposition from two more IR runs on the same database: 1.77% on VDD
and 1.35% on VSS at the sign-off alignment (run r13).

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
     - 247.1 to 299.1 ps
     - at most 350 ps
     - r14
     - estimate
   * - ``clk`` insertion at FF
     - 161.1 to 197.8 ps
     -
     - r14
     - estimate
   * - ``clk`` skew at SS
     - 52.0 ps
     - at most 80 ps
     - r14
     - estimate
   * - ``clk`` skew at FF
     - 36.6 ps
     -
     - r14
     - estimate
   * - port skew at SS (port registers from the mean)
     - 24.2 ps
     - at most 44.45 ps
     - r14
     - estimate
   * - mean arrival at SS, as the port budgets use it
     - 255.3 ps
     -
     - r14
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
``ring_out_valid`` within 8000 ps. Both are in the SDC and must stay in the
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
     - 466 flops, 467 in chain 15
     - r14
   * - 16 (``scan_in[16]``, ``scan_out[16]``)
     - ``ring_clk``
     - 146 flops
     - r14

All 17 chains shift through in simulation on the final netlist
(``make check-scan``, r14). Only ``func`` and shift are timed. Capture
(``scan_en`` low, ``test_mode`` high) is not a timed mode.

Timing margins
--------------

The chip times each copy flat, where hold inside the block can read a few
ps worse than in the block alone, because the chip's clock driver and wires
differ from the block's port model. The ECO on the routed database
therefore left hold 8 ps past zero at FF.

.. list-table::
   :header-rows: 1
   :widths: 48 22 14 16

   * - figure
     - slack
     - run
     - basis
   * - setup, ``func``, SS
     - +7.9 ps
     - r14
     - estimate
   * - setup, ``func``, TT / FF
     - +114.2 / +164.8 ps
     - r14
     - estimate
   * - setup, shift, SS
     - +608.6 ps
     - r14
     - estimate
   * - hold, ``func`` and shift, SS / TT / FF
     - +21.7 / +13.1 / +7.9 ps
     - r14
     - estimate
   * - TNS, every mode and corner
     - 0
     - r14
     - estimate

These slacks include 25 ps setup and 8 ps hold uncertainty on ``clk``,
100 ps setup uncertainty on ``ring_clk``, 5% OCV on cells and nets and 10%
on the SRAMs, with maximum RC at SS and minimum RC at FF. The chip's
figures compare with these only under the same margins. In its flat timing
the chip may take up to the setup slack at SS and the hold slack at FF
inside a copy,
for example through a slower transition at ``clk`` than the modelled
``BUFx4_ASAP7_75t_L`` or heavier loads at the ports. Beyond that the fix is
on the chip side, because the macro is placed as it is and is not edited.

Verdict latency
---------------

The verdict latency is fixed by the pipeline and is the same for every TU
size: a TU's verdicts reach the decision buffer's write stage 8 cycles after
the edge that samples its last block at the pins, inside the specification's
12 (bench ``workload``, ``bench_verdict_latency_cycles``). The transform
lanes see the answer on the gate-mask stream, where ``gm_valid`` rises
first in cycle t + 11 for a pair whose odd block was on the pins in cycle t.
That holds when the order reached its issue list before the region started,
``gm_ready`` is high and every earlier answer was taken. The transform lanes
therefore delay their copy of the residual by 11 cycles, and queue it
further while an answer is late.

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
are the late views' own. ``make check-views`` holds each pair to the routed
netlist and SPEF under the ``func`` SDC, port group by port group, within
10 ps: input setup and hold and the latest output times from the late
view, the earliest output times from the early view. The largest
differences, Liberty minus netlist in slack, run r14:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - input setup
     - +9.1 ps (``res_data[642]``)
     - +6.2 ps (``rc_data[31]``)
   * - input hold
     - -7.4 ps (``res_data[95]``)
     - -5.8 ps (``rc_data[0]``)
   * - latest output time (late view)
     - +5.3 ps (``ring_out_data[20]``)
     - -2.3 ps (``gm_data[44]``)
   * - earliest output time (early view)
     - -4.8 ps (``ring_out_data[20]``)
     - +3.0 ps (``gm_valid``)

The specification and the reference model go with the views: doc/plan.rst,
doc/interface.rst and ``model/azb_ref_pkg.sv``.

Open items
----------

- Only VDD bumps at x = 55, 105 and 155 um of the die, and R0, hold 2%.
  At other x phases issue list 1 drops up to 4.55% on VDD and 2.30% on VSS
  (table under "Power", run r13). Other orientations need their own IR
  sweep.
- Detailed routing stops after 13 passes, because the router's
  stubborn-tile pass needed more than the machine's 47 GB twice. Runs r06,
  r07, r08, r10, r12 and r14 reached 0 markers within them.
- The deck checks 45 of the die's 221 windows in each run. Eight more draws
  on the release layout passed, and the nine reached 153 windows (run r14).
  The other 68 were not checked, nor was abutment with the chip.
- Mutant 16 (issue list 1 write enable stuck at 1) survives. It writes only
  an entry that has just been read and that the next order rewrites before
  reading, so no port shows it.
- Mutant 30 (bit 8 of a partial sum of lane 1's QP quotient stuck at 0) is
  equivalent by arithmetic (doc/design_review.rst, "Surviving mutants"),
  but the check's equivalence proof does not finish in its time, so it
  counts as a survivor.
- A dropped region is recognised only while the order being served is fewer
  than 128 regions behind the stream. Past 256 dropped regions an order can
  be served with a later region's records. This needs 256 regions started
  without credit while the controller holds an order.
- A commit in flight when ``rst_n`` asserts is either applied after the
  reset or lost, never applied in part. Software commits again after a core
  reset.
- The verdict latency is counted to the decision buffer's write stage (the
  pack register). An even 4x4 block's verdict is written to the SRAM with
  its odd partner.
- The SPEF of the views is a single RC corner, while the sign-off times
  setup with maximum RC and hold with minimum RC.
