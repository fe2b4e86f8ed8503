#!/usr/bin/env python3
# Timing summary over place-and-route seeds
import argparse
import json
import os
import re
import sys

HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
END_LINE = re.compile(r"^(\d+) warnings?, (\d+) errors?$")


def read_seed(directory, clocks):
    """Return (clock figures, problems) for one seed directory."""
    problems = []
    figures = {}

    # Read the exit status and the log
    status_path = os.path.join(directory, "status")
    if not os.path.exists(status_path):
        problems.append("no exit status (run did not finish)")
    elif open(status_path).read().strip() != "0":
        problems.append(f"nextpnr exit status {open(status_path).read().strip()}")
    log_path = os.path.join(directory, "nextpnr.log")
    if not os.path.exists(log_path):
        problems.append("no nextpnr.log")
        lines = []
    else:
        lines = open(log_path, errors="replace").read().splitlines()
    ends = [END_LINE.match(line.strip()) for line in lines]
    ends = [match for match in ends if match]
    if lines and not ends:
        problems.append("log has no closing warning and error count (crash or time-out)")
    elif ends and int(ends[-1].group(2)) != 0:
        problems.append(f"log reports {ends[-1].group(2)} errors")
    hold = sum(int(match.group(1)) for match in map(HOLD_LINE.search, lines) if match)
    figures["hold violations"] = hold
    if hold:
        problems.append(f"{hold} hold violations")
    if not ends or not os.path.exists(status_path) or open(status_path).read().strip() != "0":
        # A run that did not finish has no hold figure to report
        figures["hold violations"] = "not reported"
    if any("allow-fail" in line or "allow-unconstrained" in line for line in lines[:5]):
        problems.append("run used an allow option")

    # Compare every reported clock with its constraint
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(report_path):
        problems.append("no report.json")
        return figures, problems
    try:
        fmax = json.load(open(report_path))["fmax"]
    except (ValueError, KeyError) as error:
        problems.append(f"report.json unreadable: {error}")
        return figures, problems
    for key, value in fmax.items():
        name = key.replace("$glbnet$", "")
        achieved, target = value["achieved"], value["constraint"]
        figures[name] = (achieved, target)
        if achieved < target:
            problems.append(f"{name} {achieved:.2f} MHz below {target:.2f} MHz")
    for name in clocks:
        if name not in figures:
            problems.append(f"{name} missing from the report")
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="committed seed")
    parser.add_argument("--clocks", required=True, help="comma-separated clocks that must be reported")
    parser.add_argument("--markdown", help="write the table here as well")
    parser.add_argument("seed_dirs", nargs="+", help="one directory per seed, named seedN")
    arguments = parser.parse_args()
    clocks = [name for name in arguments.clocks.split(",") if name]

    # Read every seed
    seeds = {}
    for directory in arguments.seed_dirs:
        match = re.search(r"seed(\d+)/?$", directory)
        if not match:
            sys.exit(f"timing_summary: FAIL, cannot tell the seed of {directory}")
        seeds[match.group(1)] = read_seed(directory, clocks)
    if arguments.committed not in seeds:
        sys.exit(f"timing_summary: FAIL, committed seed {arguments.committed} was not run")

    # Print one row per clock and one column per seed
    names = sorted({name for figures, _ in seeds.values() for name in figures if name != "hold violations"})
    order = sorted(seeds, key=int)
    header = ["Clock", "Target (MHz)"] + [f"Seed {seed}" for seed in order]
    rows = []
    for name in names:
        target = next(figures[name][1] for figures, _ in seeds.values() if name in figures)
        cells = []
        for seed in order:
            figure = seeds[seed][0].get(name)
            cells.append("missing" if figure is None else
                         f"{figure[0]:.2f}" + (" FAIL" if figure[0] < figure[1] else ""))
        rows.append([name, f"{target:.2f}"] + cells)
    rows.append(["Hold violations", ""] + [str(seeds[seed][0].get("hold violations", "?")) for seed in order])
    rows.append(["Result", ""] + ["pass" if not seeds[seed][1] else "FAIL" for seed in order])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("timing_summary: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("| " + " | ".join(header) + " |\n")
            handle.write("|" + "---|" * len(header) + "\n")
            for row in rows:
                handle.write("| " + " | ".join(row) + " |\n")

    # List the problems of each seed
    for seed in order:
        for problem in seeds[seed][1]:
            print(f"timing_summary: seed {seed}: {problem}")

    # Decide: the committed seed and at least one other must pass
    committed_pass = not seeds[arguments.committed][1]
    others = [seed for seed in order if seed != arguments.committed and not seeds[seed][1]]
    if committed_pass and others:
        print(f"timing_summary: PASS, committed seed {arguments.committed} and seed(s) "
              f"{', '.join(others)} meet every clock with no hold violation")
        return 0
    print(f"timing_summary: FAIL, committed seed {arguments.committed} "
          f"{'passes' if committed_pass else 'fails'}, {len(others)} of {len(order) - 1} other seeds pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
