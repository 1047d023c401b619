# Launet-LZC

Launet-LZC is one of the two LZ4 engines of a storage-array controller. It
takes 28 KB chunks on a 128-bit AXI4-Stream input, cuts each into seven 4 KB
segments, compresses them in seven lanes at once and sends one LZ4 block a
chunk on a 128-bit AXI4-Stream output, with its registers behind a 32-bit
AHB-Lite port. The lanes are seven copies of the hardened partition `lzc_lane`
(four units and ten SRAM macros each) under the top `lzc_top`, in ASAP7 at
1.06 GHz (0.943 ns at SS, 0.63 V, 100 C).

![The routed top: lanes 0 to 3 above the spine, lanes 4 to 6 mirrored below it, the splitter and the AHB block in the free place at the lower left](runs/top_route.png)

**Status: not signed off.** Both levels are routed to GDS. The lane passes
every check of the sign-off command but one in its last whole run (see the
table below); the top has not had a whole run that passes. The figures below
come from commit cf54f95 (the frozen RTL) and the layouts named in each row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns, 28 ps uncertainty, 5% OCV | lane +34.0 ps; top +8.9 ps (flow's extracted timing) | lane sign-off (lane-14s); top-12 |
| Hold at SS and FF | 8 ps uncertainty | lane +6.9 ps SS, +1.8 ps FF; flat +5.3 ps at FF (func) | lane-14s; own flat timing |
| Hold in shift mode, flat | 0 | -20.8 ps at FF at one splitter scan input | own flat timing (open) |
| Core-domain skew across the hierarchy | 100 ps | 80.0 ps SS, 50.2 ps FF, 56.3 ps TT | own skew check |
| SLVT share | at most 35% | lane 4.6%, top 6.2%, engine 4.8% | own SLVT check |
| Lane utilization at RTL freeze | 52% | 52.9% placed (lane-06), 53.1% (lane-14) | floorplan check |
| Channels between lanes | at most 12 µm | 10.04 µm | own channel check |
| Static IR drop | 2.5% a rail: 0.8% lane, 1.7% top | lane 0.755% (estimate); top not measured | lane sign-off |
| Lane throughput | at least 0.745 bytes a cycle | 0.871 | bench `test=workload` |
| Cells | about 224,000 (26,000 a lane, 16,000 top) | 239,447 at synthesis with 7 lanes (lane 29,822, top 30,693) | runs/synthesis-lanes.rst |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | as specified | flow settings, floorplan check |
| Withdrawn macro | in no netlist | none | `make check-withdrawn` |

Timing and power that involve the SRAM macros are estimates, because the
macros' Liberty is typical only.

## What is closed and what is open

Closed:

- The RTL of both levels, bit-exact to the reference model (`model/`), frozen
  at cf54f95. The self-checking testbench (`tb/`) passes its twelve runs on
  both levels, with every test owed by the design review
  (doc/design_review.rst). Mutants pass both bars on both levels, and line and
  branch coverage are 100% and at least 99.8%.
- The lane from RTL to GDS and views, with its whole sign-off run passing every
  check but the record of the bench figure, which was recorded since.
- The equivalence of the placed lane's netlist with its RTL, the scan shift
  through all 36 chains, and the four-state check of both levels.

Open:

- The top's whole sign-off run (see runs/ for the latest state).
- Shift-mode hold at one splitter scan input in flat timing (-20.8 ps at FF).
- The engine is 7% over its planned cell count with seven lanes, and the top
  is about 1.9 times its estimate (doc/plan.rst, "Cells and lane count").
- The mutants of `lzc_stitch_plan` are not drawn: the sign-off command's
  simulator misreads the form in which Yosys writes its indexed writes, so
  the module is simulated as written (`[[mutants.keep]]` with a `tool:`
  reason). Writing those writes as loops over the lanes would let it be
  mutated; that is an RTL change after the freeze and is not done.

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
| `function-lane`, `function-top` | Sign-off's lock, design, bench and mutants checks of the lane and the top |
| `lane-place` | The lane flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `lane-check-floorplan` | The placed lane against the floorplan and scan targets |
| `lane-equiv` | The placed lane's netlist, with its scan flops and chains, proved equal to the lane RTL |
| `early-lane`, `early-top` | Sign-off's early run on the placed lane and on the top's synthesized netlist |
| `check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |

From an empty build folder the target took about 23 minutes on a loaded
machine.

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
