#!/usr/bin/env python3
# Logic and routing use of tile rectangles
import argparse
import collections
import json
import re
import sys

LOCATION = re.compile(r"^X(\d+)/Y(\d+)/")
ROUTING_WIRE = re.compile(r"^X(\d+)/Y(\d+)/[HV]0[0-6][NSEWLRTB]\d+$")

# General routing wires that start in one tile (H00 to H06 and V00 to V06)
WIRES_PER_TILE = 60
LUTS_PER_TILE = 8

# Logic tiles of the LFE5U-85F: 123 columns by 85 rows, 83,640 LUTs
LOGIC_COLUMNS = range(2, 125)
LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]


def unit_of(cell_name, depth):
    """Name a cell after its unit, or after the packer when it has no hierarchy."""
    if cell_name.startswith("$"):
        return "(carry and packer cells)"
    parts = re.sub(r"\[\d+\]", "[]", cell_name).split(".")[:-1]
    return ".".join(parts[:depth]) or "(top level)"


def parse_box(text):
    name, _, corners = text.partition("=")
    values = [int(value) for value in corners.split(",")]
    if not name or len(values) != 4 or values[0] > values[2] or values[1] > values[3]:
        raise argparse.ArgumentTypeError(f"expected NAME=X0,Y0,X1,Y1, got {text}")
    return name, tuple(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed.json written by nextpnr")
    parser.add_argument("--box", type=parse_box, action="append", required=True,
                        help="NAME=X0,Y0,X1,Y1, columns and rows inclusive")
    parser.add_argument("--depth", type=int, default=3, help="levels of hierarchy that name a unit")
    parser.add_argument("--units", type=int, default=6, help="units listed per box")
    arguments = parser.parse_args()

    print(f"region_usage: reading {arguments.routed}")
    with open(arguments.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))

    # Count logic cells and multipliers per tile and unit
    luts = collections.defaultdict(collections.Counter)
    multipliers = collections.Counter()
    for name, cell in module["cells"].items():
        match = LOCATION.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        if cell["type"] == "TRELLIS_COMB":
            luts[tile][unit_of(name, arguments.depth)] += 1
        elif cell["type"] == "MULT18X18D":
            multipliers[tile] += 1
    if not luts:
        sys.exit(f"region_usage: FAIL, no placed logic cells in {arguments.routed}")

    # Count the general routing wires in use per tile
    wires = collections.Counter()
    for net in module["netnames"].values():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        for wire in routing.split(";")[0::3]:
            match = ROUTING_WIRE.match(wire)
            if match:
                wires[(int(match.group(1)), int(match.group(2)))] += 1
    if not wires:
        sys.exit(f"region_usage: FAIL, no routing in {arguments.routed}")

    # Report each box
    for name, (x0, y0, x1, y1) in arguments.box:
        tiles = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]
        logic = [(x, y) for x, y in tiles if x in LOGIC_COLUMNS and y in LOGIC_ROWS]
        units = collections.Counter()
        for tile in tiles:
            units.update(luts.get(tile, {}))
        total = sum(units.values())
        used_wires = sum(wires.get(tile, 0) for tile in tiles)
        fill = total / (LUTS_PER_TILE * len(logic)) if logic else 0.0
        print(f"region_usage: {name} X{x0}-{x1} Y{y0}-{y1}: {total} LUTs on {len(logic)} logic tiles "
              f"({100 * fill:.0f}%), {sum(multipliers.get(tile, 0) for tile in tiles)} multipliers, "
              f"routing wires {100 * used_wires / (WIRES_PER_TILE * len(tiles)):.0f}% in use")
        for unit, count in units.most_common(arguments.units):
            print(f"region_usage:   {count:6d}  {unit}")


if __name__ == "__main__":
    main()
