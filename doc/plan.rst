Phenakite-AZB plan
==================

Phenakite-AZB sits in front of the transform, quantizer and rate lanes of the
encoder core. For every prediction candidate it decides, for each 4x4 block
and for each 8x8, 16x16 and 32x32 TU, whether HEVC's forward transform and
quantizer would leave every coefficient of the TU at zero. The lanes behind it
then skip the work for those TUs. It is one flat ASAP7 hard macro, top module
``azb_top``, closed at 889 ps (1.125 GHz) at SS 0.63 V 100 C, and placed eight
times on the chip as it is.

The ports and everything that is seen at them are in doc/interface.rst. This
note gives the arithmetic, the pipeline, the memories and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``azb_sequencer``
     - input register, beat index, TU ends, region numbers, credit, stream
       errors
   * - ``azb_qp_scale``
     - f(QP mod 6) and qbits for each TU size, one copy per lane
   * - ``azb_lane``
     - one candidate's datapath, from the input register to the write stage
   * - ``azb_hadamard4``
     - 4x4 Hadamard, absolute sum (SATD) and residual sum of a block
   * - ``azb_dct_lowfreq``
     - the three lowest coefficients of the HEVC 4x4 DCT
   * - ``azb_bound_accum``
     - SATD and residual sums for 8x8, 16x16 and 32x32 TUs, and the bounds
   * - ``azb_threshold``
     - the exact zero test of every bound, proven and likely, every size
   * - ``azb_pack``
     - the buffer's write stage, which pairs two blocks into one entry
   * - ``azb_decision_ram``
     - wrapper of ``fakeram_256x64``, one per lane
   * - ``azb_scoreboard``
     - issue lists, region and order tracking, reads, gate-mask stream
   * - ``azb_issue_ram``
     - wrapper of ``fakeram7_256x32``, two
   * - ``azb_ring_node``
     - ring registers, forwarding, commit handshake on the ring side
   * - ``azb_settings``
     - pending set and shadow banks on the core side
   * - ``azb_clock_gate``, ``azb_sync``, ``azb_reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer

Quantizer arithmetic
--------------------

The block models HEVC's forward transform for 10-bit video (11-bit residual,
-1024 to 1023) and its scalar quantizer. For a TU of size N (log2 size n):

- first transform stage shift s1 = n + 1, second stage shift s2 = n + 6, each
  stage rounding as ``(x + 2^(s-1)) >> s``;
- qbits = 14 + floor(QP/6) + 5 - n, so 17 to 27 for 4x4 and 14 to 24 for
  32x32 (QP is the quantizer's QP after the bit-depth offset, 0 to 63);
- f = {26214, 23302, 20560, 18396, 16384, 14564}[QP mod 6];
- the rounding offset is the lane's 9-bit fraction shifted left by qbits - 9.

A coefficient C quantizes to zero exactly when ``|C| * f + offset < 2^qbits``.
A TU is zero when its largest coefficient magnitude passes that test, so a
bound B with B >= max|C| that passes proves the TU zero.

Proven bound
~~~~~~~~~~~~

Let S be the sum of the SATDs of the TU's 4x4 blocks, where the SATD of a
block X is the plain sum of ``|H X H^T|`` with the 4x4 Hadamard H (entries
+1 and -1, no normalization).

Each coefficient of an NxN TU is a sum over its 4x4 blocks of
``a^T X_k b``, where a and b are 4-sample pieces of two DCT basis rows. With
``X = H^T (H X H^T) H / 16``, each term is at most
``max|Ha| * max|Hb| * SATD_k / 16``. Let M be the largest ``max|Ha|`` over
every basis row and piece of the N-point HEVC matrix (M = 256, 256, 327 and
353 for N = 4 to 32). The exact transform is then at most
``M^2 / 16 / 2^(s1+s2) * S``, a factor of 2, 1/2, 0.20395 and 0.05942. Each
stage's rounding adds at most 1/2, and the first stage's error is scaled by the
largest row sum of the second stage's basis (64 N) over 2^s2, another 1/2. The
integer result therefore satisfies ``|C| <= factor * S + 1``. The design rounds the
factor up to a fraction with a small numerator:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - TU
     - proven bound
     - factor used
   * - 4x4
     - ``2*S + 1``
     - 2 (exact)
   * - 8x8
     - ``((S + 1) >> 1) + 1``
     - 1/2 (exact)
   * - 16x16
     - ``((S*209 + 1023) >> 10) + 1``
     - 209/1024 = 0.204102 >= 0.203951
   * - 32x32
     - ``((S*61 + 1023) >> 10) + 1``
     - 61/1024 = 0.059570 >= 0.059418

A flat block meets the bound exactly for 4x4 and 8x8, so the bound is as tight
as a SATD bound can be there. Widths: a block's SATD is at most 65,536 (17
bits), and S is at most 2^18, 2^20 and 2^22 for 8x8, 16x16 and 32x32.

