r04: first full sign-off run
============================

``signoff run signoff/azb.toml --record -j 12`` at commit 3acf188 (r03), on
the final database and GDS of ``make final``. The ECO stage was passed over by
hand (the routed database copied to the ECO stage's output), because its
incremental route fails (r03). The run took 11 minutes.

Verdict::

   SIGNOFF FAIL azb (not signed off): 22 passed; failed: rtl, routing, ir, drc, lvs, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - hold -2.6 ps at FF in ``func`` and ``shift``, 2 of 15,610 endpoints
       (``g_lane[3].u_buffer/sram/wd_in[59]``); setup +17.5 ps at SS
     - the ECO's hold buffers were not routed (r03)
   * - routing, lvs
     - 66 M3 spacing and 15 M3 shorts, 13 of them to VDD or VSS
     - the power grid's via stacks land on M3 under every M9 strap (r03)
   * - drc
     - ``M7.W.2`` (3,410, M7 landings wider than 640 nm) and ``V8.S.1-2``
       (29,457, V8 cuts 57 nm apart)
     - the M2-to-M9 stacks use 0.8 um landings on M7 and the M8-to-M9 cut
       pitch of the grid is too tight
   * - ir
     - VDD 11.0% (76.9 mV at issue list 1), VSS 7.3%, limit 2%
     - M9 straps alone over the core, fed from bumps whose pads lie wholly
       on the die, none east of x = 131 um for VDD
   * - rtl
     - 56 of 7,842 registers of ``u_scoreboard.prefetch`` unpaired or
       different
     - synthesis stored the four-entry prefetch array as two 56-bit words,
       so the check paired the wrong bits; with the array declared packed
       the check passes (floorplan database of the changed RTL, 7 of 7
       items)

Passed: lock, placement, size, design, structure, grid, coverage, equiv,
crossings, macros, bench, parasitics, electrical, corners, power (53.3 mW,
an estimate because the SRAM power is the specification's figure), gatesim
(18 of 18 on the synthesized and the final netlist), mutants, constrained,
clocks, exceptions, sdc and goals.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``check-clock`` (routed SPEF)
     - clk at SS 233.7 to 313.0 ps (mean 281.4), skew 79.4 ps; at FF 154.2 to
       208.9 ps, skew 54.8 ps
     - pass (350 ps, 80 ps)
   * - ``check-vt``
     - SLVT on 1,957 of 56,964 logic cells, 3.4%
     - pass (35%)
   * - ``check-fanout``
     - worst flop output 22 loads
     - pass (24)
   * - ``check-scan`` (placed database)
     - 17 chains, 465 to 467 flops on ``clk`` and 146 on ``ring_clk``
     - pass
   * - ``check-xsim``
     - no control output unknown after reset
     - pass

The skew of 79.4 ps leaves 0.6 ps to the limit. The scan check read the
placed database, whose chains the later stages do not change.

.. image:: r04-final.png

Final layout, coloured as in r01, with fill in light grey.
