#!/usr/bin/env python3
"""Pin and bank plan of combiner_top, checked against the Trellis database."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

PACKAGE = "CABGA756"
DEVICE = "LFE5U-85F"

# BANKS
BANK_VOLTAGE = {0: "3.3", 1: "2.5", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
IO_VOLTAGE = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
LEFT_BANKS = {6, 7}
RIGHT_BANKS = {2, 3}

# LINK CLOCK PINS
LINK_CLOCK_FUNCTION = ["PCLKT6_0", "PCLKT6_1", "PCLKT7_0", "PCLKT2_0", "PCLKT2_1", "PCLKT3_0"]

# PLAN
# Each entry: port, pin (true side for a pair), I/O type, direction, interface, clock of the I/O register
# (None where the pin has no IOLOGIC), extra IOBUF attributes.
def build_plan():
    plan = []

    def add(port, pin, iotype, direction, interface, clock=None, attrs="", function=None):
        plan.append(dict(port=port, pin=pin, iotype=iotype, direction=direction, interface=interface,
                         clock=clock, attrs=attrs, function=function))

    # station reference
    add("ref_clk_p", "AD32", "LVDS", "in", "station reference", attrs="DIFFRESISTOR=100", function="LRC_GPLL0T_IN")

    # input links, lanes 0 to 2 then the forwarded clock
    link_pins = [
        (["R6", "U6", "R4"], "R7"),      # link 0, bank 6
        (["V6", "P2", "R3"], "P5"),      # link 1, bank 6
        (["N3", "L7", "K6"], "P6"),      # link 2, bank 7
        (["N30", "L26", "K27"], "P27"),  # link 3, bank 2
        (["H27", "L31", "J29"], "N27"),  # link 4, bank 2
        (["R27", "U27", "R29"], "R26"),  # link 5, bank 3
    ]
    for link, (lanes, clock_pin) in enumerate(link_pins):
        for lane, pin in enumerate(lanes):
            add(f"link_data_p[{3 * link + lane}]", pin, "LVDS", "in", f"link {link}",
                clock=f"link_clk[{link}]", attrs="DIFFRESISTOR=100")
        add(f"link_clk_p[{link}]", clock_pin, "LVDS", "in", f"link {link}", attrs="DIFFRESISTOR=100",
            function=LINK_CLOCK_FUNCTION[link])

    # output links on true LVDS pairs
    for name, interface, pins in (("beam", "beam link", ["AD6", "AB3", "W2", "AC3"]),
                                  ("aux", "reserved link", ["AD27", "AB30", "W31", "AC30"])):
        for lane in range(3):
            add(f"{name}_data_p[{lane}]", pins[lane], "LVDS", "out", interface, clock="out_clk")
        add(f"{name}_clk_p", pins[3], "LVDS", "out", interface, clock="out_clk_90")

    # RGMII
    add("eth_rxc", "A18", "LVCMOS25", "in", "rgmii", function="PCLKT1_0")
    add("eth_rx_ctl", "A19", "LVCMOS25", "in", "rgmii", clock="eth_rx_clk")
    for bit, pin in enumerate(["C19", "E19", "A20", "D20"]):
        add(f"eth_rxd[{bit}]", pin, "LVCMOS25", "in", "rgmii", clock="eth_rx_clk")
    add("eth_txc", "A22", "LVCMOS25", "out", "rgmii", clock="eth_tx_clk_90", attrs="SLEWRATE=FAST")
    add("eth_tx_ctl", "C22", "LVCMOS25", "out", "rgmii", clock="eth_tx_clk", attrs="SLEWRATE=FAST")
    for bit, pin in enumerate(["E22", "A23", "C23", "E23"]):
        add(f"eth_txd[{bit}]", pin, "LVCMOS25", "out", "rgmii", clock="eth_tx_clk", attrs="SLEWRATE=FAST")
    add("eth_mdc", "B22", "LVCMOS25", "out", "rgmii", attrs="SLEWRATE=SLOW")
    add("eth_mdio", "D22", "LVCMOS25", "inout", "rgmii", attrs="PULLMODE=UP")

    # station timing and reconfiguration
    add("pps", "F8", "LVCMOS33", "in", "station PPS", attrs="PULLMODE=DOWN")
    add("program_n", "F9", "LVCMOS33", "out", "PROGRAMN", attrs="PULLMODE=UP DRIVE=4")

    # configuration flash, CCLK reaches the flash through USRMCLK
    add("flash_csn", "AG3", "LVCMOS33", "out", "flash", attrs="PULLMODE=UP", function="CSN")
    add("flash_mosi", "AK2", "LVCMOS33", "out", "flash", function="MOSI")
    add("flash_miso", "AJ2", "LVCMOS33", "in", "flash", function="MISO")
    return plan


# RULES PER INTERFACE
def allowed_banks(entry):
    interface = entry["interface"]
    if interface.startswith("link "):
        link = int(interface.split()[1])
        return LEFT_BANKS if link < 3 else RIGHT_BANKS
    return {
        "station reference": RIGHT_BANKS | LEFT_BANKS,
        "beam link": LEFT_BANKS,
        "reserved link": RIGHT_BANKS,
        "rgmii": {1},
        "station PPS": {0},
        "PROGRAMN": {0},
        "flash": {8},
    }[interface]


# TRELLIS DATABASE
class Database:
    def __init__(self, root):
        device_dir = os.path.join(root, "ECP5", DEVICE)
        iodb_path = os.path.join(device_dir, "iodb.json")
        tilegrid_path = os.path.join(device_dir, "tilegrid.json")
        for path in (iodb_path, tilegrid_path):
            if not os.path.isfile(path):
                raise SystemExit(f"pinplan: Trellis database file {path} not found")
        with open(iodb_path) as handle:
            iodb = json.load(handle)
        if PACKAGE not in iodb["packages"]:
            raise SystemExit(f"pinplan: package {PACKAGE} missing from {iodb_path}")
        self.pins = iodb["packages"][PACKAGE]
        self.metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.by_site = {(loc["row"], loc["col"], loc["pio"]): pin for pin, loc in self.pins.items()}
        with open(tilegrid_path) as handle:
            tilegrid = json.load(handle)
        self.tiles = defaultdict(list)
        self.max_row = self.max_col = 0
        for name, tile in tilegrid.items():
            match = re.search(r"R(\d+)C(\d+)", name.split(":")[0])
            if match:
                row, col = int(match.group(1)), int(match.group(2))
                self.tiles[(row, col)].append(tile["type"])
                self.max_row, self.max_col = max(self.max_row, row), max(self.max_col, col)
        self.tiledata = os.path.join(root, "ECP5", "tiledata")
        self.enum_cache = {}

    def base_types(self, tile_type, pio):
        key = (tile_type, pio)
        if key not in self.enum_cache:
            options = set()
            path = os.path.join(self.tiledata, tile_type, "bits.db")
            if os.path.isfile(path):
                current = None
                with open(path) as handle:
                    for line in handle:
                        if line.startswith("."):
                            current = line.split()[1] if len(line.split()) > 1 else None
                        elif current == f"PIO{pio}.BASE_TYPE" and line.strip():
                            options.add(line.split()[0])
            self.enum_cache[key] = options
        return self.enum_cache[key]

    def pio_options(self, row, col, pio):
        # A PIO's configuration spans the PIC tiles of its group.
        if col in (0, self.max_col):
            places = [(row + d, col) for d in range(3)]
        else:
            places = [(row + dr, col + dc) for dr in range(2) for dc in range(2)]
        options = set()
        for place in places:
            for tile_type in self.tiles.get(place, []):
                if tile_type.startswith(("PIC", "PIO")):
                    options |= self.base_types(tile_type, pio)
        return options

    def site(self, pin):
        loc = self.pins[pin]
        return loc["row"], loc["col"], loc["pio"]

    def site_name(self, pin):
        row, col, pio = self.site(pin)
        if col == 0:
            return f"PL{row}{pio}"
        if col == self.max_col:
            return f"PR{row}{pio}"
        if row == 0:
            return f"PT{col}{pio}"
        return f"PB{col}{pio}"

    def bank(self, pin):
        return self.metadata[self.site(pin)]["bank"]

    def function(self, pin):
        return self.metadata[self.site(pin)].get("function", "")

    def complement(self, pin):
        row, col, pio = self.site(pin)
        partner = {"A": "B", "C": "D"}.get(pio)
        if partner is None:
            return None
        return self.by_site.get((row, col, partner))


# CHECKS
def check(plan, db):
    errors = []
    used = {}

    for entry in plan:
        port, pin = entry["port"], entry["pin"]
        if pin not in db.pins:
            errors.append(f"{port}: pin {pin} is not bonded in {PACKAGE}")
            continue
        row, col, pio = db.site(pin)
        bank = db.bank(pin)
        entry.update(bank=bank, site=db.site_name(pin), function_name=db.function(pin), pin_n="")

        if bank not in allowed_banks(entry):
            errors.append(f"{port}: pin {pin} is in bank {bank}, {entry['interface']} needs bank "
                          f"{' or '.join(str(b) for b in sorted(allowed_banks(entry)))}")
        if IO_VOLTAGE[entry["iotype"]] != BANK_VOLTAGE.get(bank):
            errors.append(f"{port}: {entry['iotype']} does not match bank {bank} at "
                          f"{BANK_VOLTAGE.get(bank, 'unplanned')} V")

        if "DRIVE=" in entry["attrs"] and BANK_VOLTAGE.get(bank) != "3.3":
            errors.append(f"{port}: DRIVE can only be set on 3.3 V pins in the open flow")

        pins_taken = [pin]
        options = db.pio_options(row, col, pio)
        if entry["iotype"] == "LVDS":
            complement = db.complement(pin)
            if complement is None:
                errors.append(f"{port}: pin {pin} ({entry['site']}) is not the true side of a pair")
            else:
                entry["pin_n"] = complement
                pins_taken.append(complement)
            needed = "INPUT_LVDS" if entry["direction"] == "in" else "OUTPUT_LVDS"
            if needed not in options:
                errors.append(f"{port}: {entry['site']} has no {needed} in the database")
        else:
            needed = "OUTPUT_" + entry["iotype"] if entry["direction"] == "out" else "INPUT_" + entry["iotype"]
            if entry["direction"] == "inout":
                needed = "BIDIR_" + entry["iotype"]
            if needed not in options:
                errors.append(f"{port}: {entry['site']} has no {needed} in the database")

        wanted = entry["function"]
        if wanted is not None:
            tokens = entry["function_name"].split("/")
            if wanted not in tokens:
                errors.append(f"{port}: pin {pin} has function '{entry['function_name'] or 'none'}', "
                              f"needs {wanted}")

        for taken in pins_taken:
            if taken in used:
                errors.append(f"{port}: pin {taken} already used by {used[taken]}")
            used[taken] = port

    # lanes sit in the bank of their link clock
    clock_bank = {e["interface"]: e.get("bank") for e in plan if e["port"].startswith("link_clk_p")}
    for entry in plan:
        if entry["port"].startswith("link_data_p") and entry.get("bank") is not None:
            if entry["bank"] != clock_bank.get(entry["interface"]):
                errors.append(f"{entry['port']}: bank {entry['bank']} differs from its clock's bank "
                              f"{clock_bank.get(entry['interface'])}")

    # one I/O register clock per PIC group
    group_clock = {}
    for entry in plan:
        if entry["clock"] is None or entry["pin"] not in db.pins:
            continue
        row, col, _ = db.site(entry["pin"])
        group = (row, col)
        if group in group_clock and group_clock[group][0] != entry["clock"]:
            errors.append(f"{entry['port']}: I/O register on {entry['clock']} shares the PIC at "
                          f"R{row}C{col} with {group_clock[group][1]} on {group_clock[group][0]}")
        group_clock.setdefault(group, (entry["clock"], entry["port"]))

    # every port once
    ports = [e["port"] for e in plan]
    for port in sorted(set(p for p in ports if ports.count(p) > 1)):
        errors.append(f"{port}: assigned more than once")
    return errors


def check_netlist(plan, path):
    errors = []
    if not os.path.isfile(path):
        return [f"netlist {path} not found"]
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return [f"{path}: expected one top module, found {len(tops)}"]
    bits = set()
    for name, port in tops[0]["ports"].items():
        if len(port["bits"]) == 1 and not port.get("offset") and "upto" not in port and \
                not any(e["port"].startswith(name + "[") for e in plan):
            bits.add(name)
        else:
            offset = port.get("offset", 0)
            bits.update(f"{name}[{offset + i}]" for i in range(len(port["bits"])))
    planned = {e["port"] for e in plan}
    for bit in sorted(bits - planned):
        errors.append(f"top port {bit} has no pin")
    for bit in sorted(planned - bits):
        errors.append(f"planned port {bit} is not a top port")
    return errors


# OUTPUT
CLOCKS = [
    ("ref_clk_p", "PORT", 100, "station reference"),
    ("dp_clk", "NET", 120, "PLL 0"),
    ("out_clk", "NET", 150, "PLL 0"),
    ("out_clk_90", "NET", 150, "PLL 0, 90 degrees"),
    ("cpu_clk", "NET", 60, "PLL 0"),
    ("eth_tx_clk", "NET", 125, "PLL 1"),
    ("eth_tx_clk_90", "NET", 125, "PLL 1, 90 degrees"),
    ("eth_rxc", "PORT", 125, "PHY receive clock"),
] + [(f"link_clk_p[{link}]", "PORT", 150, f"forwarded by digitizer {link}") for link in range(6)]

SECTIONS = [
    ("STATION REFERENCE AND PLL CLOCKS", lambda e: e["interface"] == "station reference", ["ref_clk_p", "dp_clk", "out_clk",
                                                                                  "out_clk_90", "cpu_clk"]),
] + [
    (f"INPUT LINK {link} ON link_clk[{link}]", (lambda link: lambda e: e["interface"] == f"link {link}")(link),
     [f"link_clk_p[{link}]"]) for link in range(6)
] + [
    ("BEAM LINK ON out_clk", lambda e: e["interface"] == "beam link", []),
    ("RESERVED LINK ON out_clk", lambda e: e["interface"] == "reserved link", []),
    ("RGMII ON eth_rx_clk AND eth_tx_clk", lambda e: e["interface"] == "rgmii", ["eth_rxc", "eth_tx_clk",
                                                                                 "eth_tx_clk_90"]),
    ("STATION PPS AND PROGRAMN", lambda e: e["interface"] in ("station PPS", "PROGRAMN"), []),
    ("CONFIGURATION FLASH ON cpu_clk", lambda e: e["interface"] == "flash", []),
]


def write_lpf(plan, path):
    clocks = {name: (kind, mhz, source) for name, kind, mhz, source in CLOCKS}
    lines = ["# Generated by scripts/pinplan.py from the Trellis database. Do not edit, run make pins.",
             f"# {DEVICE} {PACKAGE}. Differential ports name the true pin, the complement follows from the pair.",
             "# Bank VCCIO: " + ", ".join(f"{b} at {v} V" for b, v in sorted(BANK_VOLTAGE.items())) + ".", ""]
    for title, select, clock_names in SECTIONS:
        lines.append(f"# {title}")
        for name in clock_names:
            kind, mhz, _ = clocks[name]
            lines.append(f'FREQUENCY {kind} "{name}" {mhz} MHZ;')
        for entry in (e for e in plan if select(e)):
            attributes = f"IO_TYPE={entry['iotype']} {entry['attrs']}".strip()
            lines.append(f'LOCATE COMP "{entry["port"]}" SITE "{entry["pin"]}";')
            lines.append(f'IOBUF PORT "{entry["port"]}" {attributes};')
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text + [""]


def write_rst(plan, path):
    text = [
        ".. Generated by scripts/pinplan.py from the Trellis database. Do not edit, run make pins.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        "The combiner sits in an LFE5U-85F-8BG756C. Its 25 LVDS input pairs and 8 LVDS output pairs are on the",
        "left and right sides in banks 2, 3, 6 and 7 at 2.5 V. Links 0 to 2 and the beam link are on the left,",
        "links 3 to 5, the station reference and the reserved link on the right. RGMII is in bank 1 at 2.5 V,",
        "the 1 PPS input and the PROGRAMN drive are in bank 0 and the flash uses the bank 8 configuration pins.",
        "",
        "We read every pin's bank, pair, PIO site and special function from the Trellis database, and",
        "``scripts/pinplan.py`` refuses a plan that breaks one of the rules below. ``make pins`` writes",
        "``constraints/combiner_top.lpf`` and this note, and ``make pins-check`` repeats the checks, compares both",
        "files with the generated ones and confirms that planted bad assignments are refused.",
        "",
        "- Every pin is bonded in CABGA756 and used once, the complement of a pair included.",
        "- Each interface is in its banks, and each I/O type matches its bank's VCCIO.",
        "- A differential port names the true pin (PIO A or C) and its complement is bonded. The database must",
        "  offer ``INPUT_LVDS`` or ``OUTPUT_LVDS`` for that PIO, so LVDS outputs land on A/B pairs of the left",
        "  and right sides only.",
        "- Each link clock is on its PCLK pin and its three lanes are in the same bank. The station reference",
        "  is on ``LRC_GPLL0T_IN``, RXC on ``PCLKT1_0`` and the flash on its MOSI, MISO and CSN pins.",
        "- I/O registers in one PIC (the four PIOs at one row and column) share one clock.",
        "",
        "Differential inputs are terminated on chip (``DIFFRESISTOR=100``). The LPF names only the true pin of a",
        "pair, because nextpnr places the complement with it. CCLK has no user pin and is driven through",
        "``USRMCLK``. The ``program_n`` pin is wired to PROGRAMN on the board and is only ever pulled low or",
        "released.",
        "",
        "Banks",
        "-----",
        "",
    ]
    bank_rows = []
    for bank, voltage in sorted(BANK_VOLTAGE.items()):
        entries = [e for e in plan if e.get("bank") == bank]
        pins = sum(2 if e["pin_n"] else 1 for e in entries)
        interfaces = sorted({e["interface"] for e in entries}, key=lambda s: (not s.startswith("link"), s))
        bank_rows.append([str(bank), f"{voltage} V", str(pins), ", ".join(interfaces)])
    text += table(["Bank", "VCCIO", "Pins used", "Interfaces"], bank_rows)

    text += ["Clocks", "------", ""]
    text += table(["Clock", "Constraint", "MHz", "Source"],
                  [[f"``{name}``", kind.lower(), str(mhz), source] for name, kind, mhz, source in CLOCKS])

    text += ["Pins", "----", "",
             "Lane l of input link a is ``link_data_p[3 a + l]``, and lane l of the beam and reserved links is",
             "``beam_data_p[l]`` and ``aux_data_p[l]``.",
             ""]
    rows = []
    for entry in plan:
        rows.append([f"``{entry['port']}``", entry["pin"], entry["pin_n"] or "", entry["site"],
                     str(entry["bank"]), entry["iotype"], entry["direction"],
                     f"``{entry['clock']}``" if entry["clock"] else "", entry["function_name"] or ""])
    text += table(["Port", "Pin", "Complement", "Site", "Bank", "I/O type", "Direction", "I/O register clock",
                   "Pin function"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    parser.add_argument("--lpf", help="write the LPF here")
    parser.add_argument("--rst", help="write the pinout document here")
    parser.add_argument("--netlist", help="yosys JSON netlist whose top ports must match the plan")
    parser.add_argument("--override", action="append", default=[], metavar="PORT=PIN",
                        help="move one port to another pin before checking")
    args = parser.parse_args()

    plan = build_plan()
    for item in args.override:
        port, _, pin = item.partition("=")
        matches = [e for e in plan if e["port"] == port]
        if not matches or not pin:
            raise SystemExit(f"pinplan: cannot apply override '{item}'")
        matches[0]["pin"] = pin

    db = Database(args.database)
    errors = check(plan, db)
    if args.netlist:
        errors += check_netlist(plan, args.netlist)
    if errors:
        for error in errors:
            print(f"pinplan: ERROR {error}", file=sys.stderr)
        print(f"pinplan: FAIL, {len(errors)} rule(s) broken", file=sys.stderr)
        return 1

    if args.lpf:
        write_lpf(plan, args.lpf)
    if args.rst:
        write_rst(plan, args.rst)
    pairs = sum(1 for e in plan if e["iotype"] == "LVDS")
    print(f"pinplan: PASS, {len(plan)} ports, {pairs} LVDS pairs "
          f"({sum(1 for e in plan if e['iotype'] == 'LVDS' and e['direction'] == 'in')} in, "
          f"{sum(1 for e in plan if e['iotype'] == 'LVDS' and e['direction'] == 'out')} out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
