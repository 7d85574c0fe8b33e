# Pennywort-CPT

Pennywort-CPT is the 32-beam carrier-phase tracking array of a LEO timing receiver, built in IHP
SG13G2 at 137.5 MHz. Complex 8+8-bit ADC samples at 32 MS/s cross into the core clock and are
sent to four hardened beam clusters (`beam_cluster`, eight beams each). Each cluster correlates
every sample against its beams' carrier and code replicas, and after every epoch strobe runs a
third-order carrier loop, a code loop, a cycle-slip check and a measurement record per beam. The
top level (`cpt_top`) holds the sample FIFO, the configuration-packet decoder, the dynamics
interpolator with its two knot tables, the measurement packer with its two-port FIFO to the host
clock, and the timebase port. There are 11 SRAMs: two in each cluster and three at the top.

![cpt_top after placement](runs/cpt_top_place.png)

The design is not signed off. Both levels are synthesised and placed at full size; clock trees,
routing, GDS and the skew schedule come next. Every open sign-off item is listed with its reason
in `signoff/pending`.

## Targets and results

Figures are from the runs named, at commit `4223b62` (placement runs bc-5 and top-5 ran on the same RTL and flow at `764e043`). Placement timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, 5% derate and 220 ps setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| clock | 137.5 MHz (7.2727 ns) | constrained at 7.2727 ns | constraints/ |
| cluster setup WNS at placement | no worse than -0.36 ns | +0.017 ns, TNS 0 | bc-5 |
| top setup WNS at placement | no worse than -0.36 ns | +0.030 ns, TNS 0 (cross-boundary paths included) | top-5 |
| throughput (`bench_cycles_per_sample`) | 4.0 cycles or less | 4.00 | signoff bench, `saturate` run |
| bench runs on RTL | all pass | 10 of 10 | signoff bench |
| mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | signoff mutants |
| mutants, cluster | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | signoff mutants |
| coverage, lines and branches | 90% each | 99.5% and 99.3% at the top, 99.8% and 99.6% in the cluster | signoff coverage |
| cluster cells (synthesised, buffers aside) | 34,000 planned, 51,000 allowed | 44,519 | bc-5 |
| top cells of its own | 24,000 planned | 13,917 | top-5 |
| utilisation, cluster | 56% | 55.9% at floorplan | bc-5 |
| utilisation, top band | 56% | 55.2% at floorplan, 58.5% placed | top-5 |
| die, cluster | from 56% | 877.9 x 1,973.2 um | bc-5 |
| die, top | about 1.6:1 | 3,591.8 x 2,260.4 um (1.59:1) | top-5 |
| plain channels between clusters | 20 um or less | 20 um | top-5 |
| insertion delay, skew, scheduled offsets | 2.7 / 5.1 ns, 0.6 ns, 1.0 ns | not built yet | |
| hold buffers | under 8% of cell area per level | not built yet | |
| static IR drop | 1.5% per level | not measured yet | |
| setup and hold after routing, all modes and corners | no violation | not routed yet | |

The cluster is about 2.6 times the 17,000 cells of the first estimate at two lanes. One lane
would come nearer that count but would track only 16 beams; *Pennywort-CPT plan*, Correlator
lanes, gives the figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | *Pennywort-CPT plan*, *Pennywort-CPT interface* (the specification) and *Pennywort-CPT design review* |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and clock muxes behind wrappers |
| `model/` | bit-exact Python reference model (`python3 -m model.cpt_model --selftest`) |
| `tb/`, `tests/cases/` | self-checking top-level bench and its model-generated cases (`python3 tests/cases/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each writing a checkpoint under `build/` |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset run |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants at both levels, the cluster through global placement with the flow checks, the floorplan check and its failing case, sign-off's early checks at both levels, and the four-state run with its failing case |
| `make place` | both levels through detailed placement (`make place-beam_cluster`, `make place-cpt_top`) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `gplace-LEVEL`, ... | one stage; a stage reruns when the content of its inputs changes |
| `signoff run signoff/cpt_top.toml --only bench` | the bench on RTL |

`build/` holds every generated file; it can be a link to a cache folder.

## Open items

- Clock trees, the skew schedule, routing, GDS and every layout and timing sign-off item are not
  built yet (`signoff/pending`).
- Hold is not repaired at placement; the worst placed hold slack (-0.57 ns) is at SRAM inputs,
  which the planned early SRAM clocks address.
- The top grid joins the clusters' TopMetal1 pins through TopMetal1 strap pairs in the three
  channels as well as in the band (`runs/cpt_top_grid_join.rst`); the plan named the band only.
- Four mutants survive at the top and two in the cluster. Each was examined: the top's four and
  the cluster's two change no port value in any stimulus tried, and most are registers that are
  cleared by clocking during the 250 ns reset. They are listed in `runs/mutants.rst`. The bars are met
  at both levels, the top's exactly (26 of 30).
- The bench takes about 33 s of simulation, 17 s of it in the `overflow` run, which needs 95,700
  samples to reach a rail.
