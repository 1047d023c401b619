# Launet-LZC

Launet-LZC is one of the two LZ4 engines of a storage-array controller. It
takes 32 KB chunks on a 128-bit AXI4-Stream input, cuts each into eight 4 KB
segments, compresses them in eight lanes at once and sends one LZ4 block a
chunk on a 128-bit AXI4-Stream output, with its registers behind a 32-bit
AHB-Lite port. The lanes are eight copies of the hardened partition `lzc_lane`
(four units and ten SRAM macros each) under the top `lzc_top`, in ASAP7, with
the core clock at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C.

![The routed top of release 1.5 (run lanes8-8): lanes 0 to 3 above the spine and lanes 4 to 7 mirrored below it, the spine's logic between the rows, data in on the west edge and out on the east, AHB on the north. The lane of run lane-17 is in runs/release14_lane_route.png.](runs/release15_top_route.png)

**Status.** Release 1.5 is the eight-lane engine built from the repaired RTL: the lane of run lane-17, as in release 1.4, and a new layout of the top, run lanes8-8, both built by `make GRADE=lanes8 top-final` at commit dda1114, whose RTL is unchanged since. The whole sign-off runs lane-17s (at dda1114) and lanes8-8r (at 3805579) give SIGNOFF PASS for the lane (29 checks) and the top `lzc_top8` (30 checks), and every own check and the four-state check pass on their exports (runs/releases.rst, run record release15, runs/release15_lane_signoff.txt, runs/release15_top_signoff.txt). Release 1.5 has had no release run with the release bars, at which the mutants check counts the locked bench alone and both levels miss the bar (below). One row stands on the pending list, for `lzc_top8`'s mutants count over all modules, whose verdict the sign-off command does not give the same way in every run at one commit (below).

Releases 1.0 to 1.3 carry three faults that release 1.4 repairs (run record
rtl-repairs): a lane with many short or medium matches misses its deadline, so
compressible data is sent stored; a lane done in slot cycles 5,479 to 5,483 is
taken as late; and after a reset of either clock domain alone both crossings
can carry three toggles, so that a later `CLEAR` is lost. Release 1.4 carries
a fault at eight lanes that release 1.5 repairs (run record release15): a final
beat that waits for the previous slot is taken one cycle after that slot's
last cycle, so a stream at full rate is accepted one chunk every 5,501 cycles.
Releases 1.0 to 1.3 are built and signed off from commit b2e2b5c, whose
Makefile still has their targets (`make signoff-1.0` to `signoff-1.3`, `make
release-rebuilds`) and their records (runs/releases.rst), and release 1.4 from
commit 2a75376 (`make signoff`). Release 1.1's ECO on the routed top of
release 1.0 (`flow/eco/top_eco.mk` with the scripts in `flow/eco/`) and the
release 1.1 count faults (`tests/faults/eco_late_count_dropped.patch`,
`tests/faults/eco_short_count_in_time.patch`) stay in the tree for reference
and run at commit b2e2b5c only; the build and CI no longer use them. The same
RTL also builds at seven lanes (`make`, `make GRADE=fast`), which is not signed
off.

## Targets and results

Figures come from the whole sign-off runs lane-17s (commit dda1114) and
lanes8-8r (commit 3805579) and the project's own checks on their exports,
unless a row names another run.

| Target | Specification | Release 1.5 | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns, 28 ps uncertainty, 5% OCV | lane +24.5 ps, top +34.6 ps, flat +17.7 ps | sign-off; own flat timing |
| Hold, every mode, SS and FF | 8 ps uncertainty | lane +10.0 ps, top +7.7 ps, flat +7.7 ps at FF | sign-off; own flat timing |
| Core-domain skew across the hierarchy | 100 ps | 68.6 ps SS, 61.1 ps FF, 63.1 ps TT | own skew check |
| SLVT share | at most 35% | lane 3.5%, top 6.9%, engine 4.1% | own SLVT check on the sign-off DEFs |
| Lane utilization | 52% at RTL freeze | 51.84% placed (cells 6,742.6 µm², macros 6,179.7 µm², core 24,928.2 µm²) | floorplan check on lane-17 |
| Lane die area | 25,350 to 25,850 µm² | 25,616 µm² (169.722 x 150.93 µm) | sign-off goal |
| Top die area | at most 276,000 µm² | 274,657 µm² (718.902 x 382.05 µm) | sign-off goal |
| Channels between lanes | at most 12 µm | 9.99 to 10.04 µm (spine 69.93 µm) | own channel check |
| Static IR drop | 2.5% a rail, lane and top shares 0.8% and 1.7%, 1.8 mW a single-port and 2.4 mW a 1R1W macro | lane 0.785%, top 1.32% VDD, 1.11% VSS | sign-off |
| Lane throughput | at least 0.745 bytes a cycle | 0.961 on the workload at eight lanes (0.959 at seven); at most 5,131 cycles of the 5,484 on the lane bench's segments of two to four symbols | bench `test=workload`; run record rtl-repairs |
| Deadline decision | stored only for a lane counting 5,484 | compressed at every lane count from 5,476 to 5,483, stored at 5,484, in a middle and the last lane, at seven and eight lanes | `make top-benches` |
| Window round trip | 10 cycles uncontended | 10 cycles (19 contended) on the RTL and the final netlists | `make GRADE=lanes8 figures` |
| First beat after the final input beat | 5,501 cycles | 5,501, first token ready at slot cycle 5,498 | bench; run record rtl-repairs |
| Final beat that waits for the previous slot | taken in that slot's last cycle (5,500 cycles a chunk) | taken in the last slot cycle at seven and eight lanes, final handshakes 5,500 cycles apart at full rate | `lzc_final_beat_tb` in `make top-benches`; run record release15 |
| Power on the workload, TT | none | lane 66.6 mW, engine 557.7 mW | sign-off |
| Cells | about 224,000 (26,000 a lane, 16,000 top) | synthesis 279,151 with 8 lanes (lane 30,545, top 34,791); placed lane 39,784 (30,569 logic, 2,742 repair buffers and inverters, 2,293 hold buffers, 886 clock cells, 3,294 taps and end caps), top 69,199 (34,940, 15,580, 7,289, 294, 11,096), engine 387,471; fill, decap and macros apart | sign-off's synthesis count; own cell census |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | routing check passes | sign-off routing check |
| Withdrawn macro | in no netlist | none | `make GRADE=lanes8 check-withdrawn` |
| Scan | full scan, 4 chains a lane, 8 at the top | 40 chains shift a pattern through 105,891 flops | own scan shift check |

## What is closed and what is open

Closed:

- The three faults of releases 1.0 to 1.3 are repaired in the RTL, and each has a top bench of its own (`tests/top`) that fails on the earlier RTL and passes now, at seven and eight lanes, with a planted fault of each repair that its bench catches (run record rtl-repairs, Launet-LZC design review, P1 to P3). The fault of release 1.4 at eight lanes is repaired in the same way: `lzc_final_beat_tb` fails at eight lanes with the old hold planted (fault `final_beat_hold_through_capture`) and passes at seven and eight lanes on the present RTL (run record release15, P7).
- The RTL of both levels is bit-exact to the reference model (`model/`), and the locked testbench (`tb/`) passes its twelve runs at seven and eight lanes, with the workload at 0.961 bytes a cycle a lane at eight lanes. With the extra benches the mutants check passes on both levels (top 26 of 30 and 19 of 20, lane 27 of 30 and 18 of 20), with 100% of lines on both levels and 100% and 99.88% of branches in the lane and the top.
- Release 1.5 takes release 1.4's lane, rebuilt from the same sources with the same figures, and a new run of the top in release 1.3's outline, floorplan, pins and stage settings, with no change to the flow and no ECO (run record release15). The lane sits at 51.84% placed, within the specification's 52%.
- The window round trip is 10 cycles uncontended on the RTL and both netlists, and the first beat of a block comes 5,501 cycles after its final input beat.
- The hand-off views of both levels, the top's pin map and the withdrawn-macro map are built by `make handoff-lanes8`, and all twelve timing models agree with their databases within 5 ps (Launet-LZC integration notes, section "Release 1.5, the repaired eight-lane engine").

Open, and what limits the figures:

- Release 1.5 has had no release run in a clean clone with the release bars. There the mutants check counts the locked bench alone, which catches 24 of the lane's 30 mutants and 25 of the top's (bar 26), so release 1.5 would miss that bar as releases 1.3 and 1.4 did (runs/release15_lane_signoff.txt, runs/release15_top_signoff.txt, run record mutants-lane).
- The margins are thin: the lane's setup +24.5 ps, hold +10.0 ps at FF and a static drop of 0.785% of its 0.8%, and the top's hold +7.7 ps at FF (release 1.4's top had +10.8 ps) with a skew of 68.6 ps at SS across the hierarchy (run record release15). On the lane bench's segments of random bytes over two to four symbols a lane took at most 5,131 cycles, 353 before the deadline, and a segment of nearly all failed candidate checks is still sent stored.
- The deadline bench's short runs and the throughput bench's cycle limits hold calibrated figures of the present lane's timing. Any change to the lane's timing needs the deadline bench's full sweep for new shapes and new counts in the throughput cases' generator (run record rtl-repairs).
- The crossings benches caught the unrepaired fault in 2 to 7 of 96 lone resets at the phases of their clocks; other phases were not tried. An AHB reset during a transfer that carries a `CLEAR` can deliver it twice (Launet-LZC design review, P5). The stitcher has one spare cycle before the first token (P4), and at eight lanes the splitter's ready has one spare cycle before the last slot cycle (P7).
- A core reset pulse that rises again before any rising clock edge reopens the stream ports one edge before the logic behind them is reset, in every release. The plan and integration notes ask for `rst_n` low across at least one rising edge (Launet-LZC design review, D10).
- The engine comes to 279,151 cells at synthesis against the plan's 224,000. The locked limits of 52,000 cells a lane and 32,000 at the top are twice the requirements' figures, and the sign-off size check allows 1.5 times them.
- DRC is sampled by the sign-off command, a fifth of the windows in each draw, and release 1.5's top and lane passed the default draw only.
- The sign-off command's synthesis tool crashes or hangs now and then in its own thread pool: the mutants check's read of the RTL ended with a segmentation fault in 3 of 96 repeats and hung in 6, and it stopped the first whole run of release 1.5's top (lanes8-8w), whose rerun passed every check. Every sign-off run that make starts pins that pool to one thread, with which 64 of 64 repeats passed; a sign-off run started by hand needs `YOSYS_MAX_THREADS=1` too (run record ci). The fault itself, inside the command's tools, stays.
- The top's mutants count over all modules (`lzc_top8:mutants:all`) stands on the pending list with a reason that starts with 'tool:'. In six runs of that check at one commit, with the same netlist and mutants, the benches caught 26 of 30 in four and 25 of 30 in two (one of them CI's): in those two the command's set-aside analysis did not finish for survivor 0, which only moves the stitcher's `op_line` between reads, an SRAM address while the read is idle. Read in the RTL, two of the other four survivors change no output either (a hash-table tag bit inverted both where it is written and where it is compared, and a handoff register that is read only with its valid), and one clears bit 29 of a 32-bit counter, which a bench would need 2^29 blocks stored at the deadline to reach. The fourth holds an output SRAM's enable on, and no bench saw it at an output. No own check stands in for the count (run record ci). Release 1.5's whole run lanes8-8r passed that check.
- The final-beat bench checks each block against the model by length, `tuser` and a 64-bit digest, not byte by byte, and holds model figures for one seed only.
- The timing and power figures rest on the SRAM macros' typical-only Liberty and are estimates. The kit has one set of extraction rules, so the parasitics of the three corners are equal. The top's timing models cover functional mode only.
- The window round-trip figures come from a monitor outside the sign-off bench, whose rules bar binding into the design.
- The seven-lane builds of the present RTL (`make`, `make GRADE=fast`) are not laid out or signed off; CI takes the 1.15 GHz lane through placement only.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Verilator, and the tools listed in
tools/README.rst, with the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (below) |
| `make signoff` | Release 1.5: the lane and the top `lzc_top8` from a clean checkout to GDS under `build/` and `build/lanes8`, their whole sign-off runs, the own checks and the four-state check (`make -j 2 signoff` builds the top while the lane's run goes on, and `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make GRADE=lanes8 ...` | Any build target of the eight-lane engine, under `build/lanes8`, with its lane from `build/` |
| `make lane-gds lane-views` | The lane from RTL to GDS and its abstract and timing views |
| `make GRADE=lanes8 top-final` | The top from RTL to GDS, merged with the lanes |
| `make top-benches` | The benches of the lane throughput, the deadline decision, the crossings and the final beat, full runs at seven and eight lanes, and each crossing alone (`make crossing-benches`) |
| `make reset-pulse-bench` | The short-reset bench of the eight-lane top on the patched copy |
| `make GRADE=lanes8 own-checks`, `make GRADE=lanes8 xcheck-eco` | The own checks (SLVT share, channels, flat timing, skew, scan shift, cell census) and the four-state check |
| `make handoff-lanes8` | The views of both levels of release 1.5, with a manifest and the top's pin map, in `build/lanes8/handoff/` (`LANES8_RUN_NAME=` and `LANES8_LANE_RUN_NAME=` name the runs) |
| `make GRADE=lanes8 figures` | The window round-trip figures on the RTL and the netlists |
| `make GRADE=lanes8 check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |
| `make macro-map`, `make path-excerpts` | The withdrawn-macro map, and the worst paths of both levels (`RUN_NAME=` names the run) |
| `make hold-census`, `make hold-census-top` | Hold endpoints and hold buffers of the routed lane, or of a routed top, by class, at FF |
| `make GRADE=fast ...`, `make ...` | The seven-lane builds of the same RTL at 1.15 and 1.06 GHz, not signed off |

`make ci` is the test command, and `.ci/run` installs its packages and calls
it. Each part runs in a make of its own and is timed. A part that fails, or
that is not run because a part it needs has failed, fails the target, and the
log ends with a summary of every part and its time. The times of the
fresh-clone runs are recorded in runs/ci.rst. At bdc221f `.ci/run` passed every part in 27 minutes (1,649 s) from a fresh clone with an empty HOME, on an otherwise idle machine.

| Part | What it checks |
|---|---|
| `model-test` | The reference model's own tests |
| `function-top8`, `function-lane` | Sign-off's lock, design, bench, coverage and mutants checks of the eight-lane top and the lane, with their extra benches |
| `top-benches` | The full runs of the throughput, deadline, crossings and final-beat benches at seven and eight lanes, and each crossing alone |
| `bench-top` | Sign-off's lock, design and bench checks of the seven-lane top |
| `bench-top-eco-lanes` | The patched bench's lane tests and workload at 6 lanes |
| `lane-place` | The lane flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `lane-check-floorplan` | The placed lane against the floorplan and scan targets |
| `lane-equiv` | The placed lane's netlist, with its scan flops and chains, proved equal to the lane RTL |
| `early-lane`, `early-top` | Sign-off's early run on the placed lane and on the seven-lane top's synthesized netlist |
| `lane-place-fast`, `early-lane-fast` | The 1.15 GHz lane through placement, and sign-off's early run on it |
| `check-withdrawn` | No netlist holds the withdrawn `fakeram_256x128` |
| `top-synth-lanes8`, `early-top-lanes8` | The eight-lane top synthesized, and sign-off's early run on it |
| `top-pin-order-lanes8` | Every bus of the eight-lane floorplan in bit order along one edge, and the check seen to fail on a swapped pair |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `eco/` | The RTL patch that adds the lane number to the lane cycle registers, and the bench patch |
| `tb/`, `tests/` | Testbench and its models; the top benches of the repairs (`tests/top`); generated cases with their generators; faults, scan, short-reset and four-state benches |
| `model/` | Reference model and its tests |
| `constraints/` | SDC of each level by mode and speed grade |
| `flow/` | Technology set-up, floorplan, grid, scan, clock, route and report scripts of each level, the grades' stage settings, the hand-off views, and release 1.1's ECO scripts (`flow/eco/`) |
| `scripts/` | Floorplan check, the project's own sign-off checks, hold and grade census, macro map and path excerpts |
| `signoff/` | Sign-off configuration of each level and grade, with the locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Plan (the specification), interface, integration notes, design review |
| `runs/` | Run table, run records, release and CI records, layout pictures and report excerpts |
| `tools/` | Tool-specific rules, scripts and their versions |
