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

Neither level is signed off now. The RTL changed after both were signed or closed: each beam's
visit by the loop engine, and each beam's aid in the interpolator, now takes the registers that
it reads at several steps once and uses that copy, so a host write during a walk or a pass
reaches a visit or an aid whole or not at all (commit `7902c19`; two bench runs test it). Both
levels were then laid out again (runs bc-15 and top-18). The cluster gives SIGNOFF FAIL on one
hold path at fast, short by 0.0002 ns, which the patch stage's reroute caused and which now
stands in `signoff/pending` (a slack-only run with that row reads it as open; no whole run was made with it). The top (run top-18) meets setup and hold in every mode and corner and gives SIGNOFF OPEN: every check passes but three rows of `signoff/pending`, the crossings and mutant `tool:` rows and the levels check, which reads the cluster's FAIL. Of the project's own checks, the cluster's
utilisation misses, at 56.02% against 56.0%; the top's band, which missed at top-17, passes at
55.5%. Every open item is listed with its figure and cause in `signoff/pending`. The RTL is frozen at commit
`d7930f6`; since then every clock gate is held open in reset (commit `38f8dcf`) and the visit
and aid registers were added (commit `7902c19`), and equivalence passes on both levels.

## Targets and results

The figures come from one `make -j2 signoff SIGNOFF_FLAGS=--record` on 2026-12-27 at eight
threads, begun from an empty `build/` at `a5b1520` and carried on at `5bfb92a` and `54638e9`
(`runs/cpt_top_top18.rst` gives its steps): run bc-15 for the cluster and run top-18 for the
top, built on bc-15's views. The make ran with copies of `a5b1520`'s design files named on its
command line, so that stages built before the two bench runs were added kept their keys; they
differ from main's only in the bench list, and sign-off read main's. Main differs from that run
in two flow files: the patch stage (`flow/eco_patch.tcl`) now also mends hold, and the
synthesis key leaves the bench list out (`0751f47`), so a make at the head builds both levels
again from synthesis; that was not run. Sign-off uses extracted parasitics, 5% derate, 220 ps
setup uncertainty and the kit's own cell Liberty (`libs.ref`, revision 0.1.4), which the flow,
the views and the own checks read too. The own checks ran on the same layouts with sign-off's
parasitics.

