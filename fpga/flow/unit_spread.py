#!/usr/bin/env python3
"""Prints where each unit of a placed design lies: cells, centre and the box of its middle 80%.

With --png it also draws every tile in the colour of the unit that has most cells there."""
import argparse
import collections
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
    "rx link": (40, 60, 210), "link supervisor": (110, 130, 240), "packet store": (230, 100, 170),
    "SDRAM controllers": (160, 30, 110), "host bridge": (30, 30, 30), "tx link": (0, 170, 120),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="nextpnr json written after placement")
    parser.add_argument("--png", help="unit map to write")
    args = parser.parse_args()
    module = next(iter(json.load(open(args.design))["modules"].values()))
    places = collections.defaultdict(list)
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in module["cells"].items():
        if cell["type"] not in KINDS:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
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

    if args.png:
        columns = 1 + max(x for x, _ in tiles)
        lines = 1 + max(y for _, y in tiles)
        rows = [[255] * (3 * columns * SCALE) for _ in range(lines * SCALE)]
        for (x, y), counts in tiles.items():
            colour = COLOURS.get(counts.most_common(1)[0][0], (190, 190, 190))
            for dy in range(SCALE):
                start = 3 * x * SCALE
                rows[y * SCALE + dy][start:start + 3 * SCALE] = list(colour) * SCALE
        write_png(args.png, columns * SCALE, lines * SCALE, rows)


if __name__ == "__main__":
    main()
