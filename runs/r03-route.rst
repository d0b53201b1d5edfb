r03: detailed routing
=====================

Commit c5d154c, ``flow/route.tcl`` on the global-route database of r02,
THREADS=12. This run set the router's pass limit and showed what blocks M3.

Memory
------

The first two runs of the detailed router converged on M3 and then died in
the router's "stubborn tiles" pass, which grew past the machine's memory::

   [INFO DRT-0195] Start 14th stubborn tiles iteration.
       Completing 20% with 81 violations.
       elapsed time = 00:04:37, memory = 37705.04 (MB).
   Out of memory: Killed process 25673 (openroad.bin) total-vm:49972980kB

Nothing was saved after global route, because the stage writes its database
only after the router returns. The pass limit (``ROUTE_ITERATIONS``) is now
13, which ends before that pass, and the third run finished in 51 minutes
with a peak of 22 GB.

Result
------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 12
   * - markers
     - 21,963
     - 7,253
     - 6,835
     - 827
     - 227
     - 142
     - 81

The 81 markers left are all on M3, 66 spacing and 15 shorts, most of them to
VDD or VSS::

   violation type: Short
   	srcs: net:g_lane\[2\].u_lane/_04969_ net:VDD
   	bbox = (5.4720, 81.2530) - (5.4900, 81.2870) on Layer M3

Every M9 strap (0.8 um wide, 4.32 um pitch) has a via stack down to each M2
rail of its net under it, and each stack lands on M3. Those landings take
about a third of the M3 tracks, although global route put M3 at only 41%.
The next floorplan should thin the stacks (a stack on every second rail, or
narrower straps at a closer pitch) so that M3 keeps its tracks.

Timing with parasitics extracted from the routes (OpenRCX, the platform's
rules), SS for setup and FF for hold::

   worst slack max 17.52
   tns max 0.00
   worst slack min -2.57
   g_lane[3].u_buffer/sram/wd_in[59] (fakeram_256x64)  247.11  244.54   -2.57 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - global route (r02)
     - detailed route
   * - setup WNS / TNS at SS
     - +2.4 ps / 0
     - +17.5 ps / 0
   * - hold WNS at FF
     - +9.4 ps
     - -2.6 ps (two SRAM write-data pins)
   * - clk arrival at SS, min / mean / max
     - 256 / 303 / 332 ps
     - 219 / 262 / 293 ps
   * - clk skew at SS / FF
     - 75.6 / 46.8 ps
     - 74.6 / 51.4 ps
   * - ring_clk skew at SS
     - 4.7 ps
     - 5.9 ps
   * - router markers
     - 
     - 81 (M3)
   * - wire length
     - 344,666 um (estimate)
     - 256,759 um

The hold misses go to the ECO stage.

ECO attempt
-----------

``flow/eco.tcl`` inserted the six hold buffers (``Inserted 6 hold buffers``,
``ECO: 12 nets to route again``), but its incremental route then handed the
detailed router guides for every net. The router's first pass reported
1,147,293 markers and stopped::

   Error: checkConnectivity break, net rc_data[10]

The ECO stage therefore does not work yet, and this pass went to the finish
stage from the routed database with its two hold misses and 81 markers. The
ECO must reroute only the nets that it changed, with the other wires held.
