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

![final layout](runs/r04-final.png)

Final layout of run r04: lanes 0 to 3 from red (south) to blue, the
scoreboard green, sequencer and settings purple, the ring node brown, the
decision buffers and issue lists dark grey and fill light grey.

**Status: not signed off.** The first full pass reached GDS and ran the whole
sign-off (run r04): 22 checks pass, and rtl, routing, ir, drc, lvs and slack
fail. Every miss is listed in `signoff/pending` with its figure and cause.
The RTL and the outline are frozen (doc/plan.rst, "RTL freeze").

## Targets and results

Figures on the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, slack >= 0 | +17.5 ps, TNS 0, extracted | r04 |
| hold at SS and FF | slack >= 0 | -2.6 ps at FF, 2 SRAM write-data pins (open) | r04 |
| ring clock | 4.0 ns, asynchronous | met, bounded crossings pass | r04 |
| modes | `func`, `shift` at 200 MHz | both timed at SS, TT and FF | r04 |
| throughput | 1 block per lane per cycle | 1.0 (`bench_lane_blocks_per_cycle`) | bench `workload` |
| verdict latency | equal for every TU size, at most 12 cycles | 8 cycles for every size | bench `workload` |
| placed cells | about 50,000 | 50,310 after placement (four lanes) | r01 |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 233.7 to 313.0 ps at SS | r04 (`check-clock`) |
| skew | at most 80 ps | 79.4 ps at SS, 54.8 ps at FF | r04 (`check-clock`) |
| flop fanout | at most 24 | 22 | r04 (`check-fanout`) |
| SLVT share | at most 35% of cells | 3.4% | r04 (`check-vt`) |
| outline | about 1.3:1 at 53% | core 158.976 x 120.960 um, 1.31:1, 53.0% | r01 |
| pin edges | residual west, gate mask east, link and ring north | as specified | r01 (`check_floorplan.tcl`) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power M9 over the core, M8 over the SRAMs | r04 |
| IR drop | at most 2% static per rail | VDD 11.0%, VSS 7.3% (open) | r04 |
| power | | 53.3 mW on the workload, an estimate | r04 |
| DRC, LVS | no marker | 81 router markers on M3, 2 LVS shorts, 32,867 deck markers in the grid's vias (open) | r04 |
| mutants, coverage | sign-off bars | 29 of 30 and 20 of 20 caught, 100% lines and branches | r04 |

## Build and test

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on
the chip machine, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through detailed placement, `scripts/check_floorplan.tcl` and `signoff run --early` on the placed database |
| `make synth floorplan scan place cts route eco final views` | the flow stage by stage, each with its database under `build/azb/STAGE/`; `views` writes the hand-off LEF, Liberty at SS and FF, netlist, SPEF and SDC to `build/azb/views/` |
| `make signoff` | the full rebuild to GDS and views, `signoff run signoff/azb.toml`, and the project's own checks |
| `make check-clock check-vt check-fanout` | insertion delay and skew, SLVT share, flop fanout on the final database |
| `make model` | the two Murphi models of the region handoff (outside CI) |
| `make check-xsim`, `make check-scan` | four-state reset simulation, scan shift simulation through every chain |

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

The rows of `signoff/pending`, with their causes, are the next work:

- Power grid: the M2-to-M9 via stacks under every M9 strap land on M3 and
  M7, which leaves 81 router markers on M3 (two of them LVS shorts), 3,410
  ``M7.W.2`` markers and 29,457 ``V8.S.1-2`` markers, and the M9-only mesh
  drops 11.0% on VDD and 7.3% on VSS against 2%. An M8 mesh over the rows was
  refused by pdngen (PDN-0179), so the grid needs another structure.
- Hold of -2.6 ps at two SRAM write-data pins at FF. The ECO stage inserts
  the buffers, but its incremental route hands the router every net and
  fails, so that stage was passed over by hand in this run.
- The sign-off ``rtl`` check failed on the first-pass netlist because of the
  prefetch queue's register names. The RTL now declares the array packed,
  and the check passed on a floorplan database of the changed RTL. The full
  flow has not been rerun on it.
- Clock skew is 79.4 ps against 80 ps.
- Detailed routing stops after 13 passes, because the router's stubborn-tile
  pass needed more than the machine's 47 GB twice.
- Mutant 16 (issue list 1 write enable stuck at 1) survives. It writes only
  an entry that has just been read and that the next order rewrites before
  reading, so no port shows it.
- A dropped region is recognised only while the order being served is fewer
  than 128 regions behind the stream. Past 256 dropped regions an order can
  be served with a later region's records. This needs 256 regions started
  without credit while the controller holds an order.
- A commit in flight at a core reset is either applied or lost. Software
  commits again after a core reset.
- The verdict latency is counted to the decision buffer's write stage (the
  pack register), which every block reaches 8 cycles after the pins. An even
  4x4 block's verdict is written to the SRAM with its odd partner.