Likely bound
~~~~~~~~~~~~

The likely bound uses the exact low-frequency coefficients of HEVC's
transform and may be below the true maximum:

- 4x4: the largest of ``|C00|``, ``|C01|`` and ``|C10|`` of the block's HEVC
  4x4 transform, with both stages' rounding. With row sums r_y and
  ``E1_y = (83 x_y0 + 36 x_y1 - 36 x_y2 - 83 x_y3 + 4) >> 3``:
  ``C00 = 2 * sum(x)``,
  ``C01 = (64 * sum_y E1_y + 128) >> 8``,
  ``C10 = (8 * (83 r_0 + 36 r_1 - 36 r_2 - 83 r_3) + 128) >> 8``.
- NxN for N >= 8: the magnitude of the TU's DC coefficient, which the two
  stages give exactly from the residual sum s of the TU:
  ``DC8 = (s + 1) >> 1``, ``DC16 = (s + 4) >> 3``, ``DC32 = (s + 16) >> 5``.

Every likely bound is at most the largest coefficient, so a proven verdict
implies the likely one.

Exact limit compare
~~~~~~~~~~~~~~~~~~~

f is at least 14,564 and qbits is at most 27, 26, 25 and 24 for N = 4 to 32,
so a bound of 2^14, 2^13, 2^12 or 2^11 or more can never pass
(``2^14 * 14564 > 2^27``). With W = 14, 13, 12 and 11 the test of bound B at
size N is

``zero = (B >> W) == 0 && (B[W-1:0] * f + (offset << (qbits - 9))) >> qbits == 0``

Every bound of a block is tested against the same QP and offset, so the lane
turns the test around. It computes once per block the largest passing 4x4
bound

``Q = ((512 - offset) * M - 1) >> 11`` with ``M = ceil(2^29 / f)``
(20481, 23040, 26113, 29185, 32768 and 36863),

and a bound of log2 size n passes exactly when ``(B >> W) == 0`` and
``B <= Q >> (8 + n - floor(QP/6))``. The shift is never negative. The two
forms agree for every QP (0 to 63), every offset (0 to 511) and every size,
which ``model/threshold_limit_check.py`` shows by enumeration. A lane then
has one 10x16 multiply per block and eight comparators, in place of eight
14x15 multiply-compares (9,300 cells a lane in place of 14,500 at the first
synthesis). The testbench's reference model uses the multiply form.

Verdicts
~~~~~~~~

A verdict bit of 1 means "the TU quantizes to zero". Each is forced to 0 when
its ``VERDICT_EN`` bit is clear or the lane is disabled for the block's
region. TU ends within a component, by block index i in the component:
4x4 every block, 8x8 when ``i mod 4 = 3``, 16x16 when ``i mod 16 = 15``,
32x32 when i = 63 (luma only). Chroma has no 32x32 TU.

Decision record
---------------

