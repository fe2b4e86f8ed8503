#!/usr/bin/env python3
# Clock crossing check from routed delays
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

PERIODS = {
    "pixel_clk": 1000 / 74.25,
    "left_sclk": 1000 / 148.5,
    "right_sclk": 1000 / 148.5,
    "left_eclk": 1000 / 297.0,
    "right_eclk": 1000 / 297.0,
    "memory_clk": 8.0,
    "sdram_clk": 8.0,
    "decode_clk": 1000 / 90.0,
    "bridge_clk_global": 10.0,
}

# Allowance for the clock cells that nextpnr does not model (DCCA, ECLKSYNCB,
# CLKDIVF and the global spines), taken against every fixed-phase bound.
# Assumed, not measured.
UNMODELED_SKEW_NS = 0.5

# Cell names that no crossing of the card has. A row whose pattern finds one of
# them would take every new endpoint between its clocks, so the list is refused.
PROBES = ["unlisted.probe_TRELLIS_FF_Q.M", "core.unlisted.probe_TRELLIS_FF_Q.M"]


def clock_of(event):
    if not event or event == "<async>":
        return None
    match = re.match(r"(posedge|negedge) (?:\$glbnet\$)?(\S+)$", event)
    if not match:
        raise ValueError(f"unparsed clock event: {event}")
    return match.group(2)


def read_list(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    refused = False
    for row in csv.DictReader(lines, delimiter="\t"):
        missing = {"source", "destination", "cell", "kind", "bound", "minimum"} - set(row)
        if missing:
            sys.exit(f"check_crossings: {path}: columns missing: {sorted(missing)}")

        # Name a launching register in the launch column, beside the capture cells
        if row["cell"].startswith("from:"):
            print(f"check_crossings: FAIL row {row['source']} -> {row['destination']} {row['cell']} names only "
                  f"its launching register, which takes every load of it; give the capture cells too")
            refused = True
            continue
        launch = row.get("launch") or "-"
        row["launch_pattern"] = None
        row["launch_block"] = None
        if launch.startswith("block:"):
            file_name, _, statement = launch[6:].partition(":")
            if not file_name or not statement:
                sys.exit(f"check_crossings: {path}: launch block without a file and a statement: {launch}")
            row["launch_block"] = (file_name, statement)
        elif launch != "-":
            row["launch_pattern"] = re.compile(launch)

        # A cell of the form block:FILE:STATEMENT takes the registers of the
        # always block in FILE that holds STATEMENT, for capture registers that
        # synthesis names after their loads
        row["block"] = None
        row["pattern"] = None
        if row["cell"].startswith("block:"):
            file_name, _, statement = row["cell"][6:].partition(":")
            if not file_name or not statement:
                sys.exit(f"check_crossings: {path}: block row without a file and a statement: {row['cell']}")
            row["block"] = (file_name, statement)
        else:
            row["pattern"] = re.compile(row["cell"])
        row["sources"] = set(row["source"].split("|"))
        row["destinations"] = set(row["destination"].split("|"))
        if row["bound"] == "period":
            row["bound"] = min(PERIODS[clock] for clock in row["destinations"])
        else:
            row["bound"] = float(row["bound"])
        row["minimum"] = None if row["minimum"] == "-" else float(row["minimum"])
        row["worst"] = None
        row["least"] = None
        row["count"] = 0
        row["traced"] = 0
        row["fallbacks"] = 0
        rows.append(row)

    # Refuse a row that takes any endpoint between its clocks
    broad = [(row, probe) for row in rows for probe in PROBES if row["pattern"] and row["pattern"].search(probe)]
    for row, probe in broad:
        print(f"check_crossings: FAIL row {row['source']} -> {row['destination']} {row['cell']} "
              f"takes any endpoint (it finds {probe})")
    return None if broad or refused else rows


def read_arrival(path, clocks):
    try:
        arrival = json.load(open(path))["clocks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: FAIL, cannot read clock arrival times from {path}: {error}")
        return None
    for clock in clocks:
        if clock not in arrival or not arrival[clock].get("cells"):
            print(f"check_crossings: FAIL, {path} has no arrival times for {clock}")
            return None
    return arrival


# Clock arrival at a cell, or the range of the whole tree when the cell is not a
# clock load (a path that starts at a LUT, or an I/O cell under another name)
def arrival_range(arrival, clock, cell):
    cells = arrival[clock]["cells"]
    if cell in cells:
        return cells[cell], cells[cell], False
    values = cells.values()
    return min(values), max(values), True


# Launch clocks of a net from the routed netlist. nextpnr reports one launch
# event for a net, and <async> when any input of its logic is asynchronous, so
# a reset request that passes a LUT beside the PLL lock or the reset pin, or a
# LUT fed from two clocks, shows no crossing in the report alone.
ASYNC = "<async>"
PASS_THROUGH = {"TRELLIS_COMB", "TRELLIS_RAMW", "DCCA"}
CLOCK_CELLS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "USRMCLK", "TRELLIS_IO"}


