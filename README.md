# Pennywort-CPT

Pennywort-CPT is the 32-beam carrier-phase tracking array of a LEO timing receiver, built in IHP
SG13G2 at 137.5 MHz. Complex 8+8-bit ADC samples at 32 MS/s cross into the core clock and are
sent to four hardened beam clusters (`beam_cluster`, eight beams each). Each cluster correlates
every sample against its beams' carrier and code replicas, and after every epoch strobe runs a
third-order carrier loop, a code loop, a cycle-slip check and a measurement record per beam. The
top level (`cpt_top`) holds the sample FIFO, the configuration-packet decoder, the dynamics
interpolator with its two knot tables, the measurement packer with its two-port FIFO to the host
clock, and the timebase port. There are 11 SRAMs: two in each cluster and three at the top.

![cpt_top after routing, with its four beam clusters](runs/cpt_top_final.png)

The design is **not signed off**. Both levels are built from a clean checkout to GDS by
`make signoff`, through scan, clock trees, the skew schedule, routing and a two-round ECO, and
`signoff run` has been run in full on each, in both modes at every corner. The top meets
setup and hold everywhere. The cluster misses setup at slow by 0.216 ns on three endpoints of
its loop engine's divider, so neither level gives SIGNOFF PASS. Every miss is listed with its
figure and cause in `signoff/pending`. The RTL is frozen at commit `d7930f6`; since then every
clock gate is held open in reset (commit `38f8dcf`), and equivalence passes on both levels.

## Targets and results

The figures come from the clean-checkout `make signoff` that finished at commit `a9a458f`
(`build/` empty at the start, eight threads): run bc-9 for the cluster and run top-12 for the
top, built on bc-9's views. The run was restarted three times on faults of the Makefile, which
changed no stage's inputs; `runs/release.rst` records how. Sign-off uses extracted parasitics, 5% derate and 220 ps setup uncertainty.
The own checks ran on the same layouts with sign-off's parasitics.

