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
project's own checks, one misses: the utilisation of the top's band, 56.3% against 56.0%, since
the top's cells grew (see Open items). The skew schedule now passes at both levels and corners,
as do flat timing through the hierarchy and the other own checks, and the kit's stricter antenna
deck finds no net at either level over the ratio that may stand. Every open item is listed with its figure and cause in `signoff/pending`. The
RTL is frozen at commit `d7930f6`; since then every clock gate is held open in reset (commit
`38f8dcf`), and equivalence passes on both levels.

## Targets and results

The figures come from one `make -j2 signoff SIGNOFF_FLAGS=--record` on 2026-12-26 at eight
threads: run bc-14 for the cluster and run top-17 for the top, built on bc-14's views. It ran in
the build folder of the clean-checkout run of bc-12 and top-15 (begun at `5159914` from an
empty `build/`), so every cluster stage through detailed routing was kept by its content key.
It began at commit `6435c88` (13:53 UTC) with the cluster's ECO and began again at `18f055a`
(15:14) once that stage had ended; `18f055a` changes only the top's shift hold repair, which had
not run. It built the rest of the cluster and the whole top from its floorplan, and ended with
`own check own-checks-geometry failed`, on the top's utilisation alone
(`runs/cpt_top_top17.rst`). Commit `a0500c6`, after the run, changes only a comment in the ECO
script, so a make at the head would build the cluster's ECO and everything after it again; that
was not run. Sign-off uses extracted parasitics, 5% derate, 220 ps setup uncertainty and the
kit's own cell Liberty (`libs.ref`, revision 0.1.4), which the flow, the views and the own checks
read too. The own checks ran on the same layouts with sign-off's parasitics.

