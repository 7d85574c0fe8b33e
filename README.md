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

The cluster is signed off (SIGNOFF PASS, run bc-16). The top (run top-22, on bc-16's views)
meets setup and hold in every mode and corner and gives SIGNOFF OPEN: every check passes but
the crossings row of `signoff/pending`, which sign-off cannot decide (a `tool:` row), so it is
not signed off. The project's own checks pass at both levels. Both levels were laid out by the
RTL and flow in this repository: from an empty build folder up to the patch stage, and the top's
two last stages (buffers at the clusters' output pins, and the SRAM clocks trimmed against flat
timing) on that build. The RTL is frozen at commit `d7930f6`; since then every clock gate is held
open in reset (commit `38f8dcf`), and the loop engine and the interpolator take the registers
that a beam's visit or aid reads once and use that copy, so a host write during a walk or a pass
reaches a visit or an aid whole or not at all (commit `7902c19`). Equivalence passes on both
levels. Every open item is listed with its figure and cause in `signoff/pending` or under Open
items below.

## Targets and results

The cluster's figures come from one `make -j2 signoff SIGNOFF_FLAGS=--record` at eight threads,
begun on 2026-12-27 from an empty `build/` at `bf918ae` and carried on at `c379e93` and `6161fe5`
(`runs/cpt_top_top19.rst` gives its steps): run bc-16. That make also built run top-19, which
missed the top's own skew schedule check at slow. The top's figures come from a later
`make -j2 signoff SIGNOFF_FLAGS=--record` at `6b4f4f0`, in a copy of that build folder, which ran
only the top's two new stages, its GDS, its sign-off and the own checks: run top-22
(`runs/cpt_top_top22.rst`; runs top-20 and top-21 on the way are in `runs/cpt_top_top20.rst` and
the same record). Main's flow is the flow of those makes. The cluster's sign-off in the make failed only on its stale pending row, and the
whole sign-off of the cluster was run again once the row was removed (`5e2d654`), before the
top's. Sign-off uses extracted parasitics, 5% derate, 220 ps setup uncertainty and the kit's own
cell Liberty (`libs.ref`, revision 0.1.4), which the flow, the views and the own checks read too.
The own checks ran on the same layouts with sign-off's parasitics.

| target | limit | beam_cluster (bc-16) | cpt_top (top-22) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS** (28 passed) | OPEN (28 passed; open: crossings, a `tool:` row) | signoff |
| setup, all modes and corners | no violation | met (+0.233 ns at slow, func) | met (+0.095 ns at slow, func) | signoff slack |
| hold, all modes and corners | no violation | met (+0.0145 ns at fast, func and shift) | met (+0.029 ns at fast in func, +0.0178 ns at fast in shift) | signoff slack |
| flat timing through the hierarchy | no violation | | met: func setup +0.095 ns at slow, hold +0.020 ns at fast; shift setup +4.179 ns, hold +0.020 ns | own check |
| slew, capacitance, fanout | Liberty and kit limits | met | met | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.671 ns at slow (mean 2.211) | 4.700 ns at slow through the hierarchy (mean 4.226, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | clk_core 0.468 ns at slow, 0.236 ns at fast | clk_core 0.513 ns at slow, 0.286 at fast; clk_adc 0.019, clk_host 0.209 ns | own check |
| scheduled offsets | each pin within 100 ps of intent, at most 1.0 ns | pass at both corners: accumulator banks +0.475 ns mean (spread 0.131) against +0.50; SRAMs -0.846 and -0.806 ns against -0.80 | pass at both corners: tables -0.773 and -0.772 ns, FIFO write clock -0.805 ns against -0.80, FIFO `B_CLK` +0.009 ns against 0 | own check, `doc/skew_schedule.rst` |
| port skew | 1.2 ns | pass | pass | signoff clocks |
| hold buffers | under 8% of cell area | 1.84% | 2.07% | own check, `doc/hold_buffers.rst` |
| utilisation | 56% | 55.6% of the core | 55.7% of the band | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.042% | 0.361% | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 14% of its limit | worst Metal1 rail 16% of its limit | own check |
| DRC, LVS, antennas, routing | clean | clean | clean | signoff |
| stricter antenna deck | ratio 220 may stand | one net at 203.1 | the cluster's net at 203.1 in each copy; no net of the top's own | `runs/cpt_top_top22.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | pass, except the reset into the cluster pins, which sign-off cannot follow (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains pass | 20 chains pass | own check |
| four-state reset run, clock gates open in reset | no unknown control output | | pass | own check |
| power (workload) | recorded | 49.0 mW | 211.7 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | 4.00 | signoff bench |
| mutants, coverage | as locked | pass (mutants 28 of 30, 19 of 20 in control logic) | pass (coverage; mutants 26 of 30, 20 of 20 in control logic) | signoff |
| cells | estimated 17,000 a cluster and 12,000 of the top's own, 80,000 placed; at most 51,000 and 36,000 | 40,057 logic cells, 54,667 placed | 14,129 logic cells of its own, 20,659 placed; 174,357 logic with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 947.52 x 2,131.92 um | 3,864.48 x 2,430.54 um | signoff goals |

The cells are well above the specification's estimates; *Pennywort-CPT plan*, Correlator lanes
and Measured at first synthesis, give the figures and the difference.

## Release bars

`signoff run signoff/beam_cluster.toml --release` on run bc-16 gave SIGNOFF PASS (29 passed),
so the cluster meets the release bars. The top (run top-22) was not run with `--release`, since
its crossings `tool:` row is open and an open item fails the release bars. No new release was cut; release
1.0 below stands (`runs/release.rst`).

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
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review*, *Pennywort-CPT integration notes*, and the generated *Pennywort-CPT skew schedule* and *Pennywort-CPT hold buffers* of runs bc-16 and top-22 |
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
| `make STAGE-LEVEL` | one stage: synth, floorplan, scan, pdn, tap, gplace, place, cts, skew, repair, groute, route, eco, patch, and at the top block_outputs (buffers on long cluster output nets) and schedule (its SRAM clocks trimmed against the top timed flat); a stage reruns when the content of its inputs changes |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

The rows of `signoff/pending` fail a check, each with its figure. The other items are
weaknesses that trials, probes and read-backs found.

- The top's flow counts the clusters' output drivers as antenna protection on every layer,
  since the cluster's abstract gives each output pin its drivers' diffusion area, while the
  stricter antenna deck counts a driver only from the layer at which it joins; behind each output
  pin the cluster's wiring climbs to Metal4 and joins its driver at Metal5. The top's
  block_outputs stage therefore buffers each long cluster output net beside the pin and puts a
  diode on the buffer's input (run top-22: the deck flags no net of the top's own). Top-20, without
  the stage, read 643.1 on `meas_data[7]`; top-21, with buffers but no diodes, 912.8 at a buffer's
  input. The abstract itself still carries the drivers' diffusion area, so a chip-level tool
  will count it the same way.
- The top's SRAM clocks are set against the top timed flat through the clusters (schedule
  stage, runs top-20 to top-22). Timed with the cluster's timing model, as the ECO and a chip using the
  views would, they read about 0.09 ns later than flat at slow: the model puts the cluster's
  `clk_core` pin load on the tap net that also starts their skew chains as one lumped 155.8 fF,
  where flat timing sees the cluster's clock net through its resistance (`runs/cpt_top_top19.rst`,
  `runs/cpt_top_top20.rst`).
- Thin margins of runs bc-16 and top-22: the cluster's hold at fast is +0.0145 ns on a scan hop
  into `u_engine/visit_gain2[6]`, its insertion delay 2.671 ns against 2.7 ns, and the top's shift
  hold at fast +0.0178 ns on an ADC input into the sample FIFO (`adc_i[6]`), which the top's
  reroutes moved from +0.0215 ns at top-19.
- Sign-off's mutant check passes the top at top-22 with 26 of 30 (86.7% against 85%), where
  top-19 to top-21 gave 25 of 30 on the same RTL: at top-22 the check set one survivor, the lost
  reset of `u_cluster3`'s CORDIC `running`, aside by its own rule and drew a replacement, which
  the bench caught. Why it did so at top-22 and not before was not traced. Four mutants survive,
  none of which changes a port value as read from the RTL (lost resets of flops whose D input
  the same reset holds at the reset value, and the inverted `freq_update` in `u_cluster0`'s rate
  logic). The `tool:` row for the check was removed, since nothing failed under it. The cluster
  passes with 28 of 30.
- The bench runs `walk_shift` and `walk_gains` put register writes at every step of a visit and
  of a beam's aid, but at only about 30% of a walk's cycles and 27% of a pass's (a probe of
  internal signals in a copy, not kept). They do not write CHIP_RATIO, the knot words or the
  other top registers, and write the gains in cluster 0 only. In `walk_shift`, a tear between
  the prompt and the early or late reads gives a record that the run accepts, since all three
  sums are equal. The bench's runs take about 53 s together, over the 40 s that sign-off asks
  for, which slows gatesim and mutants.
- Two gaps in the reset cases: `reset_sweep` accepts any status flags where the core and a side
  reset end together, so the rule that a side reset already asserted when the core reset ends
  sets no flag is not checked; and `reset_core`'s 940 samples after the reset cannot show a
  kept code rate of 0x40000000, since 940 x 2^30 wraps to 0.
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a `tool:`
  row, tried again with `signoff` 1.6d on 2026-12-25, 2026-12-26 and twice on 2026-12-27 and still so). The project's own
  `make check-reset-entry` stands in: it walks from each cluster's `rst_n` back to the port
  through buffers only and requires the cluster's own reset crossing to pass. So the top gives
  SIGNOFF OPEN, not PASS, and is not released.
- Reading the views back fails on timing: on bc-16's and top-22's views, the cluster's timing
  model is more optimistic than the flat layout at the cluster pins on clocked paths by up to
  0.650 ns for setup and 0.140 ns for hold at slow (0.499 and 0.072 ns at fast), more than on
  bc-14's views (0.409 and 0.116 ns), and it cannot carry the latency-free bounds of the sample
  bus or the shift-mode reset path (`runs/views_readback.rst`). Integration should time the chip
  flat through the clusters. The LEF and GDS read-backs pass.
- The top's abstract obstructs TopMetal2 over the whole macro, and its supply straps on that
  layer stop 7.2 um inside the west and east edges (run top-22), so the chip's grid can reach them only at the
  strap ends. This was not tried at chip level.
