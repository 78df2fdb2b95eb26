#!/usr/bin/env python3
"""Fail on constraint warnings and errors in flow logs."""

import re
import sys
from pathlib import Path

# A constraint that matches nothing, or any other warning from the timer
# while the SDC is read, makes the constraints untrustworthy.
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .*('[^']*' not found|no valid objects)", re.I),
    re.compile(r"^Warning: .*(not found|no valid objects|no objects|matches no|matched no)", re.I),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_logs.py LOG_OR_FOLDER...")
    logs = []
    for arg in sys.argv[1:]:
        path = Path(arg)
        if path.is_dir():
            logs += sorted(path.glob("*.log"))
        elif path.is_file():
            logs.append(path)
        else:
            sys.exit(f"check_logs: {path} is missing")
    if not logs:
        sys.exit("check_logs: no logs to read")

    failures = 0
    for log in logs:
        print(f"check_logs: reading {log}")
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if any(pattern.search(line) for pattern in PATTERNS):
                print(f"{log}:{number}: {line.strip()}")
                failures += 1
    if failures:
        sys.exit(f"check_logs: FAIL, {failures} line(s)")
    print(f"check_logs: PASS, {len(logs)} log(s)")


if __name__ == "__main__":
    main()
