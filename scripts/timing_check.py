#!/usr/bin/env python3
"""Checks a nextpnr-ecp5 run: every clock meets its constraint, no hold violation, and the report is complete."""
import argparse
import json
import re
import sys

DEFAULT_TARGET = 12.0  # MHz, nextpnr's target for a clock that no constraint reaches
TOLERANCE = 0.001


def parse_log(text):
    # Only the timing printed after routing counts, the placer's estimate before it does not.
    routed = max(text.rfind("Routing complete."), text.rfind("Router2 time"))
    final = text[routed:] if routed >= 0 else ""
    fmax = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", final):
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    untimed = re.findall(r"Clock '([^']+)' has no interior paths", final)
    crossings = {}
    for match in re.finditer(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: ([0-9.]+) ns", final):
        crossings[(match.group(2), match.group(4))] = float(match.group(5))
    hold = re.findall(r"Hold/min time violation.*", text)
    finished = "Program finished normally." in text
    return fmax, untimed, crossings, hold, finished, routed >= 0


def read_lpf(path):
    targets = []
    for number, line in enumerate(open(path), 1):
        code = line.split("#", 1)[0]
        if not code.strip().upper().startswith("FREQUENCY"):
            continue
        match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*(MHZ|KHZ|HZ)\s*;', code, re.IGNORECASE)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed FREQUENCY line: {line.strip()}")
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(4).upper()]
        targets.append((match.group(1).upper(), match.group(2), float(match.group(3)) * scale))
    return targets


class ClockNets:
    """Follows a clock net through its input buffer and global buffers to the nets that it reaches."""

    def __init__(self, module):
        self.netnames = module["netnames"]
        self.names = {}
        for net, info in self.netnames.items():
            for bit in info["bits"]:
                self.names.setdefault(bit, []).append(net)
        self.following = {}
        self.pll_inputs = set()
        for cell in module["cells"].values():
            connections = cell["connections"]
            if cell["type"] == "TRELLIS_IO" and len(connections.get("B", [])) == 1:
                self.following.setdefault(connections["B"][0], []).extend(connections.get("O", []))
            elif cell["type"] == "DCCA" and len(connections.get("CLKI", [])) == 1:
                self.following.setdefault(connections["CLKI"][0], []).extend(connections.get("CLKO", []))
            elif cell["type"] == "EHXPLLL":
                self.pll_inputs.update(connections.get("CLKI", []))

    def reach(self, name):
        start = self.netnames.get(name, {}).get("bits", [])
        bits, pending = set(start), list(start)
        while pending:
            for item in self.following.get(pending.pop(), []):
                if item not in bits:
                    bits.add(item)
                    pending.append(item)
        return {net for bit in bits for net in self.names.get(bit, [])}, bool(bits & self.pll_inputs)


def close(value, target):
    return abs(value - target) <= TOLERANCE * target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="*", default=[], help="clocks that must appear in the report")
    parser.add_argument("--lpf", help="every FREQUENCY constraint of this LPF must be applied and reach its clock")
    parser.add_argument("--netlist", help="routed JSON, to follow port constraints to their clock nets")
    parser.add_argument("--summary", help="write a short text summary here")
    args = parser.parse_args()

    failures = []
    try:
        text = open(args.log).read()
        report = json.load(open(args.report))
        targets = read_lpf(args.lpf) if args.lpf else []
        clock_nets = None
        if args.netlist:
            clock_nets = ClockNets(next(iter(json.load(open(args.netlist))["modules"].values())))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL cannot read run output: {error}")
        if args.summary:
            with open(args.summary, "w") as handle:
                handle.write(f"FAIL cannot read run output: {error}\ntiming check: FAIL\n")
        print("timing check: FAIL")
        return 1

    fmax, untimed, crossings, hold, finished, routed = parse_log(text)
    if not finished:
        failures.append("nextpnr did not finish normally")
    if not routed:
        failures.append("no timing section after routing in the log")
    if not fmax:
        failures.append("no clock frequency section in the log")
    if "fmax" not in report or "utilization" not in report:
        failures.append("report lacks fmax or utilization")
    for clock in args.clocks:
        if not any(clock == name or name.endswith(clock) for name in fmax):
            failures.append(f"clock {clock} missing from the timing report")

    # IGNORED AND DEFAULT CONSTRAINTS
    for net in re.findall(r"net '([^']+)' does not exist in design, ignoring clock constraint", text):
        failures.append(f"clock constraint on {net} ignored by nextpnr")
    for name, (_, constraint, _) in sorted(fmax.items()):
        if close(constraint, DEFAULT_TARGET):
            failures.append(f"clock {name} is timed against nextpnr's default {DEFAULT_TARGET:.2f} MHz, "
                            "so no constraint reaches it")

    lines = []

    # LPF TARGETS
    # Each target must be applied and reach a clock of the report at its own frequency. A port that only
    # feeds a PLL reference has no domain of its own, and a clock with no interior paths is listed untimed.
    reported = set(fmax) | set(untimed)
    reached = set()
    for kind, name, frequency in targets:
        applied = [float(value) for value in
                   re.findall(rf"constraining clock net '{re.escape(name)}' to ([0-9.]+) MHz", text)]
        if not any(close(value, frequency) for value in applied):
            failures.append(f"FREQUENCY {kind} {name} {frequency:g} MHz not applied by nextpnr")
            continue
        if clock_nets is not None:
            names, pll = clock_nets.reach(name)
            if not names:
                failures.append(f"FREQUENCY {kind} {name}: no such net in the netlist")
                continue
        elif kind == "NET":
            names, pll = {name}, False
        else:
            failures.append(f"FREQUENCY PORT {name} cannot be followed to its clock without --netlist")
            continue
        clocks = sorted(clock for clock in reported if clock in names or clock.endswith("$" + name)
                        or clock == name)
        reached.update(clocks)
        if not clocks:
            if pll:
                lines.append(f"target {name} {frequency:g} MHz: PLL reference")
            else:
                failures.append(f"FREQUENCY {kind} {name} {frequency:g} MHz reaches no clock of the timing report")
            continue
        for clock in clocks:
            if clock in fmax and not close(fmax[clock][1], frequency):
                failures.append(f"clock {clock} is timed at {fmax[clock][1]:.2f} MHz, its LPF target "
                                f"{name} is {frequency:g} MHz")
            state = "timed" if clock in fmax else "untimed, no interior paths"
            lines.append(f"target {name} {frequency:g} MHz: {clock} {state}")
    if targets:
        for clock in sorted(reported - reached):
            lines.append(f"clock {clock} has no LPF target of its own")

    for name, (achieved, constraint, verdict) in sorted(fmax.items()):
        lines.append(f"clock {name}: {achieved:.2f} MHz against {constraint:.2f} MHz {verdict}")
        if achieved < constraint:
            failures.append(f"clock {name} reaches {achieved:.2f} MHz, below {constraint:.2f} MHz")
    for name in untimed:
        lines.append(f"clock {name}: no interior paths")
    for (source, destination), delay in sorted(crossings.items()):
        lines.append(f"crossing {source} -> {destination}: {delay:.2f} ns")
    lines.append(f"hold violations: {len(hold)}")
    failures.extend(hold[:10])

    used = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL"):
        if cell in used:
            lines.append(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")

    verdict = "timing check: " + ("FAIL" if failures else "PASS")
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines + [f"FAIL {f}" for f in failures] + [verdict]) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
