r20: first build of release 1.4
===============================

Release 1.4 mends three RTL faults and one timing exception (review rows
R5-1 to R5-4 in doc/design_review.rst). This run built it from synthesis to
sign-off. It is not signed off: two clock pins miss the clock slew limit at
TT, and two recorded figures moved with the changes.

Changes against release 1.3
---------------------------

- ``azb_scoreboard``: a surplus request after a forced close is taken only
  while the occupancy register is below three entries, and ``drain_tag``
  and ``drain_lanes`` load only from surplus requests (R5-1).
- ``azb_scoreboard``: ``far_behind`` and ``held_late`` keep the NOHALF
  window at any distance behind the stream (R5-2).
- ``azb_ring_node``: the access decode no longer contains ``ring_rst``
  (R5-3). ``make check-reset-cones`` traces both reset pins to every
  storage input without a reset and passes (539 such cells, none reached).
- ``constraints/azb_func.sdc``: the ring reset-mask bound is 7200 ps (R5-4).
- Bench runs ``drain_order`` and ``far_order``, which fail on release 1.3's
  RTL and pass here.
- ``flow/eco.tcl`` (cbe6bd5): one clock buffer for each reset synchronizer
  that leads the mean, after the stage stopped on the first attempt of this
  run (below).

Run r19 (d2677e3) was stopped in its route stage, once the bench commit
had landed, in favour of this run. Its clock-tree stage gave the same
figures as r20's (setup +3.58 ps, hold +4.37 ps, skew 78.5 ps at SS).

Build
-----

``make signoff`` ran at the pinned 12 threads from a fresh clone of
79d1fe6 with ``build/`` a new, empty folder (23:27 UTC). The ECO stage
stopped with ODB-1200: both core reset synchronizers led the mean clock
arrival by more than ``SYNC_MAX_LEAD`` after routing (capture_reg 46.8 ps,
release_n_reg 56.6 ps), on different nets of the tree, and the single
``insert_buffer`` over both pins is refused for loads of two nets.
Commit cbe6bd5 gives each pin its own buffer. It was checked out in the
same clone and ``make signoff`` ran again. The stages up to the route
stage have unchanged inputs by content and were kept, and the ECO and
everything after it were built at cbe6bd5. So this build is not a release
run from an empty folder at one commit.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synth
     - 125
     - 0.4
     - 47,368 cells (r17: 47,619)
   * - floorplan, scan, place
     - 101, 345, 175
     - 1.0
     -
   * - cts
     - 1,479
     - 1.4
     - setup +3.58 ps, hold +4.37 ps; clk at SS 229.6 to 308.1 ps, skew
       78.5 ps
   * - route
     - 3,458
     - 21.3
     - markers by pass 9,079, 926, 464, 5, 0; setup +8.71 ps, hold +3.29
       ps
   * - eco
     - 5,038
     - 21.5
     - two attempts (below), 0 markers; setup +8.68 ps, hold +5.64 ps
   * - final, views
     - 32, about 700
     - 1.2
     -

The cts, route and ECO stages shared the machine with the IR sweep below
(three runs of two threads), which stretched them.

ECO
---

- Reset synchronizers: after one CTS buffer each, capture_reg leads the
  mean by 28.1 ps and release_n_reg by 41.7 ps at the stage's estimate,
  under the port skew of 44.45 ps.
- Hold repair to 8 ps: 50 endpoints, 50 hold buffers; 104 nets routed again.
- Attempt 0: markers 219, then DRT-1231 on
  ``u_scoreboard/gm_data[173]_reg/D`` in the second pass (a pin that the
  ECO did not touch; r15 to r17 stopped on a lane 2 scan pin instead).
- Attempt 1, with that pin's net unrouted too: markers 219, 172, 169, 0.
  The last resort did not run.

Sign-off
--------

``signoff run signoff/azb.toml`` gave ``SIGNOFF FAIL``: 27 checks passed,
five were not applicable (frozen, antenna, rebuilt, levels, faults), and two
failed:

