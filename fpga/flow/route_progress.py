#!/usr/bin/env python3
"""Router1 progress between given times, from one or more nextpnr logs: arcs left at the end of each
span, arc routings in it, seconds per 1000 routings, the share of routings that ripped up another arc
and the arcs finished per routing.

Usage: route_progress.py log [log ...] [--at 300,1000,...]"""
import argparse
import re
import sys

ROW = re.compile(r"Info: +(\d+) \| +(\d+) +(\d+) \| +(\d+) +(\d+) \| +(\d+)\| +([\d.]+) +([\d.]+)\|")


def progress(path):
    rows = []
    total = None
    for line in open(path, errors="replace"):
        match = re.match(r"Info: Routing (\d+) arcs\.", line)
        if match and total is None:
            total = int(match.group(1))
        match = ROW.match(line)
        if match and total is not None:
            routings, _, _, ripped, _, left, _, seconds = match.groups()
            rows.append((float(seconds), int(routings), int(ripped), int(left)))
    return total, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--at", default="300,1000,3000,6000,10000,15000")
    args = parser.parse_args()
    marks = [float(mark) for mark in args.at.split(",")]

    failed = False
    for path in args.logs:
        try:
            total, rows = progress(path)
        except OSError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if total is None or not rows:
            print(f"FAIL no router1 progress in {path}")
            failed = True
            continue

        print(f"{path}: {total} arcs, {rows[-1][3]} left after {rows[-1][0]:.0f} s")
        print("| Span (s) | Arcs left at its end | Routings | s per 1000 | With rip-up | Arcs finished per routing |")
        print("|---|---|---|---|---|---|")
        start = (0.0, 0, 0, total)
        for mark in marks + [float("inf")]:
            span = [row for row in rows if start[0] < row[0] <= mark]
            if not span:
                continue
            end = span[-1]
            routings = end[1] - start[1]
            ripped = sum(row[2] for row in span)
            print(f"| {start[0]:.0f} to {end[0]:.0f} | {end[3]} | {routings} | "
                  f"{1000 * (end[0] - start[0]) / routings:.2f} | {100 * ripped / routings:.0f}% | "
                  f"{(start[3] - end[3]) / routings:.2f} |")
            start = end
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
