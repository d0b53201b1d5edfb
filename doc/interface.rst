Phenakite-AZB interface
=======================

``azb_top`` is the all-zero-block detector of the encoder core. It takes the
prediction residual of ``LANES`` candidates (one 4x4 block per lane per cycle),
stores a verdict record per pair of blocks in one decision buffer per lane, and
answers the reconstruction controller's requests with gate masks and SATDs on
the gate-mask stream. Settings come over a register ring on their own clock.
``LANES`` is 4 in this release. Everything below is what can be seen at the
ports, so that the block can be verified from this note and doc/plan.rst alone.

Cycle numbers count rising edges of the clock named. "Cycle t" is the clock
period that ends with rising edge t, and a value "in cycle t" is sampled by
that edge.

Ports
-----

All ports are scalars or packed vectors. Lane ``l`` owns the slice
``[l*W +: W]`` of every per-lane bus.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 10 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps, pin at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserts at once, released on ``clk``
   * - ``res_valid``
     - in
     - 1
     - clk
     - a residual beat is on ``res_data`` (no backpressure)
   * - ``res_first``
     - in
     - 1
     - clk
     - the beat is beat 0 of a region
   * - ``res_qp``
     - in
     - 6
     - clk
     - quantizer QP of the beat's blocks, after the bit-depth offset (0 to 63)
   * - ``res_data``
     - in
     - 176 x LANES
     - clk
     - one 4x4 block per lane, sample (row y, column x) at bits
       ``[(4y+x)*11 +: 11]`` of the lane slice, two's complement
   * - ``res_credit``
     - out
     - 1
     - clk
     - a free buffer half is reserved for the next region (level)
   * - ``rc_valid``
     - in
     - 1
     - clk
     - a request is on ``rc_data``
   * - ``rc_data``
     - in
     - 32
     - clk
     - request word, fields below
   * - ``rc_ready``
     - out
     - 1
     - clk
     - the request is taken when ``rc_valid`` and ``rc_ready`` are high
   * - ``gm_valid``
     - out
     - 1
     - clk
     - an answer beat is on the ``gm_`` outputs
   * - ``gm_ready``
     - in
     - 1
     - clk
     - the beat is taken when ``gm_valid`` and ``gm_ready`` are high
   * - ``gm_tag``
     - out
     - 16
     - clk
     - the request's tag
   * - ``gm_lanes``
     - out
     - LANES
     - clk
     - the request's lane mask
   * - ``gm_forced``
     - out
     - 1
     - clk
     - the answer was forced to zero by an error rule (records are all zero)
   * - ``gm_data``
     - out
     - 64 x LANES
     - clk
     - the pair's record of each masked lane, zero for the other lanes
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserts at once, released on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word, fields below
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word leaves toward the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - selects the pin resets for the synchronized ones
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs, bits 15:0 on ``clk``, bit 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, tied low in the RTL, connected at scan insertion

Pins sit on these edges: ``res_`` west (lane 0 at the south), ``gm_`` east,
``rc_`` and ``ring_`` north, ``clk`` at the southwest corner, ``rst_n``,
``ring_rst_n``, ``scan_`` and ``test_`` south.

Residual stream
---------------

A region is 96 beats under ``res_valid``: the 64 luma 4x4 blocks of a 32x32
region in z-order, then the 16 Cb blocks and the 16 Cr blocks of its 16x16
chroma planes, each in z-order. Beats may have gaps. ``res_first`` is high on
beat 0 of every region and low on every other beat. All lanes carry the same
beat index, and ``res_qp`` is common to the lanes.

The QP must be constant over every TU. The verdict of a TU uses the QP that
came with its last block.

``res_credit`` is the generator's one region credit:

- ``res_credit`` is high in cycle t when a buffer half is free for the next
  region, counting a region that starts in cycle t. It is low in the cycle
  after a cycle with ``res_valid`` and ``res_first`` high unless the other
  half is also free.
- The generator may raise ``res_first`` in cycle t only when ``res_credit`` was
  high in cycle t-1.
- ``res_credit`` never depends on a request or an order of a region that has
  not started.

