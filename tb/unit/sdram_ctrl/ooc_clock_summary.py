#!/usr/bin/env python3
# Out-of-context summary against each clock's own constraint

import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ooc_clock_summary.py REPORT [REPORT ...]")

    # Check every clock of every seed, the first seed being the committed one
    met = []
    for path in sys.argv[1:]:
        with open(path) as handle:
            clocks = json.load(handle).get("fmax", {})
        if not clocks:
            sys.exit(f"ooc: FAIL, no fmax section in {path}")
        seed_met = True
        for clock, figures in sorted(clocks.items()):
            achieved, target = figures["achieved"], figures["constraint"]
            verdict = "meets" if achieved >= target else "misses"
            seed_met &= achieved >= target
            print(f"ooc: {path}: {clock} {achieved:.2f} MHz, {verdict} {target:.2f} MHz")
        met.append(seed_met)

    if not met[0]:
        sys.exit("ooc: FAIL, the committed seed misses a clock")
    print(f"ooc: PASS, {sum(met)} of {len(met)} seeds meet every clock")


if __name__ == "__main__":
    main()
