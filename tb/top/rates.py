#!/usr/bin/env python3
"""Full-length rate runs of the top-level testbench: the sustained rate with the longest packets at
half air rate, and a sweep of offered load. Exits non-zero when a point misses its rule."""
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

TARGET_RATE = 8.0
LONGEST = 4095
SWEEP_RING = 64

# sweep packets: eight lengths and modes, four times over
SWEEP_SHAPES = [(16, "1,3"), (4, "2,4"), (24, "4,8"), (9, "3,5"), (30, "4,3"), (12, "2,1"), (2, "1,7"), (20, "3,2")]
SWEEP_PACKETS = SWEEP_SHAPES * 4

# load, name; the gap after a packet of P records is P(1 - load) / load idle periods, P + 1 just below half
SWEEP_LOADS = [(0.25, "0.25"), (None, "just below half"), (0.5, "half"), (0.6, "0.6"), (0.75, "0.75"),
               (1.0, "full")]


def gap_after(records, load):
    if load is None:
        return records + 1
    if load >= 1.0:
        return 0
    return round(records * (1.0 - load) / load)


def sweep_point(name, load, ring=SWEEP_RING, extra=()):
    specs = [f"mode={mode} symbols={n} snr=32" for n, mode in SWEEP_PACKETS]
    records = [n + 5 for n, _ in SWEEP_PACKETS]
    gaps = [gap_after(r, load) for r in records]
    offered = sum(records) / (sum(records) + sum(gaps))
    return {
        "name": name,
        "load": offered,
        "nominal": load,
        "specs": specs,
        "gaps": [1] + gaps[:-1] + [max(gaps[-1], 3)],
        "args": [f"+ring_register={ring}", "+ring_fill_unchecked", *extra],
        "ring": ring,
    }


def sustained_point():
    # two of the longest packets, each followed by as many idle periods as it has records
    return {
        "name": "sustained",
        "load": 0.5,
        "nominal": 0.5,
        "specs": [f"mode=4,8 symbols={LONGEST} snr=35", f"mode=4,5 symbols={LONGEST} snr=32"],
        "gaps": [1, LONGEST + 5, 3],
        "args": [],
        "ring": 39321,
    }


def keep_weights(source, target):
    # the bench reads only weight_w; the other tags of a longest packet come to several hundred MB
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith(("packet ", "weight_w ", "def weight_w ")):
                out.write(line)


def point_folder(point, build):
    return build / point["name"].replace(" ", "_")


def run_command(point, folder, sim):
    return [str(sim), f"+packets={folder / 'packets.txt'}", f"+dump={folder / 'model.dump'}", "+progress_us=5000",
            *point["args"]]


