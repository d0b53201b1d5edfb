r22: release run of release 1.4
===============================

Release 1.4 was built once more from a fresh clone of cd56058 with
``build/`` a new, empty folder, at the pinned 12 threads (``make views
THREADS=12``, 05:03 to 07:59 UTC). Every stage repeated runs r20 and r21.

- The placed database and every stage stamp up to the route stage equal
  r20's. The route database is byte-identical to r20's, and the route SPEF
  differs only in its ``*DATE`` line.
- The ECO stage took the same steps as r21's and wrote a byte-identical
  database. It split the same leaf, stopped once on DRT-1231 at
  ``u_scoreboard/gm_data[173]_reg/D``, and routed clean on the retry
  (markers 251, 178, 169, 0).
- The final database, DEF, hand-off LEF and netlist are byte-identical to
  r21's. The GDS differs only in the time stamps of its structure records.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synth, floorplan, scan, place
     - 112, 84, 392, 173
     - 1.0
   * - cts
     - 1,688
     - 1.4
   * - route
     - 4,289
     - 21.0
   * - eco
     - 4,204
     - 21.5
   * - final, views
     - 21, about 640
     - 1.2

The cts, route and ECO stages shared the machine with run r21's ECO stage
and sign-off, which stretched them.

Sign-off
--------

The clone was then brought to f7080cb, which adds only the recorded
figures, the empty pending list and run records. ``make views`` ran again
and rebuilt nothing, since no stage's inputs changed in content.
``signoff run signoff/azb.toml -j 12 --release`` gave:

::

   PASS  clocks       16 of 16 items passed, 950 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS azb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r21's: setup +14.18 ps, hold and removal +3.62 ps (FF),
wire 250,228 um, power 34.036 mW, cell area 8,151 um2. The worst register
clock slew at TT is 46.7 ps.

IR feed point
-------------

This sign-off fed the grid at VDD bumps (5, 45) um, release 1.3's worst
alignment. Three IR runs on r21's final database (``make ir-sweep`` with
``--at``) read:

.. list-table::
   :header-rows: 1

   * - VDD bump, VSS bump (um)
     - VDD
     - VSS
   * - (5, 20), (30, 45)
     - 1.65%
     - 1.03%
   * - (4.5, 20), (29.5, 45)
     - 1.65%
     - 0.99%
   * - (5, 45), (30, 20)
     - 1.53%
     - 1.14%

Commit d380252 moves ``[power]`` to VDD bumps (5, 20) um, the worst
alignment of release 1.4's sweep on the route database (1.75%). The
clone was brought to d380252, nothing was rebuilt, and ``signoff run
signoff/azb.toml -j 12 --release`` passed again:

::

   PASS  ir           2 of 2 items passed, 1058 s
   SIGNOFF PASS azb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   drop/VDD  1.649 % (at most 2), 11.5 mV at clkbuf_4_8_0_g_lane[3].u_lane/clk_input (2.916, 116.91)
   drop/VSS  1.0277 % (at most 2), 7.19 mV at clkbuf_4_2_0_g_lane[0].u_lane/clk_stage[5] (61.236, 21.6)

Own checks
----------

``make -k`` of the Makefile's ``own_checks`` list at 12 threads, at
f7080cb, exited 0 with the figures of r21: ``check-clock`` clk at SS 237.9
to 305.3 ps, skew 67.4 ps, at FF 156.8 to 199.5 ps, skew 42.7 ps;
``check-vt`` 3.5%; ``check-fanout`` 15; ``check-views`` largest nominal
difference 5.30 ps; ``check-scan`` 17 chains; ``check-ir-share`` at (5, 45)
VDD 1.53%, VSS 1.14%. Every bad input failed with the line that names its
fault. ``check-ir-share`` and its bad case ran again at d380252, with the
feed at (5, 20), and passed: with the specified SRAM power VDD 1.65%
(11.6 mV) and VSS 1.03% (7.2 mV), and the bad input failed.

Layout
------

.. image:: r21-final.png

``scripts/layout_picture.py`` on r22's final DEF gives the same file as on
r21's, ``r21-final.png``.
