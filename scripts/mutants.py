#!/usr/bin/env python3
"""Planted-fault runs: draws mutant rows into tests/mutants.tsv and checks that each is caught.

draw: picks lines of the target files with a seeded generator and one operator each from
the fixed list below, and appends the rows to the table.
locate: finds each row's line by its text, which must match exactly one whole line of the file,
and with --write puts the found numbers into the table's line column.
run: applies each row to a fresh copy of the tracked tree at its found line and runs the row's
checks there. A row passes when at least one of its checks fails on the copy.
selftest: runs the line matching on the cases of tests/cases/mutants.
"""
import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
HEADER = "id\tfile\tline\toperator\toriginal\tchecks\tstatus"

# fixed list of operators: name -> (pattern, replacement) applied to the first match on the line
OPERATORS = {
    "equal-inverted": (r"==", "!="),
    "unequal-inverted": (r"!=", "=="),
    "plus-to-minus": (r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    "minus-to-plus": (r"(?<=[\w)\]]) - (?=[\w(])", " + "),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "bit-flipped": (r"1'b([01])", None),
    "constant-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "io-type-changed": (r"IO_TYPE=(LVDS25|LVCMOS33|LVCMOS25)", None),
    "frequency-halved": (r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
    "line-dropped": (r"\S", None),
}

# files that may be drawn from, with the suite tests whose failure catches a fault there
TARGETS = {
    "rtl/wrap/lm_async_fifo.sv": ["async-fifo"],
    "rtl/wrap/lm_req_ack.sv": ["req-ack"],
    "rtl/mem/lm_sdram_ctrl.sv": ["sdram-efficiency", "sdram-resets"],
    "rtl/mem/lm_mem_arbiter.sv": ["sdram-efficiency", "sdram-saturate"],
    "fpga/constraints/lm.lpf": ["constraints"],
    "rtl/core/lms/lm_lms_lane.sv": ["lms-bench"],
    "rtl/core/pilot/lm_pilot_loop.sv": ["pilot-bench"],
    "rtl/mem/lm_record_writer.sv": ["store-bench"],
}

CONSTRAINT_OPERATORS = ["io-type-changed", "frequency-halved", "line-dropped"]
RTL_OPERATORS = ["equal-inverted", "unequal-inverted", "plus-to-minus", "minus-to-plus", "and-to-or",
                 "or-to-and", "bit-flipped", "constant-plus-one"]


def mutate(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "bit-flipped":
        new = "1'b" + ("1" if match.group(1) == "0" else "0")
    elif operator == "constant-plus-one":
        new = str(int(match.group(1)) + 1)
    elif operator == "io-type-changed":
        new = "IO_TYPE=" + {"LVDS25": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}[match.group(1)]
    elif operator == "frequency-halved":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    elif operator == "line-dropped":
        return ""
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def code_line(line, constraints):
    text = line.strip()
    if not text:
        return False
    if constraints:
        return not text.startswith("#")
    # declarations are left out: a width grown by one bit is nearly always an equivalent fault
    return not (text.startswith("//") or text.startswith("module") or text.startswith("import")
                or text.startswith("logic") or text.startswith("typedef") or text.startswith("wire")
                or text.startswith("parameter") or text.startswith("localparam")
                or text.startswith("input") or text.startswith("output") or text.startswith("`"))


def read_table(table=TABLE):
    rows = []
    if not table.exists():
        return rows
    lines = table.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"{table}: missing or wrong header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"{table}:{number}: expected 7 tab-separated fields")
        if not re.fullmatch(r"\d+", fields[2]):
            sys.exit(f"{table}:{number}: line number {fields[2]!r} is not a number")
        rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def find_line(row, root=ROOT):
    target = root / row["file"]
    if not target.is_file():
        return None, f"{row['id']} FILE GONE {row['file']}: the row must be removed from the table"
    found = [number for number, line in enumerate(target.read_text().splitlines(), 1) if line == row["original"]]
    if not found:
        return None, f"{row['id']} LINE GONE {row['file']} (table {row['line']}): its text is in no line, the row must be removed from the table"
    if len(found) > 1:
        lines = ", ".join(str(number) for number in found)
        return None, f"{row['id']} LINE AMBIGUOUS {row['file']} (table {row['line']}): its text matches lines {lines}"
    return found[0], None


def place(row, number):
    where = f"{row['file']}:{number}"
    return where if str(number) == row["line"] else f"{where} (table {row['line']})"


def locate_table(table, root, write):
    rows = read_table(table)
    if not rows:
        return {}, [f"{table}: no mutant rows"]
    found = {}
    problems = []
    for row in rows:
        number, problem = find_line(row, root)
        if problem:
            problems.append(problem)
            print(problem)
        else:
            found[row["id"]] = number
            print(f"{row['id']} {place(row, number)}")
    if problems or not write:
        return found, problems

    moved = [row for row in rows if str(found[row["id"]]) != row["line"]]
    for row in moved:
        row["line"] = str(found[row["id"]])
    text = HEADER + "\n" + "".join("\t".join(row[key] for key in HEADER.split("\t")) + "\n" for row in rows)
    table.write_text(text)
    print(f"{table}: {len(moved)} of {len(rows)} line numbers rewritten")
    return found, problems


def locate(args):
    _, problems = locate_table(pathlib.Path(args.table).resolve(), ROOT, args.write)
    if problems:
        sys.exit(f"locate failed: {len(problems)} rows without exactly one line" + ("; table left unchanged" if args.write else ""))


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    added = []
    for target in args.file:
        if target not in TARGETS:
            sys.exit(f"{target} is not a listed target")
        constraints = target.endswith(".lpf")
        operators = CONSTRAINT_OPERATORS if constraints else RTL_OPERATORS
        lines = (ROOT / target).read_text().splitlines()
        candidates = []
        for number, line in enumerate(lines, 1):
            if not code_line(line, constraints) or lines.count(line) > 1:
                continue
            for operator in operators:
                if mutate(line, operator) not in (None, line):
                    candidates.append((number, operator))
        if not candidates:
            sys.exit(f"{target}: no line takes any operator")
        number, operator = generator.choice(candidates)
        row = {"id": f"M{next_id}", "file": target, "line": str(number), "operator": operator,
               "original": lines[number - 1], "checks": ",".join(TARGETS[target]), "status": "open"}
        next_id += 1
        added.append(row)
    fresh = not TABLE.exists() or TABLE.stat().st_size == 0
    with TABLE.open("a") as handle:
        if fresh:
            handle.write(HEADER + "\n")
        for row in added:
            handle.write("\t".join(row[key] for key in HEADER.split("\t")) + "\n")
            print(f"drew {row['id']}: {row['file']}:{row['line']} {row['operator']}")


def suite_commands():
    commands = {}
    for raw in (ROOT / "tests" / "suite.txt").read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        commands[fields[1]] = (int(fields[3]), fields[4])
    return commands


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
    for name in files.splitlines():
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("no mutant rows")
    commands = suite_commands()
    work = ROOT / "build" / "mutants"
    caught = survived = equivalent = 0
    constraint_caught = 0
    problems = []
    for row in rows:
        number, problem = find_line(row)
        if problem:
            print(problem)
            problems.append(problem)
            continue
        if row["status"].startswith("equivalent"):
            print(f"{row['id']} listed as equivalent: {place(row, number)}: {row['status']}")
            equivalent += 1
            continue
        copy = work / row["id"]
        copy_tree(copy)
        mutated = copy / row["file"]
        text = mutated.read_text().splitlines()
        new = mutate(text[number - 1], row["operator"])
        if new is None:
            sys.exit(f"{row['id']}: operator {row['operator']} does not apply to its line")
        if new == "":
            del text[number - 1]
        else:
            text[number - 1] = new
        mutated.write_text("\n".join(text) + "\n")
        failed_checks = []
        for check in row["checks"].split(","):
            if check not in commands:
                sys.exit(f"{row['id']}: check {check} is not in the suite")
            timeout, command = commands[check]
            try:
                result = subprocess.run(command, shell=True, cwd=copy, capture_output=True, timeout=timeout)
                failed = result.returncode != 0
            except subprocess.TimeoutExpired:
                failed = True
            if failed:
                failed_checks.append(check)
                break
        if failed_checks:
            caught += 1
            constraint_caught += row["file"].endswith(".lpf")
            print(f"{row['id']} caught by {failed_checks[0]}: {place(row, number)} {row['operator']}: {new.strip() or '(line dropped)'}")
        else:
            survived += 1
            print(f"{row['id']} SURVIVED: {place(row, number)} {row['operator']}: {new.strip() or '(line dropped)'}")
        shutil.rmtree(copy, ignore_errors=True)
    print(f"mutants: {caught} caught, {survived} survived, {equivalent} listed as equivalent, "
          f"{len(problems)} without exactly one line")
    if problems:
        sys.exit("mutant run failed: every row's text must match exactly one line of its file")
    if survived or caught < 3 or constraint_caught < 1:
        sys.exit("mutant run failed: every mutant must be caught, at least three, one in the constraints")


SELFTEST_CASES = [
    ("moved.tsv", {"M1": 19, "M2": 17}, None),
    ("gone.tsv", {"M1": 19}, "M2 LINE GONE read_latch.sv (table 18)"),
    ("twice.tsv", {"M1": 19}, "M2 LINE AMBIGUOUS read_latch.sv (table 12): its text matches lines 12, 14"),
]


def selftest(args):
    cases = ROOT / "tests" / "cases" / "mutants"
    wrong = 0
    for name, expected_found, expected_problem in SELFTEST_CASES:
        with tempfile.TemporaryDirectory() as folder:
            table = pathlib.Path(folder) / name
            shutil.copyfile(cases / name, table)
            before = table.read_text()
            found, problems = locate_table(table, cases, write=True)
            after = table.read_text()

        errors = []
        if found != expected_found:
            errors.append(f"found {found}, expected {expected_found}")
        if expected_problem is None:
            if problems:
                errors.append(f"failed on a good table: {problems}")
            expected_text = before.replace("\t16\t", "\t19\t", 1)
            if after != expected_text:
                errors.append("the written table is not the case table with the found numbers")
        else:
            if len(problems) != 1 or not problems[0].startswith(expected_problem):
                errors.append(f"reported {problems}, expected one problem starting {expected_problem!r}")
            if after != before:
                errors.append("the table was written although a row has no single line")

        if errors:
            wrong += 1
            print(f"selftest {name}: WRONG: " + "; ".join(errors))
        else:
            print(f"selftest {name}: as expected")
    print(f"mutants selftest: {len(SELFTEST_CASES) - wrong} of {len(SELFTEST_CASES)} cases as expected")
    if wrong:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawer = sub.add_parser("draw")
    drawer.add_argument("--seed", type=int, required=True)
    drawer.add_argument("file", nargs="+")
    locator = sub.add_parser("locate")
    locator.add_argument("--table", default=str(TABLE))
    locator.add_argument("--write", action="store_true", help="put the found line numbers into the table")
    sub.add_parser("run")
    sub.add_parser("selftest")
    args = parser.parse_args()
    commands = {"draw": draw, "locate": locate, "run": run, "selftest": selftest}
    commands[args.command](args)


if __name__ == "__main__":
    main()