Error rules for the stream. Each sets a status bit (register ``STATUS``).

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - case
     - outcome
     - status bit
   * - ``res_first`` before the current region has 96 beats
     - the current region is closed at the beats that it has. Requests for
       its pairs that have no complete record are answered with zeros
       (``gm_forced``). The new region starts.
     - 0 ``CUT``
   * - a beat with ``res_valid`` outside a region (before the first
     ``res_first`` after reset, or after beat 95)
     - dropped
     - 1 ``STRAY``
   * - ``res_first`` while the half of the new region is not free
     - the region still takes the next region number. Its beats are dropped,
       and every request of its order is answered with zeros
       (``gm_forced``) while the order being served is fewer than 128
       regions behind the stream, that is, while the next region number
       less the order's number is at most 127. Further back, the order waits
       until a core reset. A dropped region counts its beats as a held one
       does, so CUT and STRAY apply to it.
     - 2 ``NOHALF``

Controller link and requests
----------------------------

A request is one word on ``rc_data``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 4:0
     - pair index in the component (luma 0 to 31, Cb and Cr 0 to 7)
   * - 6:5
     - component: 0 luma, 1 Cb, 2 Cr, 3 none
   * - 11:7
     - lane mask, bit l for lane l (bits at and above ``LANES`` are ignored)
   * - 12
     - last request of the region's order
   * - 15:13
     - ignored
   * - 31:16
     - tag, returned on ``gm_tag``

Pair k of a component holds its blocks 2k and 2k+1. Regions are numbered from
0 after a core reset, in the order of their ``res_first``. Orders are numbered
the same way: the first order after reset belongs to region 0, and an order
ends with its ``last`` request. Region r uses buffer half r mod 2 and order r
uses issue list r mod 2.

Answers leave on the gate-mask stream in exactly the order in which the
requests were taken, one beat per request. A request is answered when its
region's half holds that region and its pair has been written, or at once
with zeros where an error rule applies. The record of each lane is the
64-bit entry of doc/plan.rst (section "Decision record").

``rc_ready`` is low during a core reset and while the issue list of the order
being received is still in use by order r-2. It may also be low while an
order overflow is drained (below). The drain lasts until the cycle after the
surplus request with ``last`` is taken. Otherwise it is high.

Error rules for the link:

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - case
     - outcome
     - status bit
   * - a request for component 3, or a chroma pair index of 8 or more
     - answered with zeros (``gm_forced``) in its place in the order
     - 4 ``MISSING``
   * - an order reaches 256 requests without ``last``
     - the list is closed as if request 256 had ``last``. The following
       requests, up to and including the next one with ``last``, are taken
       only after the closed order has been answered in full, and each is
       answered with zeros (``gm_forced``) in its place. The order after
       that belongs to the next region.
     - 3 ``LISTFULL``
   * - a request names a lane that was disabled for its region
     - the lane wrote records with every verdict and SATD at zero, and the
       request is answered normally. The bit is set only for a request that
       is answered normally.
     - 5 ``DISABLED``

A stream error sets its bit in the cycle after its beat, LISTFULL in the
cycle after request 256 is taken, and MISSING and DISABLED in the cycle after
the request issues. A core status bit reaches ``STATUS`` within four
``ring_clk`` cycles.

Gate-mask stream
----------------

``gm_valid`` stays high until the beat is taken, with all ``gm_`` outputs
held. ``gm_ready`` may fall in any cycle, and no answer is lost.

