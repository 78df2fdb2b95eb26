#!/usr/bin/env python3
"""Bench runs from random register values."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v")
VERILATOR_FLAGS = ["--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
ERROR_MARKS = ("BENCH FAIL", "%Error", "Assertion failed")


def fail(message):
    print(f"bench_random: FAIL, {message}", flush=True)
    sys.exit(1)


def build(work, top, sources, jobs):
    obj = work / "obj"
    log = work / "build.log"
    start = time.time()
    print(f"bench_random: building {top} in {work} with {jobs} jobs", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(["verilator", *VERILATOR_FLAGS, "--top-module", top, "--prefix", "Vbench",
                                 "--Mdir", str(obj), "-o", "bench", *map(str, sources)],
                                stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"verilator stopped with code {result.returncode}, see {log}")

        # Compile the largest file, the bench's main process, without
        # optimization, as the sign-off build does: at -O1 it takes minutes
        largest = max(obj.glob("Vbench*.cpp"), key=lambda path: path.stat().st_size).stem
        with open(obj / "Vbench_classes.mk", "a") as classes:
            classes.write(f"VM_CLASSES_FAST := $(filter-out {largest},$(VM_CLASSES_FAST))\n")
            classes.write(f"VM_CLASSES_SLOW += {largest}\n")
        result = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                                 "OPT_GLOBAL=-O1"], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "bench").is_file():
        fail(f"the bench did not compile, see {log}")
    print(f"bench_random: built in {time.time() - start:.0f} s", flush=True)
    return obj / "bench"


def run_one(binary, work, run, seed, period_ns, timeout):
    plusargs = ["+" + item for item in run.split(",")]
    log = work / f"{run}.rand{seed}.log"
    start = time.time()
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", *plusargs,
               f"+period_ns={period_ns}"]
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    errors = [line for line in lines if any(mark in line for mark in ERROR_MARKS)]
    last = next((line for line in reversed(lines) if line.strip() and not line.startswith("- ")), "")
    if code is None:
        verdict = f"FAIL, timed out after {timeout} s"
    elif errors:
        verdict = f"FAIL, {errors[0]}"
    elif code != 0 or last != "BENCH PASS":
        verdict = f"FAIL, exit code {code}, last line: {last}"
    else:
        verdict = "BENCH PASS"
    print(f"bench_random: {' '.join(plusargs)} from register seed {seed}, {time.time() - start:.0f} s: {verdict}",
          flush=True)
    return verdict == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="build and log folder, emptied first")
    parser.add_argument("--runs", nargs="+", required=True, help="runs named as sign-off names them")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    # Find the tool and the sources
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    design = json.loads((ROOT / "design.json").read_text())
    cells = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    sources = cells + macros + [ROOT / name for name in design["files"] + design["bench"]["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not macros:
        fail(f"missing sources: {', '.join(missing) or 'rtl/macros/*.v'}")
    period_ns = design["clocks"][0]["period_ns"]

    # Build the bench once, with random initial values left to run time
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    binary = build(args.work, design["bench"]["top"], sources, args.jobs)

    # Run every run from every seed, a few at a time
    cases = [(run, seed) for run in args.runs for seed in args.seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        passed = list(pool.map(lambda case: run_one(binary, args.work, *case, period_ns, args.timeout), cases))
    failed = passed.count(False)
    if failed:
        fail(f"{failed} of {len(cases)} runs failed, see the logs in {args.work}")
    print(f"bench_random: PASS, {len(cases)} runs from random register values", flush=True)


if __name__ == "__main__":
    main()
