#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# file, (text, replacement) pairs, the failure that must show, and bench options if any
FAULTS = [
    ("rtl/core/lm_core_slot.sv",
     [("LANE_POWER_AT + POWER_FINISH - LANE_STEP_AT;", "LANE_POWER_AT + POWER_FINISH - LANE_STEP_AT - 1;")],
     "sampled the step"),
    ("rtl/core/lm_core_slot.sv",
     [("(reenc_ready && !reenc_held[open_half])", "reenc_ready"),
      ("assign open_half = replay_index[0];", "assign open_half = 1'b0;")],
     "written before its last read"),
    ("rtl/core/lm_core_slot.sv",
     [("localparam int COPY_CYCLES = 8;", "localparam int COPY_CYCLES = 1;")],
     "still being copied"),
    ("rtl/core/lm_core_slot.sv",
     [("assign tone_index = start_now ? 6'd0 : issue_tone;", "assign tone_index = start_now ? 6'd2 : issue_tone;")],
     "accessed twice"),
    ("rtl/core/lm_core_slot.sv",
     [("ring_next <= ring_next == 2'd2 ? 2'd0", "ring_next <= ring_next == 2'd1 ? 2'd0"),
      ("(!buffer_busy[ring_next] && !store_buffer_held[ring_next])", "1'b1")],
     "written before its last read"),
    ("rtl/core/lm_core_slot.sv",
     [("ring_next <= ring_next == 2'd2 ? 2'd0", "ring_next <= ring_next == 2'd1 ? 2'd0")],
     "more than the slot budget"),
    ("rtl/core/lm_core_slot.sv",
     [("slot_retired[s] + retire_count[s] == 6'(TONES))", "slot_retired[s] + retire_count[s] == 6'(TONES - 8))")],
     "retired for free descriptor"),
    ("rtl/core/lm_core_slot.sv",
     [("assign decision_beat = open_now ? open_reenc :", "assign decision_beat = open_now ? 1'b0 :")],
     "never reached the re-encoder"),
    ("rtl/core/lm_core_slot.sv",
     [("later_beat && intake_reenc && beat < 7'(DECISION_BEATS)", "later_beat && intake_reenc && beat <= 7'(DECISION_BEATS)")],
     "more than 16 decision beats"),
    ("rtl/core/lm_core_intake.sv",
     [("else if (out_type == TYPE_HEADER) copy_beats = 19'(records * 19'(BEATS)) - 19'd1;",
       "else if (out_type == TYPE_HEADER) copy_beats = 19'(records * 19'(BEATS));")],
     "ahead of the slot controller"),
    ("rtl/core/lm_core_slot.sv",
     [("slot_signs_set[pilot_slot] && pilot_loop_ready", "pilot_loop_ready")],
     "pilot signs of another symbol", ["--spacing", "352"]),
    ("rtl/core/lm_core_slot.sv",
     [("header_issued <= header_now;", "header_issued <= header_now || header_issued;")],
     "in the cycle of a header's loop clear"),
    ("rtl/core/lm_core_slot.sv",
     [("orphan_release <= header_now && slot_orphan[issue_slot];",
       "orphan_release <= store_read_enable && stage[0].index == 6'(TONES - 1);")],
     "meets the release of a slot's last read"),
    ("rtl/core/lm_weight_writer.sv",
     [("held_w[lane][32*(4*int'(group) + e) +: 32]", "held_w[lane][32*(4*int'(group) + (3 - e)) +: 32]")],
     "differences"),
]


def run(number, fault, build, beats, expected, sources):
    path, edits, message = fault[:3]
    options = fault[3] if len(fault) > 3 else []
    folder = build / f"planted/{number}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copies = []
    for source in sources:
        if source == ROOT / path:
            text = source.read_text()
            for old, new in edits:
                if old not in text:
                    return number, False, f"text not found in {path}: {old}"
                text = text.replace(old, new)
            copy = folder / source.name
            copy.write_text(text)
            copies.append(str(copy))
        else:
            copies.append(str(source))
    bench = folder / "bench"
    built = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", "4", "-Wno-fatal", "--assert", "-O2", "--top-module", "lm_core",
         "-Mdir", str(folder / "obj"), "-o", str(bench), *copies, str(ROOT / "tb/core_smoke/tb_core_smoke.cpp")],
        capture_output=True, text=True)
    if built.returncode != 0:
        return number, False, "does not build"
    result = subprocess.run([str(bench), str(beats), str(folder / "core.dump"), *options], cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    log = result.stdout + result.stderr
    compare = subprocess.run([str(build / "model/bin/dump_compare"), str(expected), str(folder / "core.dump"),
                              "weight_w"], capture_output=True, text=True)
    log += compare.stdout
    (folder / "run.log").write_text(log)
    caught = result.returncode != 0 or compare.returncode != 0
    if not caught:
        return number, False, f"{path}: not caught"
    if message not in log:
        return number, False, f"{path}: failed, but not with '{message}'"
    line = next(l for l in log.splitlines() if message in l)
    return number, True, f"{path}: caught, {line.strip()[:140]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/core/smoke"))
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    beats = build / "beats.txt"
    expected = build / "gen/model.dump"
    for needed in (beats, expected, build / "model/bin/dump_compare"):
        if not needed.exists():
            sys.exit(f"FAIL missing {needed}")
    sources = [pathlib.Path(s).resolve() for s in args.sources]
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(run, n + 1, f, build, beats, expected, sources) for n, f in enumerate(FAULTS)]
        for job in jobs:
            number, caught, text = job.result()
            print(f"planted {number}: {text}")
            status |= not caught
    print("PASS every planted fault caught" if not status else "FAIL a planted fault was missed")
    return status


if __name__ == "__main__":
    sys.exit(main())
