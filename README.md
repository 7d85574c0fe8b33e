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

![cpt_top after routing](runs/cpt_top_final.png)

The design is not signed off. Both levels go through scan, clock trees, the skew schedule,
routing, an ECO round and GDS, and `signoff run` has been run in full on each, in both modes
at every corner. Every miss is listed with its figure and cause in `signoff/pending`. The RTL
is frozen at commit `d7930f6`.

## Targets and results

Cluster figures are from sign-off on run bc-7 (flow of commit `ee063b1`, RTL frozen at
`d7930f6`). Top figures are from sign-off on run top-9 (flow of commit `d0ef8e1`), which is
built on bc-7's cluster views. Both use extracted parasitics, 5% derate and 220 ps setup
uncertainty, unless a row names another source. The own checks ran on the same layouts, with
sign-off's parasitics (`checks/timing/spef_divider.py` matches their names to the netlists).

| target | limit | beam_cluster | cpt_top | source |
|---|---|---|---|---|
| setup, all modes and corners | no violation | -0.968 ns at slow (168 endpoints); met at fast | func met at every corner; shift -0.781 ns at slow (reset ports) | signoff slack, bc-7 and top-9 |
| hold, all modes and corners | no violation | +0.034 ns (fast) | func -0.075 ns at fast (1 endpoint); shift -2.101 ns at slow (240 endpoints) | signoff slack, bc-7 and top-9 |
| flat timing through the hierarchy | no violation | | func setup -1.107 ns at slow (inside u_cluster0), hold -0.109 ns at fast; shift setup -1.017 ns, hold -2.177 ns | own check, top-9 |
| slew, capacitance, fanout | Liberty and kit limits | 28 slew pins, 1 capacitance pin over; 35 unbuffered ports | 1 capacitance pin over (314 fF); 93 unbuffered ports | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.426 ns at slow | 4.088 ns at slow (mean 3.629, working target 4.3) | own check, bc-7 and top-9 |
| skew apart from scheduled offsets | 0.6 ns per domain | 0.410 ns at slow, 0.206 ns at fast | clk_host 0.765 ns at slow (miss); clk_core 0.460, clk_adc 0.025 | own check |
| scheduled offsets | each within 100 ps of intent, at most 1.0 ns | pass: SRAMs -0.820 and -0.778 ns against -0.80; accumulators +0.481 against +0.50 | miss: knot tables -0.610 and -0.643 ns against -0.80 | own check |
| port skew in shift | 1.2 ns | pass | clk_scan 1.71 ns (miss) | signoff clocks |
| hold buffers | under 8% of cell area | 1.45% | 0.49% | own check |
| utilisation | 56% | 65.4% (miss) | 49.4% of the band (miss, 40 um routing allowance) | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check, top-9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.035% | pass | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 14% of its limit | worst Metal1 rail 14% of its limit | own check |
| DRC | clean | clean | 6 markers at two channel strap joins (TM1.b, TV2.a, TV2.b) | signoff drc |
| LVS, antennas, routing | clean | clean | clean (cluster inputs not judged: the abstract has no antenna values) | signoff |
| gate-level simulation | bench passes | pass | **fails**: beams 16 to 31 differ from the model | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | 5 unlisted Gray and toggle bits; reset into the cluster pins not followed | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains, pass | 20 chains (the clusters' linked in), pass | own check |
| power (workload) | recorded | 48.4 mW | 209.2 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | | 4.00 | signoff bench |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | pass | signoff mutants |
| coverage, lines and branches | 90% each | 99.8% and 99.6% | 99.5% and 99.3% | signoff coverage (in CI) |
| cells | 34,000 planned per cluster, 51,000 allowed | 44,482 logic cells, 57,527 placed | 15,460 of its own at synthesis | signoff size |
| die | from 56% | 877.9 x 1,973.2 um | 3,591.8 x 2,332.3 um | floorplan, bc-7 and top-9 |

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

- The top's gate-level simulation fails for the beams that take their knots from the second
  dynamics table (beams 16 to 31), on the synthesised netlist as on the routed one, while the
  RTL bench and equivalence pass. The cause is not yet found.
- Cluster setup misses by 0.968 ns at slow in the loop engine. The ECO's full reroute made the
  worst path worse at both levels (cluster -0.666 to -0.968 ns; top -0.549 to -1.066 ns by the
  flow's own extraction) and removed the port buffers. An incremental reroute was tried and
  failed (`runs/beam_cluster_eco_trials.rst`).
- Shift mode at the top: hold repair runs in the functional mode only, so the ADC FIFO's
  pointers meet their synchronisers 2.1 ns early under the one scan clock, and clk_scan's port
  skew is 1.71 ns.
- The top's knot-table clock offsets land 0.16 to 0.19 ns short of their -0.80 ns intent, and
  the FIFO's clk_host pin is not on the schedule.
- Utilisation is 65.4% in the cluster and 49.4% in the top band against 56%. The band holds a
  40 um routing allowance (`runs/cpt_top_route.rst`); the outline for 56% is in the plan's
  floorplan section.
- Six DRC markers where the top's TopMetal1 channel straps meet TopVia2, five unlisted
  crossings and the reset check at the cluster pins.
- Until this state the own timing checks read sign-off's SPEF against the netlists with most
  wires unannotated, so the earlier records of the cluster's insertion delay (2.123 ns), skew
  (0.583 ns) and SRAM offsets (-0.61 ns) were wrong. The figures above come from the corrected
  reading.
- `signoff` is not signed off at either level; `runs/signoff.csv` holds the cluster's figures.
