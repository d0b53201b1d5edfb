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
touched. The stage then destroyed that net's wires and ran the router again
in the same session (the retry of commit 524837c). That run started from the
first run's markers and stayed at 189 markers from its third pass to its
last (passes 0 to 13: 440, 378, 378, then 189 each), all of them on clock
nets: 186 metal spacing markers between clock wires and the M1 and M2 rails
or a clock gate's pin, and 3 shorts. The ECO took 4,588 s (peak 22.1 GB).
The first session's router had reached 189 markers after its second pass
too (251, 189), and then stopped with DRT-1231 while clearing them, so
these are markers that the repair passes must rip up neighbouring nets to
clear. Comparing the route and ECO databases, the ECO added 111 hold
buffers (the repair reported 2 inserted buffers in its summary line) and
moved or resized no cell; the 219 nets were those of the new buffers.

The make run went on to the final database and views, and was stopped
during the views, since a database with 189 router markers cannot pass the
sign-off. Commit 524837c therefore has no sign-off verdict.

An ECO router computes access points only for the pins of the nets that it
routes. The reading here is that the repair pass ripped up the untouched
scan net beside a marker and found no access point for its pin. Commit
b02aa7a makes the stage name such pins in ``access_pins.txt`` and exit with
status 3, and ``flow/eco_run.sh`` then runs the stage again: the repair
repeats exactly, and the named pins' nets lose their wires with the new
buffers' nets before the router starts, so their access points are
computed. This follows the kit notes (``signoff help closing``, asap7 at
size), where the same cure routed 40 hold buffers clean.

ECO rerun (r16b)
----------------

The databases of r16 up to the route stage were copied into a new folder,
and ``make signoff`` ran there from a fresh clone of commit b02aa7a at 12
threads (05:30 UTC). Every stage up to the route stage kept its input
stamp, so the make run started at the ECO.

The first attempt stopped with DRT-1231 on the same pin, wrote it to
``access_pins.txt`` and exited with status 3, as intended (06:12 UTC). The
second attempt routed 220 nets again, the pin's net among them; its
detailed routing ended pass 0 with 251 markers (06:35 UTC) and was in
pass 1 when the machine was shut down at about 06:50 UTC. The build
folders under ``/var/cache`` did not survive, so r16b has no outcome and
no figure beyond these log lines. Run r17 (``r17-release.rst``) rebuilt
from synthesis.

Bump window
-----------

Release 1.2's rule (VDD bumps at x = 55, 105 and 155 um, any y phase) does
not carry over to release 1.3 (run r15). This run took more IR runs on the
route database of r15 (``scripts/ir_sweep.py``, SRAMs at their views'
workload power, before the ECO), since the release layout had no final
database while they ran:

- ``r16-sweep-x5.rst``: x phase 5 um, y 10 to 37.5 um in 2.5 um steps (with
  ``r15-sweep-band.rst``, y 0 to 47.5 um);
- ``r16-sweep-y45.rst``: y phase 45 um, x 3.0 to 6.0 um in 0.5 um steps;
- ``r16-sweep-x4p5.rst``: x phase 4.5 um, y 20 to 27.5 um (stopped there to
  free the machine for the ECO).

::

   x 5.0: y  0 2.08%  2.5 2.18%  5 2.27%  7.5 2.36%  (southern VDD row off the die)
          y 10 1.54%  12.5 1.50%  15 1.46%  (three VDD rows)  17.5 1.93%
          y 20 1.84%  22.5 1.75%  25 1.65%  27.5 1.59%  30 1.48%  32.5 1.53%
          y 35 1.59%  37.5 1.65%  40 1.72%  42.5 1.80%  45 1.88%  47.5 1.97%
   y 45:  x 3.0 to 4.5 1.88%, x 5.0 1.88%, x 5.5 and 6.0 2.22% (eastern column off the die)
   x 4.5: y 20 1.84%  22.5 1.75%  25 1.65%  27.5 1.59%
   VSS in the window (x 4.5 and 5.0, y 20 to 45): 0.96% to 1.30%

The window taken is x phase 3.0 to 5.0 um and y phase 20 to 45 um. Its
highest VDD drop among the points taken is at (5, 45) um, where
``[power]`` now feeds the sign-off; the highest VSS drop is at (5, 32.5) um.
The drop moves with x only where an M9 strap crosses a pad edge, every 2 um,
so the window holds two cases (x 3.0 to 4.66 um and 4.66 to 5.0 um), and
x 4.5 um read within 0.05 points of x 5.0 um at every y taken on both
rails. The y range ends at 20 um, below which the third row of VDD pads
returns (17.3 um) and the drop jumps, and at 45 um, below the 47.5 um
point (1.97%) that comes within 0.03 points of the limit.

Not run: any point on the release layout other than the sign-off's own,
x 3.0 to 4.0 um at y phases other than 45 um, x 4.5 um at y 30 to 42.5 um,
and ``make check-ir-share`` at the VSS worst alignment.
