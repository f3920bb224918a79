#!/usr/bin/env python3
"""Tabulates the timing summaries of several place-and-route seeds."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", default="", help="time limit given to nextpnr, for the report")
parser.add_argument("folders", nargs="+")
arguments = parser.parse_args()

# Router1 progress line: iterations | ripped-up and plain arcs | deltas | remaining arcs | batch and total seconds
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[0-9.]+\s+([0-9.]+)\|")

rows = []
for folder in arguments.folders:
    name = os.path.basename(folder)
    status_path = os.path.join(folder, "pnr.status")
    status = open(status_path).read().strip() if os.path.exists(status_path) else None
    if status == "124":
        progress = None
        log_path = os.path.join(folder, "pnr.log")
        if os.path.exists(log_path):
            for line in open(log_path, errors="replace"):
                match = PROGRESS.match(line)
                if match:
                    progress = match
        if progress:
            detail = (f"stopped at the time limit {arguments.limit} while routing, iteration {progress.group(1)}, "
                      f"{progress.group(2)} arcs still to route after {float(progress.group(3)):.0f} s of routing")
        else:
            detail = f"stopped at the time limit {arguments.limit} before routing"
        rows.append((name, "FAIL", detail))
        continue
    path = os.path.join(folder, "timing.txt")
    if not os.path.exists(path):
        rows.append((name, "FAIL", f"no timing summary (nextpnr exit {status})"))
        continue
    text = open(path).read()
    clocks = re.findall(r"clock (\S+): ([0-9.]+) MHz against ([0-9.]+) MHz", text)
    verdict = "FAIL" if "FAIL" in text or clocks == [] or status not in (None, "0") else "PASS"
    rows.append((name, verdict, " ".join(f"{clock}={value}/{target}" for clock, value, target in clocks)))
for name, verdict, detail in rows:
    print(f"{name} {verdict} {detail}")
sys.exit(0 if rows and all(verdict == "PASS" for _, verdict, _ in rows) else 1)
