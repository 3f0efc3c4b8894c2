#!/usr/bin/env python3
"""Builds and runs one wrapper testbench in Verilator.

With --mutate FILE OLD NEW the testbench runs on a copy of the RTL in which
the text OLD of FILE is replaced by NEW, and the run is expected to fail.
With --planted every fault listed for the test below is run that way.
"""
import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WRAP = ROOT / "rtl" / "wrap"

TESTS = {
    "lm_async_fifo": ["lm_sram_dp", "lm_sync2", "lm_reset_sync", "lm_async_fifo"],
    "lm_req_ack": ["lm_sync2", "lm_reset_sync", "lm_req_ack"],
    "lm_sram_dp": ["lm_sram_dp"],
    "lm_rom": ["lm_rom"],
    "lm_sync2": ["lm_sync2"],
    "lm_reset_sync": ["lm_reset_sync"],
    "lm_clock_enable": ["lm_clock_enable"],
}

PLANTED = {
    "lm_async_fifo": [
        ("lm_async_fifo.sv", "write_open <= read_open_seen;", "write_open <= 1'b1;"),
        ("lm_async_fifo.sv", "assign flush_arst_n = write_arst_n & read_arst_n;",
         "assign flush_arst_n = write_arst_n;"),
        ("lm_async_fifo.sv", "~read_gray_seen[ADDRESS_WIDTH -: 2]", "read_gray_seen[ADDRESS_WIDTH -: 2]"),
        ("lm_async_fifo.sv", "assign write_ready = write_open && !write_full;",
         "assign write_ready = write_open;"),
        ("lm_async_fifo.sv", "assign fetch = read_open && !read_empty && (!held || read_ready);",
         "assign fetch = read_open && !read_empty;"),
    ],
    "lm_req_ack": [
        ("lm_req_ack.sv", "acknowledge_seen && echo_tag == request_tag", "acknowledge_seen"),
        ("lm_req_ack.sv", "RESET_VALUE(1'b1)) target_sync", "RESET_VALUE(1'b0)) target_sync"),
    ],
    "lm_sram_dp": [
        ("lm_sram_dp.sv", "if (read_enable)\n          read_data <=", "if (1'b1)\n          read_data <="),
        ("lm_sram_dp.sv", "if (output_enable)", "if (1'b1)"),
        ("lm_sram_dp.sv", "read_data <= latch;", "read_data <= storage[read_address];"),
    ],
    "lm_rom": [("lm_rom.sv", "data <= contents[address];", "data <= contents[address + 1'b1];")],
    "lm_sync2": [("lm_sync2.sv", "settled <= capture;", "settled <= async_in;")],
    "lm_reset_sync": [("lm_reset_sync.sv", "chain <= {chain[STAGES-2:0], 1'b1};", "chain <= '1;")],
    "lm_clock_enable": [("lm_clock_enable.sv", "assign enable = phase == PHASE_WIDTH'(DIVIDE - 1);",
                         "assign enable = phase == '0;")],
}

WARNINGS = ["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-ZERODLY"]


def rom_contents(path):
    with path.open("w") as handle:
        for word in range(1024):
            handle.write(f"{(word * 2654435761) & 0x3FFFF:05x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", nargs=3, metavar=("FILE", "OLD", "NEW"))
    parser.add_argument("--planted", action="store_true")
    args = parser.parse_args()

    if args.planted:
        failures = 0
        for file, old, new in PLANTED[args.test]:
            command = [sys.executable, __file__, args.test, "--seed", str(args.seed),
                       "--mutate", str(WRAP / file), old, new]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            print(result.stdout.rstrip())
            failures += result.returncode != 0
        sys.exit(1 if failures else 0)

    build = ROOT / "build" / "wrap" / (args.test + ("-mutant" if args.mutate else ""))
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    sources = [WRAP / f"{name}.sv" for name in TESTS[args.test]]
    if args.mutate:
        target, old, new = args.mutate
        target = (ROOT / target).resolve()
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutation text found {text.count(old)} times in {target}, expected once")
        copy = build / target.name
        copy.write_text(text.replace(old, new))
        sources = [copy if source.resolve() == target else source for source in sources]
        if copy not in sources:
            sys.exit(f"{target} is not a source of {args.test}")

    top = f"{args.test}_tb"
    coverage = os.environ.get("COVERAGE")
    command = ["verilator", "--binary", "--timing", *WARNINGS, "-j", "4",
               *(["--coverage-line"] if coverage else []),
               "--top-module", top, "-Mdir", str(build / "obj"), "-o", "sim",
               str(ROOT / "tb" / "wrap" / f"{top}.sv"), *map(str, sources)]
    if args.test == "lm_rom":
        rom_contents(build / "contents.hex")
        command.append(f"-GINIT_FILE=\"{build / 'contents.hex'}\"")
    built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if built.returncode != 0:
        print(built.stdout)
        sys.exit(f"FAIL {args.test}: verilator exit {built.returncode}")

    plusargs = [f"+verilator+coverage+file+{coverage}/{top}-{os.getpid()}.dat"] if coverage else []
    run = subprocess.run([str(build / "obj" / "sim"), f"+seed={args.seed}", *plusargs],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines[-5:]))
    passed = run.returncode == 0 and any(line.startswith(f"PASS {args.test}") for line in lines)
    if args.mutate:
        if passed:
            sys.exit(f"FAIL {args.test}: the mutant passed")
        print(f"PASS {args.test}: the mutant was caught")
    elif not passed:
        sys.exit(f"FAIL {args.test}: exit {run.returncode}")


if __name__ == "__main__":
    main()
