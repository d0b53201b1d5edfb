Runs
====

One row per run that decided something, failed ones too. Figures are from the
run's own reports, at SS in ``func`` unless the column says otherwise. Every
figure that rests on the SRAM views is an estimate, because those views are
typical only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 3c9503c
     - detailed placement
     - +24.5
     - 0
     - -14.0 (ideal clocks)
     - not routed
     - not routed
     - 11,120 (cells and macros)
     - r01-synth-place.rst
   * - r02
     - (flow/cts.tcl C2)
     - global route
     - +2.4
     - 0
     - +9.4 (FF)
     - 0
     - not routed
     - 11,741
     - r02-clock-tree.rst
   * - r03
     - c5d154c
     - detailed route (13 passes)
     - +17.5
     - 0
     - -2.6 (FF)
     - 0
     - 81 (M3)
     - 11,741
     - r03-route.rst
   * - r04
     - 3acf188
     - GDS, full sign-off (FAIL)
     - +17.5
     - 0
     - -2.6 (FF)
     - 0
     - 81 router markers, 32,867 deck markers
     - 8,134 (cells, sign-off)
     - r04-signoff.rst
   * - r05
     - (this commit)
     - grid probes on the r04 layout, IR only
     - n/a
     - n/a
     - n/a
     - n/a
     - none in four 15 um deck windows
     - n/a
     - r05-power-grid.rst
   * - r06
     - 3969df5
     - GDS, full sign-off (FAIL)
     - +7.7
     - 0
     - +1.5 (FF)
     - 0
     - 0 router markers; patches lost in the ECO stage's pass-through
     - 8,207 (cells, sign-off)
     - r06-rebuild.rst
   * - r07
     - 6172f6e
     - ECO, GDS, full sign-off (only ir open)
     - +7.8
     - 0
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,207 (cells, sign-off)
     - r07-eco-signoff.rst
   * - r08
     - c150092
     - ECO with 8 ps hold margin, GDS, full sign-off (only ir open)
     - +7.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,212 (cells, sign-off)
     - r08-eco-hold.rst
   * - r09
     - 7521a95 (r08 rebuilt), 26bfe26
     - power and IR only, on the r08 routed database under the corrected limits; grid and feed probes
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - r09-ir-limits.rst
   * - r10
     - 26bfe26, sign-off at 871ff3c
     - clean rebuild to GDS and views, full sign-off (only ir open), release 1.0
     - +7.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,212 (cells, sign-off)
     - r10-release.rst
   * - r11
     - 1c759bd, 07ede88
     - grid and IR probes on the r10 layout, early Liberty views from the r10 views, trial ECO and partial sign-off on the r10 routed database with the new grid
     - +7.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - n/a
     - r11-grid-views.rst
   * - r12
     - 07ede88
     - clean rebuild to GDS and views, full sign-off, release 1.1
     - +7.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,212 (cells, sign-off)
     - r12-release.rst
   * - r13
     - 84515c5
     - IR sweep over the bump period on the r12 database, three grid changes judged by probes on it, sign-off of the r12 build at the new feed alignment, no rebuild
     - +7.9 (r12)
     - 0 (r12)
     - +7.9 (FF, r12)
     - 0 (r12)
     - 0 router markers, 0 deck markers beyond stock rules (r12 build)
     - 8,212 (r12)
     - r13-ir-sweep.rst
   * - r14
     - a38b972
     - clean rebuild to GDS and views (byte for byte r12's layout), full sign-off at the new feed alignment, release 1.2; five more deck draws on the same layout
     - +7.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,212 (cells, sign-off)
     - r14-release.rst
   * - r15
     - 1b6f3e1, 1200e7a
     - SRAM clock gates: power and duty measured on r14's databases, seven clock-tree arrangements, clean rebuild to detailed route, ECO stopped in three attempts (DRT-1231); IR sweep and power check on the route database
     - +7.4 (route)
     - 0
     - +1.2 (FF, route, before the ECO)
     - 0
     - 0 router markers (route stage); no GDS
     - 11,794 (with macros, route stage)
     - r15-release.rst
   * - r16
     - 524837c, b02aa7a
     - release 1.3: reset synchronizer re-tapped after hold repair, clean rebuild to detailed route, ECO stopped on the same pin and stayed at 189 markers after routing again in the same session; ECO rerun with the pin's net unrouted from the start (r16b); bump window from IR runs on r15's route database
     - +7.9 (route)
     - 0
     - +0.8 (FF, route, before the ECO)
     - 0
     - 0 router markers (route stage); ECO: 189 markers (r16), r16b cut off by a machine shutdown in its second attempt
     - not recorded (build folders lost with the machine)
     - r16-release.rst
   * - r17
     - 594d2e7, 247dee2, e257641
     - release 1.3: clean rebuild to GDS and views; ECO routed clean on its retry; SIGNOFF OPEN on the record row alone and ``check-views`` 0.07 ps over, fixed in the views (247dee2) and checked on the same build; figures recorded; IR sweep of the bump window (route database)
     - +6.9
     - 0
     - +7.4 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,200 (cells, sign-off)
     - r17-release.rst
   * - r18
     - e257641
     - release run of release 1.3: fresh clone, empty build folder, ``make signoff`` (SIGNOFF PASS, every own check, exit 0) and ``--release``; the same final database as r17
     - +6.9
     - 0
     - +7.4 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,200 (cells, sign-off)
     - r17-release.rst
   * - r19
     - d2677e3
     - release 1.4: clean build stopped in the route stage when the bench commit landed; clock-tree figures as r20's
     - +3.6 (clock tree)
     - 0
     - +4.4 (clock tree)
     - not routed
     - not routed
     - not recorded
     - r20-release.rst
   * - r20
     - 79d1fe6, cbe6bd5
     - release 1.4: clean build to the route stage at 79d1fe6; ECO stopped on ODB-1200 (two leading synchronizers), fixed in cbe6bd5 and built on in the same clone; SIGNOFF FAIL on the clock slew of one leaf at TT (79.9 ps against 60) and two moved record figures, OPEN with them pending; IR sweep of 21 window alignments (route database)
     - +14.3
     - 0
     - +4.3 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,151 (cells, sign-off)
     - r20-release.rst
   * - r21
     - cd56058
     - release 1.4: the ECO stage with the clock-leaf split on r20's route database, and the stages after it; clock slew at TT 46.7 ps; ``--record``, after which nothing failed but the four pending rows, removed in 1c06ed5
     - +14.2
     - 0
     - +3.6 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,151 (cells, sign-off)
     - r21-eco.rst
   * - r22
     - cd56058, d380252
     - release 1.4 release run: fresh clone of cd56058, empty build folder, 12 threads; route, ECO and final databases byte-identical to r20's and r21's; ``signoff run --release`` SIGNOFF PASS at f7080cb and again at d380252 with the IR feed at (5, 20); every own check passed
     - +14.2
     - 0
     - +3.6 (FF)
     - 0
     - 0 router markers, 0 deck markers beyond stock rules
     - 8,151 (cells, sign-off)
     - r22-release.rst
