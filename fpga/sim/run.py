#!/usr/bin/env python3
"""Runs the testbench of the ECP5 cell models in Verilator and in Icarus.

With --planted the testbench also runs in Verilator on copies of the models
that carry known faults, and each copy must fail.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "fpga" / "sim"
BUILD = ROOT / "build" / "fpga" / "sim"


PLANTED = [
    ("ODDRX2F.v", "Q <= word[0];", "Q <= word[3];"),
    ("EHXPLLL.v", "vco_period = period * CLKI_DIV / (CLKFB_DIV * feedback_divider);",
     "vco_period = period * CLKI_DIV / (CLKFB_DIV * feedback_divider + 1);"),
    ("DELAYF.v", "if (!DIRECTION && count < 127)", "if (!DIRECTION && count < 126)"),
    ("ECLKSYNCB.v", "assign ECLKO = ECLKI & !stop_sync[1];", "assign ECLKO = ECLKI & !STOP;"),
    ("DCCA.v", "assign CLKO = CLKI & CE;", "assign CLKO = CLKI;"),
]


def verilator(models, testbench, directory):
    code, output = run("verilator", ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                                     "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-j", "4",
                                     "--top-module", "models_tb", "-Mdir", str(directory),
                                     "-o", "sim", testbench, *models], BUILD)
    if code == 0:
        code, output = run("verilator", [str(directory / "sim")], BUILD)
    return code == 0 and "PASS models" in output, output


def run(name, command, cwd):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planted", action="store_true")
    args = parser.parse_args()
    if BUILD.exists():
        shutil.rmtree(BUILD)
    BUILD.mkdir(parents=True)
    models = sorted(str(path) for path in HERE.glob("*.v"))
    testbench = str(HERE / "models_tb.sv")
    failures = 0

    passed, output = verilator(models, testbench, BUILD / "verilator")
    print("\n".join([line for line in output.splitlines() if not line.startswith("- ")][-8:]))
    print(f"{'PASS' if passed else 'FAIL'} models in Verilator")
    failures += not passed

    code, output = run("icarus", ["iverilog", "-g2012", "-s", "models_tb", "-o", str(BUILD / "models.vvp"),
                                  testbench, *models], BUILD)
    if code == 0:
        code, output = run("icarus", ["vvp", "-n", str(BUILD / "models.vvp")], BUILD)
    passed = code == 0 and "PASS models" in output
    print("\n".join(output.splitlines()[-8:]))
    print(f"{'PASS' if passed else 'FAIL'} models in Icarus")
    failures += not passed

    # the platform around an empty or real core, in Verilator
    sources = [str(ROOT / line.strip()) for line in (ROOT / "fpga" / "flow" / "files.f").read_text().splitlines()
               if line.strip() and not line.startswith("//") and not line.strip().endswith("ecp5_cells.sv")]
    code, output = run("verilator", ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                                     "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-j", "4",
                                     "--top-module", "top_tb", "-Mdir", str(BUILD / "top"), "-o", "sim",
                                     str(HERE / "top_tb.sv"), *models, *sources], BUILD)
    if code == 0:
        code, output = run("verilator", [str(BUILD / "top" / "sim")], BUILD)
    passed = code == 0 and "PASS top" in output
    print("\n".join([line for line in output.splitlines() if not line.startswith("- ")][-6:]))
    print(f"{'PASS' if passed else 'FAIL'} platform top in Verilator")
    failures += not passed

    if args.planted:
        for file, old, new in PLANTED:
            text = (HERE / file).read_text()
            if text.count(old) != 1:
                print(f"FAIL planted fault in {file}: text not found once")
                failures += 1
                continue
            directory = BUILD / ("planted-" + file.removesuffix(".v"))
            directory.mkdir()
            (directory / file).write_text(text.replace(old, new))
            mutated = [str(directory / file) if pathlib.Path(model).name == file else model for model in models]
            passed, output = verilator(mutated, testbench, directory / "obj")
            reason = next((line for line in output.splitlines() if line.startswith("FAIL")), "")
            print(f"{'FAIL' if passed else 'PASS'} planted fault in {file} {'not caught' if passed else 'caught: ' + reason}")
            failures += passed

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
