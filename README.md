# Pennywort-CPT

Pennywort-CPT is the 32-beam carrier-phase tracking array of a LEO timing receiver, built in IHP
SG13G2 at 137.5 MHz. Complex 8+8-bit ADC samples at 32 MS/s cross into the core clock and are
sent to four hardened beam clusters (`beam_cluster`, eight beams each). Each cluster correlates
every sample against its beams' carrier and code replicas, and after every epoch strobe runs a
third-order carrier loop, a code loop, a cycle-slip check and a measurement record per beam. The
top level (`cpt_top`) holds the sample FIFO, the configuration-packet decoder, the dynamics
interpolator with its two knot tables, the measurement packer with its two-port FIFO to the host
clock, and the timebase port. There are 11 SRAMs: two in each cluster and three at the top.

![beam_cluster after routing](runs/beam_cluster_final.png)

The design is not signed off. Both levels go through scan, clock trees, the skew schedule,
routing, an ECO round and GDS, and `signoff run` has been run on each. Every miss is listed with
its figure and cause in `signoff/pending`. The RTL is frozen at commit `d7930f6`.

## Targets and results

Cluster figures are from sign-off on run bc-7 (commit `ee063b1` flow, RTL frozen at `d7930f6`),
with extracted parasitics, 5% derate and 220 ps setup uncertainty, unless a row names another
source. The own checks ran on the same layout. Top figures are from the flow's own reports
(placement parasitics) because the top has not reached a routed database with the final
cluster views.

| target | limit | beam_cluster | cpt_top | source |
|---|---|---|---|---|
| setup, all modes and corners | no violation | -0.968 ns at slow (168 endpoints); met at fast | -0.328 ns at global route (flow estimate) | signoff slack, bc-7; top-7 |
| hold, all modes and corners | no violation | +0.034 ns (fast) | +0.030 ns at global route (flow estimate) | signoff slack, bc-7; top-7 |
| slew, capacitance, fanout | Liberty and kit limits | 28 slew pins, 1 capacitance pin over; fanout met | not routed | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.123 ns at slow | not routed | own check, bc-7 |
| skew apart from scheduled offsets | 0.6 ns per domain | 0.583 ns at slow, 0.297 ns at fast | not routed | own check, bc-7 |
| scheduled offsets | each within 100 ps of intent, at most 1.0 ns | SRAMs -0.61 and -0.57 ns against -0.80 (miss); accumulators +0.43 against +0.50 | within 100 ps at placement | own check, bc-7; skew stage, top-7 |
| hold buffers | under 8% of cell area | 1.45% | not routed | own check, bc-7 |
| utilisation | 56% | 65.4% routed (miss) | 55.6% of the band at global route | own check, bc-7 and top-7 |
| plain channels between clusters | 20 um or less | | 20.0 um | own check, top-7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass (grid only; no routing on TopMetal2) | own check, bc-7 and top-7 |
| static IR drop | 1.5% | 0.035% | not routed | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 14% of its limit | not routed | own check, bc-7 |
| DRC, LVS, antennas | clean | clean | not routed | signoff, bc-7 |
| scan shift through every chain | no mismatch | 4 chains, pass | not routed | own check, bc-7 |
| power (workload) | recorded | 48.4 mW | | signoff power, bc-7 |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | | 4.00 | signoff bench |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | 26 of 30 and 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% each | 99.8% and 99.6% | 99.5% and 99.3% | signoff coverage (in CI) |
| cells | 34,000 planned per cluster, 51,000 allowed | 44,482 logic cells, 57,527 placed | 13,917 of its own at synthesis | signoff size, bc-7 |
| die | from 56% | 877.9 x 1,973.2 um | 3,591.8 x 2,294.5 um | floorplan, bc-7 and top-7 |

The cluster is about 2.6 times the 17,000 cells of the first estimate at two lanes; *Pennywort-CPT
plan*, Correlator lanes, gives the figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review* and *Pennywort-CPT integration notes* |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and clock muxes behind wrappers |
| `model/` | bit-exact Python reference model (`python3 -m model.cpt_model --selftest`) |
| `tb/`, `tests/cases/` | self-checking top-level bench and its model-generated cases (`python3 tests/cases/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the skew schedule of each level (`LEVEL.skew`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each writing a checkpoint under `build/` |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset run, scan shift, clock and timing targets, geometry and grid current |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME` (its IHP extraction rules and
layer map are read, not copied).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants at both levels, the cluster through global placement with the flow checks, the floorplan check and its failing case, sign-off's early checks at both levels, and the four-state run with its failing case |
| `make` | both levels to GDS and the hand-off views in `build/LEVEL/views/` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks (`own-checks-timing`, `own-checks-geometry`, `scan-shift`, `four-state` and their failing cases); it fails at the end if any step failed |
| `make STAGE-LEVEL` | one stage: synth, floorplan, scan, pdn, tap, gplace, place, cts, skew, repair, groute, route, eco; a stage reruns when the content of its inputs changes |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

Each is in `signoff/pending` with its figure.

- The top has not been routed with the routed cluster's views. Its first global route
  overflowed under the knot tables (`runs/cpt_top_band_congestion.rst`); the second table now
  stands in the north-east and the band is sized for 56% after growth, and the top's detailed
  route was still running when this state was recorded. No whole sign-off run exists at the top,
  so flat timing and the top's own checks have not run.
- Cluster setup misses by 0.968 ns at slow in the loop engine. The ECO round made the worst path
  worse (-0.666 to -0.968 ns) because it reroutes every net; it also removed the port buffers
  (`runs/beam_cluster_routed_timing.rst`).
- The SRAM clock offsets land 0.19 to 0.23 ns short of their -0.80 ns intent on the routed
  cluster, because the skew stage measures with placement estimates.
- Utilisation is 65.4% in the routed cluster against the 56% target. The outline for 56% after
  growth is given in the plan's floorplan section.
- The measurement FIFO's clk_host pin is not on the skew schedule.
- The SRAM inputs of the loop-state SRAM see slews up to 1.0 ns against 0.595 ns.
- `signoff` is not signed off at either level.
