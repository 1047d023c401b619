#!/usr/bin/env python3
import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from lzc_model import SEGMENT, compress_chunk  # noqa: E402

BUILD = ROOT / "build" / "lane_rtl" / "sim"
SOURCES = ([ROOT / "tests" / "lane" / "lane_tb.sv"] + sorted((ROOT / "rtl" / "lane").glob("*.sv"))
           + [ROOT / "rtl" / "common" / name for name in
              ("lzc_sram_sp_256x64.sv", "lzc_sram_1r1w_128x64.sv", "lzc_clock_gate.sv")]
           + sorted((ROOT / "tb" / "models").glob("*.v")))


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "lane_tb", "-o", "lane_tb", "--Mdir", str(BUILD / "obj")] + [str(s) for s in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def read_chunk(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    data = bytearray()
    for line in lines:
        data += bytes.fromhex(line)[::-1]
    return bytes(data)


def run(case, lane, lanes, skip, stall, bank, half, chunk2=None, extra=()):
    out = BUILD / ("out_%s_%d_%d_%d.txt" % (Path(case).stem, lane, stall, skip))
    arguments = [str(BUILD / "obj" / "lane_tb"), "+chunk=%s" % case, "+lane=%d" % lane,
                 "+last=%d" % (lane == lanes - 1), "+skip=%d" % skip, "+stall=%d" % stall,
                 "+bank=%d" % bank, "+half=%d" % half, "+out=%s" % out]
    if chunk2:
        arguments += ["+chunk2=%s" % chunk2, "+slots=2"]
    arguments += list(extra)
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    return out, log


def parse(out):
    slots = []
    for line in open(out):
        words = line.split()
        if words[0] == "slot":
            slot = {"done": int(words[3]), "cycles": int(words[5]), "requests": int(words[7]),
                    "waited": int(words[9]), "lines": [b""] * 256}
            slots.append(slot)
        elif words[0] == "profile":
            slot["profile"] = " ".join(words[1:])
        elif words[0] == "desc":
            values = dict(zip(words[1::2], (int(v) for v in words[2::2])))
            slot.update(values)
        elif words[0] == "line":
            slot["lines"][int(words[1])] = bytes.fromhex(words[2])[::-1]
    return slots


def compare(slot, expected, lane):
    errors = []
    model = expected.lanes[lane]
    checks = [("nomatch", int(model.nomatch)), ("lead", model.lead_len), ("body", model.body_len),
              ("trail", model.trail_len), ("overflow", int(model.overflow)), ("over", model.ho_over)]
    if not model.nomatch:
        checks += [("first_off", model.first_off), ("first_len", model.first_len)]
    for name, value in checks:
        if slot[name] != value:
            errors.append("%s is %d, model %d" % (name, slot[name], value))
    written = b"".join(slot["lines"])
    length = min(len(model.out_half), SEGMENT)
    if written[:length] != model.out_half[:length]:
        first = next(i for i in range(length) if written[i] != model.out_half[i])
        errors.append("output byte %d differs (of %d)" % (first, length))
    if not slot["done"]:
        errors.append("not done")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane", type=int, action="append")
    parser.add_argument("--skip", type=int, default=5)
    parser.add_argument("--stall", type=int, default=0)
    parser.add_argument("--bank", type=int, default=0)
    parser.add_argument("--half", type=int, default=0)
    parser.add_argument("--second")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--profile", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plusarg", action="append")
    parser.add_argument("--first-free", action="store_true", help="slot 0 was stopped or reset, check slot 1 only")
    arguments = parser.parse_args()
    if not arguments.no_build:
        build()
    failures = 0
    worst = 0
    jobs = []
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for case in arguments.cases:
            for lane in arguments.lane or range(arguments.lanes):
                jobs.append((case, lane, pool.submit(run, case, lane, arguments.lanes, arguments.skip,
                                                     arguments.stall, arguments.bank, arguments.half,
                                                     arguments.second, arguments.plusarg or [])))
    expectations = {}
    for case, lane, job in jobs:
        if case not in expectations:
            data = read_chunk(case)[:arguments.lanes * SEGMENT]
            expected = compress_chunk(data, arguments.lanes, arguments.skip)
            expected2 = None
            if arguments.second:
                data2 = read_chunk(arguments.second)[:arguments.lanes * SEGMENT]
                expected2 = compress_chunk(data2, arguments.lanes, arguments.skip)
            expectations[case] = (expected, expected2)
        expected, expected2 = expectations[case]
        if True:
            out, log = job.result()
            problems = [line for line in log.splitlines() if "FAIL" in line or "rror" in line or "ssert" in line]
            slots = parse(out)
            if len(slots) != (2 if arguments.second else 1) or "harness finished" not in log:
                failures += 1
                print("%s lane %d: FAIL, the run stopped early: %s" % (Path(case).stem, lane, "; ".join(problems[:3])))
                continue
            for index, slot in enumerate(slots):
                if arguments.first_free and index == 0:
                    continue
                errors = compare(slot, expected if index == 0 else expected2, lane)
                worst = max(worst, slot["cycles"])
                status = "pass" if not errors and not problems else "FAIL"
                if status != "pass":
                    failures += 1
                print("%s lane %d slot %d: %s cycles %d requests %d waited %d matches %d %s" % (
                    Path(case).stem, lane, index, status, slot["cycles"], slot["requests"], slot["waited"],
                    len((expected if index == 0 else expected2).lanes[lane].matches), "; ".join(errors + problems[:3])))
                if arguments.profile:
                    print("   ", slot.get("profile", ""))
    print("largest lane cycle count %d, %d failures" % (worst, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
