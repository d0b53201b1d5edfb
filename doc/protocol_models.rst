Protocol models
===============

The back end hands each region from the residual stream to one of two
decision-buffer halves, takes the controller's order for it into one of two
issue lists, and returns one answer per request on the gate-mask stream. The
region credit ties the two sides together. This handoff is checked with two
Murphi models in model/murphi, written before the scoreboard RTL. Both are
built with rumur and run by ``make model`` (fragment model/murphi/model.mk),
which fails when a model reports an error or does not finish in 300 s.

- ``azb_handoff.m`` follows the messages: generator, controller, halves,
  lists, credit, the drain after a forced close, core reset and a consumer
  that may stall. An action that a state does not expect is an error.
- ``azb_issue_pipe.m`` follows the scoreboard cycle by cycle from the write
  stage to the ``gm_`` outputs, with the half table, list table, issue
  pointer, head register, read stage, output queue and decision-buffer and
  issue-list ports.

Records are modelled as the number of the region that wrote them, and every
request carries the order number and position that the controller meant, so
a record of the wrong region or an answer out of place is seen at the
consumer.

Sizes and results
-----------------

Both models are cut to the smallest size at which requests collide. Runs on
two threads, rumur 2025.02.02, ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``azb_handoff``
     - ``azb_issue_pipe``
   * - pairs per region (block: 48)
     - 2 (4 blocks)
     - 2 (4 blocks)
   * - issue list entries (block: 256)
     - 2
     - 3
   * - region numbers (block: 8 bits)
     - 4 bits
     - 2 bits
   * - output queue
     - 1 answer
     - 3 (``gm_`` register and 2)
   * - protocol errors per run
     - 2 (any mix)
     - none
   * - core resets per run
     - 1
     - none
   * - states
     - 5,952,064
     - 880,049
   * - rules fired
     - 26,804,032
     - 7,389,130
   * - run time (search, then liveness)
     - 80 s (35 s, 45 s)
     - 55 s (16 s, 39 s)
   * - memory
     - 300 MB
     - 65 MB

Both end with "No error found". Every cover point was reached (cut region
with an open pair, order of a dropped region, surplus requests after a forced
close, both halves closed and waiting, bypass from the pack register, head
read held off by a link write, full output queue, latency check reached).

What is checked
---------------

- Ownership: a half holds one region of its own parity, a region is held by
  one half, and a non-forced answer is read from the half that holds the
  order's region.
- Data: every non-forced answer carries the record of the region that the
  controller's order is for (order r, region r). A forced answer occurs only
  after an error rule has applied.
- Order: answers reach the consumer in the order that the requests were
  taken, one per request, including the surplus after a forced close.
- Credit: a ``res_first`` raised on credit seen high in the cycle before always
  finds its half free.
- Deadlock: from every reachable state, a state is reachable in which every
  taken request has been answered and taken, and one in which ``res_credit``
  is high. The handoff model allows one core reset per run, so after the
  reset these two properties are checked with no reset to fall back on.
- Pipeline: no decision-buffer read in a write cycle, no read meeting the
  write of its address, no issue-list read in the cycle of a link write to
  that list, no read of a pair that was never written, no answer lost when
  ``gm_ready`` falls in any cycle, and queue plus reads in flight never above
  the depth.
- Latency: a request that waits at the head for pair p issues in the cycle
  that p is in the pack register, and its answer is on the ``gm_`` outputs two
  cycles later. With the 8 cycles from the pins to the write stage this is the
  11-cycle figure of the interface note.

What had to be decided
----------------------

The specification left these points open. The models use the decisions below,
which should be written into the interface note and the plan.

#. Credit. ``res_credit`` in cycle t is high exactly when the half of the next
   region number (``next mod 2``) is free, judged before any ``res_first`` of
   cycle t. A region that starts while the other half is also free therefore
   leaves the credit high.
#. A ``res_first`` without credit that finds its half free is accepted as a
   normal region. The block cannot tell it from a legal one, so no status bit
   is set.
#. "Answered in full" means that the order's last request has been read
   (issued to the read stage), not that the consumer has taken it. A half can
   be freed while its answers still wait in the output queue.
