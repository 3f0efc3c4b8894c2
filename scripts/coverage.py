#!/usr/bin/env python3
"""Line coverage of the RTL by the suite's Verilator testbenches.

The suite entries listed below run in a copy of the tree under build/coverage with COVERAGE
set, so that every bench is built with --coverage-line and each run writes its own counts.
The counts are merged with verilator_coverage and a table per unit is written. The check
fails when a run fails, when a run's counts are missing or when the total is below the
threshold. --planted runs the check on the stored counts with a threshold above the measured
total and with one counts file left out, and passes only if both fail.

The coverage builds keep the design's assertions on, so a run that trips one fails. The lines
of the simulation-only blocks (`ifndef SYNTHESIS) are left out of the figures.
"""
import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "coverage"

# the copy that the counts were made in, read for the figures
TREE = BUILD / "tree"

# suite entry: counts files expected from its runs, by the name that starts the file
EXPECTED = {
    "async-fifo": {"lm_async_fifo_tb": 1},
    "req-ack": {"lm_req_ack_tb": 1},
    "sram-dp": {"lm_sram_dp_tb": 1},
    "rom": {"lm_rom_tb": 1},
    "sync2": {"lm_sync2_tb": 1},
    "reset-sync": {"lm_reset_sync_tb": 1},
    "clock-enable": {"lm_clock_enable_tb": 1},
    "sdram-efficiency": {"Vlm_sdram_tb_top": 1},
    "sdram-saturate": {"Vlm_sdram_tb_top": 1},
    "sdram-resets": {"Vlm_sdram_tb_top": 1},
    "reenc-smoke": {"Vlm_reenc": 4, "Vlm_symbol_store": 1},
    "lms-smoke": {"Vlms_tracker_smoke": 2},
    "pilot-smoke": {"Vlm_pilot_derotate": 1, "Vlm_pilot": 3},
    "qr-lane-bench": {"Vlm_qr_lane": 3},
    "qr-smoke": {"tb_qr_smoke": 1},
    "qr-smoke-exhaustive": {"tb_qr_exhaustive": 1},
    "core-smoke": {"Vlm_core": 1},
    "core-smoke-gaps": {"Vlm_core": 1},
    "core-smoke-long": {"Vlm_core": 1},
    "core-smoke-reset": {"Vlm_core": 1},
    "core-smoke-overflow": {"Vlm_core": 1},
    "link-smoke": {"tb_rx_lane": 1, "tb_rx_tap_control": 1, "tb_rx_framer": 1, "tb_link_supervisor": 1,
                   "tb_tx_link": 1, "tb_link_header_parse": 1},
    "reenc-bench": {"Vlm_reenc": 2, "Vlm_symbol_store": 1},
    "lms-bench": {"Vtb_lms_top": 2},
    "pilot-bench": {"Vlm_pilot": 3},
    "top-level": {"tb_top": 1},
    "top-level-long": {"tb_top": 1},
    "top-level-faults": {"tb_top": 1},
    "top-level-full-store": {"tb_top": 1},
    "top-level-trace-readout": {"tb_top": 1},
    "top-level-outage": {"tb_top": 1},
    "top-level-replay-reset": {"tb_top": 1},
    "top-level-resets": {"tb_top": 1},
    "top-level-reset-mem": {"tb_top": 1},
    "top-level-reset-mem-record": {"tb_top": 1},
    "top-level-store-flags": {"tb_top": 1},
    "top-level-dead-lane": {"tb_top": 1},
    "top-level-tx-reset-skew": {"tb_top": 1},
    "host-smoke": {"tb_host": 1, "tb_trace_unit": 2, "tb_readout": 1, "Vtb_trace_top": 3},
    "store-bench": {"Vtb_store_top": 1},
    "store-bench-untimed": {"Vtb_store_top": 1},
    "store-smoke": {"Vstore_smoke_top": 10},
}


# the reenc-smoke entry without its planted runs, which count on the RTL's own assertions
COMMANDS = {
    "reenc-smoke": "make -C tb/reenc_smoke tables reenc store",
}


def suite_entries():
    entries = {}
    for raw in (ROOT / "tests" / "suite.txt").read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        group, name, expect, timeout, command = [field.strip() for field in line.split("|")]
        entries[name] = (group, expect, int(timeout), COMMANDS.get(name, command))
    return entries


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT, tree, symlinks=True, ignore=shutil.ignore_patterns(".git", "build"))
    (tree / "build").mkdir()


