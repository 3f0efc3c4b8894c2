#!/usr/bin/env python3
"""Prints utilization, each clock's achieved against target frequency and the hold result of a nextpnr run."""
import argparse
import json
import pathlib
import re
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("registers", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
    ("I/O logic, sides", "IOLOGIC"),
    ("I/O logic, top and bottom", "SIOLOGIC"),
    ("PLL", "EHXPLLL"),
]


def clock_name(name):
    name = name.removeprefix("$glbnet$")
    for suffix in ("$TRELLIS_IO_IN",):
        name = name.removesuffix(suffix)
    return name


def hold_result(log_path):
    """Hold violations that nextpnr lists after routing, or None when no post-route report is in the log."""
    path = pathlib.Path(log_path)
    if not path.exists():
        return None
    lines = path.read_text(errors="replace").splitlines()
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        return None
    report = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for ") for line in report):
        return None

    # nextpnr prints the count and the paths only when there is a violation
    count = 0
    paths = []
    for line in report:
        match = re.match(r"Info: (\d+) Hold/min time violations", line)
        if match:
            count = int(match.group(1))
        match = re.match(r"(?:ERROR|Warning): Hold/min time violation for (.*):$", line)
        if match:
            paths.append(match.group(1))
    if count and not paths:
        sys.exit(f"FAIL {count} hold violations counted but no path parsed in {path}")
    return count, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--no-io", action="store_true", help="out-of-context run, no i/o")
    parser.add_argument("--utilization-only", action="store_true", help="packed design, not yet timed")
    parser.add_argument("--log", help="nextpnr log of a routed run, for its hold analysis")
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    if not path.exists():
        sys.exit(f"FAIL no report at {path}")
    report = json.loads(path.read_text())
    sections = ("utilization",) if args.utilization_only else ("utilization", "fmax")
    missing = [section for section in sections if section not in report]
    if missing:
        sys.exit(f"FAIL report section missing: {', '.join(missing)}")

    failed = False
    print("utilization")
    for label, cell in RESOURCES:
        if args.no_io and cell in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL"):
            continue
        entry = report["utilization"].get(cell)
        if entry is None:
            print(f"  {label:<27} missing from the report")
            failed = True
            continue
        share = 100.0 * entry["used"] / entry["available"]
        print(f"  {label:<27} {entry['used']:>6} of {entry['available']:>6}  {share:5.1f} %")

    if args.utilization_only:
        if failed:
            sys.exit("FAIL summary")
        return

    print("clocks (MHz)")
    if not report["fmax"]:
        print("  no clock has a register-to-register path")
    for name, entry in sorted(report["fmax"].items(), key=lambda item: clock_name(item[0])):
        achieved, target = entry["achieved"], entry["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        failed = failed or achieved < target
        print(f"  {clock_name(name):<27} target {target:8.2f}  achieved {achieved:8.2f}  {verdict}")

    if args.log:
        print("hold (nextpnr, after routing)")
        result = hold_result(args.log)
        if result is None:
            print(f"  no post-route timing report in {args.log}, hold not analysed")
            failed = True
        else:
            count, paths = result
            print(f"  {'violations':<27} {count:>6}  {'MISSED' if count else 'met'}")
            for path in paths:
                print(f"    {path}")
            failed = failed or count > 0

    if failed:
        sys.exit("FAIL summary")


if __name__ == "__main__":
    main()
