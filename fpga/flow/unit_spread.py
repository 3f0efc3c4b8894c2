#!/usr/bin/env python3
"""Prints where each unit of a placed design lies: cells, centre and the box of its middle 80%.

With --png it also draws every tile in the colour of the unit that has most cells there, and with
--regions it counts the cells that the floorplan script tied to a region (their floorplan_region
attribute) and that lie outside its box, and fails on any."""
import argparse
import collections
import importlib.util
import json
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "ooc" / "qr"))
from placement_png import SCALE, write_png  # noqa: E402

UNITS = [
    ("weight lane 0", r"core\.core\.engine\[0\]\."),
    ("weight lane 1", r"core\.core\.engine\[1\]\."),
    ("tracker lane 0", r"core\.core\.tracker\[0\]\."),
    ("tracker lane 1", r"core\.core\.tracker\[1\]\."),
    ("power unit", r"core\.core\.power\."),
    ("pilot loops", r"core\.core\.pilot\."),
    ("re-encoder", r"core\.core\.reenc\."),
    ("symbol store", r"core\.core\.store\."),
    ("slot controller", r"core\.core\.slot\."),
    ("weight writer", r"core\.core\.writer\."),
    ("trace capture", r"core\.trace\.capture\."),
    ("trace spill", r"core\.trace\.spill"),
    ("rx link", r"core\.rx_link\."),
    ("link supervisor", r"core\.supervisor\."),
    ("record writer", r"core\.packet_store\.writer\."),
    ("packet store", r"core\.packet_store\."),
    ("SDRAM controllers", r"core\.sdram\."),
    ("host bridge", r"core\.host\."),
    ("tx link", r"core\.tx_link\."),
]
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
COLOURS = {
    "weight lane 0": (200, 40, 40), "weight lane 1": (240, 130, 40),
    "tracker lane 0": (40, 150, 40), "tracker lane 1": (120, 200, 60), "power unit": (20, 90, 20),
    "pilot loops": (150, 60, 190), "re-encoder": (230, 200, 30), "symbol store": (170, 150, 20),
    "slot controller": (90, 90, 90), "weight writer": (140, 100, 60),
    "trace capture": (40, 190, 200), "trace spill": (20, 120, 140),
    "rx link": (40, 60, 210), "link supervisor": (110, 130, 240), "record writer": (250, 170, 210),
    "packet store": (230, 100, 170),
    "SDRAM controllers": (160, 30, 110), "host bridge": (30, 30, 30), "tx link": (0, 170, 120),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="nextpnr json written after placement")
    parser.add_argument("--png", help="unit map to write")
    parser.add_argument("--regions", help="floorplan script whose regions the placement must keep")
    args = parser.parse_args()
    module = next(iter(json.load(open(args.design))["modules"].values()))
    floorplan = None
    if args.regions:
        spec = importlib.util.spec_from_file_location("floorplan", args.regions)
        floorplan = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(floorplan)
    held = collections.defaultdict(collections.Counter)

    places = collections.defaultdict(list)
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        region = cell["attributes"].get("floorplan_region")
        if floorplan and match and region:
            x0, y0, x1, y1 = floorplan.BOXES[region]
            inside = x0 <= int(match.group(1)) <= x1 and y0 <= int(match.group(2)) <= y1
            held[region]["inside" if inside else "outside"] += 1
        if cell["type"] not in KINDS:
            continue
        if not match:
            continue
        placed += 1
        tile = (int(match.group(1)), int(match.group(2)))
        unit = next((unit for unit, pattern in UNITS if re.match(pattern, name.lstrip("\\"))), "other")
        tiles[tile][unit] += 1
        if unit != "other":
            places[unit].append(tile)
    if placed == 0:
        sys.exit("FAIL no placed cells in " + args.design)
    print(f"| Unit | Cells | Centre x, y | Middle 80% x | Middle 80% y |")
    print(f"|---|---|---|---|---|")
    for unit, _ in UNITS:
        spots = places.get(unit)
        if not spots:
            sys.exit(f"FAIL no cells of {unit}")
        xs = sorted(x for x, _ in spots)
        ys = sorted(y for _, y in spots)
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        print(f"| {unit} | {len(spots)} | {statistics.mean(xs):.0f}, {statistics.mean(ys):.0f} | "
              f"{xs[low]} to {xs[high]} | {ys[low]} to {ys[high]} |")

    outside = 0
    if floorplan:
        print()
        print("| Region | Box x | Box y | Cells | Outside |")
        print("|---|---|---|---|---|")
        for region, (x0, y0, x1, y1) in floorplan.BOXES.items():
            counts = held[region]
            if not counts:
                sys.exit(f"FAIL no cells of region {region}")
            print(f"| {region} | {x0} to {x1} | {y0} to {y1} | {sum(counts.values())} | {counts['outside']} |")
            outside += counts["outside"]

    if args.png:
        columns = 1 + max(x for x, _ in tiles)
        lines = 1 + max(y for _, y in tiles)
        rows = [[255] * (3 * columns * SCALE) for _ in range(lines * SCALE)]
        for (x, y), counts in tiles.items():
            colour = COLOURS.get(counts.most_common(1)[0][0], (190, 190, 190))
            for dy in range(SCALE):
                start = 3 * x * SCALE
                rows[y * SCALE + dy][start:start + 3 * SCALE] = list(colour) * SCALE
        # region outlines in black
        for x0, y0, x1, y1 in (floorplan.BOXES.values() if floorplan else []):
            for x in range(x0 * SCALE, (x1 + 1) * SCALE):
                for y in (y0 * SCALE, (y1 + 1) * SCALE - 1):
                    rows[y][3 * x:3 * x + 3] = [0, 0, 0]
            for y in range(y0 * SCALE, (y1 + 1) * SCALE):
                for x in (x0 * SCALE, (x1 + 1) * SCALE - 1):
                    rows[y][3 * x:3 * x + 3] = [0, 0, 0]
        write_png(args.png, columns * SCALE, lines * SCALE, rows)

    if outside:
        sys.exit(f"FAIL {outside} cells outside their region")


if __name__ == "__main__":
    main()