def run_point(point, build, sim, lm_gen, seed):
    folder = point_folder(point, build)
    (folder / "gen").mkdir(parents=True, exist_ok=True)
    command = [str(lm_gen), "--out", str(folder / "gen"), "--seed", str(seed), "--idle", "1"]
    for spec in point["specs"]:
        command += ["--packet", spec]
    with open(folder / "gen.log", "w") as log:
        subprocess.run(command, stdout=log, check=True)
    subprocess.run([sys.executable, str(HERE / "idle_gaps.py"), str(folder / "gen" / "packets.txt"),
                    str(folder / "packets.txt"), "--gaps", ",".join(str(g) for g in point["gaps"])], check=True)
    keep_weights(folder / "gen" / "model.dump", folder / "model.dump")
    (folder / "gen" / "model.dump").unlink()

    with open(folder / "run.log", "w") as log:
        result = subprocess.run(run_command(point, folder, sim), cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return collect(point, build, sim, result.returncode)


def collect(point, build, sim, returncode=None):
    """The figures of a point from its run log; without an exit status the log's last verdict stands for it."""
    folder = point_folder(point, build)
    figures = parse(folder / "run.log") if (folder / "run.log").exists() else {}
    if returncode is None:
        returncode = 0 if figures.get("top") == "PASS" else 1
    figures.update(name=point["name"], load=point["load"], ring=point["ring"], exit=returncode,
                   packets_offered=len(point["specs"]), command=" ".join(run_command(point, folder, sim)))
    return figures


PATTERNS = {
    "frames": (r"^frames: (\d+) expected, (\d+) received, (\d+) compared", (int, int, int)),
    "dropped": (r"^packets dropped: (\d+) by link faults .*, (\d+) by \d+ core resets, (\d+) whole by a full store",
                (int, int, int)),
    "elements": (r"^weight elements: (\d+) compared bit for bit, (\d+) differ", (int, int)),
    "margin": (r"smallest margin (-?[\d.]+) cycles", (float,)),
    "slots": (r"^data slots: (\d+) back to back, shortest (\d+), longest (\d+), mean ([\d.]+)",
              (int, int, int, float)),
    "rate": (r"^tone rate: ([\d.]+) M tone positions a second over (\d+) packets .*\(([\d.]+) us\), ([\d.]+) M in "
             r"data records, ([\d.]+) M at the mean data slot", (float, int, float, float, float)),
    "store_counter": (r"^store full drops: (\d+)", (int,)),
    "link_counter": (r"^link drops: (\d+)", (int,)),
    "core_counter": (r"^core reset drops: (\d+)", (int,)),
    "wall": (r"^wall time ([\d.]+) s", (float,)),
    "top": (r"^(PASS|FAIL) top", (str,)),
}


def parse(path):
    figures = {}
    for line in open(path, errors="replace"):
        for key, (pattern, kinds) in PATTERNS.items():
            match = re.search(pattern, line)
            if match and key not in figures:
                values = [kind(value) for kind, value in zip(kinds, match.groups())]
                figures[key] = values if len(values) > 1 else values[0]
    return figures


def judge(figures, rate_bound=TARGET_RATE):
    """The misses of one point, empty when it passes."""
    misses = []
    for key in PATTERNS:
        if key not in figures:
            misses.append(f"no {key} line in the run log")
    if misses:
        return misses
    if figures["top"] != "PASS" or figures["exit"] != 0:
        misses.append("the bench failed (frames, drops, n+2 deadline, slots, sdram or counters)")
    if figures["elements"][1] != 0 or figures["elements"][0] == 0:
        misses.append(f"{figures['elements'][1]} weight elements differ of {figures['elements'][0]}")
    if figures["link_counter"] or figures["core_counter"] or figures["dropped"][0] or figures["dropped"][1]:
        misses.append("a link or core-reset drop in a run without faults")
    store = figures["store_counter"]
    if store != figures["dropped"][2]:
        misses.append(f"store full drops: {store} counted, {figures['dropped'][2]} packets missing")
    if figures["load"] <= 0.5 and store != 0:
        misses.append(f"store full drops: {store} at a load of {figures['load']:.3f}, none allowed up to half")
    if figures["load"] >= 1.0 and store == 0:
        misses.append("no store-full drop at full load, so the drop rule was not exercised")
    if figures["margin"] < 0:
        misses.append(f"smallest n+2 margin {figures['margin']} cycles")
    if figures["name"] == "sustained":
        if figures["rate"][0] < rate_bound:
            misses.append(f"tone rate {figures['rate'][0]:.4f} M a second, below {rate_bound}")
        if figures["rate"][4] < rate_bound:
            misses.append(f"tone rate at the mean data slot {figures['rate'][4]:.4f} M a second, below {rate_bound}")
    return misses


def table(results):
    lines = ["| Point | Load | Ring (records) | Packets offered | Dropped | Store-full counter | Tone rate (M/s) "
             "| Slots: shortest, longest, mean | Smallest n+2 margin | Wall time (s) | Result |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for r in results:
        slots = r.get("slots", [0, 0, 0, 0])
        rate = r.get("rate", [0.0] * 5)
        lines.append(f"| {r['name']} | {r['load']:.3f} | {r['ring']} | {r['packets_offered']} "
                     f"| {r.get('dropped', [0, 0, '-'])[2]} | {r.get('store_counter', '-')} | {rate[0]:.3f} "
                     f"| {slots[1]}, {slots[2]}, {slots[3]:.1f} | {r.get('margin', float('nan')):.2f} "
                     f"| {r.get('wall', 0):.0f} | {'pass' if not r['misses'] else 'MISS'} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True, type=pathlib.Path)
    parser.add_argument("--lm-gen", required=True, type=pathlib.Path)
    parser.add_argument("--points", default="sustained,sweep,planted",
                        help="any of sustained, sweep, planted, or point names, separated by commas")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report-only", action="store_true",
                        help="judge the run logs already in the build folder, without simulating")
    args = parser.parse_args()

    chosen = set(args.points.split(","))
    points = []
    if "sustained" in chosen:
        points.append(sustained_point())
    for load, name in SWEEP_LOADS:
        if "sweep" in chosen or name in chosen:
            points.append(sweep_point(name, load))

    # planted misses: a store too small for half load, and one committed word corrupted on its way back
    planted = []
    if "planted" in chosen:
        planted.append((sweep_point("planted small store", 0.5, ring=40), "store full drops"))
        planted.append((sweep_point("planted corrupt word", 0.75, extra=("+corrupt_read=1652",)), "elements differ"))

    args.build.mkdir(parents=True, exist_ok=True)
    every = points + [p for p, _ in planted]
    if args.report_only:
        results = [collect(p, args.build, args.sim) for p in every]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_point, p, args.build, args.sim, args.lm_gen, args.seed) for p in every]
            results = [f.result() for f in futures]

    failed = False
    for figures in results:
        figures["misses"] = judge(figures)
    measured = results[:len(points)]
    for figures, (_, expected) in zip(results[len(points):], planted):
        caught = any(expected in miss for miss in figures["misses"])
        print(f"{'caught' if caught else 'NOT CAUGHT'}: {figures['name']}, "
              f"{'; '.join(figures['misses']) or 'no miss'}")
        failed |= not caught
    for figures in measured:
        for miss in figures["misses"]:
            print(f"MISS {figures['name']}: {miss}")
        failed |= bool(figures["misses"])

    (args.build / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    (args.build / "results.md").write_text(table(results) + "\n")
    print(table(results))
    print(f"{'FAIL' if failed else 'PASS'} rates: {len(measured)} points, {len(planted)} planted misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
