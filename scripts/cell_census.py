#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = ["logic", "repair buffers and inverters", "hold buffers", "clock cells", "taps and end caps"]
SYNTHESIZED = re.compile(r"(\$_|(^|\.)(eco)?_\d+_$)")
CLOCK = re.compile(r"^(clkbuf_|clkload|lane_clock_delay_trim|delaybuf|cts)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    print(f"cell census: FAIL, {message}")
    sys.exit(1)


def components(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    found = []
    declared = None
    try:
        with open(path) as lines:
            inside = False
            for line in lines:
                if line.startswith("COMPONENTS"):
                    inside = True
                    declared = int(line.split()[1])
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    words = line.split()
                    found.append((words[1].replace("\\", ""), words[2]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if declared is None or declared != len(found):
        fail(f"{path}: {len(found)} components read, {declared} declared")
    return found


def census(path, blocks):
    counts = dict.fromkeys(CLASSES + ["fill", "macros"], 0)
    lanes = 0
    for name, master in components(path):
        if master.startswith("TAPCELL"):
            kind = "taps and end caps"
        elif name.startswith("FILLER_"):
            kind = "fill"
        elif master in blocks:
            kind = "macros"
            lanes += master == "lzc_lane"
        elif CLOCK.match(name):
            kind = "clock cells"
        elif name.startswith("hold") and BUFFER.match(master):
            kind = "hold buffers"
        elif BUFFER.match(master) and not SYNTHESIZED.search(name):
            kind = "repair buffers and inverters"
        else:
            kind = "logic"
        counts[kind] += 1
    return counts, lanes


def main():
    parser = argparse.ArgumentParser(description="Placed cells of the lane, the top and the engine by kind")
    parser.add_argument("lane_def")
    parser.add_argument("top_def")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    blocks = {"lzc_lane", "fakeram_256x64", "fakeregfile_128x64"}
    lane, _ = census(args.lane_def, blocks)
    top, lanes = census(args.top_def, blocks)
    if lanes == 0:
        fail(f"{args.top_def} holds no lzc_lane")
    engine = {kind: lanes * lane[kind] + top[kind] for kind in lane}

    print(f"cell census{': ' + args.label if args.label else ''} (placed cells, fill and macros apart)")
    print(f"  {'kind':32s} {'lane':>9s} {'top':>9s} {'engine':>9s}")
    for kind in CLASSES:
        print(f"  {kind:32s} {lane[kind]:9d} {top[kind]:9d} {engine[kind]:9d}")
    placed = {level: sum(counts[kind] for kind in CLASSES) for level, counts in
              (("lane", lane), ("top", top), ("engine", engine))}
    print(f"  {'placed cells':32s} {placed['lane']:9d} {placed['top']:9d} {placed['engine']:9d}")
    print(f"  {'fill and decap':32s} {lane['fill']:9d} {top['fill']:9d} {engine['fill']:9d}")
    print(f"  {'macros':32s} {lane['macros']:9d} {top['macros']:9d} {engine['macros']:9d}")
    print(f"cell census: {lanes} lanes, engine {placed['engine']} placed cells")


if __name__ == "__main__":
    main()
