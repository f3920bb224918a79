#!/usr/bin/env python3
"""Gives each place-and-route seed its verdict from its timing and crossing checks, and tabulates the seeds."""
import argparse
import os
import re
import sys

# Router1 progress line: iterations | ripped-up and plain arcs | deltas | remaining arcs | batch and total seconds
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[0-9.]+\s+([0-9.]+)\|")


def read(path):
    return open(path, errors="replace").read() if os.path.exists(path) else None


def verdict_of(folder, limit):
    """PASS or FAIL of one seed folder, and the reasons or figures behind it."""
    status = read(os.path.join(folder, "pnr.status"))
    status = status.strip() if status is not None else None
    if status == "124":
        progress = None
        for line in (read(os.path.join(folder, "pnr.log")) or "").splitlines():
            match = PROGRESS.match(line)
            if match:
                progress = match
        if progress:
            return "FAIL", (f"stopped at the time limit {limit} while routing, iteration {progress.group(1)}, "
                            f"{progress.group(2)} arcs still to route after {float(progress.group(3)):.0f} s of routing")
        return "FAIL", f"stopped at the time limit {limit} before routing"

    reasons = []
    timing = read(os.path.join(folder, "timing.txt"))
    clocks = []
    if timing is None:
        reasons.append("no timing summary")
    else:
        clocks = re.findall(r"^clock (\S+): ([0-9.]+) MHz against ([0-9.]+) MHz", timing, re.MULTILINE)
        untimed = re.findall(r"^clock (\S+): no interior paths", timing, re.MULTILINE)
        clocks += [(name, "untimed", "") for name in untimed]
        reasons += re.findall(r"^FAIL (.*)", timing, re.MULTILINE)
        if not clocks:
            reasons.append("no clock in the timing summary")
        if not re.search(r"^timing check: PASS$", timing, re.MULTILINE):
            reasons.append("timing check did not pass")

    crossing = read(os.path.join(folder, "crossing_check.txt"))
    crossings = ""
    if crossing is None:
        reasons.append("no crossing check")
    else:
        count = re.search(r"^crossings: (\d+), failures: (\d+)$", crossing, re.MULTILINE)
        crossings = f"crossings={count.group(1)} crossing_failures={count.group(2)}" if count else ""
        if not count:
            reasons.append("crossing check gave no count")
        if not re.search(r"^crossing check: PASS$", crossing, re.MULTILINE):
            reasons.append("crossing check did not pass" + (f", {count.group(2)} failures" if count else ""))

    if status is None:
        reasons.append("no nextpnr exit status")
    elif status != "0":
        reasons.append(f"nextpnr exit {status}")

    figures = " ".join([f"{name}={value}/{target}" if target else f"{name}={value}" for name, value, target in clocks]
                       + ([crossings] if crossings else []))
    if reasons:
        return "FAIL", "; ".join(dict.fromkeys(reasons)) + (f" ({figures})" if figures else "")
    return "PASS", figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", default="", help="time limit given to nextpnr, for the report")
    parser.add_argument("--committed", help="folder or folder name of the committed seed")
    parser.add_argument("--write-verdict", action="store_true",
                        help="write verdict.txt into each folder, PASS or FAIL on its first line")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    rows = []
    for folder in arguments.folders:
        verdict, detail = verdict_of(folder, arguments.limit)
        rows.append((folder, verdict, detail))
        if arguments.write_verdict:
            with open(os.path.join(folder, "verdict.txt"), "w") as handle:
                handle.write(f"{verdict}\n{detail}\n")
    for folder, verdict, detail in rows:
        print(f"{os.path.basename(os.path.normpath(folder))} {verdict} {detail}")
    if arguments.write_verdict:
        return 0

    if arguments.committed is None:
        return 0 if all(verdict == "PASS" for _, verdict, _ in rows) else 1

    def is_committed(folder):
        return (os.path.abspath(folder) == os.path.abspath(arguments.committed)
                or os.path.basename(os.path.normpath(folder)) == arguments.committed)

    committed = [verdict for folder, verdict, _ in rows if is_committed(folder)]
    others = [verdict for folder, verdict, _ in rows if not is_committed(folder)]
    if not committed:
        print(f"committed seed {arguments.committed}: FAIL, not among the seeds run")
        return 1
    print(f"committed seed {arguments.committed}: {committed[0]}")
    if others:
        passing = others.count("PASS")
        print(f"other seeds: {passing} of {len(others)} pass" + ("" if passing else ", FAIL, none passes"))
        return 0 if committed[0] == "PASS" and passing else 1
    print("other seeds: none run")
    return 0 if committed[0] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
