#!/usr/bin/env python3
"""Logic in front of the multiplier inputs and block RAM ports of a synthesized ECP5 netlist.

Walks back from every MULT18X18D A/B input and every DP16KD address, data and enable input
(and from the inputs of the flops whose output net starts with the given prefix) through
LUT4, CCU2C and distributed RAM cells to a flop, block RAM or multiplier output or a port,
and counts the cells on the longest path (LUT4 and distributed RAM as one level each, every
CCU2C on the path as one carry cell). Prints, per sink kind and per net name without its bit
index, the worst path with its cells.

Usage: logic_levels.py synth.json [flop net prefix]"""
import json
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
design = json.load(open(sys.argv[1]))
flop_prefix = sys.argv[2] if len(sys.argv) > 2 else None
module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
cells = module["cells"]

driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)

net_name = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
    for bit in net["bits"]:
        if isinstance(bit, int) and bit not in net_name:
            net_name[bit] = name

COMBINATIONAL = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"}
# inputs of a combinational cell that reach a given output
def inputs_of(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_DPR16X4":
        return ["RAD0", "RAD1", "RAD2", "RAD3"]
    if kind == "CCU2C":
        half = {"S0": "0", "COUT": None, "S1": "1"}[port]
        if half == "0":
            return ["A0", "B0", "C0", "D0", "CIN"]
        if half == "1":
            return ["A1", "B1", "C1", "D1", "A0", "B0", "C0", "D0", "CIN"]
        return ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
    return [p for p, d in cell["port_directions"].items() if d == "input"]

memo = {}
def longest(bit):
    """(levels, carry cells, path) of the longest combinational path ending at this net."""
    if not isinstance(bit, int) or bit not in driver:
        return (0, 0, [])
    if bit in memo:
        return memo[bit]
    memo[bit] = (0, 0, [])
    name, port = driver[bit]
    cell = cells[name]
    if cell["type"] not in COMBINATIONAL:
        result = (0, 0, [f"{cell['type']} {net_name.get(bit, name)}"])
    else:
        best = None
        for pin in inputs_of(cell, port):
            for source in cell["connections"].get(pin, []):
                candidate = longest(source)
                if best is None or (candidate[0], candidate[1], len(candidate[2])) > (best[0], best[1], len(best[2])):
                    best = candidate
        best = best or (0, 0, [])
        is_carry = cell["type"] == "CCU2C"
        step = f"{cell['type']} {net_name.get(bit, name)}"
        result = (best[0] + (0 if is_carry else 1), best[1] + (1 if is_carry else 0), best[2] + [step])
    memo[bit] = result
    return result

SINKS = {
    "MULT18X18D": lambda p: p[0] in "AB" and p[1:].isdigit(),
    "DP16KD": lambda p: p.startswith(("ADA", "ADB", "DIA", "DIB", "WEA", "WEB", "CEA", "CEB", "CSA", "CSB")),
    "TRELLIS_FF": lambda p: p in ("DI", "M", "CE", "LSR"),
}

worst = {}
for name, cell in cells.items():
    test = SINKS.get(cell["type"])
    if not test:
        continue
    if cell["type"] == "TRELLIS_FF":
        output = net_name.get(cell["connections"]["Q"][0], "")
        if flop_prefix is None or not output.startswith(flop_prefix):
            continue
    for port, bits in cell["connections"].items():
        if not test(port):
            continue
        for bit in bits:
            levels, carries, path = longest(bit)
            label = net_name.get(cell["connections"]["Q"][0], name) if cell["type"] == "TRELLIS_FF" else net_name.get(bit, name)
            unit = re.sub(r"(\[\d+\])+$", "", label)
            key = (cell["type"], unit, port.rstrip("0123456789"))
            if key not in worst or (levels, carries) > worst[key][:2]:
                worst[key] = (levels, carries, path + [f"-> {cell['type']}.{port} ({label})"])

for key in sorted(worst, key=lambda k: (k[0], -worst[k][0], -worst[k][1], k[1])):
    levels, carries, path = worst[key]
    print(f"{key[0]} {key[2]} of {key[1]}: {levels} LUT levels, {carries} carry cells")
    for step in path:
        print(f"    {step}")
