# Phenakite-AZB

Phenakite-AZB is the all-zero-block detector of an HEVC/VVC encoder core. For
every prediction candidate it decides, per 4x4 block and per 8x8, 16x16 and
32x32 TU, whether the transform and quantizer would leave every coefficient
at zero, so that the transform, quantizer and rate lanes behind it can skip
that work. Four candidate lanes each take one 4x4 block of 11-bit residual
per cycle, compute a Hadamard SATD and the low-frequency HEVC DCT terms,
build proven and likely bounds for every TU size and test them exactly
against the quantizer's threshold. Each lane writes its verdicts and SATDs to
its own decision buffer, and a scoreboard answers the reconstruction
controller's requests in order on the gate-mask stream. Settings arrive over
a register ring on their own clock.

The block is one flat ASAP7 hard macro, top module `azb_top`, at 1.125 GHz
(889 ps) at SS 0.63 V 100 C, with about 50,000 placed cells and six SRAMs,
placed eight times on the chip as it is.

![final layout](runs/r21-final.png)

Final layout of release 1.4 (runs r21 and r22): lanes 0 to 3 from red (south) to blue, the scoreboard green,
sequencer and settings purple, the ring node brown, the decision buffers and
issue lists dark grey and fill light grey.

**Status: release 1.4 is signed off.** The release run r22 built it from a
fresh clone of cd56058 with a new, empty build folder at 12 threads (`make
views`, 2 h 56 min, peak 21.5 GB). At d380252, which since cd56058 adds
only the recorded figures, the empty pending list, run records and the IR
feed point of the sign-off, so that no stage was rebuilt, `signoff run
signoff/azb.toml --release` gave `SIGNOFF PASS` (29 passed, five not
applicable). Every own check passed on the same build, `check-ir-share`
with the new feed point (runs/r22-release.rst). Its route database is
byte-identical to run r20's, and its ECO and final databases to run r21's.

