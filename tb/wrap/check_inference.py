#!/usr/bin/env python3
"""Synthesizes the memory and synchronizer wrappers with synth_ecp5 and checks the cells they map to."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WRAP = ROOT / "rtl" / "wrap"

# name, top, sources, parameters, expected cell counts (None: any number)
# The one LUT4 of the synchronizers inverts the active-low reset.
CASES = [
    ("sram_72x512", "lm_sram_dp", ["lm_sram_dp"], {"WIDTH": 72, "DEPTH": 512},
     {"DP16KD": 2, "LUT4": 0, "TRELLIS_FF": 0}),
    ("sram_36x512", "lm_sram_dp", ["lm_sram_dp"], {"WIDTH": 36, "DEPTH": 512},
     {"DP16KD": 1, "LUT4": 0, "TRELLIS_FF": 0}),
    ("sram_18x1024", "lm_sram_dp", ["lm_sram_dp"], {"WIDTH": 18, "DEPTH": 1024},
     {"DP16KD": 1, "LUT4": 0, "TRELLIS_FF": 0}),
    ("sram_32x4096", "lm_sram_dp", ["lm_sram_dp"], {"WIDTH": 32, "DEPTH": 4096},
     {"DP16KD": 8, "TRELLIS_FF": None, "LUT4": None}),
    ("sram_64x512_output_register", "lm_sram_dp", ["lm_sram_dp"],
     {"WIDTH": 64, "DEPTH": 512, "OUTPUT_REGISTER": 1}, {"DP16KD": 4, "LUT4": 0, "TRELLIS_FF": 0}),
    ("sram_32x512_output_register", "lm_sram_dp", ["lm_sram_dp"],
     {"WIDTH": 32, "DEPTH": 512, "OUTPUT_REGISTER": 1}, {"DP16KD": 2, "LUT4": 0, "TRELLIS_FF": 0}),
    ("rom_18x1024", "lm_rom", ["lm_rom"], {"WIDTH": 18, "DEPTH": 1024, "INIT_FILE": "@rom"},
     {"DP16KD": 1, "LUT4": 0, "TRELLIS_FF": 0}),
    ("fifo_72x512", "lm_async_fifo", ["lm_sram_dp", "lm_sync2", "lm_reset_sync", "lm_async_fifo"],
     {"WIDTH": 72, "DEPTH": 512}, {"DP16KD": 2, "LUT4": None, "TRELLIS_FF": None, "CCU2C": None}),
    ("sync2_8", "lm_sync2", ["lm_sync2"], {"WIDTH": 8}, {"TRELLIS_FF": 16, "LUT4": 1}),
    ("reset_sync", "lm_reset_sync", ["lm_reset_sync"], {}, {"TRELLIS_FF": 2, "LUT4": 1}),
]

# each must fail an output register case
PLANTED = [
    ("lm_sram_dp.sv", "localparam bit PLACE_CELLS = OUTPUT_REGISTER;", "localparam bit PLACE_CELLS = 1'b0;"),
    ("lm_sram_dp.sv", '.REGMODE_B    ("OUTREG")', '.REGMODE_B    ("NOREG")'),
    ("lm_sram_dp.sv", ".OCEB (output_enable)", ".OCEB (1'b1)"),
]


def planted():
    caught = 0
    for file, old, new in PLANTED:
        result = subprocess.run([sys.executable, __file__, "--mutate", str(WRAP / file), old, new],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any("output_register" in line for line in failed):
            caught += 1
            print(f"PASS planted {new!r}: {failed[0]}")
        else:
            print(f"FAIL planted {new!r}: not caught (exit {result.returncode})\n{result.stdout[-1500:]}")
    print(f"inference planted: {caught} caught, {len(PLANTED) - caught} missed")
    sys.exit(0 if caught == len(PLANTED) else 1)


def cells_of(netlist, top):
    module = netlist["modules"][top]
    counts = {}
    for cell in module["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts, module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", nargs=3, metavar=("FILE", "OLD", "NEW"))
    parser.add_argument("--planted", action="store_true")
    args = parser.parse_args()
    if args.planted:
        planted()

    build = ROOT / "build" / "wrap" / "inference"
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    rom = build / "contents.hex"
    rom.write_text("".join(f"{(word * 2654435761) & 0x3FFFF:05x}\n" for word in range(1024)))

    sources = {path.stem: path for path in WRAP.glob("*.sv")}
    if args.mutate:
        target, old, new = pathlib.Path(args.mutate[0]).resolve(), args.mutate[1], args.mutate[2]
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutation text found {text.count(old)} times in {target}, expected once")
        copy = build / target.name
        copy.write_text(text.replace(old, new))
        sources[target.stem] = copy

    failures = 0
    for name, top, files, parameters, expected in CASES:
        settings = " ".join(
            f'-G {key}="{rom}"' if value == "@rom" else f"-G {key}={value}"
            for key, value in parameters.items())
        netlist = build / f"{name}.json"
        script = (f"read_slang {' '.join(str(sources[file]) for file in files)} {settings} --top {top}; "
                  f"synth_ecp5 -nowidelut -top {top}; write_json {netlist}")
        result = subprocess.run(["yosys", "-q", "-l", str(build / f"{name}.log"), "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not netlist.exists():
            print(f"FAIL {name}: yosys exit {result.returncode}\n{result.stdout[-2000:]}")
            failures += 1
            continue
        counts, module = cells_of(json.loads(netlist.read_text()), top)
        problems = []
        for cell, count in expected.items():
            if count is not None and counts.get(cell, 0) != count:
                problems.append(f"{cell} {counts.get(cell, 0)}, expected {count}")
        unexpected = set(counts) - set(expected)
        if unexpected:
            problems.append("unexpected cells " + ", ".join(sorted(unexpected)))
        # the read data must leave through the block ram's own register, enabled from the port
        if "output_register" in name:
            for cell_name, cell in module["cells"].items():
                if cell["type"] != "DP16KD":
                    continue
                if cell["parameters"].get("REGMODE_B") != "OUTREG":
                    problems.append(f"{cell_name} REGMODE_B {cell['parameters'].get('REGMODE_B')}")
                if cell["connections"].get("OCEB") != module["ports"]["output_enable"]["bits"]:
                    problems.append(f"{cell_name} OCEB not driven by output_enable")
                if cell["connections"].get("CEB") != module["ports"]["read_enable"]["bits"]:
                    problems.append(f"{cell_name} CEB not driven by read_enable")
        if name.startswith("rom"):
            for cell in module["cells"].values():
                if cell["type"] == "DP16KD":
                    init = "".join(value for key, value in cell["parameters"].items() if key.startswith("INITVAL_"))
                    if "1" not in init:
                        problems.append("block ram contents are all zero")
        summary = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
        if problems:
            print(f"FAIL {name}: {'; '.join(problems)} ({summary})")
            failures += 1
        else:
            print(f"PASS {name}: {summary}")

    print(f"inference: {len(CASES) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