| target | limit | beam_cluster (bc-15) | cpt_top (top-18) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **FAIL** (27 passed; failed: slack, hold at fast); OPEN with its pending row | OPEN (26 passed; open: mutants and crossings, `tool:` rows, and levels, which follows the cluster) | signoff |
| setup, all modes and corners | no violation | met (+0.119 ns at slow, func) | met (+0.282 ns at slow, func) | signoff slack |
| hold, all modes and corners | no violation | **misses by 0.0002 ns at fast** (func -0.000174 ns, shift -0.000182 ns, one scan hop); +0.063 ns at typ | met (+0.053 ns at fast, func and shift) | signoff slack |
| flat timing through the hierarchy | no violation | | met: func setup +0.119 ns at slow, hold +0.011 ns at fast; shift setup +4.116 ns, hold +0.011 ns | own check |
| slew, capacitance, fanout | Liberty and kit limits | met after the patch stage (the ECO's database drove 112.1 fF against 64 fF at one SRAM pin) | met | signoff electrical |
| clk_core insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.650 ns at slow (mean 2.152) | 4.646 ns at slow through the hierarchy (mean 4.134, working target 4.3) | own check |
| skew apart from scheduled offsets | 0.6 ns per domain | clk_core 0.407 ns at slow, 0.186 ns at fast | clk_core 0.597 ns at slow, 0.268 at fast; clk_adc 0.020, clk_host 0.264 ns | own check |
| scheduled offsets | each pin within 100 ps of intent, at most 1.0 ns | pass at both corners: accumulator banks +0.509 ns mean (spread 0.165) against +0.50; SRAMs -0.805 and -0.828 ns against -0.80 | pass at slow: tables -0.831 and -0.833 ns, FIFO write clock -0.865 ns against -0.80, FIFO `B_CLK` -0.018 ns against 0 | own check, `doc/skew_schedule.rst` |
| port skew | 1.2 ns | pass | pass | signoff clocks |
| hold buffers | under 8% of cell area | 1.83% | 1.75% | own check, `doc/hold_buffers.rst` |
| utilisation | 56% | **misses: 56.0% (56.02) of the core** | 55.5% of the band | own check |
| plain channels between clusters | 20 um or less | | 20.0 um | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 | pass | own check |
| static IR drop | 1.5% | 0.035% | 0.304% | signoff ir |
| grid current density | technology LEF DC limits | worst Metal1 rail 15% of its limit | worst Metal1 rail 17% of its limit | own check |
| DRC, LVS, antennas, routing | clean | clean | clean | signoff |
| stricter antenna deck | ratio 220 may stand | not run on bc-15 (bc-14: two nets, 203.1 and 201.1) | not run on top-18 | `runs/antenna_strict.rst` |
| gate-level simulation | bench passes | pass | pass | signoff gatesim |
| crossings | every crossing listed and synchronised | pass | pass, except the reset into the cluster pins, which sign-off cannot follow (own check `check-reset-entry` passes) | signoff crossings |
| scan shift through every chain | no mismatch | 4 chains pass | 20 chains pass | own check |
| four-state reset run, clock gates open in reset | no unknown control output | | pass | own check |
| power (workload) | recorded | 49.1 mW | 212.0 mW with the four clusters | signoff power |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | 4.00 | signoff bench |
| mutants, coverage | as locked | pass (mutants 28 of 30, 19 of 20 in control logic) | coverage passes; mutants 25 of 30 against 26, a `tool:` row | signoff |
| cells | estimated 17,000 a cluster and 12,000 of the top's own, 80,000 placed; at most 51,000 and 36,000 | 40,057 logic cells, 54,623 placed | 14,129 logic cells of its own, 20,514 placed; 174,357 logic with the four clusters | signoff size |
| die | at most 947.52 x 2,131.92 um and 3,870.24 x 2,430.54 um (frozen outline) | 946.56 x 2,120.58 um | 3,866.40 x 2,426.76 um | signoff goals |

The cells are well above the specification's estimates; *Pennywort-CPT plan*, Correlator lanes
and Measured at first synthesis, give the figures and the difference.

## Release bars

`signoff run --release` was not run on bc-15 and top-18, since neither gives SIGNOFF PASS. On
bc-14 and top-17 it gave SIGNOFF PASS for the cluster (29 passed) and SIGNOFF FAIL for the top
on the crossings `tool:` row alone. No new release was cut; release 1.0 below stands
(`runs/release.rst`).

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
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification), *Pennywort-CPT design review*, *Pennywort-CPT integration notes*, and the generated *Pennywort-CPT skew schedule* and *Pennywort-CPT hold buffers* of the make signoff at `54638e9` (runs bc-15 and top-18) |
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
| `make STAGE-LEVEL` | one stage: synth, floorplan, scan, pdn, tap, gplace, place, cts, skew, repair, groute, route, eco, patch; a stage reruns when the content of its inputs changes |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

The rows of `signoff/pending` fail a check, each with its figure. The other items are
weaknesses that trials, probes and read-backs found.

- The cluster misses hold at fast by 0.0002 ns on one scan hop, into the scan input of
  `u_engine/code_phase[4]` (run bc-15). The ECO's last round left it at +0.009 ns, and the
  patch stage after the ECO, which buffered the loop-state SRAM's `A_DOUT[26]` over its
  capacitance limit, rerouted every net and moved it. So the cluster is not signed off, and the
  top's `levels` check fails with it. The patch stage on main also puts a delay cell ahead of
  each endpoint under 0.02 ns of hold at fast; that was tried on a copy of bc-15's ECO database
  (`runs/cpt_top_top18.rst`), not in a make.
- The cluster's core is at 56.02% utilisation against 56.0% (own check `check-utilisation`, run
  bc-15): its cells grew 1.231 times from synthesis against the 1.23 that sized the core. The
  top's band, sized for a growth of 1.34, passes at 55.5%.
- Sign-off's mutant check gives the top 25 of 30 against 26 (a `tool:` row). The RTL change
  for the register reads moved the draw, and none of the five survivors changes a port value
  (the reasons are in `signoff/pending`). The cluster passes with 28 of 30.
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
- The cluster's early SRAM clocks come from a buffer chain from the clock port, which reached
  -0.824 and -0.842 ns against the -0.80 ns intent on placement estimates, with none of the
  0.25 ns reserve that lets the ECO trim them (run bc-15).
- Sign-off's crossings check cannot follow `rst_core_n` into the hardened clusters (a `tool:`
  row, tried again with `signoff` 1.6d on 2026-12-25, 2026-12-26 and 2026-12-27 and still so). The project's own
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