def run_entries(tree, counts, selected, jobs, log_dir):
    entries = suite_entries()
    missing = [name for name in selected if name not in entries]
    if missing:
        sys.exit(f"FAIL coverage: not in the suite: {', '.join(missing)}")
    groups = collections.OrderedDict()
    for name in selected:
        groups.setdefault(entries[name][0], []).append(name)
    log_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    def run_group(names):
        for name in names:
            group, expect, timeout, command = entries[name]
            folder = counts / name
            folder.mkdir(parents=True)
            environment = dict(os.environ, COVERAGE=str(folder))
            start = time.time()
            try:
                with (log_dir / f"{name}.log").open("w") as log:
                    result = subprocess.run(command, shell=True, cwd=tree, env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=4 * timeout)
                status = "ok" if result.returncode == 0 else f"exit {result.returncode}"
            except subprocess.TimeoutExpired:
                status = f"timeout after {4 * timeout} s"
            if status != "ok":
                failures.append(f"{name}: {status}")
            print(f"{'PASS' if status == 'ok' else 'FAIL (' + status + ')':<12} {name}  "
                  f"{time.time() - start:.0f} s", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for future in [pool.submit(run_group, names) for names in groups.values()]:
            future.result()
    return failures


def missing_counts(counts, selected, left_out=()):
    problems = []
    for name in selected:
        found = collections.Counter(path.name.split("-")[0] for path in (counts / name).glob("*.dat")
                                    if path.stat().st_size > 0 and path not in left_out)
        for prefix, number in EXPECTED[name].items():
            if found[prefix] < number:
                problems.append(f"{name}: {found[prefix]} of {number} counts files from {prefix}")
        for prefix in sorted(set(found) - set(EXPECTED[name])):
            problems.append(f"{name}: unexpected counts files from {prefix}")
    return problems


def merge(files, out):
    merged = out / "merged.dat"
    info = out / "coverage.info"
    annotated = out / "annotated"
    if annotated.exists():
        shutil.rmtree(annotated)
    for command in (["verilator_coverage", "--write", str(merged), *map(str, files)],
                    ["verilator_coverage", "--write-info", str(info), str(merged)],
                    ["verilator_coverage", "--annotate-min", "1", "--annotate", str(annotated), str(merged)]):
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout)
            sys.exit(f"FAIL coverage: {command[0]} {command[1]} exit {result.returncode}")
    return info


def rtl_path(source):
    # the copy's sources, absolute or from its root, back to repository paths
    text = source.replace("\\", "/")
    match = re.search(r"(?:^|/)(rtl/.*)$", text)
    return match.group(1) if match else None


def line_counts(info):
    lines = collections.defaultdict(dict)
    current = None
    for raw in info.read_text().splitlines():
        if raw.startswith("SF:"):
            current = rtl_path(raw[3:])
        elif raw.startswith("DA:") and current:
            number, count = raw[3:].split(",")[:2]
            lines[current][int(number)] = lines[current].get(int(number), 0) + int(count)
    return lines


def simulation_only(path):
    # line ranges of the `ifndef SYNTHESIS blocks, up to their `else or `endif
    ranges, start, depth = [], None, 0
    for number, line in enumerate((TREE / path).read_text().splitlines(), 1):
        word = line.strip().split(" ")[0]
        if start is None:
            if line.strip() == "`ifndef SYNTHESIS":
                start, depth = number, 1
        elif word in ("`ifdef", "`ifndef"):
            depth += 1
        elif word == "`endif" and depth > 1:
            depth -= 1
        elif word in ("`else", "`endif"):
            ranges.append((start, number))
            start = None
    if start is not None:
        sys.exit(f"FAIL coverage: unterminated `ifndef SYNTHESIS in {path} at line {start}")
    return ranges


def apply_exclusions(lines):
    excluded = collections.defaultdict(set)
    regions = []
    for path in sorted(lines):
        for first, last in simulation_only(path):
            hits = {number for number in lines[path] if first <= number <= last}
            excluded[path].update(hits)
            regions.append((path, first, last, len(hits)))
    return excluded, regions


def table(lines, excluded):
    rows = []
    folders = collections.OrderedDict()
    for path in sorted(lines):
        counted = [number for number in lines[path] if number not in excluded.get(path, ())]
        covered = sum(1 for number in counted if lines[path][number] > 0)
        folder = str(pathlib.PurePosixPath(path).parent)
        total = folders.setdefault(folder, [0, 0])
        total[0] += len(counted)
        total[1] += covered
        rows.append((path, len(counted), covered))
    text = [f"{'unit':<48} {'lines':>7} {'covered':>8} {'%':>6}"]
    for folder, (count, covered) in folders.items():
        text.append(f"{folder + '/':<48} {count:>7} {covered:>8} {percent(covered, count):>6}")
        for path, path_count, path_covered in rows:
            if str(pathlib.PurePosixPath(path).parent) == folder:
                name = "  " + pathlib.PurePosixPath(path).name
                text.append(f"{name:<48} {path_count:>7} {path_covered:>8} {percent(path_covered, path_count):>6}")
    count = sum(value[0] for value in folders.values())
    covered = sum(value[1] for value in folders.values())
    text.append(f"{'total':<48} {count:>7} {covered:>8} {percent(covered, count):>6}")
    return "\n".join(text), count, covered


