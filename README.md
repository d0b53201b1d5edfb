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

![final layout](runs/r12-final.png)

Final layout of runs r12 and r14 (the same layout): lanes 0 to 3 from red
(south) to blue, the scoreboard green, sequencer and settings purple, the
ring node brown, the decision buffers and issue lists dark grey and fill
light grey.

**Status: release 1.2 is the signed-off release; main carries the release
1.3 change, which is not signed off.** Release 1.2 is commit a38b972, run
r14: `make signoff` from a fresh clone gave `SIGNOFF PASS` (28 checks pass,
six are not applicable), every own check passed, and `signoff run
signoff/azb.toml --release` passed on the same build. The RTL and the
outline were frozen at commit 6494ebf (doc/plan.rst, "RTL freeze").

Release 1.3 gates each SRAM's clock by its access, which is the one RTL
change since the freeze. Its release run (r15, commit 1b6f3e1) reached a
routed database with no router marker, setup +7.38 ps and hold +1.17 ps, and
then stopped in the ECO stage in three attempts, where the router found no access point
on a flop's scan input (DRT-1231). The routed database also has the core
reset synchronizer 52 to 66 ps ahead of the mean clock arrival, beyond the
44.45 ps port skew. On that database the sign-off's power check reads
34.07 mW on the workload, against 45.84 mW in release 1.2 and the 1.3
target of 41.0 mW. Both faults stand in `signoff/pending`.

The block has one level, so there is no flat timing across a hierarchy to
run here. The chip times its eight copies flat.

## Targets and results

Figures on the SRAMs rest on their typical-only views and are estimates.
The figures below are release 1.2's, from run r14 at commit a38b972, unless
the run column says otherwise. Run r14 rebuilt the layout of r12 byte for
byte, so every figure that r12 measured on it came out the same in r14.
Figures of run r15 are of the release 1.3 change on its route database,
before the ECO, and are not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +7.9 ps, TNS 0, extracted | r14 |
| hold at SS, TT and FF | slack >= 0 | +21.7, +13.1, +7.9 ps | r14 |
| ring clock | 4.0 ns, asynchronous | met, bounded crossings pass | r14 |
| modes | `func`, `shift` at 200 MHz | both timed at SS, TT and FF; shift setup +608.6 ps | r14 |
| port skew | port registers within 44.45 ps of the mean | 24.2 ps at SS, 18.4 ps at FF | r14 |
| throughput | 1 block per lane per cycle | 1.0 (`bench_lane_blocks_per_cycle`) | r14, bench `workload` |
| verdict latency | equal for every TU size, at most 12 cycles | 8 cycles for every size | r14, bench `workload` |
| placed cells | about 50,000 | 50,310 after placement, 58,034 with taps, tree and repair buffers | r01, r14 |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 247.1 to 299.1 ps at SS, 161.1 to 197.8 ps at FF | r14 (`check-clock`) |
| skew | at most 80 ps | 52.0 ps at SS, 36.6 ps at FF | r14 (`check-clock`) |
| flop fanout | at most 24 | 15 | r14 (`check-fanout`) |
| SLVT share | at most 35% of cells | 3.7% (2,155 of 58,034) | r14 (`check-vt`) |
| outline | about 1.3:1 at 53%, frozen | die 163.296 x 125.280 um (20,457.7 um2), core 158.976 x 120.960 um, 1.31:1, 53.0%; 61.5% after routing | r01, r14 |
| pin edges | residual west, gate mask east, link and ring north | as specified | CI (`check_floorplan.tcl` on the placed database, which is r12's and r14's) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; M8 over every rail and SRAM supply pin, M9 over the core | r14 |
| IR drop | at most 2% static per rail, SRAMs at 1.5 and 0.8 mW | SRAMs at their views' 3.19 and 3.16 mW: sign-off VDD 1.87%, VSS 1.89% (issue list 1's SRAM) at the worst alignment that the placement rule allows; over every y phase swept at the allowed x phase, VDD 1.65% to 1.87%, VSS 1.77% to 1.89%; with the specified SRAM power 1.77% and 1.35% (`check-ir-share`) at the sign-off alignment; over the whole bump period VDD 1.43% (best, VDD bump at (0, 10) um) to 4.55% (worst, (12.5, 37.5) um) and VSS 1.46% ((20, 0) um) to 2.30% ((40, 47.5) um), the worst of both at issue list 1's SRAM; all estimates | r14 (sign-off, `check-ir-share`), r13 (sweep on the same layout) |
| power | at most 41.0 mW on the workload (release 1.3) | 45.8 mW in release 1.2; 34.07 mW with the SRAM clock gates, of which the SRAMs 7.64 mW (19.10 mW in release 1.2); all estimates | r14, r15 (route database) |
| DRC, LVS | no marker | 0 router markers, 0 deck markers beyond stock rules, LVS pass | r14 |
| mutants, coverage | sign-off bars | 28 of 30 and 20 of 20 caught (survivors 16 and 30), 100% lines and branches | r14 |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | built by `make views`, with an early Liberty view for hold at each corner; `check-views` passes: the abstract against the GDS, input setup and hold and the latest and earliest output times within 10 ps (largest 9.1 ps) | r14 |