Release 1.4 mends three RTL faults (a surplus answer that took the tag of a
later request, an order of a dropped region 256 regions back answered with
a later region's records, and a ring reset term in the held bank's enable)
and sets the ring reset-mask bound to 7200 ps (doc/design_review.rst, rows
R5-1 to R5-4). Its ECO stage splits a clock-tree leaf on which a register
clock pin reads over 60 ps of slew at SS (`flow/eco.tcl`, section "CLOCK
LEAF SLEW"). In the first build, run r20, one such leaf in lane 3 gave
79.9 ps at TT against the sign-off's 60 ps, and with the split the worst
register reads 46.7 ps (run r21). Release 1.3 (commit e257641, run r18) and
release 1.2 (commit a38b972, run r14) were signed off before it.

The block has one level, so there is no flat timing across a hierarchy to
run here. The chip times its eight copies flat.

## Targets and results

The figures below are release 1.4's, from the sign-off and own checks of
run r21, whose ECO and final databases the release run r22 built again
byte for byte from an empty folder. The release run's sign-off gave the same
figures, and the IR figures at (5, 20) below are its own. Figures on the SRAMs rest
on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +14.2 ps, TNS 0, extracted | r21 |
| hold at SS, TT and FF | slack >= 0 | hold +9.2, +10.2, +5.5 ps; removal at the core reset synchronizer +6.3, +7.2, +3.6 ps | r21 |
| ring clock | 4.0 ns, asynchronous | met, bounded crossings pass | r21 |
| modes | `func`, `shift` at 200 MHz | both timed at SS, TT and FF; shift setup +2,124.4 ps | r21 |
| port skew | port registers within 44.45 ps of the mean | 27.1 ps at SS, at the core reset synchronizer, and 16.1 ps at FF | r21 |
| throughput | 1 block per lane per cycle | 1.0 (`bench_lane_blocks_per_cycle`) | r21, bench `workload` |
| verdict latency | equal for every TU size, at most 12 cycles | 8 cycles for every size | r21, bench `workload` |
| placed cells | about 50,000 | 50,310 after placement (r01); 57,336 logic cells with taps, tree and repair buffers | r01, r21 |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 237.9 to 305.3 ps at SS (the latest an SRAM pin behind its clock gate), 156.8 to 199.5 ps at FF | r21 (`check-clock`) |
| skew | at most 80 ps | 67.4 ps at SS, 42.7 ps at FF | r21 (`check-clock`) |
| clock slew | the sign-off's 60 ps at TT at every register | 46.7 ps (`g_lane[2].u_lane/dct.coef10[15]_reg`) | r21 |
| flop fanout | at most 24 | 15 | r21 (`check-fanout`) |
| SLVT share | at most 35% of cells | 3.5% (2,011 of 57,336) | r21 (`check-vt`) |
| outline | about 1.3:1 at 53%, frozen | die 163.296 x 125.280 um (20,457.7 um2), core 158.976 x 120.960 um, 1.31:1, 53.0% | r01, r21 |
| pin edges | residual west, gate mask east, link and ring north | as specified | CI (`check_floorplan.tcl` on the placed database) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; M8 over every rail and SRAM supply pin, M9 over the core | r21 |
| IR drop | at most 2% static per rail, SRAMs at 1.5 and 0.8 mW | sign-off at the window's VDD worst (5, 20), SRAMs at their workload power (1.28 and 1.26 mW): VDD 1.65%, VSS 1.03%, and the same with the specified SRAM power (`check-ir-share`); at (5, 45) VDD 1.53% and VSS 1.14%, also with the specified SRAM power (r21); over the 21 alignments swept inside the bump window on the route database VDD 1.39% to 1.75% and VSS 0.79% to 1.30%; all estimates | r20, r21, r22 |
| power | at most 41.0 mW on the workload | 34.04 mW, of which the SRAMs 7.65 mW, an estimate on their abstract views | r21 |
| DRC, LVS | no marker | 0 router markers, 0 deck markers beyond stock rules, LVS pass | r21 |
| mutants, coverage | sign-off bars | 29 of 30 (2 proved equivalent, 1 set aside; survivor 16) and 19 of 20 control mutants (survivor 104) caught, 100% lines and branches | r21 |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built by `make views`, with an early Liberty view for hold at each corner; `check-views` passes: the abstract against the GDS, input setup and hold and the latest and earliest output times within 10 ps (largest 5.30 ps) | r21 |

## Build and test

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on
the chip machine, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, `make check-reset-cones check-bad-reset-cones`, then the flow through detailed placement, `scripts/check_floorplan.tcl`, `signoff run --early` on the placed database, `make check-bad-inputs` and `make check-bad-ir-sweep` |
| `make synth floorplan scan place cts route eco final views` | the flow stage by stage, each with its database under `build/azb/STAGE/`; `views` writes the hand-off LEF, late and early Liberty at SS and FF, netlist, SPEF and SDC to `build/azb/views/` |
| `make signoff` | the full rebuild to GDS and views, `signoff run signoff/azb.toml`, and the project's own checks |
| `make check-clock check-vt check-fanout` | insertion delay and skew, SLVT share, flop fanout on the final database |
| `make model` | the two Murphi models of the region handoff (outside CI) |
| `make check-xsim`, `make check-scan` | four-state reset simulation, scan shift simulation through every chain |
| `make check-reset-cones` | both reset pins traced through gates on the RTL to every register, latch, clock gate and SRAM input without a reset of its own; any that is reached fails, since the synchronizers assert between clock edges |
| `make check-views` | the hand-off views held to each other: the abstract LEF against the GDS, each pair of late and early Liberty views against the routed netlist and SPEF under the `func` SDC, at SS and FF |
| `make check-ir-share` | the static drop with the specified SRAM power (1.5 and 0.8 mW), by superposition from the sign-off run and two more power and IR runs (`signoff/ir_share/`) |
| `make grid-probe PROBE_IN=A.odb PROBE_OUT=B.odb` | the grid of the current settings drawn on another database in place of its own, for IR runs before a rebuild; `scripts/ir_split.py` splits the drop of such a run at an SRAM or cell |
| `make ir-sweep` | the static drop at bump alignments over the whole 50 um period, one `signoff run --only ir` each with the feed points of `scripts/bump_sources.py`, with a table of both rails and their worst nodes (outside CI, about an hour) |
| `$PYTHON_EXE scripts/drc_windows.py DRC_FOLDER...` | the deck windows that several `signoff run --only drc --seed N` draws reached together (outside CI) |
| `make power-split` | the workload power of the sign-off's power check by group, kind and Vt class |
| `scripts/power_estimate.sh DB OUT` | the workload power of a placed or clock-tree database before routing (the locked bench's `workload` run on the netlist, SAIF, OpenSTA at TT), with power by group and unit and a duty table of the SRAMs, clock gates and ungated flops (outside CI, about 50 minutes) |
| `CHECK_DB=DB LEVELS_OUT=F openroad -exit scripts/clock_levels.tcl`, `scripts/clock_level_power.py F INSTANCES` | the clock tree's cells by level, and their power from an estimate's `instances.tsv` |
| `make check-bad-inputs`, `make check-bad-reset-cones`, `make check-bad-clock`, `make check-bad-views`, `make check-bad-ir-share` | each own check on an input broken on purpose (`tests/cases/bad_inputs`, or the ring reset put back into the ring node's decode), which must fail with the line that names the fault; the first two run in CI, the others with `make signoff` on the final database |

A stage is redone when the content of its inputs or its settings changes.
`build/` may be a link to a folder elsewhere.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, memories,
  floorplan and clocking.
- `doc/interface.rst`: ports, registers and everything seen at them.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/protocol_models.rst`: the Murphi models of the region handoff.
- `runs/`: the run table and records.

## Open items

- The ECO's router finds no access point on
  `g_lane[2].u_lane/block[53]_reg/SI` (DRT-1231) in the first attempt of
  every release 1.3 build (r15, r16, r17), and on
  `u_scoreboard/gm_data[173]_reg/D` in every release 1.4 build (r20, r21,
  r22), each time on a net that the ECO did not touch. The stage names such
  pins and runs once more with their nets unrouted from the start, which
  routed clean each time (251, 178, 169, 0 markers in r21 and r22); after
  that it would route every net again on its guides (`flow/eco_run.sh`), a
  step that has never run. Why the first attempt reaches the pin is a
  reading, not proven. The retry costs about 40 minutes of each build.
- `make check-scan` simulates the chains of the placed netlist. Hold
  buffers that later stages put on scan paths are in the sign-off's timing
  of the shift mode but in no shift simulation.
- No register gained a clock gate. The seldom-loading registers (settings,
  scoreboard tags, lengths and counters, sequencer close flags) draw 0.5 to
  0.6 mW in all on the workload (estimate), and the SRAM gates alone meet
  the power target.
- The workload reads no decision buffer: every answer comes from the bypass
  registers. The buffers' read power and the read path's activity are not
  in the power figure.
- The bump window (VDD bumps at x phase 3.0 to 5.0 um, that is x = 53 to
  55, 103 to 105 and 153 to 155 um of the die, and y phase 20 to 45 um)
  rests for release 1.4 on 21 IR runs inside it on the route database of
  run r20 (VDD 1.39% to 1.75%, VSS 0.79% to 1.30%,
  `runs/r20-sweep-window.rst`), on three runs on the final database of run
  r21 (VDD 1.53% to 1.65%, `runs/r22-release.rst`), and on the sign-off and
  `check-ir-share` at the VDD worst, (5, 20). Six alignments at x 5 um (y 25
  to 42.5 um) were not run, and x 3.0 to 4.0 um only at y 45 um and x 3.0
  um at y 20 and 32.5 um. The drop moves with x only where a strap crosses
  a pad edge, so x 4.5 um stands for x 3.0 to 4.66 um, an argument from
  the grid's geometry. The sweep's VSS worst, (5, 32.5) at 1.30%, was not
  run on the final database.
- The locked limits' note on SRAM power describes release 1.2. With gated
  clocks a decision buffer draws 1.28 mW on the workload, below the
  specified 1.5 mW, so the sign-off's IR check alone no longer covers the
  specified SRAM power. `make check-ir-share` covers it.
- Outside the window VDD misses on release 1.3's layout: 2.22% at x phase
  5.5 um, where the eastern column of VDD pads leaves the die, and 2.08% to
  2.36% at y phases of 0 to 7.5 um, where the southern row does (runs r15
  and r17). No release 1.4 run measured outside the window. Release
  1.2, with the SRAMs' ungated 3.2 mW, held 2% only at x phase 5 um.
- `make check-clock` leaves 12.6 ps of the 80 ps skew at SS (67.4 ps,
  run r21): the SRAM clock pins behind their gates are the latest sinks
  (305.3 ps) and the core reset synchronizer, tapped early for removal, the
  earliest (237.9 ps).
- Detailed routing stops after 13 passes, because the router's stubborn-tile
  pass needed more than the machine's 47 GB twice. Runs r06, r07, r08, r10,
  r12, r14, r15, r16, r17 and r20 reached 0 markers within them at the
  route stage, so the cap was not raised.
- The deck runs on 45 of the die's 221 windows. On release 1.4's final
  database two more draws (seeds 2 and 3) passed too (run r21), and
  together the three reached 100 of the windows
  (`scripts/drc_windows.py`); the other 121 were not checked. On release
  1.3's layout five draws reached 133 (run r17).
- Mutant 16 (issue list 1 write enable stuck at 1) survives the bench
  phases aimed at it (lists filled to 256, forced closes, a core reset
  mid-order, back-to-back orders on both lists). It writes only an entry
  that has just been read and that the next order rewrites before reading,
  so no port shows it (doc/design_review.rst, "Surviving mutants"). The
  argument rests on the SRAM model returning the old word in a write cycle.
- Mutant 30 (bit 8 of a partial sum of lane 1's QP quotient stuck at 0) is
  equivalent by arithmetic: bit 8 is never 1 for QP mod 6 from 0 to 4, and
  for QP mod 6 = 5 clearing it never borrows into the bits that the
  quotient keeps (doc/design_review.rst, "Surviving mutants"). The check's
  equivalence proof did not finish in its time in r14 and r20, where it
  counted as a survivor, and finished in r17 and r21 (29 of 30 caught, 2
  proved equivalent, 1 set aside by rule).
- Control mutant 104 (``drain_tag`` and ``drain_lanes`` loaded on every
  request again) survives. It is equivalent: they are read only in the
  cycle after a surplus request is taken, in which no request is taken and
  the surplus answer always issues (doc/design_review.rst, "Surviving
  mutants").
- The interface note does not say whether a MISSING request of an order
  beyond the NOHALF window waits with its order. The RTL answers every
  MISSING request with zeros when it reaches the head, while the bench
  expects the whole order to wait; no run sends such a request.
- The bench's latency check times the first answer of an order also when
  the previous order's last answer was taken in cycle t + 9 or t + 10,
  where the interface note allows t + 12. It is stricter than the note
  there, and no run has tripped it.
- A commit in flight at a core reset is either applied or lost. Software
  commits again after a core reset.
- The verdict latency is counted to the decision buffer's write stage (the
  pack register), which every block reaches 8 cycles after the pins. An even
  4x4 block's verdict is written to the SRAM with its odd partner.
- At FF the block keeps 5.5 ps of hold margin and 3.6 ps of removal margin
  at the core reset synchronizer (`rst_n` to `release_n_reg`) at sign-off
  (run r21), against the ECO's 8 ps hold target at its own extraction. Flat
  timing inside a block can read 4 to 6 ps worse than the block alone, so
  the chip's flat timing of the copies must confirm both.
