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

![placement](runs/r01-place.png)

Placement of run r01: lanes 0 to 3 from red (south) to blue, the scoreboard
green, the decision buffers and issue lists dark grey.

**Status: not signed off.** The design is placed and meets setup at SS with
ideal clocks. The clock tree, routing, GDS and the full sign-off run are the
open work, listed below.

## Targets and results

Figures on the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 889 ps, WNS >= 0 | +24.5 ps after placement, ideal clocks | r01 |
| hold at SS and FF | >= 0 | not yet measured on a routed design | |
| ring clock | 4.0 ns, asynchronous | constrained, bounded crossings | r01 (`signoff --early`) |
| modes | `func`, `shift` at 200 MHz | both constrained, `signoff --early` passes | r01 |
| throughput | 1 block per lane per cycle | 1.0 (`bench_lane_blocks_per_cycle`) | bench `workload` |
| verdict latency | equal for every TU size, at most 12 cycles | 8 cycles for every size | bench `workload` |
| placed cells | about 50,000 | 50,310 (four lanes) | r01 |
| insertion delay, skew | at most 350 ps, 80 ps | not yet measured on a routed design | |
| flop fanout | at most 24 | not yet measured on a routed design | |
| SLVT share | at most 35% of cells | 0.7% after placement | r01 |
| outline | about 1.3:1 at 53% | 158.976 x 120.960 um core, 1.31:1, 53.0% | r01 |
| pin edges | residual west, gate mask east, link and ring north | as specified, `scripts/check_floorplan.tcl` passes | r01 |
| layers | signals M1 to M7, power M8 and M9 | set in the flow; M8 straps only over the SRAMs so far | r01 |
| IR drop | at most 2% static per rail | not yet measured | |
| mutants, coverage | signoff bars | 29 of 30 and 20 of 20 caught; 100% lines and branches | CI |

## Build and test

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, as installed on
the chip machine, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through detailed placement, `scripts/check_floorplan.tcl` and `signoff run --early` on the placed database |
| `make synth floorplan scan place cts` | the flow stage by stage, each with its database under `build/azb/STAGE/` |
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

- Clock tree with extracted parasitics, routing, GDS, ECO and the full
  sign-off run.
- The power grid has M9 straps over the core and M8 straps only over the
  SRAMs, not the M8 and M9 mesh of the plan.
- Mutant 16 (issue list 1 write enable stuck at 1) survives. It writes only
  an entry that has just been read and that the next order rewrites before
  reading, so no port shows it.
- A dropped region is recognised only while the order being served is fewer
  than 128 regions behind the stream. Past 256 dropped regions an order can
  be served with a later region's records. This needs 256 regions started
  without credit while the controller holds an order.
- A commit in flight at a core reset is either applied or lost. Software
  commits again after a core reset.
