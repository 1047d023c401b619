#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "lzc_top.json"
BENCH = "tb/lzc_tb.sv"
MONITOR = "tb/lzc_window_round_trip.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_R.v"
ROUND_TRIP_LIMIT = 10
FIGURES = ["window_round_trip_max", "window_round_trip_contended_max",
           "window_reads_uncontended", "window_reads_contended"]
LEVEL_NAMES = {"rtl": "RTL", "lane": "lane netlist", "top": "top netlist"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"window figures: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def design():
    try:
        return json.loads(DESIGN.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {DESIGN}: {error}")


def source_path(path):
    """A path of a patched copy (build/.../src/rtl/...) as the source's path."""
    return path.split("/src/", 1)[1] if "/src/" in path else path


# FILE LISTS

def cell_models(patterns):
    models = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no cell model matches {pattern}")
        models += found
    return models


def file_list(level, netlists, cells):
    stated = design()
    rtl = stated["files"]
    bench = stated["bench"]["files"]
    # The monitor is read from the same copy of the sources as the bench
    copies = [path[:-len(BENCH)] for path in bench if source_path(path) == BENCH]
    monitor = (copies[0] if copies else "") + MONITOR
    if level == "rtl":
        files = rtl + bench + [monitor]
    else:
        kept = [path for path in rtl if not source_path(path).startswith("rtl/lane/")] if level == "lane" else []
        # The kit's cell models replace the bench's clock gate model
        models = [path for path in bench if source_path(path) != CLOCK_GATE_MODEL]
        files = netlists + kept + models + [monitor] + cell_models(cells)
    missing = [path for path in files if not (ROOT / path).is_file()]
    if missing:
        fail(f"{level}: missing {', '.join(missing[:5])}")
    return files


def bench_runs():
    runs = []
    for entry in design()["bench"]["plusargs"]:
        found = re.fullmatch(r"\+test=(\w+(?:,\w+)*)", entry)
        if not found:
            fail(f"bench run {entry!r} is not +test=NAME or +test=NAME,NAME")
        runs.append(found[1])
    return runs


# RESULTS

def judge(log):
    """The run's window figures and the reason it fails, or None."""
    if not log.is_file():
        return {}, "no log"
    text = log.read_text(errors="replace")
    figures = {}
    for line in re.findall(r"^FIGURE .*", text, re.M):
        parts = re.fullmatch(rf"FIGURE +(\w+) +({NUMBER})\s*", line)
        if not parts:
            return figures, f"unparsed line {line[:60]!r}"
        if parts[1] in figures and parts[1] in FIGURES:
            return figures, f"{parts[1]} printed twice"
        figures[parts[1]] = float(parts[2])
    status = re.findall(r"^exit status (\d+)$", text, re.M)
    verdict = [line.strip() for line in text.splitlines()
               if line.strip() and not re.match(r"FIGURE |exit status |- ", line.strip())]
    if not status:
        return figures, "no exit status"
    if "BENCH FAIL" in text or re.search(r"%(Error|Fatal)", text):
        found = re.search(r"BENCH FAIL.*|.*%(?:Error|Fatal).*", text)
        return figures, found[0].strip()[:100]
    if status[-1] != "0":
        return figures, f"exit status {status[-1]}"
    if verdict[-1:] != ["BENCH PASS"]:
        return figures, "no BENCH PASS at the end"
    absent = [name for name in FIGURES if name not in figures]
    if absent:
        return figures, f"no {', '.join(absent)}"
    if figures["window_reads_uncontended"] < 1:
        return figures, "no uncontended window read"
    if figures["window_round_trip_max"] > ROUND_TRIP_LIMIT:
        return figures, f"uncontended round trip of {figures['window_round_trip_max']:.0f} cycles, over {ROUND_TRIP_LIMIT}"
    return figures, None


def report(folder, levels, runs):
    rows = []
    failed = 0
    empty = [level for level in levels if not runs.get(level)]
    if empty:
        fail(f"no runs given for {', '.join(empty)}")
    for level in levels:
        for run in runs.get(level, []):
            figures, reason = judge(folder / level / f"run.{run}.log")
            failed += reason is not None
            values = [f"{figures[name]:.0f}" if name in figures else "-" for name in FIGURES]
            rows.append([run, LEVEL_NAMES.get(level, level), *values, reason or "pass"])
    header = ["run", "level", "uncontended max", "contended max", "uncontended reads", "contended reads", "result"]
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.append(f"window figures: {'FAIL' if failed else 'PASS'}, {len(rows) - failed} of {len(rows)} runs pass")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (folder / "figures.txt").write_text(f"# generated by tests/window_figures.py\n{text}")
    return 1 if failed else 0


def main():
    global DESIGN
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=DESIGN)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("level", choices=sorted(LEVEL_NAMES))
    listing.add_argument("--netlist", action="append", default=[])
    listing.add_argument("--cells", nargs="*", default=[])
    commands.add_parser("runs")
    summary = commands.add_parser("report")
    summary.add_argument("folder", type=Path)
    summary.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "RUNS"), default=[])
    arguments = parser.parse_args()
    DESIGN = arguments.design if arguments.design.is_absolute() else ROOT / arguments.design

    if arguments.command == "list":
        print("\n".join(file_list(arguments.level, arguments.netlist, arguments.cells)))
    elif arguments.command == "runs":
        print(" ".join(bench_runs()))
    else:
        runs = {level: names.split() for level, names in arguments.level}
        sys.exit(report(arguments.folder, [level for level, _ in arguments.level], runs))


if __name__ == "__main__":
    main()