#. Half and list r mod 2 are freed together when order r is answered in full
   and region r is closed with every block at the write stage. If region r
   was dropped, the list is freed alone. If region r has not started, the list
   waits, even when every request of the order has already been answered with
   zeros (finding 1).
#. A region cut short with its even block waiting in the pack register does
   not write that pair, and requests for it are forced.
#. After a forced close the surplus requests are taken only when the closed
   order has been read in full and the output queue has room. Each is
   answered with zeros in its place, and ``rc_ready`` is low otherwise.
#. A request is issued only when the output queue entries plus the read in
   flight are below the depth of 3. Pops of the same cycle are not counted.
#. The head register is read from the list of the order being served only.
   The first request of order r+1 is read in the cycle after the last request
   of order r issues, which costs one cycle between orders.
#. A link write and a head read meet only when the link receives the order
   that is being served. The write wins and the read waits a cycle.
#. The pack register holds a complete pair for one cycle. The bypass is taken
   only in that cycle. A head that misses it (output queue full) reads the
   SRAM in the next read slot, which always follows because pairs complete at
   most every second cycle.

What was found
--------------

1. An order answered before its region starts frees its list too early.
   Order 0 is one request for component 3, answered with zeros before
   region 0 starts. With the list freed alone, order 2 enters list 0, region 0
   then fills half 0, and nothing ever frees that half, because its order is
   gone. Order 2 waits for half 0 to hold region 2 and the credit never
   returns. Fix: a list whose region has not started stays in use until the
   region has started and closed (decision 4).
2. Dropped regions are recognised only inside half the region-number range.
   With 3-bit numbers, two early ``res_first`` that each cut a region and find
   the other half busy put the stream 4 regions ahead of the order being
   served. The order of the first dropped region is then taken for a region
   that has not started, and it waits until a core reset. At 8 bits this
   needs 126 dropped regions while the controller is held. Fix: the plan
   states the 128-region limit and that beyond it the order waits until a
   core reset. The model uses 4-bit numbers, and an invariant shows that its
   two errors stay inside the window. The block keeps the rule at any
   distance (plan, "Region handoff").
3. The output queue depth was not given. With 2 entries, a head that waits
   behind two answers issued in the two cycles before cannot issue in its
   write cycle, so the 11-cycle figure fails even with ``gm_ready`` high
   throughout (order of three requests: pair 0, pair 0, pair 1). Fix: the
   output queue has 3 entries, the ``gm_`` register included, and a read
   issues only while entries plus reads in flight are below 3.
4. "With ``gm_ready`` high" in the latency figure must name the cycles. With
   ``gm_ready`` low in cycle t+8 the queue can be full in cycle t+9 and the
   head misses the bypass. The model shows that the figure holds whenever
   ``gm_ready`` is high in cycles t+8, t+9 and t+10 and the request is in the
   head register in cycle t+9, even with earlier answers still queued. The
   interface note gives its condition with cycles, every earlier answer
   taken by cycle t+10 and those of an earlier order by cycle t+8. Without
   them it would not cover an order boundary: when the previous answer
   belongs to an earlier order and is taken in cycle t+9 or t+10, the first
   answer of the new order can come in cycle t+12.

The models also confirm three rules that the specification already has. A
generator that keeps a credit seen in any earlier cycle starts a region on a
busy half, so the credit must be high in the cycle immediately before
``res_first``. Without the drain after a forced close, the surplus request is
taken as the next order, and that order is answered with the records of the
region after it. A half freed when its order has issued, before its region
is closed, takes the next beats of that region into a free half.

Planted bug
-----------

To see the checker fail, a half was freed when its order had issued without
waiting for the region to close, in a copy of ``azb_handoff.m`` with no
protocol errors allowed. The model stops after 775 states with "read of
undefined value in half[h].written within rule generator: beat". The trace is
the short-order case: order 1 is one request for pair 0, region 1 has written
pair 0, the answer issues, half 1 is freed, and the next beat of region 1
arrives for a free half. The same copy with errors allowed fails as well, and
``make model`` on it stops with exit status 2.

Changing the issue-pipe model in the same way shows each of its checks firing:
dropping the bypass (latency), letting a read use the port in a write cycle
(read of an unwritten pair), letting the head read win over the link write
(port check), and counting only the queue in the credit (depth invariant).

