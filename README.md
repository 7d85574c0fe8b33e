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
is frozen at commit `d7930f6`; since then every clock gate is held open in reset (commit
`38f8dcf`), and equivalence passes on both levels with it.

## Targets and results

Cluster figures are from run bc-8 and top figures from run top-11, which is built on bc-8's
cluster views. Both stand for the flow of commit `1ed3907` (the cluster's stages were carried
over where that flow leaves their inputs unchanged byte for byte, `runs/beam_cluster_bc8.rst`)
and were signed off with extracted parasitics, 5% derate and 220 ps setup uncertainty, unless a row names another source. The own
checks ran on the same layouts with sign-off's parasitics.

| target | limit | beam_cluster | cpt_top | source |
|---|---|---|---|---|
| setup, all modes and corners | no violation | -0.866 ns at slow (60 endpoints, func); met at typical and fast and in shift | func -0.072 ns at slow (15 endpoints, interpolator multiplier); shift met | signoff slack |
| hold, all modes and corners | no violation | met (+0.036 ns at fast) | func met; shift -0.275 ns at slow, -0.147 ns at fast (220 to 304 endpoints from `scan_in[16]` and `adc_i`) | signoff slack |
| flat timing through the hierarchy | no violation | | func setup -1.039 ns at slow inside `u_cluster1` (the cluster's own step-register path), hold met (+0.012 ns at fast); shift hold -0.427 ns at slow, -0.216 ns at fast from `scan_in[16]` | own check |
| slew, capacitance, fanout | Liberty and kit limits | 1 capacitance pin over (333 fF); slews met; every port buffered | 1 capacitance pin over (323 fF); slews met; every port buffered | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.626 ns at slow (mean 2.117) | 4.362 ns at slow through the hierarchy (mean 3.829, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | clk_core 0.637 ns at slow (miss), pass at fast | clk_core 0.768 ns at slow (miss); clk_adc 0.027, clk_host 0.163 ns | own check |
| scheduled offsets | each within 100 ps of intent, at most 1.0 ns | miss at slow: accumulator banks at +0.550 ns mean, 64 of 1,448 pins more than 0.1 ns from +0.50; SRAMs -0.722 and -0.716 ns against -0.80; all pass at fast | pass: knot tables -0.752 and -0.725 ns, FIFO -0.754 ns against -0.80, FIFO `B_CLK` -0.063 ns against 0 (fast -0.321, -0.297, -0.310, -0.019) | own check |
| port skew | 1.2 ns | pass | pass (clk_scan in shift included) | signoff clocks |
| hold buffers | under 8% of cell area | 1.71% | 1.48% | own check |
| utilisation | 56% | 57.6% (miss: cells grew 23% from synthesis against the 19% allowed for) | 55.8% of the band (pass) | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.035% | pass | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 14% of its limit | worst Metal1 rail 24% of its limit | own check |
| DRC | clean | clean | clean | signoff drc |
| LVS, antennas, routing | clean | clean | clean (cluster inputs not judged: the abstract has no antenna values) | signoff |
| stricter antenna deck | ratio 220 may stand | worst 202.6, none over 220 | one net at 514.2 (an ECO port buffer driven by a cluster output, no diode) | `runs/antenna_strict.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | fail: chain 2 ends on the reset synchroniser's first stage | fail: chain 16 likewise; the reset into the cluster pins cannot be followed (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains shift, but chain 2 ends on a synchroniser's first stage (fail) | 20 chains shift, but chains 2, 6, 10, 14 and 16 end on a synchroniser's first stage (fail) | own check |
| power (workload) | recorded | 48.3 mW | 208.3 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | | 4.00 | signoff bench |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | 26 of 30 and 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% each | 99.8% and 99.6% | 99.5% and 99.3% | signoff coverage |
| cells | 17,000 estimated per cluster and 12,000 of the top's own (80,000 placed in all); 51,000 a cluster allowed | 39,495 logic cells, 53,795 placed | 13,920 logic cells of its own, 20,275 placed; 171,900 with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 926.40 x 2,075.22 um | 3,785.76 x 2,381.40 um | signoff goals |

The cluster is well above the 17,000 cells of the first estimate; *Pennywort-CPT plan*, Correlator
lanes and Measured at first synthesis, give the figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review* and *Pennywort-CPT integration notes* |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and clock muxes behind wrappers |
| `model/` | bit-exact Python reference model (`python3 -m model.cpt_model --selftest`) |
| `tb/`, `tests/cases/` | self-checking top-level bench and its model-generated cases (`python3 tests/cases/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the skew schedule of each level (`LEVEL.skew`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each writing a checkpoint under `build/` |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset run, scan shift, clock and timing targets, geometry and grid current, the core reset into the clusters |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME` (its IHP extraction rules and
layer map are read, not copied).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants at both levels, the cluster through global placement with the flow checks, the floorplan check and its failing case, sign-off's early checks at both levels, the four-state run and the clock-gate reset check, each with its failing case |
| `make` | both levels to GDS and the hand-off views in `build/LEVEL/views/` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks (`own-checks-timing`, `own-checks-geometry`, `scan-shift`, `four-state`, `gate-reset`, `check-reset-entry` and their failing cases); it fails at the end if any step failed |
| `make STAGE-LEVEL` | one stage: synth, floorplan, scan, pdn, tap, gplace, place, cts, skew, repair, groute, route, eco; a stage reruns when the content of its inputs changes |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

Each is in `signoff/pending` with its figure.

- Cluster setup misses by 0.866 ns at slow. The worst path runs through one buffer that the
  ECO's electrical repair sized against an estimate of a net that did not exist yet; once routed
  it carries 333 fF, which is also the one capacitance miss. A second ECO round on a copy of the
  result met every electrical limit and left setup at -0.727 ns on the step register's fan-out
  (`runs/beam_cluster_bc8.rst`). The top's one capacitance miss has the same cause.
- Shift hold at the top misses by 0.275 ns on the input paths from `scan_in[16]` and `adc_i`
  into the ADC domain: once routed, the shift balance left the ADC registers later than the mean
  that the port budgets count from, and the ECO repairs hold in the functional mode only.
- Crossings fail at both levels because a scan chain ends on a reset synchroniser's first
  stage, whose D is tied high and which the stitching step did not recognise as a first stage.
  The rule is fixed in the stitching step for the next rebuild.
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a 'tool:'
  row). The project's own `make check-reset-entry` stands in: it walks from each cluster's
  `rst_n` back to the port through buffers only and requires the cluster's own reset crossing
  to pass.
- Own checks that miss: the cluster's utilisation is 57.6% (its cells grew 23% from synthesis
  against the 19% that the floorplan allows), `clk_core` skew is 0.637 ns in the cluster and
  0.768 ns at the top at slow, the cluster's accumulator offset spreads 0.12 ns around its
  +0.55 ns mean, flat timing carries the cluster's setup miss and the top's shift hold, and the
  scan-shift check rejects the chains that end on a reset synchroniser.
- The kit's stricter antenna deck finds one net at 514.2 at the top, where a port buffer that
  the ECO adds takes a cluster output with no diode (`runs/antenna_strict.rst`).
- `signoff` is not signed off at either level; `runs/signoff.csv` holds both levels' figures of
  runs bc-8 and top-11.
