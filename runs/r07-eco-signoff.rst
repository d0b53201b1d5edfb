r07: ECO on the r06 routed database, full sign-off
==================================================

The ECO stage (``flow/eco.tcl``, commit 6172f6e) ran on the routed
database of run r06, then fill, GDS, views and the whole sign-off
(``signoff run signoff/azb.toml -j 12 --record``) and the project's own
checks.

ECO
---

The stage read the route stage's SPEF, found the core reset synchronizers
leading the mean clock arrival by 45.9 ps, and the worst hold at 1.46 ps
(below its 2 ps margin)::

   u_core_reset/capture_reg/CLK leads the mean by 45.9 ps
   u_core_reset/capture_reg/CLK leads the mean by 26.5 ps after the buffer
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 6 nets to route again

One BUFx4 went in front of both synchronizer clock pins and hold repair
added two buffers. Only the six nets on new or moved pins lost their wires.
The router's incremental run kept every other wire and fixed its markers in
four passes (181, 181, 7, 0), in 17.5 min at 12 threads and 21.2 GB; the
stage took 21 min. Run r03's attempt, which had extracted parasitics before
its edits, started at 1,147,293 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (r06)
     - after the ECO
   * - setup WNS at SS
     - +7.7 ps
     - +7.8 ps
   * - hold WNS at FF
     - +1.5 ps
     - +2.4 ps
   * - removal at the core synchronizers, FF
     - 12.4 ps
     - 10.5 ps
   * - synchronizer lead on the mean (port skew)
     - 45.9 ps
     - 24.2 ps
   * - clk skew at SS (``check-clock``)
     - 75.3 ps
     - 52.0 ps

Sign-off
--------

``SIGNOFF FAIL``: every check passes except ``ir``, which stays open under
its pending rows. rtl, routing, drc, lvs and slack failed only because their
old pending rows had nothing left under them; those rows are gone from
``signoff/pending`` in this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +7.8 / +113.9 / +164.8 ps, TNS 0
   * - setup WNS, shift, SS / TT / FF
     - +608.9 / +697.3 / +737.6 ps, TNS 0
   * - hold WNS, func and shift, SS / TT / FF
     - +19.9 / +11.4 / +2.4 ps, TNS 0
   * - global-route overflow
     - 0
   * - router markers (sign-off's check)
     - 0
   * - deck markers beyond stock rules
     - 0 in 45 of 221 windows (18,883 in rules that stock blocks break)
   * - LVS
     - pass (opens, shorts, ports, wells)
   * - cells placed, cell area, utilization
     - 57,972, 8,207 um2, 61.4%
   * - power on the workload
     - 53.4 mW (26.7 mW of it in the SRAMs), an estimate
   * - IR drop, VDD / VSS
     - 4.08% / 3.20% (open)
   * - port skew
     - 24.2 ps (limit 44.45)
   * - mutants, coverage
     - 29 of 30 (survivor 16), 100% lines and branches

::

   fail drop/VDD: 4.0786 % (at most 2), 28.5 mV at u_scoreboard/g_list[1].u_list/sram (156.956, 102.288)
   fail drop/VSS: 3.2024 % (at most 2), 22.4 mV at u_scoreboard/g_list[0].u_list/sram (141.036, 101.904)

Every standard cell drops less than 2% (VDD 13.7 mV at a clock buffer in
the north channel, VSS 10.6 mV); on VDD three SRAM terminals do not: issue
list 1 (28.5 mV), issue list 0 (16.1 mV) and decision buffer 1 (14.7 mV).
The cause is in run record r05. Two more runs of the IR check on this
database, with 1.5 mW more on each decision buffer and with 0.8 mW more on
each issue list (scratch copies of the limits, for these runs only), give
each terminal's drop per milliwatt of SRAM power. Taking the Liberty part
(3.18 and 3.16 mW) off by that slope (``scripts/ir_sram_share.py``) gives
the drop with the requirements' SRAM power: 11.4 mV (1.62%) on VDD at a
clock buffer in the north channel, and 9.5 mV (1.36%) on VSS in lane 0.
This is an estimate; the sign-off figure is the one above. ``r07-ir-vdd.png`` shows the VDD drop at every cell terminal.

Own checks
----------

``make -k check-xsim check-scan check-clock check-vt check-fanout``: all
PASS. clk insertion 247.1 to 299.1 ps at SS and 161.1 to 197.7 ps at FF,
skew 52.0 and 36.6 ps; SLVT on 2,155 of 57,972 logic cells (3.7%); worst
flop fanout 15; 17 chains shift through; no control output unknown after
reset.

Each own check was then run once on a copy of its input broken on purpose
(``make check-bad-inputs`` on the r07 placed database and RTL,
``make check-bad-clock`` on the r07 final database), and each failed on the
line that names the fault::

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
   bad input: the scoreboard's gm_valid register has no reset
   bad input reset_xsim: failed as expected: reset_xsim: ERROR at 23114 ps: gm_valid is x
   bad input: six HB4xp67 in front of g_lane\[0\].u_lane/block\[0\]_reg/CLK
   bad input late_clock: failed as expected:   clk SS: insertion 694.8 ps over 350 ps at g_lane[0].u_lane/block[0]_reg/CLK

The floorplan check was broken at the macro orientation and at a pin side
only. Its other items (outline, utilization, keep-outs, chains and layers)
have not been run on a bad input.

Not run: the deck on the other 176 windows of the die.