## Build and test

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on
the chip machine, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through detailed placement, `scripts/check_floorplan.tcl`, `signoff run --early` on the placed database, `make check-bad-inputs` and `make check-bad-ir-sweep` |
| `make synth floorplan scan place cts route eco final views` | the flow stage by stage, each with its database under `build/azb/STAGE/`; `views` writes the hand-off LEF, late and early Liberty at SS and FF, netlist, SPEF and SDC to `build/azb/views/` |
| `make signoff` | the full rebuild to GDS and views, `signoff run signoff/azb.toml`, and the project's own checks |
| `make check-clock check-vt check-fanout` | insertion delay and skew, SLVT share, flop fanout on the final database |
| `make model` | the two Murphi models of the region handoff (outside CI) |
| `make check-xsim`, `make check-scan` | four-state reset simulation, scan shift simulation through every chain |
| `make check-views` | the hand-off views held to each other: the abstract LEF against the GDS, each pair of late and early Liberty views against the routed netlist and SPEF under the `func` SDC, at SS and FF |
| `make check-ir-share` | the static drop with the specified SRAM power (1.5 and 0.8 mW), by superposition from the sign-off run and two more power and IR runs (`signoff/ir_share/`) |
| `make grid-probe PROBE_IN=A.odb PROBE_OUT=B.odb` | the grid of the current settings drawn on another database in place of its own, for IR runs before a rebuild; `scripts/ir_split.py` splits the drop of such a run at an SRAM or cell |
| `make ir-sweep` | the static drop at bump alignments over the whole 50 um period, one `signoff run --only ir` each with the feed points of `scripts/bump_sources.py`, with a table of both rails and their worst nodes (outside CI, about an hour) |
| `$PYTHON_EXE scripts/drc_windows.py DRC_FOLDER...` | the deck windows that several `signoff run --only drc --seed N` draws reached together (outside CI) |
| `make power-split` | the workload power of the sign-off's power check by group, kind and Vt class |
| `scripts/power_estimate.sh DB OUT` | the workload power of a placed or clock-tree database before routing (the locked bench's `workload` run on the netlist, SAIF, OpenSTA at TT), with power by group and unit and a duty table of the SRAMs, clock gates and ungated flops (outside CI, about 50 minutes) |
| `CHECK_DB=DB LEVELS_OUT=F openroad -exit scripts/clock_levels.tcl`, `scripts/clock_level_power.py F INSTANCES` | the clock tree's cells by level, and their power from an estimate's `instances.tsv` |
| `make check-bad-inputs`, `make check-bad-clock`, `make check-bad-views`, `make check-bad-ir-share` | each own check on an input broken on purpose (`tests/cases/bad_inputs`), which must fail with the line that names the fault; the first runs in CI on the placed database, the others with `make signoff` on the final one |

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

- Release 1.3 is not signed off. Its release run r15 stops in the ECO
  stage: detailed routing reports no access point on
  `g_lane[2].u_lane/block[53]_reg/SI` (DRT-1231) in its second
  search-and-repair pass, in three attempts: as built, with a free site
  beside the ECO's new cells, and with the router's pin access analysis
  run again first (runs/r15-release.rst). The cause is not found.
- In r15 the core reset synchronizer's clock, chosen at the clock-tree
  stage for the removal check, leads the mean clock arrival by 65.5 ps at
  SS, and by 52.3 ps after the ECO's clock buffer, against the 44.45 ps
  port skew. The clock tree of release 1.3 is otherwise within 66 ps.
- The release 1.3 power figure (34.07 mW) is the sign-off's power check on
  the route database of r15, before the ECO's hold buffers. It is not
  `runs/signoff.csv`'s figure, which stays release 1.2's 45.84 mW.
- No register gained a clock gate. The seldom-loading registers (settings,
  scoreboard tags, lengths and counters, sequencer close flags) draw 0.5 to
  0.6 mW in all on the workload (estimate), and the SRAM gates alone meet
  the power target.
- The workload reads no decision buffer: every answer comes from the bypass
  registers. The buffers' read power and the read path's activity are not
  in the power figure.
- The bump placement rule is release 1.2's and does not carry over. On the
  route database of release 1.3 (run r15, before the ECO) VSS holds 2% at
  all 51 alignments swept (at most 1.66%), but VDD reaches 2.36% at VDD y
  phases of 0 to 7.5 um, where the southern row of VDD pads lies partly off
  the die, and 2.08% at x phase 10 um with y 30 to 40 um. At the rule's x
  phase of 5 um, y phases 20 to 47.5 um pass. A rule for release 1.3 needs
  its final database and the y edge measured in 0.5 um steps.
- The locked limits' note on SRAM power describes release 1.2. With gated
  clocks a decision buffer draws 1.28 mW on the workload, below the
  specified 1.5 mW, so the sign-off's IR check alone no longer covers the
  specified SRAM power. `make check-ir-share` covers it.
- Static drop is within 2% only with the VDD bumps at x = 55, 105 and
  155 um of the die, and every copy must be placed so (doc/integration.rst,
  "Power"). The y phase is free, swept at 10 um steps. At other x phases
  VDD reaches 4.55% and VSS 2.30%, both at issue list 1 in the north-east
  corner (run r13). Three grid changes on M8 and M9 took the worst VDD drop
  to 3.8% to 4.0% at best, since the cells around the list already drop
  16 mV through the grid's sheet, which the deck's M8 and M9 rules leave no
  room to lower. Meeting 2% at every phase needs a floorplan with the list
  away from the corner.
- Detailed routing stops after 13 passes, because the router's stubborn-tile
  pass needed more than the machine's 47 GB twice. Runs r06, r07, r08, r10,
  r12 and r14 reached 0 markers within them, so the cap was not raised.
- The deck runs on 45 of the die's 221 windows. Eight more draws on the same
  layout passed too (run r14), and together the nine reached 153 of the
  windows. The other 68 were not checked.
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
  equivalence proof does not finish in its time, also on an unloaded
  machine, so it counts as a survivor.
- A dropped region is recognised only while the order being served is fewer
  than 128 regions behind the stream. Past 256 dropped regions an order can
  be served with a later region's records. This needs 256 regions started
  without credit while the controller holds an order.
- A commit in flight at a core reset is either applied or lost. Software
  commits again after a core reset.
- The verdict latency is counted to the decision buffer's write stage (the
  pack register), which every block reaches 8 cycles after the pins. An even
  4x4 block's verdict is written to the SRAM with its odd partner.
- Hold inside the block at FF has 7.9 ps of margin, the ECO's target. The
  chip's flat timing of the copies must confirm it.
