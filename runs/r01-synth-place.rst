r01: first full synthesis and placement
=======================================

Commit 3c9503c, ``make place`` with THREADS=4. This run set ``LANES`` and the
outline.

Cell count and lane count
-------------------------

One lane was synthesized first. With eight 14x15 multiply-compares in its
threshold unit it came to 14,512 cells, and four lanes with the back end would
have been about 64,700 cells before the clock tree and repair. The zero test
was then turned into one limit per block and eight comparators (doc/plan.rst,
"Exact limit compare"), which took a lane to 9,300 cells in the throwaway
synthesis and 10,200 in the flow's, where the Hadamard and the DCT terms are
built as parallel-prefix adder trees.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - um2
   * - lane datapath (Hadamard, DCT terms, pipeline)
     - 4
     - 27,324
     - 3,941
   * - ``azb_bound_accum``
     - 4
     - 8,492
     - 1,096
   * - ``azb_scoreboard``
     - 1
     - 4,607
     - 780
   * - ``azb_qp_scale``
     - 4
     - 2,843
     - 345
   * - ``azb_threshold``
     - 4
     - 1,284
     - 142
   * - ``azb_pack``
     - 4
     - 952
     - 121
   * - settings, ring node, sequencer
     - 1 each
     - 1,738
     - 233
   * - whole block
     - 
     - 47,362 and 6 SRAMs
     - 6,679

With four lanes the placed block holds 50,310 cells (taps and end caps
aside), the nearest of three, four and five lanes to the planned 50,000, so
``LANES`` stays 4. The mean cell area is 0.141 um2, and the outline follows
at 53%: core 158.976 x 120.960 um.

Placement
---------

Timing at SS in ``func`` with ideal clocks, scan flops, clock gates, 5% OCV
and 25 ps of setup uncertainty, repaired with a 25 ps margin::

   worst slack max 24.45
   tns max 0.00
   g_lane[1].u_lane/bounds/satd8[17]_reg/D (SDFHx1_ASAP7_75t_L)  835.93  811.48   24.45 (MET)
   g_lane[3].u_lane/dct.row_a[13]_reg/D (SDFHx1_ASAP7_75t_L)  840.46  815.54   24.92 (MET)
   cells 50310  SLVT 364  (0.7 %)

The worst paths are the tree end into the 8x8 SATD accumulator (stage 3 to
4) and the DCT first-stage row terms (stage 0 to 1). Both meet with the
margin. An earlier pass had ``rst_n`` at the west end of the south edge, and
the reset's asserting edge through the synchronizer's clear into the
scoreboard's registers missed by 49 ps. The pin moved to the east end of the
lanes' south edge, nearest the middle of its loads, and the path met.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - +24.5 ps / 0
   * - hold WNS, ideal clocks, before the tree
     - -14.0 ps (repaired after the tree)
   * - utilization after repair
     - 57.8% (53.0% at the floorplan)
   * - SLVT share
     - 0.7%
   * - scan chains
     - 16 of 465 to 467 flops on ``clk``, one of 146 on ``ring_clk``
   * - ``signoff --early``
     - PARTIAL, lock, placement, constrained, exceptions and sdc pass

.. image:: r01-place.png

The picture (``scripts/layout_picture.py`` on the placed DEF) colours the
lanes from red (lane 0, south) to blue (lane 3), the scoreboard green, the
sequencer and settings purple and the ring node and reset synchronizers
brown. Lanes 1 and 2 spread east into the band between the buffer rows,
where their pack registers meet the buffers' west pins and the scoreboard's
bypass, and the scoreboard's output queue sits at the east edge near the
gate-mask pins.

Not checked in this run: clock tree, routing, parasitics, hold at FF.
