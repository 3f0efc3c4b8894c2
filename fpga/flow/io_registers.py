#!/usr/bin/env python3
import argparse
import copy
import json
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossings import Design  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]

# nextpnr writes 59 taps into the i/o cell for a DELAYG in SCLK_ZEROHOLD mode
ZERO_HOLD_TAPS = 59


def interface_of(port):
    if port.startswith("sdram_"):
        return "mem_clk"
    if port.startswith("usb_") and port != "usb_clk":
        return "usb_clk"
    return None


def problems_in(module):
    design = Design(module)
    problems = []
    checked = 0

    def clock_of(cell):
        bit = design.bit(cell, "CLK")
        root = design.clock_root(bit) if bit is not None else "none"
        return root.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")

    def register(cell_pin, field, what, port_bit, clock):
        if cell_pin is None:
            problems.append(f"{port_bit}: {what} is not driven by an i/o register")
            return None
        cell, pin = cell_pin
        info = design.cells[cell]
        if info["type"] not in ("SIOLOGIC", "IOLOGIC"):
            problems.append(f"{port_bit}: {what} comes from {info['type']} {cell}, not an i/o register")
            return None
        if field and info["parameters"].get(field, "").strip() != "FF":
            problems.append(f"{port_bit}: {what} passes {cell} without its register ({field} "
                            f"{info['parameters'].get(field, 'unset').strip()})")
        if clock_of(cell) != clock:
            problems.append(f"{port_bit}: {what} register {cell} is clocked by {clock_of(cell)}, not {clock}")
        return cell

    for port, entry in module["ports"].items():
        clock = interface_of(port)
        if clock is None:
            continue
        for index, bit in enumerate(entry["bits"]):
            port_bit = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
            pads = [cell for cell, pin in design.sinks.get(bit, []) if pin == "B"]
            pads += [design.driver[bit][0]] if bit in design.driver and design.driver[bit][1] == "B" else []
            pads = [cell for cell in pads if design.cells[cell]["type"] == "TRELLIS_IO"]
            if len(pads) != 1:
                problems.append(f"{port_bit}: {len(pads)} i/o buffers")
                continue
            pad = pads[0]
            parameters = design.cells[pad]["parameters"]
            direction = parameters.get("DIR", "").strip()
            checked += 1

            if direction in ("OUTPUT", "BIDIR"):
                driver = design.driver.get(design.bit(pad, "IOLDO"))
                if port.endswith("_clk"):
                    cell = register(driver, None, "forwarded clock", port_bit, clock)
                    if cell and "ODDRX1" not in design.cells[cell]["parameters"].get("MODE", ""):
                        problems.append(f"{port_bit}: forwarded clock not from an ODDRX1F")
                else:
                    register(driver, "OUTREG.OUTREGMODE", "output", port_bit, clock)
            if direction == "BIDIR":
                driver = design.driver.get(design.bit(pad, "IOLTO"))
                register(driver, "TSREG.OUTREGMODE", "output enable", port_bit, clock)
            if direction in ("INPUT", "BIDIR"):
                readers = design.sinks.get(design.bit(pad, "O"), [])
                logic = [cell for cell, pin in readers if pin != "PADDI"]
                if logic or len(readers) != 1:
                    problems.append(f"{port_bit}: the pin is read by {len(readers)} cells, "
                                    f"{', '.join(logic) or 'no'} outside its i/o register")
                    continue
                cell = register(readers[0], "FF.INREGMODE", "input", port_bit, clock)
                if cell is None:
                    continue
                if design.bit(cell, "INFF") is None:
                    problems.append(f"{port_bit}: input register output INFF unused")
                raw = design.bit(cell, "INDD")
                outside = [user for user, pin in design.sinks.get(raw, []) if user != cell]
                if outside:
                    problems.append(f"{port_bit}: the unregistered input reaches {outside[0]}")
                if port.startswith("usb_"):
                    taps = int(design.cells[cell]["parameters"].get("DELAY.DEL_VALUE", "0").strip() or "0", 2)
                    if taps != ZERO_HOLD_TAPS:
                        problems.append(f"{port_bit}: input delay {taps} taps, not the zero-hold "
                                        f"{ZERO_HOLD_TAPS}")
            if direction not in ("OUTPUT", "BIDIR", "INPUT"):
                problems.append(f"{port_bit}: buffer direction '{direction}'")
    if checked == 0:
        problems.append("no SDRAM or USB pin found")
    return problems, checked


