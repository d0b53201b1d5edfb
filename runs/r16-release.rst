r16: release run of release 1.3
===============================

Run r15 gated each SRAM's clock by its access and rebuilt the block, and its
release run stopped twice over: the ECO's detailed routing found no access
point on a flop's scan input (DRT-1231), and the core reset synchronizer led
the mean clock arrival by 65.5 ps against the port skew of 44.45 ps. This
run fixed both in the flow, with no RTL change, moved the sign-off's bump
alignment to the worst measured point of the release 1.3 bump window, and
rebuilt from synthesis as the release run of release 1.3.

Changes against r15
-------------------

Commit 524837c, against 1b6f3e1 (r15's build commit):

- ``flow/cts.tcl``: after hold repair, each reset synchronizer clocked from
  a tap moves to the latest net of the register tree, up to its own leaf,
  that still gives its clear pin the removal margin, and timing is repaired
  again.
- ``flow/eco.tcl``: when detailed routing stops with DRT-1231, the nets on
  the pins that the router names lose their wires too, and the router runs
  again, at most ``ECO_ACCESS_RETRIES`` (3) times.
- ``signoff/azb.toml``: ``[power]`` feeds VDD bumps at (55, 45) um and VSS
  bumps at (30, 20) um (``scripts/bump_sources.py`` with its new defaults),
  the worst of the alignments measured inside the bump window below.
- ``signoff/pending``: the rows of the two faults are gone; the record row
  stays until the power figure is recorded.

The synchronizer
----------------

The clock-tree stage of r15 clocked ``u_core_reset/release_n_reg`` from a
tap 67.3 ps ahead of the mean at SS, the latest tap that gave its clear pin
10 ps of removal margin at FF before hold repair. ``capture_reg``, the first
stage, found no tap with the margin and stayed on its leaf. Hold repair then
mended ``capture_reg``'s removal with five buffers on the reset net, one of
them (``hold11774``) ahead of the input buffer that feeds both
synchronizers. That buffer delayed the reset at ``release_n_reg`` as well,
which was left with 33.6 ps of removal slack at FF (read on r15's clock-tree
database with the stage's estimated parasitics), and its early clock was no
longer needed. Routing kept it 65.5 ps ahead of the mean.

Rerun on r15's placement (the same commit otherwise, 12 threads, in a
scratch folder), the new step moved ``release_n_reg`` to the latest tree net
that keeps 10 ps of removal margin:

.. list-table::
   :header-rows: 1

   * - clock-tree stage, estimated parasitics
     - r15
     - r16
   * - ``release_n_reg`` lead on the mean, SS
     - 67.3 ps
     - 31.7 ps
   * - its removal slack, FF
     - 33.6 ps
     - 13.6 ps
   * - clk arrivals, SS
     - 221.7 to 323.0 ps, skew 101.3 ps
     - 257.3 to 323.0 ps, skew 65.7 ps
   * - setup, SS / hold, FF
     - +1.86 / +6.50 ps
     - +10.28 / +6.50 ps

The release build's clock-tree database is the same file as that trial's.

Build
-----

``make signoff`` ran from a fresh clone of commit 524837c with ``build/`` a
new, empty folder, at the pinned 12 threads (02:48 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synth
     - 82
     - 0.4
     - the same netlist as r15
   * - floorplan
     - 69
     - 1.0
     -
   * - scan
     - 351
     - 1.0
     -
   * - place
     - 183
     - 1.0
     - the same database as r15
   * - cts
     - 973
     - 1.4
     - setup +10.28 ps, hold +6.50 ps
   * - route
     - 3,113
     - 21.8
     - 0 router markers after 13 passes; setup +7.85 ps, hold +0.84 ps

Routed clock (the route stage's arrival report, midway between early and
late, SPEF of the stage): at SS 227.4 to 299.7 ps, mean 259.5 ps, skew
72.3 ps, with ``release_n_reg`` the earliest sink, 32.1 ps ahead of the
mean; at FF 149.9 to 194.7 ps, skew 44.8 ps. The SRAM clock pins are the
latest sinks (284.3 to 299.7 ps at SS).

ECO
---

The ECO read the route stage's SPEF: setup +7.85 ps, hold +0.84 ps, the
synchronizer 32.1 ps ahead of the mean (within ``SYNC_MAX_LEAD``, 38 ps, so
no clock buffer). Hold repair to 8 ps added 2 buffers (113 in r15, 64 in
r14), and 219 nets lost their wires. Detailed routing stopped in its
second repair pass with DRT-1231 on the same pin as in r15,
``g_lane[2].u_lane/block[53]_reg/SI``, on a net that the ECO had not
touched. The stage then destroyed that net's wires and ran the router again.