The fixed latency is seen when the controller sends a region's order before
the region starts, the usual case. With ``gm_ready`` high, a complete order
in its list before beat 0, and every earlier answer taken by cycle t + 10,
and those of an earlier order by cycle t + 8, the answer for pair p has
``gm_valid`` high first in cycle t + 11, where t is the cycle in
which the odd block of pair p was on the pins. Of these 11 cycles, 8 are the
verdict latency (pins to the decision buffer's write stage) and 3 are the read
path. An order that arrives while its region streams is answered later,
because the link's writes take the issue list's port ahead of the
scoreboard's reads.

Register ring
-------------

The ring is a daisy chain of nodes with one register stage each. A ring word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - operation: 0 none, 1 write, 2 read, 3 response
   * - 29:24
     - hop count
   * - 23:20
     - register index
   * - 19:0
     - data

A node addresses by position. A write or a read whose hop count is 0 belongs to
this node: it performs the access and sends a response word in its place
(operation 3, hop 0, the same register index, the register's value after the
access). A write or a read with a nonzero hop count leaves with the count less
one. Responses and words of operation 0 pass unchanged. Every word leaves one
``ring_clk`` cycle after it arrives. A read of an index that is not listed
returns zero, and a write to it changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - index
     - name
     - reset
     - function
   * - 0 to 3
     - ``OFFSET0`` to ``OFFSET3``
     - 171
     - bits 8:0, rounding offset fraction of lane 0 to 3 (171 and 85 are the
       usual intra and inter values)
   * - 4
     - ``OFFSET4``
     - 171
     - only with ``LANES`` = 5, otherwise reserved. With ``LANES`` = 4 it
       reads 0 and ignores writes.
   * - 5
     - ``LANE_EN``
     - all ones
     - bits ``LANES``-1:0, bit l enables lane l
   * - 6
     - ``VERDICT_EN``
     - 0xFF
     - bit 2s enables the proven verdict and bit 2s+1 the likely verdict of
       size s (0 4x4, 1 8x8, 2 16x16, 3 32x32). A disabled verdict reads 0.
   * - 7
     - ``COMMIT``
     - 0
     - a write starts a commit, data bit 0 asks the core to clear its status
       bits. A read gives bit 0 busy. Once ``COMMIT`` reads not busy,
       ``STATUS`` shows the clear.
   * - 8
     - ``STATUS``
     - 0
     - bits 5:0 the core's sticky status (table above), bit 8 ``OVERRUN`` (a
       commit written while one was busy). Writing 1 to bit 8 clears it.
   * - 9
     - ``ID``
     - 0xA2B4
     - read only, bits 3:0 give ``LANES``

Bits that a register does not list read 0 and ignore writes. Registers 0 to 6
are staging registers. The core uses their values only after
a commit:

1. A write to ``COMMIT`` while it is not busy copies the staging registers into
   a held bank and raises the commit request. A write while busy is ignored
   and sets ``OVERRUN``.
2. The core sees the synchronized request, copies the held bank into its
   pending set, clears its status if asked, and raises the acknowledge.
3. The ring side sees the acknowledge and lowers the request. The core then
   lowers the acknowledge, and the ring side is no longer busy when it sees
   it low.
4. At every region start the core loads its pending set into the shadow bank
   chosen by the region number's parity. Every block carries its region's
   parity down the pipeline, and every stage uses the bank of its own block.

A commit therefore reaches every region that starts after step 2, and no region
sees a mix of old and new settings. Where events meet:

- A write to a staging register during a commit changes only the staging
  register.
- A ``COMMIT`` write is taken when busy reads 0 in the same ``ring_clk``
  cycle. The response carries busy 1, because the commit has started.
- A region whose ``res_first`` is on the pins in the cycle before step 2
  loads the old pending set, and the new one applies from the next region
  start.
- A status bit that is set in the core cycle of a clearing commit stays set.

Resets
------

Each clock domain has a reset synchronizer that asserts at once and releases
on its clock. Below, e is the first rising edge of the domain's clock that
samples the reset pin high. The logic leaves reset at edge e+2, so it acts
on inputs of cycle e+2 on. In ``test_mode`` the pin drives the logic's reset
directly, and the logic leaves reset at edge e. ``res_credit``, ``rc_ready`` and ``gm_valid``
are forced low by the core synchronizer and ``ring_out_valid`` by the ring
synchronizer, from the moment the pin falls, so no port takes a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``rst_n`` alone
     - drops the region and the orders in flight, frees both halves and both
       lists, restarts region and order numbering at 0, clears the core
       status, and returns the pending set and both shadow banks to their
       reset values. The ring node keeps its registers. A commit in flight
       when the reset asserts is either applied after the reset or lost,
       depending on the phase of the handshake, and never applied in part.
       Software commits again after a core reset. The core's outputs are low
       from the first cycle of reset. ``res_credit`` and ``rc_ready`` are
       registers, low up to cycle e+2 and high from cycle e+3.
   * - ``ring_rst_n`` alone
     - returns the staging registers and ``OVERRUN`` to their reset values
       and lowers the commit request. The held bank has no reset. The core
       keeps its banks. A commit that was acknowledged completes. Words that
       arrive up to cycle e+1 are dropped, and a word in cycle e+2 is taken.

``rst_n`` is the encoder core's reset, which also restarts the residual
generator and the reconstruction controller.

At power-up both resets are asserted together, and ``rst_n`` stays low until
``ring_clk`` has had a rising edge with ``ring_rst_n`` low and ``clk`` two
more edges after it. The commit request is then defined before the core
leaves reset. A core that left reset first could take a request flop's
power-up value as a commit of the held bank, which has no reset.
