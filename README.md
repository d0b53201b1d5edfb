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

![final layout](runs/r17-final.png)

Final layout of release 1.3 (runs r17 and r18): lanes 0 to 3 from red (south) to blue, the scoreboard green,
sequencer and settings purple, the ring node brown, the decision buffers and
issue lists dark grey and fill light grey.

**Status: release 1.4 is built but not signed off, and release 1.3 is the
signed-off release.** Release 1.4 mends three RTL faults (a surplus answer
that took the tag of a later request, an order of a dropped region 256
regions back answered with a later region's records, and a ring reset term
in the held bank's enable) and sets the ring reset-mask bound to 7200 ps
(doc/design_review.rst, rows R5-1 to R5-4). Its first build, run r20
(commits 79d1fe6 and cbe6bd5, runs/r20-release.rst), gave `SIGNOFF FAIL`
with 27 checks passing: two clock pins of one clock-tree leaf in lane 3
reach 79.9 ps of slew at TT against 60 ps, and two recorded figures moved
with the changes (the reset-mask bound and 2.2% less wire). Those four
items stand in `signoff/pending`, and with them the sign-off of that
build gave `SIGNOFF OPEN` (27 passed, open clocks and record). Setup is +14.3 ps and hold +4.3 ps there, the workload
power 34.03 mW.

Release 1.3: Release commit e257641, run r18:
`make signoff` from a fresh clone with a new, empty build folder at 12
threads gave `SIGNOFF PASS` (28 checks pass, six are not applicable) and
exit 0 with every own check passing, in 1:59:40 with a peak of 21.6 GB;
`signoff run signoff/azb.toml --release` on the same build: SIGNOFF PASS (28 passed, six not applicable). The
layout is run r17's (the same final database).

Release 1.3 gates each SRAM's clock by its access, the one RTL change since
the freeze at commit 6494ebf (doc/plan.rst, "RTL freeze"), and brings the
workload power from 45.84 mW to 34.09 mW (sign-off power check, an estimate
resting on the SRAMs' abstract views). Its first release runs stopped in the
ECO stage (r15, r16: DRT-1231, a pin without access point, and a reset
synchronizer ahead of the port skew). Run r17 rebuilt it from an empty
folder with both fixed in the flow (runs/r17-release.rst): 0 router
markers, SIGNOFF OPEN on the record row alone, and one own check,
`check-views`, over its tolerance by 0.07 ps at one input, which commit
247dee2 fixed in the views. Release 1.2 (commit a38b972, run r14) was the
signed-off release before it.

The block has one level, so there is no flat timing across a hierarchy to
run here. The chip times its eight copies flat.

## Targets and results

The table gives release 1.3's signed-off figures. Release 1.4's figures of
run r20 are in runs/r20-release.rst.

Figures on the SRAMs rest on their typical-only views and are estimates.
The figures below are release 1.3's, from the sign-off and own checks of run
r17 (commit 594d2e7, views at 247dee2), which the release run r18 repeated
with the same figures and the same final database, unless the run column says otherwise. Release 1.2's figure
follows where it differs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +6.89 ps, TNS 0, extracted (release 1.2: +7.9 ps) | r17 |
| hold at SS, TT and FF | slack >= 0 | +20.7, +14.4, +7.4 ps (release 1.2: +21.7, +13.1, +7.9 ps) | r17 |
| ring clock | 4.0 ns, asynchronous | met, bounded crossings pass | r17 |
| modes | `func`, `shift` at 200 MHz | both timed at SS, TT and FF; shift setup +1,872.5 ps | r17 |
| port skew | port registers within 44.45 ps of the mean | 32.3 ps at SS, 19.7 ps at FF, at the core reset synchronizer (release 1.2: 24.2 and 18.4 ps) | r17 |
| throughput | 1 block per lane per cycle | 1.0 (`bench_lane_blocks_per_cycle`) | r17, bench `workload` |
| verdict latency | equal for every TU size, at most 12 cycles | 8 cycles for every size | r17, bench `workload` |
| placed cells | about 50,000 | 50,310 after placement (r01); 57,871 logic cells with taps, tree and repair buffers | r01, r17 |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 243.0 to 320.2 ps at SS (SRAM pins 312.9 to 320.2 ps, behind their clock gates), 159.7 to 207.9 ps at FF | r17 (`check-clock`) |
| skew | at most 80 ps | 77.1 ps at SS, 48.2 ps at FF (release 1.2: 52.0 and 36.6 ps) | r17 (`check-clock`) |
| flop fanout | at most 24 | 18 | r17 (`check-fanout`) |
| SLVT share | at most 35% of cells | 3.4% (1,970 of 57,871) | r17 (`check-vt`) |
| outline | about 1.3:1 at 53%, frozen | die 163.296 x 125.280 um (20,457.7 um2), core 158.976 x 120.960 um, 1.31:1, 53.0% | r01, r17 |
| pin edges | residual west, gate mask east, link and ring north | as specified | CI (`check_floorplan.tcl` on the placed database) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; M8 over every rail and SRAM supply pin, M9 over the core | r17 |
| IR drop | at most 2% static per rail, SRAMs at 1.5 and 0.8 mW | sign-off at the window's VDD worst, SRAMs at their workload power (1.28 and 1.26 mW): VDD 1.69%, VSS 1.11%; with the specified SRAM power (`check-ir-share`) 1.70% and 1.11% there, and 1.37% and 1.27% at the window's VSS worst; over the 25 alignments swept inside the bump window VDD 1.48% to 1.89% and VSS 0.96% to 1.30% (route database); all estimates | r17 |
| power | at most 41.0 mW on the workload (release 1.3) | 34.09 mW, of which the SRAMs 7.64 mW (release 1.2: 45.84 and 19.10 mW); the saving is the SRAMs' (11.46 mW), an estimate on their abstract views | r17 |
| DRC, LVS | no marker | 0 router markers, 0 deck markers beyond stock rules, LVS pass | r17 |
| mutants, coverage | sign-off bars | 29 of 30 (2 proved equivalent, 1 set aside; survivor 16) and 20 of 20 caught, 100% lines and branches | r17 |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built by `make views`, with an early Liberty view for hold at each corner; `check-views` passes at 247dee2: the abstract against the GDS, input setup and hold and the latest and earliest output times within 10 ps (largest 5.32 ps) | r17 |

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

- Release 1.4 is not signed off. The clock-tree leaf
  `clknet_leaf_13_g_lane[3].u_lane/clk_stage[2]` drives 15 registers over
  91 um, and `start2[0]_reg`, 65 um from the leaf buffer, sees 79.9 ps of
  clock slew at TT against 60 ps (run r20). The leaf must be split in the
  clock-tree stage or by the ECO; no run has tried either. The record's
  `max_delays_ns` and `wire_length_um` are renewed with `--record` once a
  build signs off, and a release run from an empty folder follows.
- Run r20's build is not from an empty folder at one commit: its ECO stage
  stopped on ODB-1200 at 79d1fe6 and was built again at cbe6bd5 on the
  kept route database.
- The ECO's router finds no access point on
  `g_lane[2].u_lane/block[53]_reg/SI` (DRT-1231) in the first attempt of
  every release 1.3 build (r15, r16, r17), on a scan net that the ECO did
  not touch, and on `u_scoreboard/gm_data[173]_reg/D` in release 1.4's r20,
  where the retry also routed clean (219, 172, 169, 0 markers). The stage names such pins and runs once more with their nets
  unrouted from the start, which routed clean in r17 (251, 189, 189, 0
  markers); after that it would route every net again on its guides
  (`flow/eco_run.sh`), a step that has never run. Why the first attempt
  reaches the pin is a reading, not proven. The retry costs about 15
  minutes of each build.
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
- The bump window of release 1.3 (VDD bumps at x phase 3.0 to 5.0 um, that
  is x = 53 to 55, 103 to 105 and 153 to 155 um of the die, and y phase 20
  to 45 um) rests on 25 IR runs inside it on the route database of run r17
  (VDD 1.48% to 1.89%, VSS 0.96% to 1.30%) and on the sign-off and
  `check-ir-share` on the final database at the VDD worst (5, 45) and the
  VSS worst (5, 32.5). x 3.0 to 4.0 um was swept at y 45 um only; the
  drop moves with x only where a strap crosses a pad edge, so x 4.5 um
  stands for x 3.0 to 4.66 um, an argument from the grid's geometry. The
  final database reads 0.2 points below the route database at the same
  alignment and node, a difference not looked into. On release 1.4's
  route database (run r20) 21 of the window's alignments read VDD 1.39% to
  1.75% and VSS 0.79% to 1.30%, with the VDD worst at (5, 20) um
  (`runs/r20-sweep-window.rst`); six at x 5 um were not run.
- The locked limits' note on SRAM power describes release 1.2. With gated
  clocks a decision buffer draws 1.28 mW on the workload, below the
  specified 1.5 mW, so the sign-off's IR check alone no longer covers the
  specified SRAM power. `make check-ir-share` covers it.
- Outside the window VDD misses: 2.22% at x phase 5.5 um, where the
  eastern column of VDD pads leaves the die, and 2.08% to 2.36% at y phases
  of 0 to 7.5 um, where the southern row does (runs r15 and r17). Release
  1.2, with the SRAMs' ungated 3.2 mW, held 2% only at x phase 5 um.
- `make check-clock` leaves 2.9 ps of the 80 ps skew at SS (77.1 ps): the
  SRAM clock pins behind their gates are the latest sinks (320.2 ps) and
  the core reset synchronizer, tapped early for removal, the earliest
  (243.0 ps).
- Detailed routing stops after 13 passes, because the router's stubborn-tile
  pass needed more than the machine's 47 GB twice. Runs r06, r07, r08, r10,
  r12, r14, r15, r16 and r17 reached 0 markers within them at the route
  stage, so the cap was not raised.
- The deck runs on 45 of the die's 221 windows. On release 1.3's layout
  four more draws (seeds 2 to 5) passed too (run r17), and together the
  five reached 133 of the windows; the other 88 were not checked. On
  release 1.2's layout nine draws reached 153.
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
  counted as a survivor, and finished in r17 (29 of 30 caught, 2 proved
  equivalent, 1 set aside by rule).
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
- Hold inside the block at FF has 7.4 ps of margin at sign-off, against the
  ECO's 8 ps target at its own extraction. The chip's flat timing of the
  copies must confirm it.