| target | limit | beam_cluster (bc-14) | cpt_top (top-17) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS** (28 passed) | OPEN (28 passed; open: crossings, a `tool:` row) | signoff |
| setup, all modes and corners | no violation | met (+0.200 ns at slow, func) | met (+0.094 ns at slow, func) | signoff slack |
| hold, all modes and corners | no violation | met (+0.009 ns at fast, func and shift) | met (+0.011 ns at fast, shift; +0.075 ns func) | signoff slack |
| flat timing through the hierarchy | no violation | | met: func setup +0.094 ns at slow, hold +0.018 ns at fast; shift setup +4.136 ns, hold +0.019 ns | own check |
| slew, capacitance, fanout | Liberty and kit limits | met; every port buffered | met; every port buffered | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.672 ns at slow (mean 2.176) | 4.699 ns at slow through the hierarchy (mean 4.168, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | clk_core 0.414 ns at slow, 0.210 ns at fast | clk_core 0.568 ns at slow, 0.290 at fast; clk_adc 0.026, clk_host 0.218 ns | own check |
| scheduled offsets | each pin within 100 ps of intent, at most 1.0 ns | pass at both corners: accumulator banks +0.492 ns mean (spread 0.177) against +0.50; SRAMs -0.827 and -0.802 ns against -0.80 | pass at both corners: tables -0.879 and -0.858 ns, FIFO write clock -0.786 ns against -0.80, FIFO `B_CLK` +0.006 ns against 0 | own check, `doc/skew_schedule.rst` |
| port skew | 1.2 ns | pass | pass (clk_scan in shift included) | signoff clocks |
| hold buffers | under 8% of cell area | 1.66% | 2.00% | own check, `doc/hold_buffers.rst` |
| utilisation | 56% | 55.8% | **misses: 56.3% of the band** | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.032% | 0.389% | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 16% of its limit | worst Metal1 rail 21% of its limit | own check |
| DRC, LVS, antennas, routing | clean | clean | clean; the cluster's abstract now carries antenna areas, and sign-off no longer notes the cluster inputs as not judged | signoff |
| stricter antenna deck | ratio 220 may stand | two nets in the cluster, 203.1 and 201.1 | one net of its own, 203.3; the cluster's two in its cell | `runs/antenna_strict.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | pass, except the reset into the cluster pins, which sign-off cannot follow (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains pass | 20 chains pass | own check |
| four-state reset run, clock gates open in reset | no unknown control output | | pass | own check |
| power (workload) | recorded | 48.9 mW | 211.3 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | 4.00 | signoff bench |
| mutants, coverage | as locked | pass | pass | signoff |
| cells | estimated 17,000 a cluster and 12,000 of the top's own, 80,000 placed; at most 51,000 and 36,000 | 39,495 logic cells, 53,471 placed | 13,920 logic cells of its own, 20,389 placed; 171,900 logic with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 938.40 x 2,105.46 um | 3,833.76 x 2,407.86 um | signoff goals |

The cells are well above the specification's estimates; *Pennywort-CPT plan*, Correlator lanes
and Measured at first synthesis, give the figures and the difference.

## Release bars of bc-14 and top-17

`signoff run --release`, each level in an output folder of its own, on the build of bc-14 and
top-17 gave SIGNOFF PASS for `beam_cluster` (29 passed) and SIGNOFF FAIL for `cpt_top` (29
passed; failed: crossings, the `tool:` row, which the release bars do not admit). No new
release was cut; release 1.0 below stands (`runs/release.rst`).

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
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review*, *Pennywort-CPT integration notes*, and the generated *Pennywort-CPT skew schedule* and *Pennywort-CPT hold buffers* of runs bc-14 and top-17 |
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

The top's utilisation and the crossings row fail a check, and are in `signoff/pending` with
their figures. The other items are weaknesses that trials and read-backs found.

- The top's band is at 56.3% against 56.0% (own check `check-utilisation`, run top-17). Its
  cells grew from 309,985 um2 at top-15 to 318,433 um2: 5,100 um2 more already at the repair
  stage, which follows the placement with virtual repair and the 36 buffers for far clock
  leaves, and then the shift hold repair's 0.1 ns margin (386 delay cells against 150). The
  split of the first 5,100 um2 between those causes was not measured. The band's height
  comes from the top's synthesised area times a growth factor of 1.29 at the floorplan, and the
  cluster's width from the same band area, so sizing the band for this growth rebuilds both
  levels. A trial with a narrower shift hold margin, only the data ports kept at 0.1 ns, met
  timing at sign-off but still read 56.2% (`runs/cpt_top_top17.rst`).
- The top's shift hold repair runs before routing with a 0.1 ns margin and without the
  functional constraints. It put a delay cell (0.27 ns at fast, 0.70 ns at slow) on
  `u_sample_seq/epoch_pulse` ahead of the epoch carry chain, and functional setup read
  -0.311 ns at global route; after the ECO's setup repair sign-off reads +0.094 ns. With a 0.03 ns margin, sign-off read shift
  hold -0.011 ns at fast on 15 host input paths (trial top-17-trial-a). The ECO repairs hold in
  the functional mode only. Shift hold at sign-off is +0.011 ns.
- The top's timing-driven global placement was unstable with kept repair: cluster views that
  differed by picoseconds moved the epoch carry chain by 3 ns (run top-16). The top now keeps
  the repair virtual and met +0.031 ns at placement on both sets of views; the cluster keeps the
  kept repair, which it needs (`runs/beam_cluster_bc13.rst`).
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a `tool:`
  row, tried again with `signoff` 1.6d on 2026-12-25 and 2026-12-26 and still so). The project's own
  `make check-reset-entry` stands in: it walks from each cluster's `rst_n` back to the port
  through buffers only and requires the cluster's own reset crossing to pass. So the top gives
  SIGNOFF OPEN, not PASS, and is not released.
- Reading the views back (`make views-readback`) fails on timing: on bc-14's and top-17's
  views, the cluster's timing model is more optimistic than the flat layout at the cluster pins
  on clocked paths by up to 0.409 ns for setup and 0.116 ns for hold at slow (0.284 and
  0.063 ns at fast), and it cannot carry the latency-free bounds of the sample bus or the
  shift-mode reset path (`runs/views_readback.rst`). Integration should time the chip flat
  through the clusters. The LEF and GDS read-backs pass.
- The top's abstract obstructs TopMetal2 over the whole macro, and its supply straps on that
  layer stop 10 um inside the west and east edges, so the chip's grid can reach them only at the
  strap ends. This was not tried at chip level.
