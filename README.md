# Launet-LZC

Launet-LZC is one of the two LZ4 engines of a storage-array controller. It
takes 28 KB chunks on a 128-bit AXI4-Stream input, cuts each into seven 4 KB
segments, compresses them in seven lanes at once and sends one LZ4 block a
chunk on a 128-bit AXI4-Stream output, with its registers behind a 32-bit
AHB-Lite port. The lanes are seven copies of the hardened partition `lzc_lane`
(four units and ten SRAM macros each) under the top `lzc_top`, in ASAP7. The
design comes in two speed grades, 1.06 GHz (0.943 ns) and 1.15 GHz
(0.870 ns), both at SS, 0.63 V, 100 C.

![The routed top of the 1.15 GHz grade (run top-f3): lanes 0 to 3 above the spine, lanes 4 to 6 mirrored below it, the splitter and the AHB block in the free place at the lower left. Release 1.1's top is in runs/top_eco_route.png.](runs/top_fast_route.png)

**Status.** Releases 1.0 and 1.1 are signed off at 1.06 GHz. Release 1.0 is
the lane of run lane-16 and the top of run top-21, and release 1.1 adds the
number of the slowest lane to `LANE_CYCLES_LAST` and `LANE_CYCLES_MAX` as an
ECO on that routed top (run eco-5). Release 1.2 is the 1.15 GHz grade with the
function and bench of release 1.1, laid out anew in the same outlines and with
the same top pins (runs lane-f1 and top-f3, run record grade-fast). Release
1.2 is commit f47f15f. Its release run, from a clean clone of that commit
beside the lock with the release bars, gave SIGNOFF PASS for the grade's lane
(30 checks) and top (31 checks) with every own check passing (`make signoff`),
and SIGNOFF PASS for release 1.1's lane (30 checks) and ECO'd top (32 checks)
with every own check passing (`make signoff-1.1`), and rebuilt every DEF,
netlist and SPEF of both grades byte for byte (runs/releases.rst). Nothing
stands on the pending list. The 1.06 GHz figures below come from the release
runs of releases 1.0 (3e83cc2) and 1.1 (ab5ad7d), and the 1.15 GHz figures
from runs lane-f1w and top-f3w at commit 0d31330, whose layouts the release
run of f47f15f rebuilt unchanged. Every figure names its run.

Release 1.3, the eight-lane derivative (`make GRADE=lanes8`, sign-off level
`lzc_top8`, run lanes8-5), is not signed off at the release bars. Its release
run of commit f59e5f6 gave SIGNOFF PASS for the lane (30 checks) and SIGNOFF
FAIL for the top on the mutants check alone, with 30 checks passing: at a
release the locked bench counts alone, and it catches 25 of 30 (bar 85%).
With the short-reset bench (`tests/top8`) as an extra bench the check catches
26 of 30, and the whole `--record` run lanes8-6r of the same sources gives
SIGNOFF PASS with 30 checks (runs/lanes8_signoff_record.txt). Every own check, the four-state check and the
window figures pass on the derivative, and the same clone rebuilt releases 1.1
and 1.2 byte for byte (runs/releases.rst, runs/release13_signoff.txt). The
derivative's figures below come from that release run (release13).

## Targets and results

| Target | Specification | 1.06 GHz grade (releases 1.0, 1.1) | 1.15 GHz grade (release 1.2) | Eight-lane derivative (release 1.3, not signed off at the release bars) | Run |
|---|---|---|---|---|---|
| Core clock at SS, setup | 0.943 or 0.870 ns, 28 ps uncertainty, 5% OCV | lane +45.5 ps, top +40.5 ps (1.0: +59.4), flat +38.3 ps (1.0: +45.4) | lane +26.1 ps, top +24.8 ps, flat +31.2 ps | top +25.7 ps, flat +15.1 ps (release13) | sign-off of lane-16, top-21, eco-5, lane-f1w and top-f3w; own flat timing |
| Hold, every mode, SS and FF | 8 ps uncertainty | lane +11.8 ps, top and flat +8.2 ps at FF (1.0: +8.3) | lane +9.0 ps, top and flat +6.9 ps at FF | top and flat +8.6 ps at FF (release13) | sign-off of lane-16, top-21, eco-5, lane-f1w and top-f3w; own flat timing |
| Core-domain skew across the hierarchy | 100 ps | 45.1 ps SS, 34.3 ps FF, 34.1 ps TT (1.0: 45.0 ps SS) | 61.8 ps SS, 53.5 ps FF, 53.6 ps TT | 42.7 ps SS, 30.7 ps FF, 32.7 ps TT (release13) | own skew check on lane-16 with top-21 and eco-5, and on lane-f1w with top-f3w |
| SLVT share | at most 35% | lane 4.0%, top 6.6% (1.0: 6.5%), engine 4.4% | lane 4.6%, top 11.5%, engine 5.8% | top 7.8%, engine 4.6% (release13) | own SLVT check on the sign-off DEFs |
| Lane utilization | 52% at RTL freeze | 52.00% placed | 53.4% in the same outline | lane-16's lane | floorplan check (52% within 0.5 points) on lane-16; sign-off of lane-f1w |
| Lane die area | 25,350 to 25,850 µm² | 25,616 µm² (169.722 x 150.93 µm) | as 1.06 GHz | lane-16's lane | sign-off goal, lane-16 and lane-f1w |
| Top die area | at most 276,000 µm² | 274,657 µm² (718.902 x 382.05 µm) | as 1.06 GHz | 274,657 µm² (release13) | sign-off goal, top-21 and top-f3w |
| Channels between lanes | at most 12 µm | 9.99 to 10.04 µm (spine 69.93 µm) | as 1.06 GHz | 9.99 to 10.04 µm (release13) | own channel check on top-21 and top-f3w |
| Static IR drop | 2.5% a rail, lane and top shares 0.8% and 1.7% (1.15 GHz: 0.95% and 1.55%), 1.8 mW a single-port and 2.4 mW a 1R1W macro (1.15 GHz: 1.96 and 2.61 mW) | lane 0.773%, top 1.33% VDD, 1.12% VSS | lane 0.855%, top 1.44% VDD, 1.21% VSS | top 1.33% VDD, 1.12% VSS (release13) | sign-off of lane-16, top-21, eco-5, lane-f1w and top-f3p |
| Lane throughput | at least 0.745 bytes a cycle | 0.871 | 0.871 | 0.871 (release13) | bench `test=workload`, sign-off of lane-16 and lane-f1w |
| Window round trip | 10 cycles uncontended | 10 cycles (17 contended) on the RTL and the final netlists | not run on the grade's netlists; the cycle counts are release 1.1's | 10 cycles (20 contended) on the RTL and the final netlists (release13) | `make figures` |
| Power on the workload, TT | none | lane 67.3 mW, engine 494.05 mW (1.0: 494.0) | lane 72.5 mW, engine 534.1 mW | engine 564.19 mW (release13) | sign-off of lane-16, top-21, eco-5, lane-f1w and top-f3p |
| Cells | about 224,000 (26,000 a lane, 16,000 top) | synthesis 239,447 with 7 lanes (lane 29,822, top 30,693); placed lane 39,189 (29,876 logic, 2,975 repair buffers and inverters, 2,364 hold buffers, 680 clock cells, 3,294 taps and end caps), top 54,331 (31,018 logic, 12,649 buffers and inverters; 1.0: 54,245), engine 328,654 (1.0: 328,568); fill, decap and macros apart | synthesis lane 29,867, top 31,357; placed lane 39,487 (29,999 logic, 3,130 repair buffers and inverters, 2,189 hold buffers, 875 clock cells, 3,294 taps and end caps), top 57,784 (31,613, 13,466, 5,092, 255, 7,358), engine 334,193 | synthesis top 34,291; placed top 65,504 (34,431, 15,596, 4,108, 273, 11,096), engine 379,016 (release13) | runs/synthesis-lanes.rst; own cell census on lane-16, top-21, eco-4, lane-f1w and top-f3w; sign-off's synthesis count |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | as specified | as specified | routing check passes (release13) | sign-off routing check |
| Withdrawn macro | in no netlist | none | none | none (release13, the check's script on seven netlists) | `make check-withdrawn`; the check's script on the grade's netlists |
| Scan | full scan, 4 chains a lane, 8 at the top | 36 chains shift a pattern through 95,885 flops | 36 chains shift a pattern through 95,896 flops | 40 chains shift a pattern through 108,963 flops (release13) | own scan shift check on lane-16 and top-21, and on lane-f1w and top-f3w |
| Release 1.1 ECO size | at most 144 cells added and 14 removed, none resized or moved, at most 310 nets rerouted | 144, 14, 0, 0, 301 | no ECO | no ECO | sign-off frozen check and goals, eco-5 |

## What is closed and what is open

Closed:

- The RTL of both levels is bit-exact to the reference model (`model/`), and the testbench (`tb/`) passes its twelve runs on both levels with every test owed by the design review. Mutants pass both bars on both levels (top 26 of 30 and 19 of 20, lane 26 of 30 and 18 of 20), with 100% line coverage and 99.88% and 100% branch coverage (run records mutants-top and mutants-lane).
- The lane sits at the specification's 52%, and its scan chains are ordered by clock gate, which raised its hold at FF from +1.8 to +11.8 ps and cut the hold buffers from 5,460 to 2,364 (run record lane-16).
- A stage on the routed top balances the lane clock pins on extracted wires, which holds the skew across the hierarchy (run record top-21).
- Releases 1.0 and 1.1 are signed off, with the own checks and four-state checks passing (runs/releases.rst, runs/signoff-final.rst).
- Release 1.1 is an ECO on the routed top of 144 cells added and 14 removed, with no start cell moved or resized and ports, pins and outline unchanged. It is proved equivalent to the patched netlist and RTL, and its top LEF equals release 1.0's (run records eco-5 and handoff).
- The patched bench found a cycle missing from the count of a late lane 0, which release 1.0 shared, and release 1.1 completes that count (Launet-LZC design review, E10).
- The hand-off views of both levels, with the top's abstract and timing models and the withdrawn-macro map, are built by `make handoff` and `make handoff-eco` (Launet-LZC integration notes, run record handoff).
- The 1.15 GHz grade closes by implementation alone: synthesis and repair at 0.870 ns, the top's pins placed from release 1.0's placement so that its LEF equals release 1.1's but for the title line, and repairs that aim 20 ps past the period at the top (run records grade-census and grade-fast, runs/handoff.rst). Its lane and top pass every sign-off check with the release bars and every own check (release run of f47f15f), and `make handoff-fast` gives its views.

Open, and what limits the figures:

- Release 1.3, the eight-lane derivative, misses the release bar of the mutants check: the locked bench catches 25 of the 30 mutants drawn over the eight-lane design. The short-reset bench catches the reset synchronizer's survivor but does not count at a release, and the other four change no output at the ports (run record lanes8, Launet-LZC design review, D11).
- A core reset pulse that rises again before any rising clock edge reopens the stream ports one edge before the logic behind them is reset, in every release. The plan and integration notes ask for `rst_n` low across at least one rising edge (Launet-LZC design review, D10).
- The derivative's sign-off placement check needs rows that run from the core's lower edge to its upper one, so the channels between lanes keep their rows under soft blockages (run record lanes8).

- The engine is 7% over its planned cell count and the top about 1.9 times its estimate (Launet-LZC plan, section "Cells and lane count"). The locked limits of 52,000 cells a lane and 32,000 at the top are twice the requirements' figures, so the sign-off size check does not hold the design to them.
- DRC is sampled by the sign-off command, a fifth of the windows in each draw. The lane, release 1.0's top and the ECO'd top each passed the default draw and `--seed 1` to `--seed 4`, but the draws may overlap and none covers every window.
- The top's hold at FF is +8.2 ps (release 1.0: +8.3 ps), which is also the worst flat hold, and the lane's static drop is 0.773% of its 0.8%.
- Five of the top's surviving mutants and six of the lane's cannot be caught by a test that keeps to the specification. Two would become testable if the specification fixed the reset release latency and a bound on a lane's slowest chunk.
- The timing and power figures rest on the SRAM macros' typical-only Liberty and are estimates. The kit has one set of extraction rules, so the parasitics of the three corners are equal.
- The top's timing models cover functional mode only, and every model agrees with its database within 5 ps (the lane's views up to 2 ps late on outputs for hold). The top's abstract was read back by the router's LEF reader but not tried in a chip-level router (run record handoff).
- The window round-trip figures come from a monitor outside the sign-off bench, whose rules bar binding into the design.
- The 1.15 GHz grade's margins are thin: hold at FF +9.0 ps in the lane and +6.9 ps at the top and flat, and the top's drop 1.44% of its 1.55%. The grade's top has 5,092 hold buffers against release 1.1's 3,040.
- The grade's lane registers spread 45.8 ps at SS by the flow's report, more than the 40 ps that the lane keeps of the skew budget. Across both levels the own skew check gives 61.8 ps of the 100 ps limit.
- The grade's DRC draws: the default draw of each level passed in its whole run, and `--seed 1` and `--seed 2` are recorded in run record grade-fast.
- `make signoff-1.0` was not run whole after its configuration moved the parts that every top shares into `signoff/lzc_top.common.toml`; its structure and crossings checks, which read them, pass on the rebuilt release 1.0 top, whose DEF and netlist are byte for byte release 1.0's (runs/releases.rst).
- Release 1.1's bench cannot read a lane's own count, because the sign-off design check bars probes. For lanes that finish in time it checks the lane number exactly and the count by its bounds, by the order of chunks and by two chunks that must give equal counts, and a `CLEAR` or `rst_n` in the exact cycle of an update cannot be reached from the ports and is not tested.
- The mutant draw touched release 1.1's new logic once (caught), and seven faults of it are each caught, one only after a test was added. At 6 and 8 lanes only the lane tests and the workload were simulated, on the RTL (run record eco-lanes).

## Build and test

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), and the tools listed in tools/README.rst,
with the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (below) |
| `make lane-gds lane-views` | The lane from RTL to GDS and its abstract and timing views |
| `make top-final` | The top from RTL to GDS, merged with the lanes |
| `make GRADE=fast ...` | Any build target for the 1.15 GHz grade, under `build/fast` with the grade's constraints and stage settings |
| `make GRADE=lanes8 ...` | Any build target for the eight-lane derivative of release 1.3, under `build/lanes8`, with the 1.06 GHz lane from `build/` |
| `make signoff` | Release 1.3, the eight-lane derivative, its lane and top `lzc_top8` under `build/lanes8` (`make signoff-1.2` does the same for release 1.2: the grade's lane and top from a clean checkout to GDS, their whole sign-off runs (`lzc_lane_fast`, `lzc_top_fast`), the own checks and the four-state check of release 1.1's function (`make -j 2 signoff` builds the top while the lane's run goes on, and `SIGNOFF_FLAGS=--release` applies the release bars)) |
| `make signoff-1.1` | Release 1.1: the lane and the ECO'd top, their whole sign-off runs, the own checks and both four-state checks |
| `make signoff-1.0` | Release 1.0: the lane and the top, their whole sign-off runs and the own checks |
| `make top-eco` | Release 1.1's ECO on the routed top of release 1.0 (`eco/` patches applied to a copy in `build/eco/src`) |
| `make own-checks`, `make xcheck` | The own checks (SLVT share, channels, flat timing, skew, scan shift) and the four-state check |
| `make own-checks-eco`, `make xcheck-eco` | The own checks on the ECO'd top's sign-off export, and the four-state check of the patched top |
| `make handoff` | Every hand-off view of both levels, with a manifest, in `build/handoff/` |
| `make handoff-eco` | The views of release 1.1 in `build/handoff_1.1/`, the top's LEF held equal to release 1.0's (`ECO_RUN_NAME=` names the run) |
| `make handoff-fast` | The grade's views in `build/fast/handoff/`, with a diff that shows the top's LEF equal to release 1.1's but for its title line (`FAST_RUN_NAME=` and `FAST_LANE_RUN_NAME=` name the runs) |
| `make handoff-lanes8` | The derivative's views in `build/lanes8/handoff/`, the lane's checked equal to release 1.0's, and the top's pin map (`make handoff` first) |
| `make reset-pulse-bench` | The derivative's short-reset bench on the patched copy, which sign-off's fault `reset_sync_first_flop_without_reset` runs |
| `make release-rebuilds` | Releases 1.2 and 1.1 rebuilt and compared byte for byte with their recorded runs |
| `make grade-census` | The present routed databases timed at 0.870 ns, failing endpoints by class (runs/grade-census.rst) |
| `make top-pin-places` | Writes `flow/top/pin_places.tcl` from the pin placement of release 1.0's top, which the grade's top reads |
| `make macro-map`, `make path-excerpts`, `make path-excerpts-eco` | The withdrawn-macro map, and the worst paths of both levels or of the ECO'd top (`RUN_NAME=` names the run) |
| `make figures` | The window round-trip figures on the RTL and the netlists |
| `make hold-census`, `make hold-census-top` | Hold endpoints and hold buffers of the routed lane, or of a routed top (the ECO'd top unless `HOLD_TOP_ODB=` and `HOLD_TOP_SPEF=` say otherwise), by class, at FF |

`make ci` is the test command, and `.ci/run` installs its packages and calls
it. Each part runs in a make of its own and is timed. A part that fails, or
that is not run because a part it needs has failed, fails the target, and the
log ends with a summary of every part and its time. The times of the
fresh-clone runs are recorded in runs/ci.rst; at 41a881b, with the derivative's four parts, `.ci/run` passed every part in 21 minutes (1,256 s) from a fresh clone with an empty HOME.

| Part | What it checks |
|---|---|
| `model-test` | The reference model's own tests |
| `function-lane`, `function-top` | Sign-off's lock, design, bench, coverage and mutants checks of the lane and the top |
| `bench-top-eco` | Release 1.1: the patches applied to a copy, and sign-off's lock, design and bench checks of the ECO's configuration |
| `bench-top-eco-lanes` | Release 1.1: the patched bench's lane tests and workload at 6 and 8 lanes |
| `lane-place` | The lane flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `lane-check-floorplan` | The placed lane against the floorplan and scan targets |
| `lane-equiv` | The placed lane's netlist, with its scan flops and chains, proved equal to the lane RTL |
| `early-lane`, `early-top` | Sign-off's early run on the placed lane and on the top's synthesized netlist |
| `lane-place-fast` | The 1.15 GHz grade's lane through placement, with the same failures as `lane-place` |
| `early-lane-fast` | Sign-off's early run on the grade's placed lane |
| `check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |
| `bench-top-lanes8` | Sign-off's lock, design and bench checks of the derivative `lzc_top8`: release 1.1's bench at eight lanes and the short-reset bench |
| `top-synth-lanes8`, `early-top-lanes8` | The derivative's top synthesized, and sign-off's early run on it |
| `top-pin-order-lanes8` | Every bus of the derivative's floorplan in bit order along one edge, and the check seen to fail on a swapped pair |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/`, `tests/` | Testbench and its models; generated cases with their generator; faults, scan and four-state benches |
| `model/` | Reference model and its tests |
| `constraints/` | SDC of each level by mode and speed grade |
| `flow/` | Technology set-up, floorplan, grid, scan, clock, route, ECO and report scripts of each level, the grade's stage settings, and the hand-off views |
| `scripts/` | Floorplan check, the project's own sign-off checks, hold and grade census, macro map and path excerpts |
| `signoff/` | Sign-off configuration of each level and grade, with the locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Plan (the specification), interface, integration notes, design review |
| `runs/` | Run table, run records, release and CI records, layout pictures and report excerpts |
| `tools/` | Tool-specific rules, scripts and their versions |
