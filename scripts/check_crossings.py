#!/usr/bin/env python3
# Clock crossing check from routed delays
import argparse
import csv
import json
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
    for row in csv.DictReader(lines, delimiter="\t"):
        missing = {"source", "destination", "cell", "kind", "bound", "minimum"} - set(row)
        if missing:
            sys.exit(f"check_crossings: {path}: columns missing: {sorted(missing)}")
        # A cell pattern that begins with from: names the launching cell instead,
        # for capture registers that synthesis renames after their loads
        row["from_driver"] = row["cell"].startswith("from:")
        row["pattern"] = re.compile(row["cell"][5:] if row["from_driver"] else row["cell"])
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
        row["fallbacks"] = 0
        rows.append(row)

    # Refuse a row that takes any endpoint between its clocks
    broad = [(row, probe) for row in rows for probe in PROBES if row["pattern"].search(probe)]
    for row, probe in broad:
        print(f"check_crossings: FAIL row {row['source']} -> {row['destination']} {row['cell']} "
              f"takes any endpoint (it finds {probe})")
    return None if broad else rows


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


def main(report_path, list_path, arrival_path):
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

    # Match every endpoint launched by one clock and captured by another
    for net in report["detailed_net_timings"]:
        source = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint["event"])
            if source is None or destination is None or source == destination:
                continue
            seen += 1
            delay = max(endpoint["delay"])
            least = min(endpoint["delay"])
            name = f"{endpoint['cell']}.{endpoint['port']}"
            row = next((row for row in rows if source in row["sources"] and destination in row["destinations"]
                        and row["pattern"].search(net["driver"] if row["from_driver"] else name)), None)
            if row is None:
                unlisted[(source, destination)].append((name, delay))
                continue

            # Add the skew of the two clock trees to a fixed-phase transfer
            if row["kind"] == "fixed phase":
                launch_low, launch_high, launch_guess = arrival_range(arrival, source, net["driver"])
                capture_low, capture_high, capture_guess = arrival_range(arrival, destination, endpoint["cell"])
                delay += launch_high - capture_low + UNMODELED_SKEW_NS
                least += launch_low - capture_high - UNMODELED_SKEW_NS
                row["fallbacks"] += launch_guess or capture_guess
            row["count"] += 1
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
    print(f"check_crossings: {seen} endpoints launched and captured on different clocks")
    for row in rows:
        if row["count"] == 0:
            print(f"check_crossings: FAIL listed crossing not found: {row['source']} -> "
                  f"{row['destination']} {row['cell']}")
            failures += 1
            continue
        name, delay = row["worst"]
        text = (f"check_crossings: {row['source']} -> {row['destination']} {row['kind']}: "
                f"{row['count']} endpoints, worst {delay:.2f} ns of {row['bound']:.2f} ns at {name}")
        if row["minimum"] is not None:
            text += f", least {row['least'][1]:.2f} ns of at least {row['minimum']:.2f} ns"
        if row["kind"] == "fixed phase":
            text += f", clock skew and {UNMODELED_SKEW_NS:.2f} ns allowance included"
            if row["fallbacks"]:
                text += f" ({row['fallbacks']} endpoints with a tree range)"
        print(text)
    for (source, destination), endpoints in sorted(unlisted.items()):
        worst = max(endpoints, key=lambda item: item[1])
        print(f"check_crossings: FAIL unlisted crossing {source} -> {destination}: "
              f"{len(endpoints)} endpoints, for example {worst[0]} at {worst[1]:.2f} ns")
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
    parser.add_argument("--list-only", action="store_true", help="check the list alone, with no report")
    arguments = parser.parse_args()
    if arguments.list_only == (arguments.report is not None):
        parser.error("give a report, or --list-only without one")
    sys.exit(main(arguments.report, arguments.crossings, arguments.clock_arrival))