| target | limit | beam_cluster (bc-9) | cpt_top (top-12) | source |
|---|---|---|---|---|
| setup, all modes and corners | no violation | **-0.216 ns** at slow (3 endpoints, func); met at typical and fast and in shift | met (+0.303 ns) | signoff slack |
| hold, all modes and corners | no violation | met (+0.057 ns) | met (+0.066 ns), shift included | signoff slack |
| flat timing through the hierarchy | no violation | | **func setup -0.360 ns** at slow inside `u_cluster2` (the cluster's divider path); func hold and shift met | own check |
| slew, capacitance, fanout | Liberty and kit limits | met; every port buffered | met; every port buffered | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.669 ns at slow (mean 2.123) | 4.716 ns at slow through the hierarchy (mean 4.154, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | **clk_core 0.607 ns** at slow; fast passes | **clk_core 0.802 ns** at slow; clk_adc 0.028, clk_host 0.072 ns | own check |
| scheduled offsets | each within 100 ps of intent, at most 1.0 ns | **accumulator banks**: 134 of 1,448 pins more than 0.1 ns from +0.50 at slow (mean +0.530); SRAMs -0.860 and -0.762 ns against -0.80; fast passes | **`u_dyn_table1` -0.678 ns** against -0.80 and **FIFO `B_CLK` -0.125 ns** against 0 at slow; the rest and fast pass | own check, `doc/skew_schedule.rst` |
| port skew | 1.2 ns | pass | pass (clk_scan in shift included) | signoff clocks |
| hold buffers | under 8% of cell area | 1.65% | 0.65% | own check, `doc/hold_buffers.rst` |
| utilisation | 56% | 55.9% | 55.6% of the band | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.033% | 0.349% | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 13% of its limit | worst Metal1 rail 21% of its limit | own check |
| DRC, LVS, antennas, routing | clean | clean | clean (cluster inputs not judged: the abstract has no antenna values) | signoff |
| stricter antenna deck | ratio 220 may stand | worst 202.5, none over 220 (in the top's GDS) | none over 220 | `runs/antenna_strict.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | pass, except the reset into the cluster pins, which sign-off cannot follow (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains pass | 20 chains pass | own check |
| four-state reset run, clock gates open in reset | no unknown control output | | pass | own check |
| power (workload) | recorded | 48.3 mW | 208.9 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | 4.00 | signoff bench |
| mutants, coverage | as locked | pass | pass | signoff |
| cells | estimated 17,000 a cluster and 12,000 of the top's own, 80,000 placed; at most 51,000 and 36,000 | 39,495 logic cells, 53,575 placed | 13,920 logic cells of its own, 19,954 placed; 171,900 logic and 234,254 placed with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 938.40 x 2,105.46 um | 3,833.76 x 2,407.86 um | signoff goals |

The cells are well above the specification's estimates; *Pennywort-CPT plan*, Correlator lanes
and Measured at first synthesis, give the figures and the difference.

## Release 1.0

Release 1.0 is made from the routed databases of runs bc-9 and top-12, which are not signed
off. `signoff run --release` on the same build gave:

| level | verdict | open or failed |
|---|---|---|
| `beam_cluster` | not released (28 passed) | slack: setup -0.216 ns at slow |
| `cpt_top` | not released (28 passed) | crossings: the reset into the cluster pins (a `tool:` row); levels: the cluster is not signed off |

`runs/release.rst` holds the runs and their lines. The hand-off views of the same build were read
back once: the LEFs into OpenROAD and the top's GDS with the cluster's in KLayout pass, and
timing the top with the cluster's model fails against flat timing (`runs/views_readback.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review*, *Pennywort-CPT integration notes*, and the generated *Pennywort-CPT skew schedule* and *Pennywort-CPT hold buffers* of runs bc-9 and top-12 |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and clock muxes behind wrappers |
| `model/` | bit-exact Python reference model (`python3 -m model.cpt_model --selftest`) |
| `tb/`, `tests/cases/` | self-checking top-level bench and its model-generated cases (`python3 tests/cases/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the skew schedule of each level (`LEVEL.skew`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each writing a checkpoint under `build/` |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset run, scan shift, clock and timing targets, geometry and grid current, the core reset into the clusters, the hand-off reports and the views read-back |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `-j2` signs the cluster off while the top is built), then the own checks (`own-checks-timing`, `own-checks-geometry`, `scan-shift`, `four-state`, `gate-reset`, `check-reset-entry`, their failing cases, and the skew schedule and hold-buffer reports); it fails at the end if any step failed |
| `make views`, `make views-readback` | the hand-off views of both levels in `build/LEVEL/views/` and the reports in `build/views/` (after `make signoff`, whose parasitics the reports read), then each view read back with OpenSTA, OpenROAD and KLayout |
| `make STAGE-LEVEL` | one stage: synth, floorplan, scan, pdn, tap, gplace, place, cts, skew, repair, groute, route, eco; a stage reruns when the content of its inputs changes |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

Each is in `signoff/pending` with its figure. The cluster's setup and the schedule have had
three recorded attempts each (runs bc-7, bc-8 and bc-9; `runs/beam_cluster_bc9.rst`).

- Cluster setup misses by 0.216 ns at slow on three `quotient` bits of the loop engine's
  divider, and by 0.360 ns in flat timing. The path runs through 36 one-drive `rebuffer` cells in
  a row that the repair stage's setup repair strung on it. The repair stage removes such chains
  at the top only; enabling the same step for the cluster needs a rebuild of both levels. An
  ECO round that removed them on the routed database stopped in the incremental global route
  (GRT-0703).
- The skew schedule misses at slow: the cluster's accumulator banks spread 0.218 ns around
  +0.530 ns (134 of 1,448 pins more than 0.1 ns from +0.50), and at the top `u_dyn_table1` lands
  at -0.678 ns against -0.80 and the measurement FIFO's `B_CLK` at -0.125 ns against 0. The skew
  stage sets the offsets on placement estimates, and nothing trims them after routing.
- `clk_core` skew over unscheduled registers is 0.607 ns in the cluster and 0.802 ns at the top
  at slow, against 0.6 ns.
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a `tool:`
  row, still so with `signoff` 1.6d). The project's own `make check-reset-entry` stands in: it
  walks from each cluster's `rst_n` back to the port through buffers only and requires the
  cluster's own reset crossing to pass.
- The top is therefore not signed off either: its `levels` item needs the cluster's PASS.
- Reading the views back (`make views-readback`) fails on timing: at the cluster pins the
  cluster's timing model is more optimistic than the flat layout, by up to 0.41 ns for setup and
  0.12 ns for hold at slow, and it cannot carry the latency-free bounds or the shift-mode reset
  path (`runs/views_readback.rst`). Integration should time the chip flat through the clusters.
  The LEF and GDS read-backs pass.
- The top's abstract obstructs TopMetal2 over the whole macro, and its supply straps on that
  layer stop 10 um inside the west and east edges, so the chip's grid can reach them only at the
  strap ends. This was not tried at chip level.
