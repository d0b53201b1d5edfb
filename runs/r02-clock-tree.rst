r02: clock tree, judged at global route
=======================================

Runs C0 to C2 of ``flow/cts.tcl`` and R1 of ``flow/route.tcl`` (global route
only), THREADS=8. This set how the SRAM clock pins and the reset
synchronizers join the tree.

C0: SRAMs on a register leaf
----------------------------

The first tree hung each SRAM clock pin on the leaf net of the nearest
ungated register. Both north-row buffers landed on one leaf, whose buffer then
drove two SRAM clock pins far apart. With parasitics from the global routes::

   158.27 network latency u_core_reset/release_n_reg/CLK
   438.14 network latency g_lane[2].u_buffer/sram/clk
   279.87 skew
   g_lane[2].u_buffer/sram/we_in ... -20.24 (VIOLATED)

The SRAMs were clocked 110 ps after the registers, over the 350 ps target,
and the late SRAM clock made the hold misses at their inputs (setup -28.7 ps,
hold -20.2 ps).

C1: a buffer per SRAM one level ahead of the leaves
---------------------------------------------------

Each SRAM got its own clock buffer 3 um west of its clock pin, fed from the
input net of the nearest leaf buffer, and the reset synchronizers moved to
such a net too. The SRAMs then arrived at 319 to 347 ps, but the
synchronizers' clock came over a 31 ps wire from a root buffer and removal
at FF failed::

   u_core_reset/release_n_reg/RESETN ... -21.4 slack (VIOLATED)

No delay can go in front of the clear pin, because the asserting path to the
handshake outputs had 14 ps of setup slack.

C2: synchronizers on the clock-gate net, SRAM buffers BUFx12f
-------------------------------------------------------------

The synchronizers went back to the nearest clock gate's input net, and each
SRAM clock buffer became a BUFx12f, because a BUFx8 took 74 ps into the
25 fF SRAM clock pin. This is the committed ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - C0
     - C2, global route (R1)
   * - setup WNS / TNS at SS
     - -28.7 ps / -1.01 ns
     - +2.4 ps / 0
   * - hold WNS at FF
     - -20.2 ps
     - +9.4 ps
   * - clk arrival at SS, min / mean / max
     - 256 / 304 / 412 ps
     - 256 / 303 / 332 ps
   * - clk skew at SS (flops and SRAMs)
     - 156 ps
     - 75.6 ps
   * - clk arrival at FF, min / mean / max
     - 169 / 197 / 294 ps
     - 169 / 196 / 216 ps
   * - overflow
     - 0
     - 0

Global route took layer adjustments of 0.5 on M2 (pin access to every M1
pin), 0.35 on M3, 0.2 on M4 and 0.1 on M5 to M7, which were almost empty at
the platform's 0.25. Usage was M2 46%, M3 41%, M4 25%, M5 9%, M6 7%, M7 0.4%.
Hold repair after the tree added 5,361 buffers, most of them on scan-in paths,
because ``scan_en`` is left free in the flow so that shift paths are repaired
too.

The release of the core reset is timed to the ports as a clocked path, so
the timing exception on the reset mask covers only the asserting edge::

   Startpoint: u_core_reset/release_n_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rc_ready (output port clocked by clk)
   594.3   data arrival time
   691.8   data required time
    97.5   slack (MET)

Power grid
----------

An M8 mesh over the rows (straps 0.2 to 0.4 um wide, centred on rails of
their own net, 4.32 um pitch) was tried in a scratch session and stopped
``pdngen``::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (73.2240, 2.9790) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the M2 rails, and the tool's channel repair counts the
rails under and between such straps as unconnected whatever their width. The
grid therefore keeps M9 straps over the core with via stacks from every rail,
and M8 only over the SRAMs. Not checked here: IR drop, DRC of the grid.
