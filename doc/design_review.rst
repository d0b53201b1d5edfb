Design review
=============

The architecture plan was reviewed before design work by reading it against
the requirements, working concrete cases through it and recomputing its
budgets. A second round of cases (R2-1 to R2-5) came later from the same
sources, and a third (R3-1 to R3-9) reviewed the specification after the
threshold unit changed to a per-block limit and the handoff rules were settled
by the protocol models. A fourth (R4-1 to R4-4) reviewed the SRAM clock
gates of release 1.3 in the same way. A fifth (R5-1 to R5-4) holds faults
of release 1.3 in the error rules, the ring reset and a timing exception,
which release 1.4 mends. Each row gives the failing case, its severity, the change that the
specification now carries, and the testbench run or flow run that covers it.
Bench runs are named by their ``+test=`` plusarg in design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A core reset in mid-region after the generator spent its one credit
       leaves neither side able to start again, or a pulse-type credit is
       counted twice across the reset and a half in use is overwritten.
     - serious
     - ``res_credit`` is a level, high while a free half is reserved, and a
       core reset also restarts the generator and the controller.
     - bench ``core_reset``
   * - DR-2
     - A short order (one pair) issues its last request while the Cb and Cr
       pairs of its region are still being written. The half is freed early
       and a later order reads the old region's records as its own.
     - serious
     - A half and its list are freed together only when the order has been
       answered and the region is closed with every accepted block written.
       Each half records the region that it holds.
     - bench ``orders``, Murphi ``azb_handoff``
   * - DR-3
     - A ring reset after an odd number of commits flips a toggle-type
       request and the core copies reset values. A ring write just after a
       commit lands in registers that the core is copying.
     - serious
     - Four-phase request and acknowledge as levels. The commit copies the
       staging registers into a held bank with no reset, frozen until the
       acknowledge. A ring reset clears only the ring side.
     - bench ``ring_reset``, ``commit``
   * - DR-4
     - New settings loaded at the first beat of region r+1 reach the Cr TUs
       of region r that are still in the pipeline, and a lane disable stops
       a lane before its last pair is written.
     - serious
     - Two shadow banks chosen by region parity, which every block carries.
       The lane enable travels the same way, and a disabled lane still writes
       zero records.
     - bench ``commit``
   * - DR-5
     - One unscaled offset register cannot serve every qbits, so a flat 4x4
       block is marked zero while the quantizer gives level 1, or no 32x32
       TU is ever zero.
     - serious
     - A 9-bit rounding fraction per lane, shifted left by qbits - 9 for each
       size and each TU's QP.
     - bench ``threshold``
   * - DR-6
     - Paired writes make the even 4x4 block one cycle later than every other
       TU, more with gaps in the stream.
     - serious
     - The pack register is the write stage, reached by every block at stage
       8. A pair that completes in a cycle is served from the pack register.
     - bench ``workload`` (``FIGURE verdict_latency_cycles``, equal for every
       size, with gaps)
   * - DR-7
     - 32 full 25x15 multiply-compares per block do not fit the cell budget.
     - serious
     - The compare is narrowed to the low 14, 13, 12 and 11 bound bits, with
       any higher bit failing at once. It stays exact.
     - bench ``threshold``, first synthesis cell count (runs/)
   * - DR-8
     - The planned outline starts near 60% rather than 53%.
     - moderate
     - The outline is derived from the measured cell area at the first
       synthesis.
     - floorplan utilization report (runs/), ``scripts/check_floorplan.py``
   * - DR-9
     - Lanes squeezed west of the middle third run at 76 to 93% local
       density.
     - serious
     - Lane stripes are sized for about 65% local density, with the buffer
       rows at their east end and the scoreboard east of them.
     - placement density and congestion maps (runs/)
   * - DR-10
     - The plan generated its own 256x64 views although the kit ships one.
     - minor
     - The kit's ``fakeram_256x64`` is used. The south row is mirrored so its
       read pins face the band between the rows.
     - floorplan macro report, ``scripts/check_floorplan.py``
   * - DR-11
     - An early ``res_first``, an order of 257 requests, a request for Cb
       pair 9 or a request naming a disabled lane each leave a request
       waiting forever.
     - moderate
     - Every error is answered, with zeros where no record exists, and sets
       a sticky status bit.
     - bench ``errors``
   * - DR-12
     - A port takes a transfer in the edge after reset asserts, because the
       synchronous reset acts one edge late.
     - moderate
     - The handshake outputs are forced low by the reset synchronizer, whose
       flops clear at once.
     - bench ``core_reset``, ``ring_reset``
   * - DR-13
     - Power straps on M5 and M6 break the rule of signals on M1 to M7 and
       power on M8 and M9.
     - moderate
     - M1 and M2 rails, an M8 and M9 mesh with supply pins on M9, and via
       stacks from the rails and the SRAM pins.
     - grid and IR reports, ``scripts/check_floorplan.tcl``
   * - DR-14
     - ``rc_ready`` timed from a late flop with 350 ps of insertion, counted
       from the clock pin, misses its budget.
     - none
     - Port budgets count from the mean clock arrival at the registers, so
       only a flop's offset from the mean counts, which the skew limit bounds.
     - placed port timing (runs/)
   * - R2-1
     - An order of 257 requests is closed at 256, and request 257 with its
       last flag is taken as the next region's whole order, so every later
       order is matched to the wrong region.
     - serious
     - After a forced close the surplus requests, up to and including the
       one with ``last``, are answered with zeros in their place, and only
       then does the next order begin.
     - bench ``errors``, Murphi ``azb_handoff``
   * - R2-2
     - The credit level is still high in the cycle of ``res_first``, so a
       generator that stores it starts the next region with no free half.
     - serious
     - ``res_first`` needs the credit high in the cycle before, and the
       credit falls in the cycle after ``res_first`` unless the other half is
       free. A region with no free half is dropped but keeps its number, and
       its order is answered with zeros.
     - bench ``errors``, Murphi ``azb_handoff``
   * - R2-3
     - A commit loaded into the parity-selected shadow bank at only the next
       region start reaches every second region.
     - serious
     - The pending set is loaded into the selected bank at every region
       start, and a core reset returns the pending set to its reset values.
     - bench ``commit``
   * - R2-4
     - A timing exception on the reset mask also covers its release, so
       ``rc_ready`` can rise late at the pin after the block has already
       taken a request.
     - serious
     - The exception covers only the falling edge of the reset pin through
       the synchronizer's clear. The release is a clocked path, timed to
       the ports.
     - ``constraints/azb_func.sdc``, sign-off timing
   * - R2-5
     - Port budgets measured from the clock pin leave 24 ps after 350 ps of
       insertion, and every residual input needs over 330 ps of hold delay.
     - none
     - The budgets count from the mean clock arrival at the registers (as in
       DR-14), so neither the output nor the input hold budget carries the
       insertion delay.
     - placed port timing (runs/)
   * - R3-1
     - An even 4x4 block's verdict sits in the pack register until its odd
       partner arrives, so with a gap of three beats it reaches the SRAM 13
       cycles after the block.
     - serious
     - No change. Every block reaches the write stage (the pack register) 8
       cycles after the pins, and the verdict latency is counted there, as
       in DR-6. Requests name pairs, so no port can see an even block's
       verdict before its pair, and the SRAM has no write mask for a lone
       half.
     - bench ``workload`` (``FIGURE verdict_latency_cycles``)
   * - R3-2
     - The plan had no floorplan, grid or clock budget, although the outline
       freezes at RTL freeze.
     - serious
     - Section "Floorplan" of the plan, derived from the first synthesis.
     - ``scripts/check_floorplan.tcl``, floorplan run (runs/)
   * - R3-3
     - Transform lanes that delay the residual by 8 cycles get it 3 or more
       cycles before the gate mask.
     - moderate
     - The plan gives 11 cycles from the odd block at the pins to the
       earliest answer, and says that a lane queues further while an answer
       is late.
     - bench ``workload``
   * - R3-4
     - A core reset between the acknowledge and its release loses a commit
       that the interface promised to complete.
     - moderate
     - The interface now says that a commit in flight at a core reset is
       either applied or lost, never applied in part, and that software
       commits again after a core reset.
     - bench ``core_reset``
   * - R3-5
     - After 128 or more dropped regions while one order is held open, the
       dropped region's order waits for ever, and after 256 it is served with
       a later region's records.
     - minor
     - Not changed. It needs 128 regions started without credit while the
       controller holds an order. The interface states the window and the
       wait. The wrong records past 256 remain a known weakness.
     - not tested (listed in README)
   * - R3-6
     - The credit's one-cycle lag after a half is freed and the first cycle
       taken after reset were not stated in port terms.
     - minor
     - The plan states the lag. The bench checks the credit and the first
       transfer after each reset against the interface's cycle numbers.
     - bench ``core_reset``, ``ring_reset``
   * - R3-7
     - A status set during a clearing commit, a ``COMMIT`` write as busy
       ends, and a region start during a commit had no stated outcome.
     - minor
     - The interface gives each outcome.
     - bench ``commit``
   * - R3-8
     - ``res_credit`` and ``gm_ready`` had no stated budget.
     - minor
     - The specification's port limits apply by prefix, so ``res_credit``
       has the residual stream's 400 ps and ``gm_ready`` the gate-mask
       stream's 445 ps.
     - sign-off ``sdc`` check
   * - R3-9
     - Register widths and unused bits were not given, so read-back values
       could not be predicted.
     - minor
     - The interface gives every width, unused bits read 0, and index 4 is
       reserved below five lanes.
     - bench ``commit``
   * - R4-1
     - With its clock stopped between accesses, an SRAM holds its last read
       on ``rd_out`` instead of going unknown. A reader that took ``rdata``
       outside the cycle after a read would take a stale word unseen, where
       the ungated SRAM gave an unknown value that gate simulation shows.
     - serious
     - None needed. The issue list word is taken only on ``capture_q``, the
       cycle after its read, and a decision buffer word only through
       ``r2_take_ram``, which is set only the cycle after a read.
     - bench ``orders``, ``stalls``, ``errors`` on RTL and on both
       netlists (sign-off ``gatesim``)
   * - R4-2
     - The clock gate's clock arrives ahead of the SRAM clock pin, so its
       enable has less time than ``ce_in`` had.
     - serious
     - Each enable is the SRAM's ``ce``, which comes from registers
       (``wr_en``, ``read_ce``, ``list_ce_q``) through at most one OR gate,
       so no enable is computed early.
     - timing at the route stage of runs r15 and r16 (setup +7.38 and
       +7.85 ps at SS); the sign-off ``slack`` check of run r17: every setup
       check passes in both modes at SS, TT and FF, worst +6.89 ps at SS on
       a path inside lane 1, so each gate's enable holds at least that (its
       own slack was not read out)
   * - R4-3
     - The wrapper's x2 clock gate drives the SRAM clock pin (25 fF) about
       60 ps behind the registers beside it, which put the SRAM pins at
       362 ps of insertion at SS at the clock-tree stage.
     - serious
     - The flow swaps each SRAM's gate for the x5 SLVT gate of the same
       function and hangs it on the input net of the nearest leaf buffer
       (``flow/cts.tcl``).
     - ``check-clock`` at the clock-tree stage, run r15; ``check-clock`` on
       the final database of run r17: SRAM pins 312.9 to 320.2 ps at SS
       against 350 ps, skew 77.1 ps with every sink against 80 ps
   * - R4-4
     - In scan shift the test enable holds every SRAM clock on, so the
       SRAMs are clocked with the functional ``ce`` while the chains shift.
     - minor
     - Not changed from release 1.2. The scan test neither loads nor reads
       the SRAM contents.
     - bench ``test_mode``, ``check-scan``
   * - R5-1
     - After a forced close the surplus request with ``last`` is taken while
       the closed order's last answers wait for ``gm_ready``. ``rc_ready``
       rises again, a request of the next order is taken before the forced
       answer issues, and it overwrites ``drain_tag`` and ``drain_lanes``.
       The forced answer carries the later tag and mask, which is then
       returned twice, and the surplus tag never.
     - serious
     - ``drain_tag`` and ``drain_lanes`` load only from requests taken in the
       drain, and a surplus request is taken only with room in the output
       queue, counted without the cycle's pop, so its answer issues in the
       next cycle.
     - bench ``drain_order`` (fails on release 1.3), ``errors``
   * - R5-2
     - 256 regions dropped while orders 0 and 1 wait. Region 258 then lands
       in half 0 as number 2, and order 2, whose region was dropped 256
       regions back, is answered with region 258's records. With 257 to 383
       regions between, an order is answered with zeros instead of waiting.
     - serious
     - ``far_behind`` is set once the oldest order is 130 regions behind and
       stays set until a core reset. It stops every dropped-region answer,
       and a region loaded 128 or more regions after the oldest order
       never matches an order.
     - bench ``far_order`` (fails on release 1.3)
   * - R5-3
     - ``ring_rst_n`` falls close to the ``ring_clk`` edge that takes a
       ``COMMIT`` write. The synchronizer's clear raises the ring reset at
       once, and the reset term in the access decode reaches the enable of
       the held bank, which has no reset, so some of its flops load and
       others keep their values. ``commit_req`` can still rise for one
       cycle, and the core copies the mixed bank.
     - serious
     - The decode leaves out the ring reset, and the registers with a reset
       are cleared by it directly. A ``COMMIT`` word during a ring reset can
       now load the held bank, but the request stays low. The core samples
       the bank only while it sees the request, and it stops seeing it
       within three core cycles of the reset's first ``ring_clk`` edge,
       before the next one.
     - ``check-reset-cones`` (both reset pins against every storage input
       without a reset, in CI); no simulation shows the race
   * - R5-4
     - The ring reset-mask bound was 8000 ps, while its reason, one period
       beyond the two port budgets, gives 1600 + 4000 + 1600 = 7200 ps.
     - minor
     - The SDC bound and the integration notes give 7200 ps.
     - sign-off ``exceptions`` and ``slack``, run r19