Beat b of a region (0 to 95) goes to entry ``b >> 1`` of its half, so luma pair
k is entry k, Cb pair k is entry 32 + k and Cr pair k is entry 40 + k. The
address is ``{half, 1'b0, entry[5:0]}``. One 64-bit record per pair:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - SATD of the even block (at most 65,512, so 16 bits hold every value)
   * - 31:16
     - SATD of the odd block
   * - 32, 33
     - even block 4x4: proven, likely
   * - 34, 35
     - odd block 4x4: proven, likely
   * - 36, 37
     - 8x8 TU ending at the odd block: proven, likely (0 where none ends)
   * - 38, 39
     - 16x16 TU ending at the odd block: proven, likely
   * - 40, 41
     - 32x32 TU ending at the odd block: proven, likely
   * - 63:42
     - S of the largest TU that ends at the odd block (at most 4,192,768),
       or 0 where no TU larger than 4x4 ends there

A disabled lane writes every record with all 64 bits zero.

Pipeline and latency
--------------------

Stage k is the register loaded at the k-th rising edge after the edge that
samples a block at the pins (stage 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - input register (sequencer and lanes), beat index
   * - 1
     - Hadamard row pass, DCT first stage terms, QP split, TU start and end
   * - 2
     - Hadamard column pass, C01 and C10 sums, offset from the block's bank
   * - 3
     - absolute values, trees 16 to 4, largest 4x4 low-frequency magnitude
   * - 4
     - trees 4 to 1, SATD, TU accumulators, the limit product
   * - 5
     - proven and likely bounds of every size, reduced to W bits and a
       too-high flag, limit shifted by QP/6
   * - 6
     - eight compares
   * - 7
     - verdict enables of the block's bank, TU-end gating
   * - 8
     - write stage (pack register): the block's record half joins its pair
   * - 9
     - SRAM write edge of a complete pair

Every TU's verdicts enter the write stage at stage 8, whatever its size, so
the verdict latency is 8 cycles, inside the specification's 12. The written
pointer advances per block at the write stage. A request waiting for a pair
whose odd block is in the write stage is served from the pack register in the
cycle of the SRAM write, without a read slot. Gaps in ``res_valid`` only
lengthen the even block's wait in the pack register.

A request names a pair, so an even 4x4 block's verdict is seen with its
pair's, when the odd block reaches the write stage. The transform lanes see
an answer no earlier than 11 cycles after the pair's odd block was on the
pins (with the order sent before the region), so they delay their copy of the
residual by 11 cycles and queue it further while an answer is late.

Memories
--------

Decision buffers, one ``fakeram_256x64`` per lane (16.72 x 42 um, pins on
the west edge on M4, clock-to-output 218 ps, setup and hold 50 ps). Address
bit 7 is the half. Its Liberty is a typical-only view, so every figure that
rests on it is an estimate. A write takes the port in the cycle that a pair
completes (every other beat while the stream runs), and the other cycles are
read slots. Writes always win, because the stream cannot be held. The model
reads the old record when a read and a write meet on one address, which the
scoreboard never does.

Issue lists, two ``fakeram7_256x32`` (8.36 x 42 um). List r mod 2 takes order
r from the link while the scoreboard reads the other. When the link writes
the list that the scoreboard is reading, the write takes the port and the read
waits one cycle.

Region handoff
--------------

Each half records the region that it holds, the pairs written and whether
the region is closed. A region is closed when its beat 95, or the
``res_first`` that cuts it short, reaches the write stage. Each list records
its order's length, whether it is closed and how many requests have issued.
The rules:

- ``res_credit`` in cycle t is high exactly when the half of the next region
  number is free, judged before any ``res_first`` of cycle t. It is a
  register, so a half that is freed shows in the credit one cycle later.
- A ``res_first`` without credit that finds its half free starts a normal
  region. The block cannot tell it from a legal one, so no status bit is set.
- An order is answered in full when its last request has issued to the read
  stage. Its answers may still wait in the output queue.
- Half and list r mod 2 are freed together when order r is answered in full
  and region r is closed. If region r was dropped, the list is freed alone.
  If region r has not started, the list waits, even when every request of
  the order has already been answered with zeros.
- Order r is served when half r mod 2 holds region r. If region r has
  started and the half does not hold it, the region was dropped, and its
  requests are answered with zeros while the order being served is fewer
  than 128 regions behind the stream, that is, while the next region number
  less the order's number is at most 127. Beyond that window its order waits
  until a core reset.
- Region numbers are 8 bits, so the differences are exact only near the
  order being served. Once the oldest order is 130 regions behind, only the
  two orders held in the halves can still be answered, and a flag set then
  (``far_behind``) stops every dropped-region answer until a core reset. A
  region loaded 128 or more regions after the oldest order is marked late
  and never matches an order.
- A cut region whose even block waits in the pack register does not write
  that pair, and requests for it are answered with zeros.
- A dropped region does not load a shadow bank, so an older region of the
  same parity that is still in the pipeline keeps its settings.
- After a forced close the surplus requests are taken one at a time, only
  when the closed order has been answered in full and the output queue has
  room. Each surplus answer therefore issues in the cycle after its request
  is taken, and carries that request's own tag and lane mask.
- The output queue holds 4 answers, the ``gm_`` register included. A request
  issues only while the queue entries plus the reads in flight leave room,
  counted from registers, so ``gm_ready`` reaches neither the issue decision
  nor ``rc_ready``. The model shows that 3 entries are the least that keep the
  11-cycle figure.
- The head register reads only the list of the order being served. A link
  write to that list takes the port, and the read waits.
- The bypass is taken only in the one cycle when the pack register holds the
  complete pair. A head that misses it reads the SRAM in the next read slot.

The handoff was model-checked before the scoreboard RTL was written (section
"Protocol models").

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 28 36

   * - clock
     - mode
     - period
     - uncertainty (hold, setup)
   * - ``clk``
     - ``func``
     - 0.889 ns
     - 8 ps, 25 ps
   * - ``ring_clk``
     - ``func``
     - 4.0 ns, asynchronous
     - 8 ps, 100 ps
   * - both
     - ``shift``
     - 5.0 ns
     - as in ``func``

- Setup at SS with maximum RC, hold at SS and FF with minimum RC at FF. 5% OCV
  derate early and late on cells and nets, 10% on the SRAMs, whose views are
  typical only.
- Port budgets count from the mean clock arrival at the registers.
- Each domain has a reset synchronizer of two flops with an asynchronous
  clear. The logic sees a synchronous reset, since no ASAP7 scan flop has an
  asynchronous one. Datapath registers have no reset. In ``test_mode`` the pin
  reset replaces the synchronized one.
- The handshake outputs are forced low by the synchronizer's output. The
  asserting edge reaches them through the synchronizer's clear pin, which has
  the only reset timing exception (falling edge of the reset pin to those
  outputs). The release comes from the synchronizer's clocked output and is
  timed to the ports like any other path.
- Full scan with SDFH flops: 16 chains in the ``clk`` domain and one in the
  ``ring_clk`` domain, stitched by placement. Clock gates are ICGs behind
  ``azb_clock_gate``, per lane and pipeline group, with their test enable on
  ``scan_en``.

Floorplan
---------

The outline is derived from the cell area of the first full synthesis (run
``r01-synth-place`` in runs/): 47,362 standard cells of 6,679 um2 (a mean of
0.141 um2 a cell) and six SRAMs of 3,511 um2. At 53% starting utilization
that is 19,228 um2 of core. With rows of 0.27 um, M4 tracks of 0.048 um and
sites of 0.054 um, the height is rounded to 2.16 um and the width to
0.432 um:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core
     - 158.976 x 120.960 um (1.31:1), 53.0% utilization
   * - die
     - 163.296 x 125.280 um, 2.16 um margin
   * - lane region
     - west 72.1 um of the core, 5,656 um2 of lane cells at 65% local density
   * - decision buffers
     - 0 and 1 at the south edge, mirrored (MX), x 74.3 and 98.6 um; 2 and 3
       at the north edge (R0) above them
   * - issue lists
     - north edge, flush with the east edge, x 136.9 and 152.8 um
   * - pin channels
     - 7.56 um west of every macro that does not face the lanes, soft
       blockage, for the hold buffers at the SRAM inputs (about five an
       input)

The lanes are horizontal stripes with lane 0 at the south, each with its
residual pins in bit order on the west edge inside its stripe, so a lane's
datapath runs west to east from its input register to its pack register.
The decision buffers stand at the lanes' east end with their pins facing
west, and the scoreboard fills the band between the buffer rows and the area
east of them, out to the gate-mask pins on the east edge. The issue lists
sit under the controller-link pins on the north edge, and the ring pins are
on the north edge above lane 3, with the ring node below them. The clock pin
is at the southwest corner. The core reset, ``scan_en`` and ``test_mode``
enter at the east end of the south edge of the lane region, nearest the
middle of their loads.

Cell density
~~~~~~~~~~~~

The layout picture shows dense lanes in the west, lanes 1 and 2 spilling
east into the band between the buffer rows, and a south-east quarter that
holds mostly filler. That follows from the floorplan's constraints rather
than from a shortage of room:

* Each lane's residual pins sit in its own stripe of the west edge, so the
  lanes are packed against that edge at 65% local density (``LANE_DENSITY``)
  and do not spread east.
* The decision buffers must sit at the lanes' east end with their pins
  facing west, and their read pins of buffers 0 and 1 face the band, so the
  middle lanes' pack and write logic is drawn into the band.
* The scoreboard, which owns the south-east, is small (5,146 cells of
  950 um2 in the r08 routed database) and is pulled north to the issue
  lists and east to the gate-mask pins. Of its cells 1,391 stand in the
  south-east quarter (x above 115 um, y below 45 um, about 2,000 um2).
* The outline was sized for 53% starting utilization over the whole core,
  as the specification asks, so the area that the lanes do not use ends up
  where nothing is drawn to it.

A later outline could use that area by moving the issue lists and the
scoreboard into the south-east corner, or by standing the four buffers in
one column east of the lanes so that the lanes keep their own rows up to
their buffer. Either shortens the east side of the core that only the
scoreboard now fills. Both change the pin edges and the clock
reach to the lists, and the specification fixes the starting utilization,
so no change is made now.

Power grid
~~~~~~~~~~

Signals route on M1 to M7 and power on M8 and M9. The cells take their
supply from M1 and M2 rails, and the SRAMs from horizontal M4 pins at a
0.768 um pitch. M9 straps 1.98 um wide run north to south over the whole
core, VDD and VSS alternating every 3.0 um, and carry the block's supply
pins. An M8 strap lies over every rail (0.224 um) and over every SRAM supply
pin (0.32 um), on the net of the rail or pin beneath it, so M8 carries the
current east to west. Via stacks two cuts wide join each rail and SRAM pin
to every M9 strap of its net that crosses it, and pass through the M8 strap
above it on the way. No strap runs on M3 to M7.

The sizes follow from the kit's sheet resistance of 0.40 ohm per square on
M8 and M9, and from the current, about 76 mA a rail at the workload of the
power check (53.3 mW in run r04, half of it in the SRAMs).

* M9 covers a third of the area for each net (1.98 um in 6.0 um), which is
  the most that the 1.0 um spacing of straps over 1.0 um wide allows, so it
  conducts north to south at 1.2 ohm per square.
* M8 covers 41% of the rows and 42% of the SRAMs for each net, or 1.0 ohm
  per square east to west. The straps are narrower than the rail pitch
  (0.27 um) so that the other net's stacks pass between them.
* A rail has a stack every 6.0 um. It carries about 2 uA per um of rail, so
  the rail and stack between a cell and M9 drop under 1 mV.
* The stacks take 4% of the M3 tracks, against a third with stacks as wide
  as the straps in run r04, where the router then left 81 markers at them.

The M8 straps are drawn by the script after pdngen. pdngen refuses M8
straps over rails (PDN-0179), because M8 runs parallel to them.

The M8 strap over each SRAM supply pin reaches across the halo on both
sides, to 0.1 um short of the rows' rail straps and not past the core.
Where an M9 strap of the pin's net lies over that part of the halo, the
strap meets it through two rows of single V8 cuts at the stacks' 0.114 um
pitch. This gives a pin a way to M9 beside the macro as well as through
its stack under the M9 strap above it. Nothing of it lies on M1 to M7, so
the signal tracks are those of run r10.

The 2% limit is checked from the chip's bumps, which are given to the
sign-off as feed points on the M9 straps under each bump pad
(``signoff/azb.toml``). The block carries the whole drop from the bumps to
the cells, because the bumps land on its own M9 straps.

Where the drop goes
^^^^^^^^^^^^^^^^^^^

The worst drop is at the issue lists, and the SRAMs' current sets it. The
sign-off charges each SRAM the power of its view, about 3.2 mW (4.5 mA) at
889 ps, which is two to four times the specified 1.5 and 0.8 mW. An issue
list is 8.36 um wide, so one or two M9 straps of each net cross it, and
every supply pin joins them through one stack of two cuts a level, 23 ohm
from V4 to V8. The split below is made by ``scripts/ir_split.py`` from the
sign-off IR folders: the node is the SRAM's terminal, the stack figure is
the largest stack current times 23 ohm, and the cells around are those
within 3 um outside the halo.

.. list-table::
   :header-rows: 1

   * - SRAM and net, run
     - node
     - largest stack
     - node to best cell around
     - best cell around
   * - issue list 0, VSS, r10
     - 18.5 mV
     - 308 uA, 7.1 mV
     - 18.5 mV
     - 0.0 mV
   * - issue list 0, VSS, r10 layout with halo cuts (r11)
     - 4.5 mV
     - 115 uA, 2.7 mV
     - 4.5 mV
     - 0.0 mV
   * - issue list 1, VSS, r10
     - 15.2 mV
     - 135 uA, 3.1 mV
     - 9.2 mV
     - 6.0 mV
   * - issue list 1, VSS, r10 layout with halo cuts (r11)
     - 12.8 mV
     - 119 uA, 2.8 mV
     - 9.1 mV
     - 3.7 mV
   * - issue list 0, VDD, r10 and r11
     - 11.5 mV
     - 137 uA, 3.2 mV
     - 11.5 mV
     - 0.0 mV

Before the change, issue list 0's only VSS strap was not under the bump pad
beside it, so the list's whole current ran along that strap, 0.2 ohm a um,
south off the macro and back north through the rows, and the stacks at the
south end carried most of it. The M9 strap under the pad reaches 0.87 um
into the list's western halo, so the halo cuts now take 5.0 mA straight
from the list's pins to the bump, and the node falls by 14 mV. Issue list 1
gains less. Only 0.1 um of an M9 strap lies in its halo, and its current
still crosses 25 um of the grid to the nearest VSS bump, so it is now the
worst node, 12.8 mV (1.83%). The worst standard cell drops 11.9 mV on VDD
(a clock buffer of lane 3) and 9.5 mV on VSS. The release run r12 reads
the same 1.71% and 1.83%.

Two earlier changes left these paths as they were (run r09): M8 under each
M9 strap over the SRAMs, which runs across M8's direction and carried no
current in the solver, and stacks of four cuts in place of two, which
moved the drop by 0.3 points either way.

Stacks in every M9 column over the SRAMs, so that each pin has a stack
under the other net's straps too, took the worst VSS node down by a further
1.1 mV (1.68%, run r11). They were left out, because they add landing pads
on M5 to M7 over the SRAMs and so change the routing, whose setup margin is
7.9 ps. ``SRAM_CROSS_STACKS`` turns them on. With the specified SRAM power
the drop is lower still (``make check-ir-share``).

Bump alignment
^^^^^^^^^^^^^^

The chip's bumps form a checkerboard, each net on a 50 um square grid, and
the eight copies of the block cannot all sit at one alignment unless the
chip places them so. Run r13 swept the static drop of the r12 layout over
the whole period (``make ir-sweep``: 25 alignments 10 um apart, eight more
2.5 um around the worst of each rail, and ten at x phases of 2.5 and 5 um;
SRAMs at their views' power). VDD follows the x phase of the bumps:

.. list-table::
   :header-rows: 1

   * - VDD bump x phase (um of the die)
     - VDD, over y phases 0 to 40 um
     - VSS, over the same
   * - 0
     - 1.43% to 1.86%
     - 1.92% to 2.06%
   * - 2.5
     - 1.44% to 1.93%
     - 1.94% to 2.09%
   * - 5, as signed off
     - 1.65% to 1.87%
     - 1.77% to 1.89%
   * - 10
     - 4.11% to 4.47% (4.55% at 12.5)
     - 1.63% to 1.84%
   * - 20
     - 3.42% to 3.56%
     - 1.46% to 1.70%
   * - 30
     - 3.25% to 3.58%
     - 1.69% to 1.91%
   * - 40
     - 2.68% to 2.92%
     - 2.17% to 2.29% (2.30% at y 47.5)

Issue list 1 sits in the north-east corner and is the worst node of both
rails. A whole 16 um VDD pad lies over its only VDD strap for x phases from
48.7 to 5.3 um, and past 5.3 um the eastern column of VDD pads falls off
the die, so the list's current and the corner's reach a pad 40 to 45 um to
the west. At the worst VDD alignment the cells around the list drop 16 mV
before the list adds its own 16 mV. That part is set by the grid's sheet
resistance, and the deck leaves no room on M8 or M9 to lower it: an M9
strap is at most 2 um wide and needs 1 um to its neighbours, and M8 covers
0.224 um of every 0.27 um rail pitch.

Three grid changes were judged on the r12 database (run r13): issue list
1's VDD pin straps run on to a second VDD strap in the rows
(``SRAM_MIN_STRAPS``), that with stacks under every M9 strap over the SRAMs
(``SRAM_CROSS_STACKS``), and an M9 VDD strap in the east die margin joined
to the list (``EDGE_STRAP``). Each took 0.5 to 0.8 points off the worst VDD
drop and left it at 3.8% to 4.0%, so none was taken. Every copy is
therefore placed with its VDD bumps at x = 55, 105 and 155 um, where both
rails hold 2% at every y phase swept, and the y phase is free. Meeting 2%
at every x phase needs issue list 1 away from the corner, which is a new
floorplan. Release 1.2 (run r14) signs off the worst of the allowed
alignments, VDD bumps at y = 20 um, and its layout is r12's byte for byte,
so the sweep above is the release layout's.

With the SRAM clock gates of release 1.3 the SRAMs draw a third of their
former current, and the sweep of run r15 on its route database (51
alignments, not signed off) moves the limit elsewhere. VSS holds 2% at every
alignment (at most 1.66%), and issue list 1 is no longer the worst node.
VDD misses at y phases of 0 to 7.5 um (up to 2.36%), where the southern row
of VDD pads lies partly off the die and the cells around lane 0's decision
buffer reach a pad 50 um to the north, and at x phase 10 um with y 30 to
40 um (up to 2.08%).

Release 1.3 therefore allows a window: VDD bumps at x phase 3.0 to 5.0 um
and y phase 20 to 45 um (doc/integration.rst, "Release 1.3 bump window").
The upper x edge is the eastern pad column: past 5.3 um its pads leave the
die, and VDD reads 2.22% at x 5.5 and 6.0 um (y 45 um). The y window keeps
two rows of VDD pads on the die, the southern one whole: below 8 um it
leaves, and above 17.3 um the northern third row is gone, which raised
VDD to 1.93% at 17.5 um. Between 20 and 45 um VDD reads 1.48% to 1.88% and
VSS 0.96% to 1.30% at x 5 um, with the highest VDD drop at y 45 um, where
``[power]`` now feeds. The window was chosen on r15's route database and
swept again on the release layout (run r17, route database, 25 alignments
inside it at x 3.0 to 5.0 um in 0.5 um steps and y 20 to 45 um in 2.5 um
steps at x 4.5 and 5.0 um): VDD 1.48% to 1.89%, VSS 0.96% to 1.30%, and
x 5.5 um again 2.22%. At the VSS worst alignment, (5, 32.5) um, ``make
check-ir-share`` gives 1.37% and 1.27% with the specified SRAM power on
the final database. Not every alignment passes, so the rule stays, as a
window with its x edge measured at 5.0 um (pass) and 5.5 um (miss).

Clock
~~~~~

The clock enters at the southwest corner and must reach every flop and SRAM
clock pin within 350 ps with at most 80 ps of skew. The farthest sinks are
the issue lists, about 160 um east and 120 um north of the pin. The tree is
built from that corner with its leaf buffers near the registers, and the
SRAM clock pins hang on the register tree rather than on a macro tree of
their own, so that their arrivals match the flops'. Each SRAM is clocked
through its own clock gate, which is placed beside its clock pin and fed
from the input net of the nearest leaf buffer. The SRAM pin is a heavy
load for the wrapper's x2 gate, which reached it 60 ps behind the registers
beside it, so the flow swaps that gate for the x5 SLVT gate of the same
function. The port budgets
count from the mean arrival, so the insertion delay is not charged to them.

The reset synchronizers are the exception. A pin reset may rise 20 ps after
the mean arrival, so a synchronizer clocked like the other registers misses
removal at its clear pin by up to 27 ps at FF. Delay in front of the clear
pin is not an option, because the asserting edge reaches the registers of
the domain through that pin and has no setup slack to give. A synchronizer
that misses removal therefore takes its clock from the latest net of the
register tree that gives removal 10 ps of margin. At the clock-tree stage
this put the core synchronizers 30 ps ahead of the earliest other register,
and the skew at 84 ps, against 54 ps for the registers alone.

Hold repair can then delay the reset pin's net for a synchronizer that no
tap serves, and a buffer ahead of the input buffer that feeds both core
synchronizers delays the reset at the other one too. In run r15 that left
``release_n_reg`` 67 ps ahead of the mean with 33.6 ps of removal slack at
FF, beyond the port skew of 44.45 ps. So, after hold repair, each
synchronizer clocked from a tap moves to the latest tree net, up to its own
leaf, that still gives removal its margin, and timing is repaired again. On
the same placement (run r16) the synchronizer then led the mean by 31.7 ps
at the clock-tree stage, with 13.6 ps of removal slack at FF, and the clock
skew fell from 101.3 to 65.7 ps (estimated parasitics). On the final
database of run r21 the synchronizers lead the mean by up to 27.1 ps at SS
(``capture_reg``), and the clock skew is 67.4 ps, set by them and by the
SRAM clock pins behind their gates (``check-clock``).

The tree builder's sink clusters can leave one register far out on a leaf
net. In run r20 a leaf of lane 3's stage-2 clock gate drove 15 registers
spread over 91 um, and the one at the end of its longest branch saw 79.9 ps
of clock slew at TT, over the sign-off's 60 ps. The ECO therefore splits
each leaf net that has a register clock pin over 60 ps at SS on the routed
parasitics. The worst pin and the net's pins within 25 um of it move to a
copy of the leaf buffer on the same input net, placed midway between the
old buffer and the moved pins. The moved pins keep the tree's depth, and the
pins left on the net lose the far branch's load. In run r21 the worst
register reads 46.7 ps at TT.

Timing margins
~~~~~~~~~~~~~~

Setup is repaired 25 ps past zero at placement and after the clock tree,
which leaves room for the wires that routing adds, and 5 ps at global
route, since detailed routing gave setup back in every run so far. The ECO
on the routed database repairs setup to zero with the routed parasitics.

Hold is repaired 10 ps past zero after the clock tree and at global route.
Each SRAM input that then holds by less than 20 ps at FF gets one more
buffer, because the SRAM inputs lost 12 ps of hold from the global-route
estimate to the routed wires in runs r03 and r04.
The ECO leaves 8 ps at FF. The macro is placed eight times on the chip and
timed flat there as well, where hold inside a block can read a few ps worse
than in the block alone, because the chip's clock driver and wires differ
from the block's own port model.

RTL freeze
----------

The RTL is frozen from commit 6494ebf, which declares it here. Two changes came
from the first full pass: the sequencer masks the half taken by the previous
cycle's start from the credit (bench run ``errors``), and the scoreboard's
prefetch queue is declared as a packed array, because synthesis had stored
the unpacked one as two wide words and the sign-off ``rtl`` check paired its
registers wrongly (run r04). From now on an RTL change needs a reason from a
report, a review finding or a failing test.

Since the freeze the RTL differs from it in four places, each with its
reason:

- Each SRAM wrapper (``azb_decision_ram``, ``azb_issue_ram``) clocks its
  SRAM through an ``azb_clock_gate`` enabled by the SRAM's ``ce`` and held
  on by ``scan_en`` (release 1.3). The six SRAMs drew 19.10 of the 45.84 mW
  of the workload in the power split of run r13, almost all of it clock
  energy that the views charge on every edge, while the workload accesses
  each SRAM in 37% of its cycles (duty table of run r15).
- The scoreboard takes a surplus request after a forced close only with
  room in the output queue, and loads ``drain_tag`` and ``drain_lanes`` only
  from surplus requests (release 1.4, review row R5-1).
- The scoreboard sets ``far_behind`` and marks late regions, so that a
  dropped region's order waits beyond the 128-region window at any distance
  (release 1.4, review row R5-2).
- The ring node decodes accesses without ``ring_rst``, so that no reset
  term reaches the held bank's enable or ``out_data`` (release 1.4, review
  row R5-3).

The reference model is unchanged. The bench gained the runs ``drain_order``
and ``far_order`` in release 1.4.

The outline is frozen with it: core 158.976 x 120.960 um and die 163.296 x
125.280 um (20,458 um2), 53.0% at the floorplan. ``CORE_SIZE`` in
``flow/settings.mk`` holds it.

Protocol models
---------------

``make model`` runs two Murphi models in model/murphi (rumur), outside CI.
Their findings are listed in doc/design_review.rst.
