r21: clock-leaf split in the ECO stage
======================================

Run r20 left one clock pin over the slew limit. The leaf
``clknet_leaf_13_g_lane[3].u_lane/clk_stage[2]`` (a BUFx8 at (52.9, 85.1)
um) drove 15 registers from x 26.6 to 117.7 um, and ``start2[0]_reg`` at
the end of the longest branch read 79.9 ps at TT against 60 ps (87.7 ps at
SS). The far branch also loaded the pins that stayed near the buffer, so
``parity2_reg`` read 60.5 ps.

Commit cd56058 adds the section "CLOCK LEAF SLEW" to ``flow/eco.tcl``. Each
leaf net with a register clock pin over ``ECO_CLOCK_SLEW`` (60 ps) at SS
on the routed parasitics is split once. The worst pin and the net's pins
within ``ECO_CLOCK_GROUP_RADIUS`` (25 um) of it move to a copy of the leaf
buffer on the buffer's own input net, placed midway between the old buffer
and the moved pins. The moved pins keep the tree's depth, because the new
buffer is a sibling of the old one and not in series with it.

We chose the form on r20's final database with placement estimates, which
gave the r20 slews within 1.3 ps (86.4 ps against 87.7 ps at SS):

.. list-table::
   :header-rows: 1

   * - change to the leaf (estimate, SS)
     - ``start2[0]``
     - ``parity2``
     - arrival of the leaf's other pins
   * - none
     - 86.4 ps
     - 68.7 ps
     - as r20
   * - BUFx4 in series beside ``start2[0]``
     - 18.5 ps
     - 68.0 ps
     - unchanged, ``start2[0]`` +35 ps
   * - BUFx4 in series beside the leaf buffer
     - 56.6 ps
     - 40.1 ps
     - ``start2[0]`` +28 ps
   * - sibling BUFx4 at ``start2[0]``
     - 14.7 ps
     - 39.9 ps
     - +8 ps on the input net's leaves
   * - sibling BUFx4 at (80, 85) um
     - 35.6 ps
     - 39.7 ps
     - +3.3 ps

Build
-----

Commit cd56058 was checked out in run r20's clone, whose build folder held
r20's route database (from an empty folder at 79d1fe6, 12 threads). Synthesis
to routing were unchanged in content, so ``make views THREADS=12`` ran the
ECO stage and everything after it. The release run r22 (runs/r22-release.rst)
repeats the whole build from an empty folder.

::

   clock leaf clknet_leaf_13_g_lane\[3\].u_lane\/clk_stage\[2\]: g_lane\[3\].u_lane/start2\[0\]_reg/CLK reads 87.6 ps at SS; 1 pins move to eco_clock_leaf_0 at (85.82, 89.50) on clknet_1_1__leaf_g_lane\[3\].u_lane\/clk_stage\[2\]
   ECO: 0 register clock pins over 60 ps at SS

- Reset synchronizers as in r20 (capture_reg 28.1 ps and release_n_reg
  41.7 ps ahead of the mean after their buffers). Hold repair to 8 ps: 53
  endpoints, 54 buffers.
- Attempt 0 stopped on DRT-1231 at ``u_scoreboard/gm_data[173]_reg/D``,
  as in r20. Attempt 1 routed 114 nets again, with markers 251, 178, 169
  and 0. The stage took 5,933 s and 21.7 GB, stretched by the release run's
  clock-tree and route stages on the same machine.

Sign-off
--------

``signoff run signoff/azb.toml -j 8 --record`` gave ``SIGNOFF FAIL`` only
because nothing failed under the four rows of ``signoff/pending`` any more
(27 passed, five not applicable). The rows were removed, and the recorded
figures committed, in 1c06ed5.

::

   PASS  ... slew/func/TT | 46.656 ps (at most 60), g_lane[2].u_lane/dct.coef10[15]_reg/CLK; 0 of 7610 pins over
   FAIL  clocks  pending/slew/func/TT: nothing fails under the pending row azb:clocks:slew/func/TT: remove the row
   FAIL  record  pending/max_delays_ns: nothing fails under the pending row azb:record:max_delays_ns: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - clock slew at TT, worst register
     - 79.9 ps (``start2[0]_reg``), 2 pins over
     - 46.7 ps (``dct.coef10[15]_reg`` of lane 2), 0 over
   * - setup, SS (func)
     - +14.33 ps
     - +14.18 ps (``rc_valid`` to ``read_pointer[8]``)
   * - hold, SS / TT / FF
     - +6.28 / +7.18 / +4.30 ps
     - +6.29 / +7.22 / +3.62 ps (FF: removal at ``release_n_reg``; hold
       +5.51 ps)
   * - port skew, SS
     - 27.0 ps
     - 27.1 ps
   * - workload power, TT
     - 34.03 mW
     - 34.04 mW (SRAMs 7.65, clock 7.23, sequential 9.75, combinational
       9.41)
   * - IR drop at (55, 45) um
     - VDD 1.53%, VSS 1.14%
     - VDD 1.53%, VSS 1.14%
   * - cell area
     - 8,151 um2
     - 8,151 um2
   * - wire length
     - 250,210 um
     - 250,228 um
   * - mutants
     - 28 of 30, control 19 of 20
     - 29 of 30 (2 proved equivalent, 1 set aside; survivor 16), control
       19 of 20 (survivor 104)

Routing 0 violations and 0 opens, deck 0 markers beyond the stock rules,
LVS pass, bench 15 of 15 items, coverage 100% of lines and branches. Two
more deck draws on the final database, ``signoff run --only drc --seed 2``
and ``--seed 3`` (4 threads each), passed, and with the sign-off's draw
they reached 100 of the die's 221 windows (``scripts/drc_windows.py``).

Own checks
----------

Every own check passed on this build (``make -k`` of the list in the
Makefile's ``own_checks``, 4 threads):

- ``check-xsim``, ``check-reset-cones`` and its bad case, ``check-scan``
  (17 chains), ``check-vt`` (SLVT on 2,011 of 57,336 logic cells, 3.5%),
  ``check-fanout`` (15).
- ``check-clock``: clk at SS 237.9 to 305.3 ps, skew 67.4 ps (the SRAM
  pin of lane 0's buffer latest, ``capture_reg`` earliest); at FF 156.8
  to 199.5 ps, skew 42.7 ps.
- ``check-views``: largest nominal difference 5.30 ps
  (``ring_out_data[4]``).
- ``check-ir-share`` with the specified SRAM power: VDD 1.53%, VSS 1.14%.
- Every bad input failed with the line that names its fault.

Layout
------

.. image:: r21-final.png

The final database of r21 (``scripts/layout_picture.py`` on its DEF). The
new leaf buffer is one cell and does not show at this scale.