def pack(netlist):
    folder = Path(tempfile.mkdtemp(prefix="io_registers."))
    packed = folder / "packed.json"
    command = ["nextpnr-ecp5", "-q", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
               "--lpf", str(ROOT / "fpga/constraints/lm.lpf"), "--pack-only", "--write", str(packed),
               "--log", str(folder / "pack.log")]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
        sys.exit(f"io registers: FAIL the packer failed, see {folder / 'pack.log'}")
    return packed


def planted(module):
    design = Design(module)
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = name

    def io_logic(port, index, pin):
        pad = pads[module["ports"][port]["bits"][index]]
        bit = design.bit(pad, pin)
        if pin == "O":
            return [cell for cell, _ in design.sinks[bit]][0]
        return design.driver[bit][0]

    faults = []

    altered = copy.deepcopy(module)
    altered["cells"][io_logic("sdram_a_dq", 0, "IOLDO")]["parameters"]["OUTREG.OUTREGMODE"] = "NONE"
    faults.append(("sdram data output without its register", altered, "sdram_a_dq[0]: output passes"))

    altered = copy.deepcopy(module)
    altered["cells"][io_logic("usb_rxf_n", 0, "O")]["parameters"]["DELAY.DEL_VALUE"] = "0" * 32
    faults.append(("usb input delay of 0 taps", altered, "usb_rxf_n: input delay 0 taps"))

    altered = copy.deepcopy(module)
    pad = pads[module["ports"]["sdram_b_dq"]["bits"][3]]
    raw = altered["cells"][pad]["connections"]["O"][0]
    lut = next(name for name, cell in altered["cells"].items() if cell["type"] == "TRELLIS_COMB"
               and cell["connections"].get("A"))
    altered["cells"][lut]["connections"]["A"] = [raw]
    faults.append(("sdram input read by fabric logic", altered, "sdram_b_dq[3]: the pin is read by 2 cells"))

    altered = copy.deepcopy(module)
    usb_clock = altered["cells"][io_logic("usb_rd_n", 0, "IOLDO")]["connections"]["CLK"]
    altered["cells"][io_logic("sdram_a_cs_n", 0, "IOLDO")]["connections"]["CLK"] = usb_clock
    faults.append(("sdram command register on the usb clock", altered, "sdram_a_cs_n: output register"))
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="every SDRAM and USB pin driven and captured by an i/o register on its clock")
    parser.add_argument("netlist", help="netlist written by nextpnr after packing; a synthesized one is packed first")
    parser.add_argument("--planted", action="store_true", help="also run on altered copies, each of which must fail")
    args = parser.parse_args()

    netlist = json.load(open(args.netlist))
    module = netlist["modules"].get("top")
    if module is None or "pack" not in module.get("settings", {}):
        netlist = json.load(open(pack(args.netlist)))
        module = netlist["modules"]["top"]

    problems, checked = problems_in(module)
    for problem in problems:
        print(f"FAIL {problem}")
    status = 1 if problems else 0
    print(f"io registers: {checked} SDRAM and USB pins, {len(problems)} problems")

    if args.planted:
        for description, altered, expected in planted(module):
            caught = [problem for problem in problems_in(altered)[0] if problem.startswith(expected)]
            if caught:
                print(f"PASS planted fault '{description}' caught: {caught[0]}")
            else:
                print(f"FAIL planted fault '{description}' not caught")
                status = 1

    print(f"io registers: {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