def percent(covered, count):
    return f"{100.0 * covered / count:.1f}" if count else "-"


def uncounted(lines):
    # rtl files with procedural code but no coverage point: built by no bench, except packages,
    # whose functions Verilator does not instrument
    missing, packages = [], []
    for path in sorted(TREE.glob("rtl/**/*.sv")):
        relative = str(path.relative_to(TREE))
        text = path.read_text()
        if relative in lines or not re.search(r"\b(always\w*|initial|function|task)\b", text):
            continue
        if re.search(r"^\s*package\b", text, re.M):
            packages.append(relative)
        else:
            missing.append(relative)
    return missing, packages


def check(counts, selected, threshold, left_out=(), quiet=False):
    problems = missing_counts(counts, selected, left_out)
    files = sorted(path for name in selected for path in (counts / name).glob("*.dat")
                   if path.stat().st_size > 0 and path not in left_out)
    if not files:
        return ["no counts file"], None
    lines = line_counts(merge(files, BUILD))
    excluded, regions = apply_exclusions(lines)
    text, count, covered = table(lines, excluded)
    missing, packages = uncounted(lines)
    problems += [f"{path}: procedural code but no coverage point" for path in missing]
    total = 100.0 * covered / count if count else 0.0
    if total < threshold:
        problems.append(f"total {total:.2f}% below {threshold:.2f}%")
    if not quiet:
        print(text)
        print(f"{len(files)} counts files, {sum(len(v) for v in excluded.values())} simulation-only lines left out:")
        for path, first, last, hits in regions:
            print(f"  {path} lines {first} to {last}: {hits} counted lines")
        print(f"packages not instrumented: {', '.join(packages)}")
        (BUILD / "table.txt").write_text(text + "\n")
    return problems, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=float, default=90.0, help="smallest total line coverage in percent")
    parser.add_argument("--entry", action="append", default=[], help="run these suite entries only")
    parser.add_argument("--jobs", type=int, default=1, help="suite groups run side by side")
    parser.add_argument("--merge-only", action="store_true", help="check the counts of the last run again")
    parser.add_argument("--planted", action="store_true",
                        help="a threshold above the total and a left-out counts file must each fail")
    args = parser.parse_args()

    selected = args.entry or list(EXPECTED)
    unknown = [name for name in selected if name not in EXPECTED]
    if unknown:
        sys.exit(f"FAIL coverage: no expected counts for {', '.join(unknown)}")
    counts = BUILD / "counts"

    if args.planted:
        problems, total = check(counts, selected, args.threshold, quiet=True)
        if problems or total is None:
            sys.exit("FAIL coverage planted: the stored counts must pass first: " + "; ".join(problems))
        caught = 0
        above, _ = check(counts, selected, total + 0.01, quiet=True)
        print(f"threshold {total + 0.01:.2f}%: {'; '.join(above) or 'passed'}")
        caught += bool(above)
        left_out = sorted((counts / selected[-1]).glob("*.dat"))[:1]
        short, _ = check(counts, selected, args.threshold, left_out=left_out, quiet=True)
        print(f"without {left_out[0].relative_to(BUILD)}: {'; '.join(short) or 'passed'}")
        caught += bool(short)
        check(counts, selected, args.threshold, quiet=True)
        if caught != 2:
            sys.exit("FAIL coverage planted: a planted fault passed")
        print("PASS coverage planted: both faults caught")
        return

    failures = []
    if not args.merge_only:
        if counts.exists():
            shutil.rmtree(counts)
        copy_tree(TREE)
        failures = run_entries(TREE, counts, selected, args.jobs, BUILD / "logs")
    elif not TREE.is_dir():
        sys.exit(f"FAIL coverage: no tree of a previous run in {TREE}")
    problems, total = check(counts, selected, args.threshold)
    problems = failures + problems
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        sys.exit(f"FAIL coverage: {len(problems)} problems")
    print(f"PASS coverage: {total:.2f}% of the rtl lines, threshold {args.threshold}%")


if __name__ == "__main__":
    main()