::

   FAIL  clocks  slew/func/TT | 79.859 ps (at most 60), g_lane[3].u_lane/start2[0]_reg/CLK; 2 of 7610 pins over
   FAIL  clocks  slew/shift/TT | the same
   FAIL  record  max_delays_ns | 14.867, recorded as 15.667 (within 0.313)
   FAIL  record  wire_length_um | 2.5021e+05, recorded as 2.5572e+05 (within 5.11e+03)

- Clock slew: the leaf ``clknet_leaf_13_g_lane[3].u_lane/clk_stage[2]``
  (a BUFx8 at (52.9, 85.1) um) drives 15 registers of lane 3's stage-2
  clock gate from x 26.6 to 117.7 um; ``start2[0]_reg`` sits 65 um east of
  the buffer, near the scoreboard that it feeds. The leaf is the same in the
  route database, so the tree built it. Nothing in this run splits it.
- Record: the 800 ps of the reset-mask bound are the whole change of
  ``max_delays_ns``, and the new layout routes 2.2% less wire.

The four items are rows of ``signoff/pending``. With them, ``signoff run
signoff/azb.toml`` on the same build gave ``SIGNOFF OPEN``: 27 passed, open
clocks and record, the same five not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (release 1.3)
     - r20
   * - setup, SS (func)
     - +6.89 ps
     - +14.33 ps (``rc_valid`` to ``read_pointer[8]``)
   * - hold, SS / TT / FF
     - +20.68 / +14.37 / +7.38 ps
     - +6.28 / +7.18 / +4.30 ps
   * - port skew, SS
     - 32.3 ps
     - 27.0 ps (``capture_reg``)
   * - workload power, TT
     - 34.09 mW
     - 34.03 mW (SRAMs 7.65, clock 7.22, sequential 9.75, combinational
       9.41)
   * - cell area
     - 8,200 um2
     - 8,151 um2
   * - IR drop at (55, 45) um
     - VDD 1.69%, VSS 1.11%
     - VDD 1.53%, VSS 1.14%
   * - wire length
     - 255,721 um
     - 250,210 um
   * - mutants
     - 29 of 30, survivor 16
     - 28 of 30 (survivors 16 and 30), control 19 of 20 (survivor 104)

Routing 0 violations and 0 opens, deck 0 markers beyond the stock rules,
LVS pass, bench 15 of 15 items, coverage 100% of lines and branches.

Own checks
----------

``check-xsim``, ``check-reset-cones`` and its bad case, ``check-scan`` (17
chains), ``check-vt`` (SLVT 3.5%, 2,010 of 57,331), ``check-fanout`` (15)
and ``check-views`` (largest difference 5.30 ps, ``ring_out_data[4]``)
passed. ``check-clock``: clk at SS 237.9 to 305.4 ps, skew 67.4 ps; at FF
156.8 to 199.6 ps, skew 42.8 ps; pass. ``check-ir-share`` with the
specified SRAM power (1.5 and 0.8 mW): VDD 1.53%, VSS 1.14%; pass. Every
bad input failed with the line that names its fault. ``make signoff``
exited 2 on the sign-off's verdict alone.

IR sweep
--------

Static drop on this run's route database at 21 VDD bump alignments inside
the release 1.3 window (``r20-sweep-window.rst``, generated by
``scripts/ir_sweep.py``): VDD 1.39% to 1.75%, VSS 0.79% to 1.30%, all
within 2%. The VDD worst is now (5, 20) um (1.75%), and (5, 45) um reads
1.57%; r17 had 1.84% and 1.89% there. The sweep was stopped before six
alignments at x 5 um (y 25, 27.5, 30, 35, 37.5, 42.5 um), whose x 4.5 um
twins read 1.39% to 1.60%.

Layout
------

.. image:: r20-final.png

The final database of r20 (``scripts/layout_picture.py`` on its DEF), in
the colours of the README.

Not done
--------

- The clock slew of the one leaf, and with it the sign-off.
- ``--record`` and ``--release``.
- A release run from an empty folder at one commit.
