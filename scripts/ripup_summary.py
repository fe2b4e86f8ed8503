#!/usr/bin/env python3
# Router1 rip-up summary per batch
import argparse
import collections
import json
import re
import sys

PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
RIPUP_WIRE = re.compile(r"^\s+ripup (?:wire|pip) X(\d+)/Y(\d+)/")
ROUTED_ARC = re.compile(r"^Routing arc \d+ on net (\S+)")
BIN = 4


def main():
    parser = argparse.ArgumentParser(description="Reads nextpnr-ecp5 --debug-router output on standard input.")
    parser.add_argument("output", help="JSON lines, one per batch of 1,000 arcs")
    parser.add_argument("--heavy", type=int, default=500,
                        help="arcs with rip-up in a batch that make it a heavy batch")
    arguments = parser.parse_args()

    tiles = collections.Counter()
    nets = collections.Counter()
    heavy_tiles = collections.Counter()
    heavy_nets = collections.Counter()
    batches = 0
    heavy_batches = 0
    heavy_seconds = 0.0
    with open(arguments.output, "w") as output, open(arguments.output + ".log", "w") as log:
        for line in sys.stdin:
            # Keep the ordinary log, and close a batch at each progress line
            if line.startswith(("Info:", "Warning:", "ERROR:")):
                log.write(line)
                match = PROGRESS.match(line)
                if not match:
                    continue
                batch = {"iteration": int(match.group(1)), "with_ripup": int(match.group(4)),
                         "seconds": float(match.group(7)), "remaining": int(match.group(6)),
                         "ripup_bins": tiles.most_common(15), "routed_nets": nets.most_common(10)}
                output.write(json.dumps(batch) + "\n")
                output.flush()
                batches += 1
                if batch["with_ripup"] > arguments.heavy:
                    heavy_batches += 1
                    heavy_seconds += batch["seconds"]
                    heavy_tiles.update(tiles)
                    heavy_nets.update(nets)
                    print(f"ripup_summary: heavy batch at iteration {batch['iteration']}, "
                          f"{batch['seconds']:.0f} s, most arcs on {nets.most_common(1)}", flush=True)
                tiles.clear()
                nets.clear()
                continue

            # Count rip-ups by tile bin and routed arcs by net
            match = RIPUP_WIRE.match(line)
            if match:
                tiles[(int(match.group(1)) // BIN * BIN, int(match.group(2)) // BIN * BIN)] += 1
                continue
            match = ROUTED_ARC.match(line)
            if match:
                nets[match.group(1)] += 1

    # Total the heavy batches
    if batches == 0:
        sys.exit("ripup_summary: FAIL, no router progress line was read")
    print(f"ripup_summary: {batches} batches, {heavy_batches} heavy, {heavy_seconds:.0f} s in the heavy ones")
    print(f"ripup_summary: arcs routed in them: {heavy_nets.most_common(5)}")
    print(f"ripup_summary: rip-ups by bin: {heavy_tiles.most_common(10)}")


if __name__ == "__main__":
    main()