Surviving mutants
-----------------

Sign-off mutant 16 holds the write enable of issue list 1 at 1 and is not
caught. The SRAM's chip enable is still high only for a link write to list 1
and for a prefetch read of it, so only the reads change: each read of entry
k also writes into entry k the word that was on ``rc_data`` when the read
was launched, valid or not. The kit's model returns the old word in a write
cycle, so the read, and the answer built from it, are unchanged. The entry
is left wrong, but no later read reaches it before the link writes it again,
because the read pointer passes each entry of an order once and only below
the order's length, and that length counts the link's writes from entry 0
for every new order in the list. A core reset clears both counts and holds
the enable low. Every port therefore carries the same values as without the
mutant, in every cycle. The conclusion rests on the model's read-first
behaviour. With a model that drives the written word out in a write cycle,
the read returns that ``rc_data`` word, and the bench runs ``workload`` and
``orders`` fail on the mutant.

These bench phases are aimed at it, and they pass with and without the
mutant:

- ``orders``: four orders of 256 requests on both lists, then short orders
  over their first entries, answers held back while the next order fills
  the other list, and orders sent while their regions stream.
- ``errors``: both lists closed at 256 in a row with surplus requests, then
  short orders, an order of exactly 256 and a third forced close.
- ``core_reset``: a core reset while order 1 fills list 1, once before its
  region starts and once while the region streams with answers held back,
  followed by shorter orders on both lists.