class Netlist:
    def __init__(self, path):
        modules = json.load(open(path))["modules"]
        module = modules["top"] if "top" in modules else next(iter(modules.values()))
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.memo = {}

    def clock(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        if not bits or not isinstance(bits[0], int):
            return None
        names = [re.sub(r"^\$glbnet\$", "", name) for name in self.names.get(bits[0], [])]
        known = [name for name in names if name in PERIODS]
        if known:
            return known[0]
        if names:
            return sorted(names)[0]
        raise ValueError(f"the clock of {cell}.{port} has no net name")

    def inputs(self, cell, ports=None):
        info = self.cells[cell]
        for port, bits in info["connections"].items():
            if info["port_directions"].get(port) != "input" or (ports is not None and port not in ports):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield bit

    # Clocks that launch a bit, each with one launching cell, and <async> for pins and PLL outputs
    def launches(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        found = {}
        if bit in self.driver:
            cell, port = self.driver[bit]
            info = self.cells[cell]
            kind = info["type"]
            mode = info.get("parameters", {}).get("MODE", "")
            traced = []
            if kind == "TRELLIS_FF":
                found[self.clock(cell, "CLK")] = cell
            elif kind == "TRELLIS_COMB" and mode == "DPRAM":
                found[self.clock(cell, "WCK")] = cell
                traced = self.inputs(cell, {"A", "B", "C", "D"})
            elif kind in PASS_THROUGH:
                traced = self.inputs(cell)
            elif kind == "DP16KD":
                found[self.clock(cell, "CLKA" if port.startswith("DOA") else "CLKB")] = cell
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                found[ASYNC if port == "INDD" else self.clock(cell, "CLK")] = cell
            elif kind == "MULT18X18D":
                for clock_port in ("CLK0", "CLK1", "CLK2", "CLK3"):
                    clock = self.clock(cell, clock_port)
                    if clock:
                        found[clock] = cell
                if info.get("parameters", {}).get("REG_OUTPUT_CLK", "NONE") == "NONE":
                    traced = self.inputs(cell, {f"{side}{index}" for side in "AB" for index in range(18)})
            elif kind in CLOCK_CELLS:
                found[ASYNC] = cell
            else:
                raise ValueError(f"cannot trace through {cell} of type {kind}")
            for source in traced:
                for clock, launcher in self.launches(source).items():
                    found.setdefault(clock, launcher)
        found.pop(None, None)
        self.memo[bit] = found
        return found

    # Every register of one clock behind a bit, through the same cells as launches
    def launchers(self, bit, clock, seen=None):
        seen = set() if seen is None else seen
        if bit in seen or bit not in self.driver:
            return set()
        seen.add(bit)
        cell, port = self.driver[bit]
        info = self.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return {cell} if self.clock(cell, "CLK") == clock else set()
        if kind == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE", "") == "DPRAM":
            found = {cell} if self.clock(cell, "WCK") == clock else set()
            sources = self.inputs(cell, {"A", "B", "C", "D"})
        elif kind in PASS_THROUGH:
            found = set()
            sources = self.inputs(cell)
        else:
            return {cell}
        for source in sources:
            found |= self.launchers(source, clock, seen)
        return found

    # Source files and lines that synthesis gives a cell, such as rtl/link_rx.sv:79.5
    def sources(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return []
        places = []
        for place in info.get("attributes", {}).get("src", "").split("|"):
            match = re.match(r"(.+):(\d+)\.\d+", place)
            if match:
                places.append((match.group(1), int(match.group(2))))
        return places

    # Launch clocks of a report net, or None when its driver is a register
    def net_launches(self, driver, port):
        if driver not in self.cells:
            raise ValueError(f"the report names driver {driver}, which the netlist does not hold")
        if self.cells[driver]["type"] not in PASS_THROUGH:
            return None
        bits = self.cells[driver]["connections"].get(port) or []
        if not bits:
            raise ValueError(f"the netlist has no net on {driver}.{port}")
        return self.launches(bits[0])


# Whether a launch matches the row: a register name pattern on the report's
# driver, or an always block that must hold every launching register of the
# source clock, for holding registers that synthesis names after their loads
def launch_matches(row, net, source, traced_launch, netlist):
    if row["launch_block"] is None:
        return row["launch_pattern"] is None or bool(row["launch_pattern"].search(net["driver"]))
    file_name, statement = row["launch_block"]
    if traced_launch:
        bits = netlist.cells[net["driver"]]["connections"].get(net["port"]) or []
        cells = netlist.launchers(bits[0], source) if bits else set()
    else:
        cells = {net["driver"]}
    return bool(cells) and all(
        any(os.path.basename(path) == file_name and line == block_line(path, statement)
            for path, line in netlist.sources(cell))
        for cell in cells)


# Whether an endpoint is one of the row's capture cells
def captures(row, name, cell, netlist):
    if row["pattern"] is not None:
        return bool(row["pattern"].search(name))
    file_name, statement = row["block"]
    return any(os.path.basename(path) == file_name and line == block_line(path, statement)
               for path, line in netlist.sources(cell))


# First line of the always block that contains a statement, read from the
# source file that synthesis read, so a copy of the file keeps its own lines
BLOCKS = {}


def block_line(path, text):
    if (path, text) not in BLOCKS:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error}")
        found = next((index for index, line in enumerate(lines) if text in line), None)
        if found is None:
            raise ValueError(f"{path} has no line with '{text}'")
        start = next((index for index in range(found, -1, -1) if "always" in lines[index]), None)
        if start is None:
            raise ValueError(f"'{text}' in {path} is in no always block")
        BLOCKS[(path, text)] = start + 1
    return BLOCKS[(path, text)]


def main(report_path, list_path, arrival_path, netlist_path):
    if report_path is None:
        rows = read_list(list_path)
        if rows is None:
            return 1
        print(f"check_crossings: PASS, {len(rows)} listed crossings, no row takes any endpoint")
        return 0
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        print("check_crossings: FAIL, the report has no detailed_net_timings section "
              "(run nextpnr with --detailed-timing-report)")
        return 1
    rows = read_list(list_path)
    if rows is None:
        return 1
    unlisted = defaultdict(list)
    over = []
    seen = 0

    # Read the clock arrival times that the fixed-phase rows need
    fixed = [row for row in rows if row["kind"] == "fixed phase"]
    arrival = None
    if fixed:
        if arrival_path is None:
            print("check_crossings: FAIL, fixed-phase crossings are listed and no clock arrival file was given")
            return 1
        clocks = {row["source"] for row in fixed} | {row["destination"] for row in fixed}
        arrival = read_arrival(arrival_path, sorted(clocks))
        if arrival is None:
            return 1
        for clock in sorted(clocks):
            values = arrival[clock]["cells"].values()
            print(f"check_crossings: {clock} arrives {min(values):.3f} to {max(values):.3f} ns "
                  f"after the PLL at {len(values)} cells (routed pips only)")

    # Read the netlist that the launch clocks of logic-driven nets come from
    if netlist_path is None:
        print("check_crossings: FAIL, no routed netlist was given, so nets driven by logic cannot be traced")
        return 1
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: FAIL, cannot read the routed netlist {netlist_path}: {error}")
        return 1

    # Match every endpoint launched by one clock and captured by another
    traced_endpoints = 0
    for net in report["detailed_net_timings"]:
        reported = clock_of(net["event"])
        try:
            launches = netlist.net_launches(net["driver"], net["port"])
        except (ValueError, KeyError) as error:
            print(f"check_crossings: FAIL, cannot trace net {net.get('net')}: {error}")
            return 1
        if launches is None:
            sources = {reported: net["driver"]} if reported else {}
        else:
            sources = {clock: cell for clock, cell in launches.items() if clock != ASYNC}
            if reported is not None and reported not in sources:
                print(f"check_crossings: FAIL net {net.get('net')}: nextpnr launches it on {reported}, "
                      f"the netlist on {sorted(launches)}")
                return 1

        # Take each endpoint once, at its worst arrival over every launch
        endpoints = {}
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint["event"])
            if destination is None:
                continue
            name = f"{endpoint['cell']}.{endpoint['port']}"
            entry = endpoints.setdefault(name, [endpoint["cell"], destination, [], []])
            entry[2].append(max(endpoint["delay"]))
            entry[3].append(min(endpoint["delay"]))

        for name, (cell, destination, delays, leasts) in endpoints.items():
            for source, launcher in sources.items():
                if source == destination:
                    continue
                seen += 1
                traced = source != reported
                traced_endpoints += traced
                delay = max(delays)
                least = min(leasts)
                try:
                    row = next((row for row in rows if source in row["sources"] and destination in row["destinations"]
                                and launch_matches(row, net, source, launches is not None, netlist)
                                and captures(row, name, cell, netlist)), None)
                except ValueError as error:
                    print(f"check_crossings: FAIL, cannot find a capture block: {error}")
                    return 1
                if row is None:
                    unlisted[(source, destination)].append((name, delay, net["driver"], launcher, traced))
                    continue

                # Add the skew of the two clock trees to a fixed-phase transfer
                if row["kind"] == "fixed phase":
                    launch_low, launch_high, launch_guess = arrival_range(arrival, source, net["driver"])
                    capture_low, capture_high, capture_guess = arrival_range(arrival, destination, cell)
                    delay += launch_high - capture_low + UNMODELED_SKEW_NS
                    least += launch_low - capture_high - UNMODELED_SKEW_NS
                    row["fallbacks"] += launch_guess or capture_guess
                row["count"] += 1
                row["traced"] += traced
                if row["worst"] is None or delay > row["worst"][1]:
                    row["worst"] = (name, delay)
                if row["least"] is None or least < row["least"][1]:
                    row["least"] = (name, least)
                if delay > row["bound"]:
                    over.append((row, name, delay, "exceeds"))
                if row["minimum"] is not None and least < row["minimum"]:
                    over.append((row, name, least, "falls below"))

    # Report each listed crossing
    failures = 0
    print(f"check_crossings: {seen} endpoints launched and captured on different clocks, "
          f"{traced_endpoints} of them with a launch clock that only the netlist shows")
    for row in rows:
        if row["count"] == 0:
            print(f"check_crossings: FAIL listed crossing not found: {row['source']} -> "
                  f"{row['destination']} {row['cell']}")
            failures += 1
            continue
        name, delay = row["worst"]
        text = (f"check_crossings: {row['source']} -> {row['destination']} {row['kind']}: "
                f"{row['count']} endpoints, worst {delay:.2f} ns of {row['bound']:.2f} ns at {name}")
        if row["traced"]:
            text += f" ({row['traced']} with a launch clock found only in the netlist)"
        if row["minimum"] is not None:
            text += f", least {row['least'][1]:.2f} ns of at least {row['minimum']:.2f} ns"
        if row["kind"] == "fixed phase":
            text += f", clock skew and {UNMODELED_SKEW_NS:.2f} ns allowance included"
            if row["fallbacks"]:
                text += f" ({row['fallbacks']} endpoints with a tree range)"
        print(text)
    for (source, destination), endpoints in sorted(unlisted.items()):
        worst = max(endpoints, key=lambda item: item[1])
        text = (f"check_crossings: FAIL unlisted crossing {source} -> {destination}: "
                f"{len(endpoints)} endpoints, for example {worst[0]} at {worst[1]:.2f} ns from {worst[2]}")
        if worst[4]:
            text += f" (launched by {worst[3]}, found in the netlist)"
        print(text)
        failures += 1
    for row, name, delay, how in over:
        limit = row["bound"] if how == "exceeds" else row["minimum"]
        print(f"check_crossings: FAIL {name} at {delay:.2f} ns {how} {limit:.2f} ns")
        failures += 1
    if failures:
        print(f"check_crossings: FAIL, {failures} problems")
        return 1
    print(f"check_crossings: PASS, {len(rows)} listed crossings within their bounds")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check every clock crossing against the routed delays")
    parser.add_argument("report", nargs="?", help="nextpnr report with --detailed-timing-report")
    parser.add_argument("crossings", help="constraints/crossings.tsv")
    parser.add_argument("--clock-arrival", help="clock arrival times from scripts/clock_arrival.py")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write) of the same run")
    parser.add_argument("--list-only", action="store_true", help="check the list alone, with no report")
    arguments = parser.parse_args()
    if arguments.list_only == (arguments.report is not None):
        parser.error("give a report, or --list-only without one")
    sys.exit(main(arguments.report, arguments.crossings, arguments.clock_arrival, arguments.netlist))
