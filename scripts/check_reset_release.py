#!/usr/bin/env python3
# Reset release check from routed delays
import argparse
import json
import re
import sys

# Allowance for the DCCA, which nextpnr does not model. Assumed, not measured,
# and the same figure that the crossing check takes for the clock cells.
UNMODELED_NS = 0.5

# Flip-flop pins and their names in the timing database
FF_PINS = {"LSR": "LSR", "CE": "CE", "M": "M0", "DI": "DI0"}


def fail(message):
    print(f"check_reset_release: FAIL, {message}")
    sys.exit(1)


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {what} from {path}: {error}")


def plain(clock):
    return re.sub(r"^\$glbnet\$", "", clock or "")


# Take the slice figures in ns as (least, most)
def slice_timing(path):
    entries = read_json(path, "the cell timing")
    if "SLOGICB" not in entries:
        fail(f"{path} has no SLOGICB entry")
    clock_to_q = None
    setup = {}
    hold = {}
    for entry in entries["SLOGICB"]:
        if entry["type"] == "IOPath" and entry["from_pin"] == "CLK" and entry["to_pin"] == "Q0":
            clock_to_q = (entry["rising"][0] / 1000, entry["rising"][2] / 1000)
        if entry["type"] == "SetupHold" and entry["clock"] == ["posedge", "CLK"]:
            setup[entry["pin"]] = max(entry["setup"]) / 1000
            hold[entry["pin"]] = max(entry["hold"]) / 1000
    missing = [pin for pin in FF_PINS.values() if pin not in setup]
    if clock_to_q is None or missing:
        fail(f"{path} lacks the flip-flop clock to output or the setup of {missing}")
    return clock_to_q, setup, hold


def main(arguments):
    arrival = read_json(arguments.arrival, "the reset arrival times")
    report = read_json(arguments.report, "the routed report")
    clock_to_q, setup, hold = slice_timing(arguments.cells)
    period = arguments.period
    clock = arguments.clock

    # Take nextpnr's figures for the global line and the clock
    if "detailed_net_timings" not in report:
        fail("the report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    reported = {}
    for net in report["detailed_net_timings"]:
        if net["net"] == arrival["net"]:
            for endpoint in net["endpoints"]:
                reported[(endpoint["cell"], endpoint["port"])] = endpoint["delay"]
    if not reported:
        fail(f"the report has no timing for {arrival['net']}")
    net_estimate = [min(min(delay) for delay in reported.values()), max(max(delay) for delay in reported.values())]
    fmax = next((value["achieved"] for name, value in report.get("fmax", {}).items() if plain(name) == clock), None)
    if fmax is None:
        fail(f"the report has no Fmax for {clock}")
    critical = 1000 / fmax

    # Arrival at the DCCA input
    source = arrival["source"]
    if plain(source["clock"]) != clock:
        fail(f"the synchronizer {source['cell']} runs on {source['clock']}, not {clock}")
    if source["other_local_users"]:
        fail(f"{source['local_net']} has {source['other_local_users']} users besides the DCCA")
    launch_late = source["clock_ns"] + clock_to_q[1] + source["local_ns"] + UNMODELED_NS
    launch_early = source["clock_ns"] + clock_to_q[0] + source["local_ns"] - UNMODELED_NS
    print(f"check_reset_release: {arrival['net']} leaves {source['cell']} through {arrival['buffer']}, "
          f"{launch_early:.3f} to {launch_late:.3f} ns at the global line, {len(arrival['users'])} users")

    # Judge every user
    problems = []
    worst_recovery = None
    worst_removal = None
    leaves = [user["clock_ns"] for user in arrival["users"] if user["clock_ns"] is not None]
    latest_leaf = max(leaves) if leaves else 0.0
    logic_users = 0
    unreported = []
    crossings = []
    for user in arrival["users"]:
        name = f"{user['cell']}.{user['port']}"
        # nextpnr gives one estimate for every endpoint of a global line and
        # lists no logic input, so the larger of it and the routed pips is
        # taken late and the smaller early.
        estimate = reported.get((user["cell"], user["port"]))
        if estimate is None:
            estimate = net_estimate
            unreported.append(name)
        late = launch_late + max(user["route_ns"], max(estimate))
        early = launch_early + min(user["route_ns"], min(estimate))
        if user["type"] == "TRELLIS_FF":
            if plain(user["clock"]) != clock:
                crossings.append(f"{name} ({plain(user['clock'])})")
                continue
            pin = FF_PINS.get(user["port"])
            if pin is None:
                problems.append(f"{name} is an unknown flip-flop pin")
                continue
            recovery = period + user["clock_ns"] - setup[pin] - late
            removal = early - user["clock_ns"] - hold[pin]
        elif user["flip_flops"] and all(flop["port"] == "LSR" and flop["srmode"] == "ASYNC"
                                        for flop in user["flip_flops"]):
            # Logic that forms the asynchronous reset of other synchronizers
            # is a reset crossing, and each synchronizer takes the release.
            crossings.append(f"{name} (asynchronous reset of {len(user['flip_flops'])} flip-flops)")
            continue
        else:
            # The path goes on through logic that nextpnr times with the
            # global line at zero, so the global leg must fit in the slack of
            # the clock's critical path.
            logic_users += 1
            recovery = period - critical - (late - clock_to_q[1] - source["local_ns"])
            removal = early - latest_leaf - max(hold.values())
        if worst_recovery is None or recovery < worst_recovery[0]:
            worst_recovery = (recovery, name)
        if worst_removal is None or removal < worst_removal[0]:
            worst_removal = (removal, name)
        if recovery < 0:
            problems.append(f"{name} misses recovery by {-recovery:.3f} ns")
        if removal < 0:
            problems.append(f"{name} misses removal by {-removal:.3f} ns")

    # Report
    if worst_recovery is not None:
        print(f"check_reset_release: worst recovery slack {worst_recovery[0]:.3f} ns at {worst_recovery[1]}, "
              f"period {period:.3f} ns")
        print(f"check_reset_release: worst removal slack {worst_removal[0]:.3f} ns at {worst_removal[1]}")
    print(f"check_reset_release: {logic_users} users through logic, judged against the critical path "
          f"of {critical:.3f} ns")
    if unreported:
        print(f"check_reset_release: {len(unreported)} users not in the report, given the net's estimate "
              f"of {net_estimate[1]:.3f} ns: {', '.join(unreported)}")
    if crossings:
        print(f"check_reset_release: {len(crossings)} users on other clocks or resets of synchronizers, "
              f"left to the crossing check: "
              f"{', '.join(crossings)}")
    for problem in problems[:10]:
        print(f"check_reset_release: FAIL {problem}")
    if len(problems) > 10:
        print(f"check_reset_release: FAIL and {len(problems) - 10} more")
    if problems or worst_recovery is None:
        print(f"check_reset_release: FAIL, {len(problems)} problems")
        return 1
    print(f"check_reset_release: PASS, {len(arrival['users']) - len(crossings)} users released within the period")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check the release of a reset on a global line")
    parser.add_argument("arrival", help="reset arrival times from scripts/reset_arrival.py")
    parser.add_argument("report", help="nextpnr report with --detailed-timing-report")
    parser.add_argument("--cells", required=True, help="Trellis cell timing of the speed grade (cells.json)")
    parser.add_argument("--clock", default="pixel_clk")
    parser.add_argument("--period", type=float, default=1000 / 74.25, help="period in ns")
    sys.exit(main(parser.parse_args()))