What the models leave out
-------------------------

- ``azb_handoff`` has no time. Gaps are generator steps without a beat, and
  the scoreboard and consumer move at any rate. A core reset is one step that
  returns every part to its start, so the three-cycle release and a transfer
  at the reset edge are not covered. There is one lane and no lane mask,
  disabled lane or tag.
- ``azb_issue_pipe`` starts at the write stage. Stages 0 to 7 add a fixed 8
  cycles and are not modelled, so the stream may start a region one cycle
  after the credit rises, earlier than the block allows. It has no error
  rules, no reset and one lane, and the controller and stream always follow
  the rules.
- Both check deadlock as "a good state stays reachable", not under fairness.
  A run in which the consumer never takes an answer is allowed and is not an
  error.
- Only two protocol errors occur per run and between resets, and the sizes
  are as in the table. Longer orders, more pairs and more regions were not
  run. The handoff model with an output queue of 2 took 238 s for
  15,003,712 states, too close to the limit, so it was cut to 1.

Cases for the testbench
-----------------------

Each case runs at four lanes with full masks unless stated, checks every
answer against the reference model, and ends with a clean region whose
answers are all normal.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - stimulus
     - expected
   * - M1
     - Regions 0 to 3 back to back at full rate. Order 1 is one request for
       luma pair 0 with ``last``, sent as soon as ``rc_ready`` allows.
       ``gm_ready`` high.
     - The answer carries region 1's record. ``res_credit`` stays low for
       region 3 until region 1's beat 95 has reached the write stage. Order 3
       for luma pair 0 returns region 3's record.
   * - M2
     - After reset, order 0 is one request with component 3 and ``last``,
       sent before region 0's ``res_first``. Then regions 0 to 3 with normal
       orders 1 to 3.
     - Order 0 is answered with ``gm_forced``, ``MISSING`` is set. Half 0 is
       freed only after region 0's beat 95. Region 2 starts when
       ``res_credit`` allows, and every later answer is normal and in order.
   * - M3
     - Half 1 holds region 3, ``gm_ready`` low. Region 4 starts in cycle 0
       with ``res_credit`` high. The generator raises ``res_first`` for
       region 5 in cycle 96 although ``res_credit`` was low in cycle 95. Then
       ``gm_ready`` rises.
     - ``NOHALF`` is set. Region 5's beats are dropped and its order is
       answered with ``gm_forced``. Region 3's answers carry region 3's
       records, and region 6 is matched to order 6.
   * - M4
     - Region 4's order has 257 requests with ``last`` on the 257th.
       Region 5's order follows at once.
     - ``LISTFULL`` is set. Answers 1 to 256 are normal. ``rc_ready`` is low
       from the overflow until answer 256 has been read. Request 257 is
       answered with ``gm_forced`` right after answer 256. Order 5 returns
       region 5's records.
   * - M5
     - Both halves hold unanswered regions, ``gm_ready`` low. Two early
       ``res_first`` follow, each after one beat, so that each cuts a region
       and finds the other half busy. Then ``gm_ready`` rises and the
       controller sends every order.
     - ``CUT`` and ``NOHALF`` are set. Orders of the dropped regions and the
       missing pairs of the cut regions are answered with ``gm_forced`` in
       place. No hang, and the credit returns.
   * - M6
     - One order of three requests (luma pair 0, pair 0, pair 1) sent before
       the region starts. Full-rate region. ``gm_ready`` high throughout.
     - The third answer's ``gm_valid`` rises in cycle t+11, where t is the
       cycle of block 3 at the pins. The bench prints the figure.
   * - M7
     - As M6 with ``gm_ready`` low in cycle t+8 only.
     - The third answer comes later, served from the decision buffer, with
       the correct record and no loss.
   * - M8
     - Four regions at full rate with random orders of 1 to 8 requests and
       ``gm_ready`` falling in random cycles, including every cycle of the
       read path.
     - No lost, repeated or reordered answer. Each record matches its region.
   * - M9
     - Region 0 is fully written before its order is sent. The order is then
       sent one request per cycle.
     - The head read waits behind each link write. All answers are normal
       and in order.
