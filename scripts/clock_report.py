#!/usr/bin/env python3
"""Clock insertion delay and skew per domain at SS."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "clock_report.tcl"
INSERTION_LIMITS = {"clk_core": 350.0, "clk_smp": 420.0, "clk_obs": 420.0, "clk_ring": None}
SKEW_LIMIT = 80.0
SKEW_CLOCKS = ("clk_core", "clk_smp", "clk_obs")
FIELDS = {"SINK": 6, "UNCLOCKED": 4, "DONE": 6}

# The two divider registers are clocked from the root branch, ahead of the
# tree. Their outputs are the divided clocks, whose sinks are held to the
# cross-ratio skew, so they are held to the insertion limit but kept out of the
# clk_core skew figure.
ROOT_BRANCH = ("u_clocking.smp_divider_q", "u_clocking.obs_divider_q")


def fail(message):
    print(f"clock_report: FAIL, {message}", flush=True)
    sys.exit(1)


def run_session(args, log):
    env = dict(os.environ)
    env.pop("SIGNOFF_ROLE", None)
    env.update(TIMING_CORNER="slow", TIMING_LABEL="clock_report", TIMING_SDC=str(args.sdc))
    if args.db:
        env["TIMING_DB"] = str(args.db)
    else:
        env["TIMING_NETLIST"] = str(args.netlist)
        env["TIMING_TOP"] = args.top
    if args.spef:
        env["TIMING_SPEF"] = str(args.spef)
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(TCL)]

    # Echo the session's progress and keep its full output
    start = time.time()
    records = {tag: [] for tag in FIELDS}
    errors = []
    with open(log, "w") as output, open(log) as reader:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT, text=True)
        pending = ""
        while True:
            finished = process.poll() is not None

            # Keep a partly written line until the rest arrives
            text = pending + reader.read()
            lines = text.split("\n")
            pending = "" if finished else lines.pop()
            for line in lines:
                if line.startswith("clock_report:"):
                    print(line, flush=True)
                if "[ERROR" in line or line.startswith("Error") or "Signal 11" in line:
                    errors.append(line)
                tag = line.split("|", 1)[0]
                if tag in FIELDS:
                    fields = line.split("|")
                    if len(fields) != FIELDS[tag]:
                        process.kill()
                        fail(f"unparsed line in {log}: {line}")
                    records[tag].append(fields)
            if finished:
                break
            if time.time() - start > args.timeout:
                process.kill()
                process.wait()
                fail(f"time-out after {args.timeout} s, see {log}")
            time.sleep(0.2)
    if errors:
        fail(f"the session reported: {errors[0]} (see {log})")
    if process.returncode != 0:
        fail(f"the session returned {process.returncode}, see {log}")
    if len(records["DONE"]) != 1:
        fail(f"the session ended without its summary line, see {log}")
    if int(records["DONE"][0][4]) != len(records["UNCLOCKED"]):
        fail("the session's count of unclocked registers does not match its list")
    print(f"clock_report: session took {time.time() - start:.0f} s", flush=True)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=Path, help="OpenROAD database, placed or later")
    source.add_argument("--netlist", type=Path, help="Verilog netlist, timed without parasitics")
    parser.add_argument("--top", default="tranent_dpd")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "tranent_dpd.sdc")
    parser.add_argument("--spef", type=Path, help="slow-corner parasitics")
    parser.add_argument("--csv", type=Path, required=True, help="every sink with its insertion delay")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs and tools
    for path in [args.db or args.netlist, args.sdc, args.spef, TCL]:
        if path is not None and not Path(path).is_file():
            fail(f"{path} is missing")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    args.csv.parent.mkdir(parents=True, exist_ok=True)

    log = args.csv.with_suffix(".log")
    print(f"clock_report: slow corner, mode func, log {log}", flush=True)
    records = run_session(args, log)

    # Group the sinks by domain
    domains = {clock: [] for clock in INSERTION_LIMITS}
    for fields in records["SINK"]:
        clock, pin, cell, arrival = fields[2], fields[3], fields[4], float(fields[5])
        if clock not in domains:
            fail(f"unexpected clock {clock} in {log}")
        if abs(arrival) > 1e6:
            fail(f"{pin} has no clock arrival")
        domains[clock].append((arrival, pin, cell))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "sink", "cell", "insertion_ps"])
        for clock, sinks in domains.items():
            for arrival, pin, cell in sorted(sinks):
                writer.writerow([clock, pin, cell, f"{arrival:.2f}"])
    print(f"clock_report: wrote {len(records['SINK'])} sinks to {args.csv}")

    # Tabulate insertion and skew per domain
    print()
    print("Insertion is the latest rise arrival at each flop or macro clock pin from the clock's port,")
    print("including the driving cell that the constraints put on the port, in ps. Clock gates are not sinks.")
    print()
    header = f"{'clock':<9} {'sinks':>6} {'min':>8} {'max':>8} {'limit':>6} {'skew':>7} {'limit':>6}  earliest and latest sink"
    print(header)
    print("-" * len(header))
    misses = []
    root_lines = []
    for clock, sinks in domains.items():
        if not sinks:
            misses.append(f"{clock} reaches no sink")
            print(f"{clock:<9} {0:6d}")
            continue
        tree = [sink for sink in sinks if not sink[1].startswith(ROOT_BRANCH)]
        earliest = min(tree or sinks)
        skew_latest = max(tree or sinks)
        skew = skew_latest[0] - earliest[0]
        latest = max(sinks)
        if len(tree) != len(sinks):
            branch = [sink for sink in sinks if sink[1].startswith(ROOT_BRANCH)]
            root_lines.append(f"{clock} root branch: {len(branch)} registers at {min(branch)[0]:.1f} to "
                              f"{max(branch)[0]:.1f} ps, out of the skew figure")
        limit = INSERTION_LIMITS[clock]
        skew_limit = SKEW_LIMIT if clock in SKEW_CLOCKS else None
        limit_text = f"{limit:6.0f}" if limit else f"{'-':>6}"
        skew_text = f"{skew_limit:6.0f}" if skew_limit else f"{'-':>6}"
        print(f"{clock:<9} {len(sinks):6d} {min(sinks)[0]:8.1f} {latest[0]:8.1f} {limit_text} {skew:7.1f} {skew_text}"
              f"  {earliest[1]}, {skew_latest[1]}")
        if limit is not None and latest[0] > limit:
            over = sum(1 for sink in sinks if sink[0] > limit)
            misses.append(f"{clock} insertion {latest[0]:.1f} ps at {latest[1]} exceeds {limit:.0f} ps"
                          f" ({over} of {len(sinks)} sinks over)")
        if skew_limit is not None and skew > skew_limit:
            misses.append(f"{clock} skew {skew:.1f} ps between {earliest[1]} and {skew_latest[1]} exceeds {skew_limit:.0f} ps")

    for line in root_lines:
        print(line)
    print()

    # Fail on registers that no clock reaches, because they have no insertion to check
    for fields in records["UNCLOCKED"][:20]:
        print(f"clock_report: {fields[2]} ({fields[3]}) has no clock")
    if records["UNCLOCKED"]:
        misses.append(f"{len(records['UNCLOCKED'])} registers have no clock")

    for miss in misses:
        print(f"clock_report: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print("clock_report: PASS, every domain within its insertion and skew limits")


if __name__ == "__main__":
    main()
