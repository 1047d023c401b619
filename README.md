# Launet-LZC

Launet-LZC is one of the two LZ4 engines of a storage-array controller. It
takes 28 KB chunks on a 128-bit AXI4-Stream input, cuts each into seven 4 KB
segments, compresses them in seven lanes at once and sends one LZ4 block a
chunk on a 128-bit AXI4-Stream output, with its registers behind a 32-bit
AHB-Lite port. The lanes are seven copies of the hardened partition `lzc_lane`
(four units and ten SRAM macros each) under the top `lzc_top`, in ASAP7 at
1.06 GHz (0.943 ns at SS, 0.63 V, 100 C).

![The routed top: lanes 0 to 3 above the spine, lanes 4 to 6 mirrored below it, the splitter and the AHB block in the free place at the lower left](runs/top_route.png)

**Status: both levels pass their whole sign-off runs** (SIGNOFF PASS): the
lane on run lane-14e (runs/lane_signoff_pass.txt, 29 checks) and the top on
run top-18 (runs/top_signoff_pass.txt, 31 checks, its figures compared with
runs/signoff.csv). Nothing stands on the pending list. The figures
below come from the RTL at commit aebd43f (the frozen RTL of cf54f95 with one
later change whose netlist is identical, doc/plan.rst, "Status"), the bench
of 5b1c750 and the layouts named in each row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns, 28 ps uncertainty, 5% OCV | lane +34.0 ps; top +31.9 ps; flat +33.9 ps | lane-14e and top-18 sign-off; own flat timing |
| Hold, every mode, SS and FF | 8 ps uncertainty | lane +1.8 ps; top +10.6 ps; flat +1.8 ps (FF) | lane-14e and top-18 sign-off; own flat timing |
| Core-domain skew across the hierarchy | 100 ps | 88.4 ps SS, 47.4 ps FF, 60.2 ps TT | own skew check on lane-14e and top-18 |
| SLVT share | at most 35% | lane 3.6%, top 5.8%, engine 3.9% | own SLVT check on lane-14e and top-18 |
| Lane utilization at RTL freeze | 52% | 52.9% placed (lane-06), 53.1% (lane-14) | floorplan check |
| Channels between lanes | at most 12 µm | 10.04 µm | own channel check on top-18 |
| Static IR drop | 2.5% a rail: 0.8% lane, 1.7% top | lane 0.755%; top 1.36% VDD, 1.41% VSS | lane-14e and top-18 sign-off |
| Lane throughput | at least 0.745 bytes a cycle | 0.871 | bench `test=workload` |
| Power on the workload, TT | none | lane 66.8 mW; engine 491.2 mW | lane-14e and top-18 sign-off |
| Cells | about 224,000 (26,000 a lane, 16,000 top) | 239,447 at synthesis with 7 lanes (lane 29,822, top 30,693) | runs/synthesis-lanes.rst |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | as specified | sign-off routing check |
| Withdrawn macro | in no netlist | none | `make check-withdrawn` |
| Scan | full scan, 4 chains a lane, 8 at the top | 36 chains shift a pattern through 95,885 flops | own scan shift check on lane-14e and top-18 |

## What is closed and what is open

Closed:

- The RTL of both levels, bit-exact to the reference model (`model/`). The
  self-checking testbench (`tb/`) passes its twelve runs on both levels, with
  every test owed by the design review (doc/design_review.rst). Mutants pass
  both bars on both levels with every module drawn from (top 26 of 30 and 19
  of 20, lane 26 of 30 and 18 of 20); coverage is 100% of lines on both
  levels and 99.88% and 100% of branches. Every survivor is explained in
  runs/mutants-top.rst and runs/mutants-lane.rst.
- The lane, signed off with its views for the top (run lane-14e). The supply
  vias that broke M4 spacing at its memories' pin edges are removed by an ECO
  stage on the routed database (runs/lane-14e.rst).
- The top, signed off (run top-18): DRC, LVS trace, IR, timing in both modes
  at every corner, clocks, electrical rules, constraints, crossings,
  structure, routing, equivalence, gate-level simulation, power and levels.
  Its grid was redrawn (runs/top-14.rst): the old one dropped 4.11%, and the
  top's drop is now 1.36% VDD, 1.41% VSS against 1.7%.
- The project's own checks on the final databases: flat timing, skew, SLVT
  share, channels, scan shift through all 36 chains and the four-state check
  (runs/own_checks_final.txt).

Open, and what limits the figures:

- The engine is 7% over its planned cell count with seven lanes, and the top
  is about 1.9 times its estimate (doc/plan.rst, "Cells and lane count").
- DRC is sampled by the sign-off command: 548 of the top's 2,736 windows and
  51 of the lane's 255 in its whole run (two more draws, `--seed 2` and
  `--seed 3`, of 51 windows each also passed).
  The M4 spacing fault that the top's sample found in run top-13 had been
  missed by the lane's own sample.
- The margins that are thin: hold inside the lane +1.8 ps at FF, and skew
  across the hierarchy 88.4 ps of 100 ps at SS.
- Five of the top's surviving mutants and six of the lane's cannot be caught
  by a test that keeps to the specification (the run records say why); two
  would become testable if the specification fixed the reset release latency
  and a bound on a lane's slowest chunk.
- The timing and power figures rest on the SRAM macros' typical-only Liberty
  and are estimates.
- `make signoff` from a clean checkout (both flows, both whole sign-off runs
  and the own checks, several hours) has not been run end to end; every
  stage of it has run, and the layouts of lane-14e and top-18 come from
  `make lane-gds lane-views` and `make top-final`.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), and the tools listed in tools/README.rst,
with the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (below) |
| `make lane-gds lane-views` | The lane from RTL to GDS and its abstract and timing views |
| `make top-final` | The top from RTL to GDS, merged with the lanes |
| `make signoff` | Both levels from a clean checkout to GDS, their whole sign-off runs and the project's own checks |
| `make own-checks`, `make xcheck` | The project's own checks: SLVT share, channels, flat timing, skew, scan shift; four-state check |

`make ci` is the test command; `.ci/run` installs its packages and calls it.
Each part runs in a make of its own and is timed. A part that fails, or that
is not run because a part it needs has failed, fails the target, and the log
ends with a summary of every part and its time.

| Part | What it checks |
|---|---|
| `model-test` | The reference model's own tests |
| `function-lane`, `function-top` | Sign-off's lock, design, bench, coverage and mutants checks of the lane and the top |
| `lane-place` | The lane flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `lane-check-floorplan` | The placed lane against the floorplan and scan targets |
| `lane-equiv` | The placed lane's netlist, with its scan flops and chains, proved equal to the lane RTL |
| `early-lane`, `early-top` | Sign-off's early run on the placed lane and on the top's synthesized netlist |
| `check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |

From an empty build folder, in a fresh clone with an empty HOME, `.ci/run`
took 42 minutes at commit f39a86b with every part passing; the top's function
checks took 26 of them. The later commits change only the top's layout
scripts and the records, which no part of `make ci` runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/`, `tests/` | Testbench and its models; generated cases with their generator; faults, scan and four-state benches |
| `model/` | Reference model and its tests |
| `constraints/` | SDC of each level by mode |
| `flow/` | Technology set-up, floorplan, grid, scan, clock, route and report scripts of each level |
| `scripts/` | Floorplan check and the project's own sign-off checks |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Plan (the specification), interface, integration notes, design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tools/` | Tool-specific rules, scripts and their versions |
