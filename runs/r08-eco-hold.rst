r08: ECO with an 8 ps hold margin, full sign-off
================================================

Run r07 signed off hold at FF with +2.4 ps, because the ECO stage repaired
hold to a 2 ps margin. The macro is placed eight times on the chip and will
also be timed flat there, where hold inside a block can read a few ps worse
than in the block alone. 52 endpoints held by less than 8 ps at FF in r07,
all on short lane paths (``end2`` to ``end3``, ``hadamard.block_sum``) and
scan inputs. So ``ECO_HOLD_MARGIN`` went from 2 to 8 ps (doc/plan.rst,
"Timing margins"), and the ECO stage, fill, GDS and views ran again on the
routed database of run r06 (commit c150092), at 12 threads. The route
stage and everything before it were unchanged and not rerun.

ECO
---

::

   routed: setup 7.72 ps, hold 1.46 ps
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 64 hold buffers.
   ECO: 126 nets to route again
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 193.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 21 min (detailed route 17.7 min, 21.3 GB peak). Its own
timing after the edits read setup +7.87 ps and hold +7.53 ps.

Sign-off
--------

``signoff run signoff/azb.toml -j 12 --record``: SIGNOFF OPEN, 27 checks
passed, ``ir`` open under its pending rows, nothing failed.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup, func SS / TT / FF (ps)
     - +7.8 / +113.9 / +164.8
     - +7.9 / +112.9 / +165.4
   * - setup, shift SS / TT / FF (ps)
     - +608.9 / +697.3 / +737.6
     - +608.7 / +697.2 / +737.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +19.9 / +11.4 / +2.4
     - +20.7 / +13.1 / +7.9
   * - TNS, every mode and corner
     - 0
     - 0
   * - router markers, deck markers beyond stock rules
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 57,972, 8,207 um2
     - 58,034, 8,212 um2
   * - utilization
     - 61.4%
     - 61.5%
   * - port skew clk at SS
     - 24.2 ps
     - 24.2 ps
   * - power on the workload
     - 53.4 mW
     - 53.4 mW
   * - static drop VDD / VSS (sign-off)
     - 4.08% / 3.20%
     - 4.08% / 3.20%
   * - static drop VDD / VSS with the specified SRAM power (estimate)
     - 1.62% / 1.36%
     - 1.62% / 1.36%
   * - mutants, coverage
     - 29 of 30, 100%
     - 29 of 30, 100%

::

   PASS  slack        48 of 48 items passed, 104 s
   OPEN  ir           0 of 2 items passed, 406 s
           fail drop/VDD: 4.0787 % (at most 2), 28.6 mV at u_scoreboard/g_list[1].u_list/sram (156.956, 102.288)
           fail drop/VSS: 3.2026 % (at most 2), 22.4 mV at u_scoreboard/g_list[0].u_list/sram (141.036, 101.904)
   SIGNOFF OPEN azb (not signed off): 27 passed; open: ir

The worst hold at FF is now ``g_lane[2].u_lane/dct.column_b[0]_reg/QN`` to
``block[171]_reg/SI`` (+7.9 ps). Setup at SS moved by 0.1 ps.

The drop with the specified SRAM power was estimated as in run r07: two
more IR runs on this database with 1.5 mW more on each decision buffer and
0.8 mW more on each issue list (scratch copies of the limits), and
``scripts/ir_sram_share.py`` with the Liberty part (3.19 and 3.16 mW) taken
off::

   VDD: worst 11.3 mV (1.62% of 0.7 V) at clkbuf_0_g_lane\[3\].u_lane/clk_stage\[3\] (92.7180, 98.5500)
   VSS: worst 9.5 mV (1.36% of 0.7 V) at clkbuf_4_1_0_g_lane\[0\].u_lane/clk_input (5.3460, 8.1000)

``r08-ir-vdd.png`` shows the VDD drop at every cell terminal, blue at none
and red at 14 mV (2%).

Own checks
----------

``make -k check-xsim check-scan check-clock check-vt check-fanout
check-bad-inputs check-bad-clock``: all pass. clk insertion 247.1 to
299.1 ps at SS and 161.1 to 197.7 ps at FF, skew 52.0 and 36.6 ps (the
hold buffers sit on data paths only); SLVT on 2,155 of 58,034 logic cells
(3.7%); worst flop fanout 15; 17 chains shift through; no control output
unknown after reset; each check failed on its broken input. Two more
floorplan cases were added after this run (a supply strap on M5, a cell in
a macro halo) and run on the same placed database. The bad-input lines, the
clock case on the r08 final database::

   bad input: 50277 LVT cells swapped to SLVT
   bad input slvt_everywhere: failed as expected: SLVT on 50635 of 50635 logic cells, 100.0%, limit 35%
   bad input: 30 loads added to g_lane\[0\].u_lane/block\[0\]_reg/QN
   bad input flop_fanout: failed as expected: worst flop fanout 31, limit 24, 1 outputs over
   bad input: g_lane\[2\].u_lane/largest6\[13\]_reg/SI moved to scan_in[0]
   bad input broken_chain: failed as expected: scan_shift: ERROR chain 0 branches after 0 flops to g_lane[2].u_lane/largest6[13]_reg, g_lane[0].u_lane/block[2]_reg
   bad input: g_lane\[0\].u_buffer/sram is now R0
   bad input mirrored_macro: failed as expected: FAIL buffer 0 g_lane\[0\].u_buffer/sram is R0, expected MX
   bad input: gm_valid moved to the west edge
   bad input moved_pin: failed as expected: FAIL port gm_valid on the west edge, expected east
   bad input: a 10 um VDD strap on M5
   bad input supply_strap_m5: failed as expected: FAIL VDD has a 10.0 um strap on M5
   bad input: input5050 moved against g_lane\[0\].u_buffer/sram
   bad input cell_in_halo: failed as expected: FAIL 1 cells inside a macro halo of 1.08 um
   bad input: the scoreboard's gm_valid register has no reset
   bad input reset_xsim: failed as expected: reset_xsim: ERROR at 23114 ps: gm_valid is x
   bad input late_clock: failed as expected:   clk SS: insertion 694.8 ps over 350 ps at g_lane[0].u_lane/block[0]_reg/CLK

The floorplan check's outline, utilization, tap, soft-blockage, chain and
layer-setting items have not been run on a bad input.

DRC windows
-----------

The deck checks 45 of the die's 221 windows of 10 um in each run, drawn
with a seed. Besides the default draw, six more draws (``--seed 1`` to
``6``, ``signoff run --only drc``) ran on the final GDS of run r07, whose
layout differs from this one only by the 64 hold buffers and their 126
nets. Every draw passed with no marker beyond the stock rules. The draws
overlap: counted by the centres of the window files, the seven reached
about 97 distinct windows. The other windows of the die have not been
checked, and the six extra draws were not repeated on this layout.

.. image:: r08-final.png

Final layout of run r08, coloured as in r07.