The mutant stays listed as a survivor.

Sign-off control mutant 104 loads ``drain_tag`` and ``drain_lanes`` on
every accepted request again, as release 1.3 did (``accept && drain`` held
at 1). It is equivalent, because the drain's room rule leaves no cycle in
which the two registers differ while they are read:

- They are read only while ``drain_pending`` is set, which happens only in
  the cycle after a surplus request is taken (cycle t + 1 for a request
  taken in cycle t).
- ``rc_ready`` is low in cycle t + 1, since the drain branch of
  ``ready_next`` is low in a cycle with an accept. No request is taken in
  t + 1, so both registers still hold the surplus request's fields.
- The request was taken with at most two entries in the output queue in
  cycle t - 1, and no other answer issues in t or t + 1: the closed order
  has issued in full, the other list takes no link writes during the drain,
  and the prefetch stays on the closed order's list until the older one
  retires. The queue has room in t + 1, so the surplus answer issues there
  and ``drain_pending`` clears.

No test can tell the two apart at the ports. The row R5-1 test
``drain_order`` fails on release 1.3, where the room rule was missing, and
the mutant stays listed as a survivor.

Sign-off mutant 30 holds bit 8 of the first partial sum of the quotient
product in lane 1's QP scale (``rtl/azb_qp_scale.sv``) at 0. That partial
sum is ``a0*M + 2*a1*M``, where ``a0`` and ``a1`` are the two low bits of
``511 - offset`` and ``M`` is the reciprocal of the table. The mutant is
equivalent by arithmetic:

- For QP mod 6 from 0 to 4, ``M`` is 20481, 23040, 26113, 29185 or 32768.
  Modulo 512 these are 1, 0, 1, 1 and 0, so ``M``, ``2M`` and ``3M`` are at
  most 3 modulo 512, and bit 8 of the partial sum is never 1. The mutant
  changes nothing.
- For QP mod 6 = 5, ``M`` is 36863, which is 2047 modulo 2048. The whole sum
  ``(511 - offset) * M + (M - 1)`` is then ``1535 + offset`` modulo 2048,
  between 1535 and 2046 for every offset from 0 to 511. Where the mutant
  clears bit 8 it takes 256 from the sum, which leaves the low 11 bits
  between 1279 and 1790, so no borrow reaches bit 11, and the quotient
  ``sum >> 11`` is unchanged.

The quotient, and so the limit, is the same for every QP and offset. The
check's equivalence proof of this mutant does not finish within its time
on the multiplier, and a clean run of ``make signoff`` with nothing else on
the machine left it a survivor too, so machine load is not its cause. It
stays listed as a survivor.

