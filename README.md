# Launet-LZC

Launet-LZC is one of the two LZ4 engines of a storage-array controller. It
takes 28 KB chunks on a 128-bit AXI4-Stream input, cuts each into seven 4 KB
segments, compresses them in seven lanes at once and sends one LZ4 block a
chunk on a 128-bit AXI4-Stream output, with its registers behind a 32-bit
AHB-Lite port. The lanes are seven copies of the hardened partition `lzc_lane`
(four units and ten SRAM macros each) under the top `lzc_top`, in ASAP7 at
1.06 GHz (0.943 ns at SS, 0.63 V, 100 C).

![The routed top: lanes 0 to 3 above the spine, lanes 4 to 6 mirrored below it, the splitter and the AHB block in the free place at the lower left](runs/top_route.png)

**Status.** Release 1.0, both levels signed off (SIGNOFF PASS) on the lane
of run lane-16 and the top of run top-21, built from a clean clone of commit
3e83cc2 with the release bars (section "Release 1.0"). Release 1.1 adds the
number of the slowest lane to `LANE_CYCLES_LAST` and `LANE_CYCLES_MAX` as an
ECO on that routed top (run eco-5). It is signed off: in a clean clone
beside the lock, with the release bars, the lane and the ECO'd top give
SIGNOFF PASS, the top on a second whole run after two figures that the first
found missing were recorded, and every own check passes (section "Release
1.1"). Its GDS also passed four more DRC draws (`--seed 1` to `--seed 4`),
and a whole `--record` run on it after the release, with a test and seven
faults added to the bench's checks of the new logic, gave SIGNOFF PASS.
Nothing stands on the pending list. The figures below come from those runs
unless a row says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns, 28 ps uncertainty, 5% OCV | lane +45.5 ps; top +59.4 ps; flat +45.4 ps. Release 1.1: top +40.5 ps, flat +38.3 ps | lane-16, top-21 and eco-5 sign-off; own flat timing |
| Hold, every mode, SS and FF | 8 ps uncertainty | lane +11.8 ps; top +8.3 ps; flat +8.3 ps (FF). Release 1.1: top and flat +8.2 ps | lane-16, top-21 and eco-5 sign-off; own flat timing |
| Core-domain skew across the hierarchy | 100 ps | 45.0 ps SS, 34.3 ps FF, 34.1 ps TT (top-18: 88.4, 47.4, 60.2). Release 1.1: 45.1, 34.3, 34.1 ps | own skew check on lane-16 and top-21, and on eco-5 in the release run |
| SLVT share | at most 35% | lane 4.0%, top 6.5%, engine 4.4%. Release 1.1: top 6.6%, engine 4.4% | own SLVT check on lane-16 and top-21, and on eco-5 |
| Lane utilization at RTL freeze | 52% | 52.00% placed (lane-16; 51.99% on lane-15) | floorplan check, 52% within 0.5 points |
| Lane die area | 25,350 to 25,850 µm² | 25,616 µm² (169.722 x 150.93 µm) | sign-off goal, lane-16 |
| Top die area | at most 276,000 µm² | 274,657 µm² (718.902 x 382.05 µm) | sign-off goal, top-21 |
| Channels between lanes | at most 12 µm | 9.99 to 10.04 µm (spine 69.93 µm) | own channel check on top-21 |
| Static IR drop | 2.5% a rail: 0.8% lane, 1.7% top | lane 0.773%; top 1.33% VDD, 1.12% VSS (the same in release 1.1) | lane-16, top-21 and eco-5 sign-off |
| Lane throughput | at least 0.745 bytes a cycle | 0.871 | bench `test=workload` |
| Window round trip | 10 cycles uncontended | 10 cycles (17 contended) on the RTL and the final netlists | `make figures` |
| Power on the workload, TT | none | lane 67.3 mW; engine 494.0 mW (release 1.1: 494.05 mW) | lane-16, top-21 and eco-5 sign-off |
| Cells | about 224,000 (26,000 a lane, 16,000 top) | 239,447 at synthesis with 7 lanes (lane 29,822, top 30,693). Placed, release 1.0: lane 39,189 (29,876 logic, 2,975 repair buffers and inverters, 2,364 hold buffers, 680 clock cells, 3,294 taps and end caps), top 54,245 (30,970, 12,611, 3,040, 266, 7,358), engine 328,568; release 1.1 top 54,331 (31,018 logic, 12,649 buffers and inverters), engine 328,654. Fill, decap and macros apart | runs/synthesis-lanes.rst; own cell census on lane-16, top-21 and eco-4 |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | as specified | sign-off routing check |
| Withdrawn macro | in no netlist | none | `make check-withdrawn` |
| Scan | full scan, 4 chains a lane, 8 at the top | 36 chains shift a pattern through 95,885 flops | own scan shift check on lane-16 and top-21 |
| Release 1.1 ECO size | the ECO's own targets: at most 144 cells added and 14 removed, none resized or moved, at most 310 nets rerouted | 144, 14, 0, 0, 301 | sign-off frozen check and goals, eco-5 |

## What is closed and what is open

Closed:

- The RTL of both levels, bit-exact to the reference model (`model/`). The
  self-checking testbench (`tb/`) passes its twelve runs on both levels, with
  every test owed by the design review (doc/design_review.rst). Mutants pass
  both bars on both levels with every module drawn from (top 26 of 30 and 19
  of 20, lane 26 of 30 and 18 of 20); coverage is 100% of lines on both
  levels and 99.88% and 100% of branches. Every survivor is explained in
  runs/mutants-top.rst and runs/mutants-lane.rst.
- The lane at the specification's 52%: its core was drawn again from the
  frozen netlist's placed area, and the floorplan check now holds 52% within
  half a point (runs/lane-16.rst).
- Hold inside the lane, at its cause: the scan chains are ordered by clock
  gate, so a scan input and the flop before it share a branch of the tree.
  Hold at FF rose from +1.8 to +11.8 ps and the hold buffers fell from 5,460
  to 2,364 (runs/lane-16.rst, with the census before and after).
- Skew across the hierarchy: a stage on the routed top balances the lane
  clock pins on extracted wires (runs/top-21.rst).
- Both levels signed off, the lane on run lane-16 and the top on run top-21,
  and the project's own checks on the final databases
  (runs/signoff-final.rst).
- The hand-off views of both levels from `make handoff`, with the top's
  abstract and timing models, and the withdrawn-macro map
  (doc/integration.rst, runs/handoff.rst).

- Release 1.1 signed off: from a clean clone beside the lock, with the
  release bars, the lane and the ECO'd top give SIGNOFF PASS (30 and 32
  checks) and the own checks and four-state checks pass (README, "Release
  1.1"; runs/release11_signoff.txt, runs/own_checks_final.txt).
- Release 1.1 as an ECO on the routed top: 144 cells added and 14 removed,
  none of the start cells moved or resized, ports, pins and outline
  unchanged, equivalence to the patched netlist and RTL proved, the top's
  LEF equal to release 1.0's (runs/eco-5.rst, runs/handoff.rst).
- The patched bench found a cycle missing from the count of a late lane 0,
  which release 1.0 shared and which made a tie of late lanes give the wrong
  lane; the patch completes that count (design review, E10).

Open, and what limits the figures:

- The engine is 7% over its planned cell count with seven lanes, and the top
  is about 1.9 times its estimate (doc/plan.rst, "Cells and lane count"). The
  locked limits allow 52,000 cells a lane and 32,000 at the top, twice the
  requirements' 26,000 and 16,000, so the sign-off size check does not hold
  the design to the requirements' figure.
- DRC is sampled by the sign-off command, a fifth of the windows in each
  draw. The lane passed its default draw and four more (`--seed 1` to
  `--seed 4`, 55 of 272 windows each). The top passed its default draw and
  four more (`--seed 1` to `--seed 4`, 562 of 2,808 windows each, run after
  the release on top-21's GDS; runs/top-21.rst). The draws may overlap, and
  no draw covers every window.
- Margins that stay small: the top's hold at FF is +8.3 ps (+10.6 ps on
  top-18), which is also the worst flat hold, and the lane's static drop is
  0.773% of its 0.8%.
- Five of the top's surviving mutants and six of the lane's cannot be caught
  by a test that keeps to the specification (the run records say why); two
  would become testable if the specification fixed the reset release latency
  and a bound on a lane's slowest chunk.
- The timing and power figures rest on the SRAM macros' typical-only Liberty
  and are estimates. The kit has one set of extraction rules, so the three
  corners' parasitics are equal.
- The top's timing models are functional mode only. Every model of both
  levels at SS, FF and TT agrees with its database for setup and hold within
  the check's 5 ps, the lane's views being up to 2 ps late on their outputs
  for hold (runs/handoff.rst). The top's abstract was read back by the
  router's LEF reader, not tried in a chip-level router.
- The window round-trip figures are printed by a monitor outside the
  sign-off bench, whose rules bar binding into the design.
- Release 1.1: the ECO'd top passed its default DRC draw and four more
  (`--seed 1` to `--seed 4`, 562 of 2,808 windows each;
  runs/eco_drc_draws.txt), as release 1.0's top did. The draws may overlap,
  and no draw covers every window.
- Release 1.1's bench cannot read a lane's own count (the sign-off design
  check bars probes), so for lanes that finish in time it checks the lane
  exactly and the count by its bounds, by the order of chunks and by two
  chunks that must give equal counts, not against each lane's count. A
  `CLEAR` or an `rst_n` in the exact cycle of an update cannot be reached
  from the ports and is not tested. The mutant draw touched the new logic
  once (caught). Seven faults of the new logic stand in the ECO's
  configuration and are each caught (runs/eco-lanes.rst); one of them
  passed the bench until a test was added. At 6 and 8 lanes only the runs
  with a lane test and the workload were simulated, on the RTL
  (`make bench-top-eco-lanes`).


## Release 1.1

Release 1.1 gives `LANE_CYCLES_LAST` and `LANE_CYCLES_MAX` the number of the
lane whose count they hold, in bits 18:16, the lowest lane on a tie, and
completes the count of a lane that misses the deadline (interface notes,
section "Registers (AHB-Lite)"). No port, no other register and no lane
changes. It is an ECO on the routed top of release 1.0: `rtl/`, the scripts
and `make signoff-1.0` still rebuild release 1.0's databases, and the RTL and
bench changes are patches in `eco/` that `make` applies to a copy. The ECO's
own scripts (`flow/eco/`) take the changed registers' cones from the patched
netlist into a copy of top-21's routed database, place them with every start
cell locked, stitch the new flops into the chains, route incrementally, give
new cells on short paths their SLVT twins and merge the lanes of release 1.0
(run record eco-5; doc/integration.rst, "Release 1.1").

| Run | What | Result |
|---|---|---|
| eco-1 to eco-5 | `make top-eco` on the rebuilt top-21, and sign-off checks of each route (run record eco-5) | eco-5: 144 cells added, 14 removed, 0 moved or resized, 301 nets rerouted; setup +40.5 ps at SS, hold +8.2 ps at FF |
| eco-4 | whole `--record` run on the first patch, with release 1.0's bench | every layout, timing and deck check passes; the bench-based checks fail on the old exact checks of the two registers (run record eco-5) |
| release 1.1 | `make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14` in a clean clone of ab5ad7d beside the lock (empty build folder, empty HOME): the lane and the ECO'd top from RTL to GDS, both whole runs with the release bars, the own checks on the ECO'd top and the four-state checks | lane SIGNOFF PASS, 30 checks, the lock compared and passing; ECO'd top: 31 checks pass and SIGNOFF FAIL on the record check alone, which found `bench_lane_bytes_per_cycle` and `power_mw` missing from runs/signoff.csv (the run that was to record them had been stopped when the patch changed); own checks on the ECO'd top and both four-state checks pass; 1 h 15 min (runs/release11_signoff.txt) |
| release 1.1, top | the two figures recorded (d9c437a, records only), then `signoff run signoff/lzc_top_eco.toml --release -j 14` in the same clone, which holds the lane's run | SIGNOFF PASS, 32 checks, record included, 51 minutes (runs/release11_signoff.txt) |
| eco-5r | `signoff run signoff/lzc_top_eco.toml -j 14 --record` at 03acb11, with the patched bench's `lane_second` and the seven faults of the lane number logic (run records eco-5 and eco-lanes) | SIGNOFF PASS, 31 checks, faults 9 of 9, mutants 26 of 30 and 19 of 20, figures equal to the release run's, 38.5 minutes (runs/eco_signoff_record.txt) |
| bench-top-eco-lanes | `make bench-top-eco-lanes` at 7e01d68: the lane tests and the workload on the patched RTL at 6 and 8 lanes | 18 of 18 runs pass (run record eco-lanes) |
| eco-5d | `signoff run signoff/lzc_top_eco.toml --only drc --seed N -j 7`, N = 1 to 4, on the release clone's GDS | all four pass, 562 of 2,808 windows each (runs/eco_drc_draws.txt) |
| handoff | `make handoff-eco ECO_RUN_NAME=eco-5 LANE_RUN_NAME=lane-16` | every view, twelve timing-model checks pass, the top's LEF equal to release 1.0's but for its title line (runs/handoff.rst) |

Release 1.1 is commit ab5ad7d. The commits after it add records and
documents, the 6- and 8-lane runs, and in 39b62bb a test (`lane_second`) and
seven faults of the new logic, which change the bench and the ECO's
configuration and no layout. The clean clone rebuilt the ECO'd top's DEF and netlist
byte for byte equal to run eco-5's. `make signoff` builds release 1.1 and
`make signoff-1.0` release 1.0, whose top is the ECO's start.

## Release 1.0

Release 1.0 is commit 3e83cc2. Its design is that of commit b08e163: the
RTL frozen at cf54f95 with the one later change of aebd43f, the lane of run
lane-16 and the top of run top-21. The commits after b08e163 add run
records, documents and the recorded figures only.

| Run | What | Result |
|---|---|---|
| lane-16r | `signoff run signoff/lzc_lane.toml --record`, at b08e163 | SIGNOFF PASS, 29 checks (runs/lane_signoff_pass.txt) |
| top-21r | `signoff run signoff/lzc_top.toml --record`, at 8f8d04c | SIGNOFF PASS, 30 checks (runs/top_signoff_pass.txt) |
| release | `make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14` in a clean clone of 3e83cc2 (empty build folder, empty HOME): both flows, both whole runs with the release bars, the own checks and the four-state check | lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks (record 16 of 16); own checks and four-state check pass; exit 0 after 5,474 s (runs/release_signoff.txt) |
| DRC draws | `--only drc --seed 1` to `--seed 4` | lane: four passes; top: four passes (run record top-21) |

The release run rebuilt both levels from the committed files and gave the
same DEF, netlists and SPEF as the recorded runs, byte for byte, so every
figure above holds for it. In a clone outside the project's folder the
sign-off's lock check has nothing to compare and is not applicable;
`signoff lock` in the working copy passes.

Every open item stands in the list above, with its reason. None is on the
pending list, which is empty, since each passes its bar; the thin margins,
the DRC sampling and the limits of the views are recorded, not waived.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), and the tools listed in tools/README.rst,
with the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (below) |
| `make lane-gds lane-views` | The lane from RTL to GDS and its abstract and timing views |
| `make top-final` | The top from RTL to GDS, merged with the lanes |
| `make signoff` | Release 1.1: the lane and the ECO'd top from a clean checkout to GDS, their whole sign-off runs, the project's own checks and the four-state checks (`make -j 2 signoff` builds the tops while the lane's run goes on; `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-1.0` | Release 1.0: the lane and the top of release 1.0, their whole sign-off runs and the own checks |
| `make top-eco` | Release 1.1's ECO on the routed top of release 1.0 (`eco/` patches applied to a copy in `build/eco/src`) |
| `make own-checks`, `make xcheck` | The project's own checks: SLVT share, channels, flat timing, skew, scan shift; four-state check |
| `make handoff` | Every hand-off view of both levels, with a manifest, in `build/handoff/` (doc/integration.rst) |
| `make handoff-eco` | The views of release 1.1 in `build/handoff_1.1/`, the top's LEF held equal to release 1.0's (`ECO_RUN_NAME=` names the run) |
| `make own-checks-eco`, `make xcheck-eco` | The own checks on the ECO'd top's sign-off export; four-state check of the patched top |
| `make macro-map`, `make path-excerpts` | The withdrawn-macro map, and the worst paths of both levels (`RUN_NAME=` names the run) |
| `make figures` | The window round-trip figures on the RTL and the netlists |
| `make hold-census`, `make hold-census-top` | Hold endpoints and hold buffers of the routed lane, or of a routed top (the ECO'd top unless `HOLD_TOP_ODB=` and `HOLD_TOP_SPEF=` say otherwise), by class, at FF |
| `make path-excerpts-eco` | The worst paths of the ECO'd top, into runs/paths_top_eco.txt |

`make ci` is the test command; `.ci/run` installs its packages and calls it.
Each part runs in a make of its own and is timed. A part that fails, or that
is not run because a part it needs has failed, fails the target, and the log
ends with a summary of every part and its time.

| Part | What it checks |
|---|---|
| `model-test` | The reference model's own tests |
| `function-lane`, `function-top` | Sign-off's lock, design, bench, coverage and mutants checks of the lane and the top |
| `bench-top-eco` | Release 1.1: the patches applied to a copy, and sign-off's lock, design and bench checks of the ECO's configuration on the patched RTL and bench |
| `bench-top-eco-lanes` | Release 1.1: the patched bench's lane tests and workload on copies of the patched RTL at 6 and 8 lanes |
| `lane-place` | The lane flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `lane-check-floorplan` | The placed lane against the floorplan and scan targets |
| `lane-equiv` | The placed lane's netlist, with its scan flops and chains, proved equal to the lane RTL |
| `early-lane`, `early-top` | Sign-off's early run on the placed lane and on the top's synthesized netlist |
| `check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |

From an empty build folder, in a fresh clone with an empty HOME, `.ci/run`
took 15 minutes (907 s) at commit 4a4ffd4 with every part passing, while
layout and sign-off runs kept the machine's load average between 8 and 18 on
its 15 cores. The top's function checks run on nine cores and are the
longest part at 900 s, and the other parts run one at a time beside them with
six cores for each sign-off run, so the same checks and mutant draws as
before take about a third of the 42 minutes of commit f39a86b. At
commit 02e754c, whose inputs to CI are those of release 1.0 (the commits
after it hold run records only), a fresh-clone run passed in 25 minutes
(1,499 s) at lowered priority beside a whole sign-off run, with the load
between 14 and 22. At commit 7f974ae, on an otherwise idle machine, a
fresh-clone run with an empty HOME passed in 12.7 minutes (759 s), the
top's function checks being the longest part at 759 s. At commit f791f73, with
the patched bench of release 1.1 as a part of its own (`bench-top-eco`,
120 s), a fresh-clone run with an empty HOME passed in 23 minutes (1,389 s)
at the lowest priority beside the release run of release 1.1 on 14 cores,
the top's function checks being the longest part at 1,380 s. At commit
b153962, with the 6- and 8-lane runs as a part of their own
(`bench-top-eco-lanes`, 84 s), a fresh-clone run with an empty HOME passed
in 12 minutes (716 s) on an otherwise idle machine, the top's function
checks being the longest part at 707 s.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/`, `tests/` | Testbench and its models; generated cases with their generator; faults, scan and four-state benches |
| `model/` | Reference model and its tests |
| `constraints/` | SDC of each level by mode |
| `flow/` | Technology set-up, floorplan, grid, scan, clock, route, ECO and report scripts of each level, and the hand-off views |
| `scripts/` | Floorplan check, the project's own sign-off checks, hold census, macro map and path excerpts |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Plan (the specification), interface, integration notes, design review |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tools/` | Tool-specific rules, scripts and their versions |
