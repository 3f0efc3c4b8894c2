#!/usr/bin/env python3
"""Cells of each pipeline in a placed design, how many lie in the box x0,y0,x1,y1, their span and centre."""
import collections
import json
import re
import sys

module = next(iter(json.load(open(sys.argv[1]))["modules"].values()))
x0, y0, x1, y1 = (int(value) for value in sys.argv[2].split(","))
spots = collections.defaultdict(list)
for name, cell in module["cells"].items():
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF") and match and not name.startswith("$"):
        spots[name.split(".")[0]].append((int(match.group(1)), int(match.group(2))))

for pipeline, places in sorted(spots.items()):
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    inside = sum(x0 <= x <= x1 and y0 <= y <= y1 for x, y in places)
    print(f"{pipeline}: {len(places)} cells, {inside} in the box, x {min(xs)} to {max(xs)}, "
          f"y {min(ys)} to {max(ys)}, centre {sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}")
