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

The cluster is **signed off**: `signoff run` gives SIGNOFF PASS for `beam_cluster` in both
modes at every corner. The top is **not signed off**: it gives SIGNOFF OPEN, with every check
passed but one `tool:` row, sign-off's crossings check, which cannot follow the core reset into
the hardened clusters (the project's own `make check-reset-entry` stands in, and passes). Of the
project's own checks, flat timing through the hierarchy still misses setup at slow by
0.147 ns inside the clusters, and the kit's stricter antenna deck finds one net over its bar. Every open item is listed with its figure and cause in
`signoff/pending`. The RTL is frozen at commit `d7930f6`; since then every clock gate is held
open in reset (commit `38f8dcf`), and equivalence passes on both levels.

## Targets and results

The figures come from the `make signoff` of commit `f27be19` (eight threads): run bc-11 for the
cluster and run top-14 for the top, built on bc-11's views. `build/` held the clean-checkout
build of commit `a9a458f`, and every stage whose content key had changed since was built again
(the cluster from its repair stage, the top from its floorplan). The run was restarted once
after the cluster's first sign-off run was stopped; `runs/release.rst` records how.
Sign-off uses extracted parasitics, 5% derate and 220 ps setup uncertainty. The own checks ran
on the same layouts with sign-off's parasitics.

| target | limit | beam_cluster (bc-11) | cpt_top (top-14) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS** (29 passed) | OPEN (29 passed; open: crossings, a `tool:` row) | signoff |
| setup, all modes and corners | no violation | met (+0.088 ns at slow, func) | met (+0.407 ns) | signoff slack |
| hold, all modes and corners | no violation | met (+0.051 ns at fast) | met (+0.052 ns at fast), shift included | signoff slack |
| flat timing through the hierarchy | no violation | | **func setup -0.147 ns** at slow inside `u_cluster1` (`u_slot_seq/slot[3]` to the dump's beam sums); func hold and shift met at both corners | own check |
| slew, capacitance, fanout | Liberty and kit limits | met; every port buffered | met; every port buffered | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.674 ns at slow (mean 2.174) | 4.773 ns at slow through the hierarchy (mean 4.238, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | clk_core 0.411 ns at slow, 0.209 ns at fast | clk_core 0.544 ns at slow, 0.284 at fast; clk_adc 0.021, clk_host 0.102 ns | own check |
| scheduled offsets | each within 100 ps of intent, at most 1.0 ns | pass at both corners: SRAMs -0.820 and -0.798 ns against -0.80; accumulator banks +0.504 ns mean (spread 0.173) against +0.50 | pass at both corners: tables and FIFO write clock within 0.04 ns of -0.80, FIFO `B_CLK` -0.014 ns against 0 | own check, `doc/skew_schedule.rst` |
| port skew | 1.2 ns | pass | pass (clk_scan in shift included) | signoff clocks |
| hold buffers | under 8% of cell area | 1.65% | 0.75% | own check, `doc/hold_buffers.rst` |
| utilisation | 56% | 55.8% | 55.5% of the band | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.031% | 0.367% | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 16% of its limit | worst Metal1 rail 17% of its limit | own check |
| DRC, LVS, antennas, routing | clean | clean | clean (cluster inputs not judged: the abstract has no antenna values) | signoff |
| stricter antenna deck | ratio 220 may stand | worst 203.1 in the cluster's cell (in the top's GDS) | **one net at 782.0** (Metal3), at a sample input of `u_cluster1` | `runs/antenna_strict.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | pass, except the reset into the cluster pins, which sign-off cannot follow (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains pass | 20 chains pass | own check |
| four-state reset run, clock gates open in reset | no unknown control output | | pass | own check |
| power (workload) | recorded | 48.3 mW | 208.1 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | 4.00 | signoff bench |
| mutants, coverage | as locked | pass | pass | signoff |
| cells | estimated 17,000 a cluster and 12,000 of the top's own, 80,000 placed; at most 51,000 and 36,000 | 39,495 logic cells, 53,458 placed | 13,920 logic cells of its own, 19,881 placed; 171,900 logic with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 938.40 x 2,105.46 um | 3,833.76 x 2,407.86 um | signoff goals |

The cells are well above the specification's estimates; *Pennywort-CPT plan*, Correlator lanes
and Measured at first synthesis, give the figures and the difference.

## Release bars of bc-11 and top-14

`signoff run --release` on the same build gave SIGNOFF PASS for `beam_cluster` (30 passed) and
SIGNOFF FAIL for `cpt_top` (30 passed; failed: crossings, the `tool:` row, which the release bars
do not admit). No new release was cut; release 1.0 below stands (`runs/release.rst`).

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
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review*, *Pennywort-CPT integration notes*, and the generated *Pennywort-CPT skew schedule* and *Pennywort-CPT hold buffers* of runs bc-11 and top-14 |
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

Each is in `signoff/pending` with its figure.

- Flat timing through the hierarchy misses func setup at slow by 0.147 ns inside the clusters,
  on the same path (`u_slot_seq/slot[3]` to the dump's beam sums) that the cluster alone signs
  off at +0.088 ns. In the flat top that path's capture clock arrives 0.35 ns ahead of its
  launch clock, against level with it in the cluster alone, and 0.30 ns of that is given back as
  reconvergence pessimism. The cause of the difference was not analysed. The cluster's own
  sign-off does not time it (`signoff help levels`: flat timing is not judged).
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a `tool:`
  row, tried again with `signoff` 1.6d on 2026-12-25 and still so). The project's own
  `make check-reset-entry` stands in: it walks from each cluster's `rst_n` back to the port
  through buffers only and requires the cluster's own reset crossing to pass. So the top gives
  SIGNOFF OPEN, not PASS, and is not released.
- Reading the views back (`make views-readback`) fails on timing: on bc-11's and top-14's
  views, the cluster's timing model is more optimistic than the flat layout at the cluster pins
  by up to 0.221 ns at slow and 0.158 ns at fast (bc-9's: 0.41 ns), and it cannot carry the
  latency-free bounds or the shift-mode reset path (`runs/views_readback.rst`). Integration
  should time the chip flat through the clusters. The LEF and GDS read-backs pass.
- The kit's stricter antenna deck finds one net over the 220 that may stand in top-14's GDS:
  a ratio of 782.0 on Metal3, with no diode, at two gates inside `u_cluster1` beside its
  `smp_i[2]` and `smp_i[3]` pins. Sign-off's antenna check passes. The cause was not found
  (`runs/antenna_strict.rst`).
- The top's abstract obstructs TopMetal2 over the whole macro, and its supply straps on that
  layer stop 10 um inside the west and east edges, so the chip's grid can reach them only at the
  strap ends. This was not tried at chip level.
