#!/usr/bin/env python3
import argparse
import re
import sys

WITHDRAWN = "fakeram_256x128"
REPLACEMENT = "fakeram_256x64"
MEMORIES = {"lzc_window_memory": "window", "lzc_output_memory": "output"}

# Orientation as the matrix (a, b, c, d) that takes (x, y) to
# (a x + b y, c x + d y), in the names DEF gives them.
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}


def fail(message):
    print(f"macro map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# RTL
# Each memory module holds a generate loop of halves, and in each half one
# single-port wrapper for every slice of the 128-bit line. The wrapper's
# write and read slices give the bits that the macro holds.
def replacements(rtl):
    lane = read(f"{rtl}/lane/lzc_lane.sv")
    wrapper = read(f"{rtl}/common/lzc_sram_sp_256x64.sv")
    macro = re.search(rf"^\s*{REPLACEMENT}\s+(\w+)\s*\(", wrapper, re.M)
    if not macro:
        fail(f"the wrapper lzc_sram_sp_256x64 holds no {REPLACEMENT}")
    expected = {}
    for module, kind in MEMORIES.items():
        instance = re.search(rf"^\s*{module}\s+(\w+)\s*\(", lane, re.M)
        if not instance:
            fail(f"lzc_lane holds no {module}")
        text = read(f"{rtl}/lane/{module}.sv")
        loop = re.search(r"for \((\w+) = 0; \1 < (\d+);[^)]*\) begin : (\w+)", text)
        if not loop:
            fail(f"{module}: no generate loop over the halves")
        halves, label = int(loop.group(2)), loop.group(3)
        slices = {}
        for name, ports in re.findall(r"lzc_sram_sp_256x64\s+(\w+)\s*\((.*?)\);", text, re.S):
            written = re.search(r"\.write_data\s*\(\s*[\w\[\]]*\[(\d+):(\d+)\]\s*\)", ports)
            read_back = re.search(r"\.read_data\s*\(\s*[\w\[\]]*\[(\d+):(\d+)\]\s*\)", ports)
            if not written or not read_back or written.groups() != read_back.groups():
                fail(f"{module}.{name}: write and read slices not found or not equal")
            slices[name] = f"{written.group(1)}:{written.group(2)}"
        if sorted(slices.values()) != ["127:64", "63:0"]:
            fail(f"{module}: the wrappers hold {sorted(slices.values())}, not 63:0 and 127:64")
        for half in range(halves):
            for name, bits in slices.items():
                path = f"{instance.group(1)}.{label}[{half}].{name}.{macro.group(1)}"
                expected[path] = (kind, half, bits)
    return expected


# LAYOUT
def def_components(path, masters):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        fail(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    found = []
    for entry in text[start:end].split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed:
            fail(f"{path}: {fields[1]} is not placed")
        found.append((fields[1].replace("\\", ""), fields[2], int(placed.group(1)) / scale,
                      int(placed.group(2)) / scale, placed.group(3)))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return found, width, height


def lef_size(path, master):
    text = read(path)
    size = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not size:
        fail(f"{path}: no size of {master}")
    return float(size.group(1)), float(size.group(2))


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def transform(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def placed_box(x, y, orientation, width, height):
    # A DEF location is the lower-left corner of the outline once oriented.
    matrix = ORIENTATIONS[orientation]
    corners = [transform(matrix, cx, cy) for cx in (0, width) for cy in (0, height)]
    dx = x - min(px for px, _ in corners)
    dy = y - min(py for _, py in corners)
    return matrix, (dx, dy)


def main():
    parser = argparse.ArgumentParser(description="Map each withdrawn memory macro to its placed replacements.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--macro-lef", required=True, help=f"LEF of {REPLACEMENT}")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top-run", default="unnamed")
    parser.add_argument("--lane-run", default="unnamed")
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    expected = replacements(arguments.rtl)
    macro_width, macro_height = lef_size(arguments.macro_lef, REPLACEMENT)
    macros, lane_width, lane_height = def_components(arguments.lane_def, {REPLACEMENT, WITHDRAWN})
    lanes, _, _ = def_components(arguments.top_def, {"lzc_lane", WITHDRAWN})

    withdrawn = [name for name, master, *_ in macros + lanes if master == WITHDRAWN]
    if withdrawn:
        fail(f"the layouts place {WITHDRAWN}: {', '.join(withdrawn)}")
    placed = {name: (x, y, orientation) for name, _, x, y, orientation in macros}
    if set(placed) != set(expected):
        fail(f"lane {REPLACEMENT} instances differ from the RTL: "
             f"only in the layout {sorted(set(placed) - set(expected))}, "
             f"only in the RTL {sorted(set(expected) - set(placed))}")

    numbered = []
    for name, _, x, y, orientation in lanes:
        index = re.search(r"u_lane(\d+)$", name)
        if not index:
            fail(f"lane instance {name} carries no lane number")
        numbered.append((int(index.group(1)), name, x, y, orientation))
    if not numbered:
        fail(f"{arguments.top_def} places no lzc_lane")

    rst = [
        f".. Generated by scripts/macro_map.py from the final DEFs of lzc_top (run {arguments.top_run}) "
        f"and lzc_lane (run {arguments.lane_run}); do not edit.",
        "",
        f"Each withdrawn {WITHDRAWN} of the old architecture is two {REPLACEMENT} at the same row address,",
        "``u_low`` with data bits 63:0 and ``u_high`` with bits 127:64. A location is the lower-left",
        "corner of the macro's placed outline in the block's coordinates, in um.",
    ]
    for index, lane, lane_x, lane_y, lane_orientation in sorted(numbered):
        lane_matrix, lane_offset = placed_box(lane_x, lane_y, lane_orientation, lane_width, lane_height)
        rows = []
        for path, (kind, half, bits) in sorted(expected.items(), key=lambda item: (item[1][0] != "window", item[1][1], item[1][2] != "63:0")):
            x, y, orientation = placed[path]
            matrix, offset = placed_box(x, y, orientation, macro_width, macro_height)
            corners = []
            for cx in (0, macro_width):
                for cy in (0, macro_height):
                    inner = transform(matrix, cx, cy)
                    inner = (inner[0] + offset[0], inner[1] + offset[1])
                    outer = transform(lane_matrix, *inner)
                    corners.append((outer[0] + lane_offset[0], outer[1] + lane_offset[1]))
            top_orientation = {value: key for key, value in ORIENTATIONS.items()}[compose(lane_matrix, matrix)]
            rows.append((f"lane {index} {kind} half {half}", f"{lane}/{path}", bits,
                         f"{min(px for px, _ in corners):.3f}", f"{min(py for _, py in corners):.3f}", top_orientation))

        title = f"Lane {index} (``{lane}``, {lane_orientation})"
        print(f"{title.replace('``', '')}")
        print(f"  {'Withdrawn macro':<24} {'Replacement':<52} {'Bits':<7} {'x (um)':>9} {'y (um)':>9}  Orientation")
        for row in rows:
            print(f"  {row[0]:<24} {row[1]:<52} {row[2]:<7} {row[3]:>9} {row[4]:>9}  {row[5]}")
        print()
        rst += ["", f".. list-table:: {title}", "   :header-rows: 1", ""]
        rst += [f"   * - {heading}" if column == 0 else f"     - {heading}"
                for column, heading in enumerate(["Withdrawn macro", "Replacement", "Bits", "x (um)", "y (um)", "Orientation"])]
        for row in rows:
            rst += [f"   * - {row[0]}", f"     - ``{row[1]}``"] + [f"     - {value}" for value in row[2:]]

    with open(arguments.rst, "w") as file:
        file.write("\n".join(rst) + "\n")
    print(f"macro map: {len(numbered)} lanes, {len(numbered) * len(expected) // 2} withdrawn macros, written to {arguments.rst}")


if __name__ == "__main__":
    main()
