#!/usr/bin/env python3
"""Lists the netlist nets that netlist_bind.sv connects, as a Yosys selection.

Usage: probe_nets.py NETLIST_JSON BIND_FILE

Fails on a net that the netlist does not hold or that has a bit no cell or input drives:
synthesis can leave a name on bits that lost their driver when it moved the logic elsewhere.
"""
import json
import re
import sys


def main():
    netlist, bind = sys.argv[1:3]
    names = re.findall(r"\(\\(\S+) ", open(bind).read())
    if not names:
        sys.exit(f"probe_nets: no net found in {bind}")
    module = json.load(open(netlist))["modules"]["lm_fpga_top"]

    driven = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "output":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))

    bad = []
    for name in names:
        net = module["netnames"].get(name)
        if net is None:
            bad.append(f"{name}: not in the netlist")
            continue
        loose = [index for index, bit in enumerate(net["bits"]) if isinstance(bit, int) and bit not in driven]
        if loose:
            bad.append(f"{name}: bits {loose} have no driver")
    if bad:
        sys.exit("probe_nets: " + "; ".join(bad))
    print(" ".join("w:" + name for name in names))


if __name__ == "__main__":
    main()
