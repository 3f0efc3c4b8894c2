#!/usr/bin/env python3
"""Copies a netlist with the truth table of one LUT4 inverted.

Usage: plant_lut.py NETLIST OUT NET, where NET is the net that the LUT drives, as
write_verilog names it (for example 'core.tx_link.framer.word [28]').
"""
import re
import sys


def main():
    source, target, net = sys.argv[1:4]
    text = open(source).read()
    name, _, bit = net.partition(" ")
    wanted = "\\" + name + " " + bit if bit else "\\" + name + " "
    pattern = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+)\s+\((?:\n    \.[A-D]\([^\n]*\),)*\n    \.Z\(([^\n]*)\)\n  \);")
    for match in pattern.finditer(text):
        if match.group(3).strip() == wanted.strip():
            inverted = f"{~int(match.group(1), 16) & 0xffff:04x}"
            start = match.start(1)
            text = text[:start] + inverted + text[start + 4:]
            open(target, "w").write(text)
            print(f"plant_lut: {match.group(2)} drives {net}, INIT 16'h{match.group(1)} now 16'h{inverted}")
            return
    sys.exit(f"plant_lut: no LUT4 drives {net}")


if __name__ == "__main__":
    main()
