#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
import threading
from pathlib import Path

ASYNC = "asynchronous"


def fail_usage(message):
    sys.exit(f"crossings: FAIL {message}")


# list-tables of the clock and crossing documents

def list_tables(path):
    tables = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith(".. list-table::"):
            rows, index = read_list_table(lines, index + 1)
            tables.append(rows)
        else:
            index += 1
    return tables


def read_list_table(lines, index):
    rows = []
    while index < len(lines):
        text = lines[index]
        stripped = text.strip()
        if stripped.startswith(":") or not stripped and not rows:
            index += 1
            continue
        if stripped.startswith("* -"):
            rows.append([stripped[3:].strip()])
            cell_indent = len(text) - len(text.lstrip()) + 2
        elif stripped.startswith("- ") and rows and len(text) - len(text.lstrip()) == cell_indent:
            rows[-1].append(stripped[2:].strip())
        elif stripped == "-" and rows:
            rows[-1].append("")
        elif stripped and rows and len(text) - len(text.lstrip()) > cell_indent:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        elif not stripped:
            if index + 1 < len(lines) and lines[index + 1].startswith(" " * cell_indent) and rows:
                index += 1
                continue
            break
        else:
            break
        index += 1
    return rows, index


def find_table(tables, first_header, path):
    for rows in tables:
        if rows and rows[0] and rows[0][0] == first_header:
            return rows
    fail_usage(f"{path}: no list-table whose first column is '{first_header}'")


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def read_clocks(path):
    rows = find_table(list_tables(path), "Clock", path)
    header = rows[0]
    if header[:2] != ["Clock", "Frequency"] or "Net" not in header:
        fail_usage(f"{path}: clock table header {header}")
    net_column = header.index("Net")
    clocks = {}
    for row in rows[1:]:
        match = re.match(r"([\d.]+) MHz", row[1])
        nets = literals(row[net_column])
        if not match or len(nets) != 1:
            fail_usage(f"{path}: clock row not understood: {row}")
        clocks[row[0]] = {"net": nets[0], "period": 1000.0 / float(match.group(1))}
    return clocks


def read_crossings(path, clocks):
    tables = list_tables(path)
    rows = find_table(tables, "Instance", path)
    header = rows[0]
    if header[:4] != ["Instance", "Kind", "From", "To"]:
        fail_usage(f"{path}: crossing table header {header}")
    crossings = []
    for row in rows[1:]:
        names = literals(row[0])
        if not names or len(row) < 4:
            fail_usage(f"{path}: crossing row not understood: {row}")
        for domain in row[2:4]:
            if domain != ASYNC and domain not in clocks:
                fail_usage(f"{path}: crossing {names[0]}: unknown domain '{domain}'")
        crossings.append({"names": names, "kind": row[1], "from": row[2], "to": row[3]})

    bound_rows = find_table(tables, "Signal class", path)
    bounds = {}
    for row in bound_rows[1:]:
        bounds[row[0]] = parse_bound(row[1], path)
    return crossings, bounds


def parse_bound(text, path):
    text = text.strip()
    if text == "none":
        return ("none",)
    match = re.fullmatch(r"(?:([\d.]+) )?T_to", text)
    if match:
        return ("to", float(match.group(1) or 1))
    if text == "min(T_from, T_to)":
        return ("min",)
    match = re.fullmatch(r"([\d.]+) ns", text)
    if match:
        return ("ns", float(match.group(1)))
    fail_usage(f"{path}: bound not understood: '{text}'")


# standard delay format from nextpnr

def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_pin(text):
    cut = len(text) - 1
    while cut >= 0 and not (text[cut] == "/" and (cut == 0 or text[cut - 1] != "\\")):
        cut -= 1
    return sdf_name(text[:cut]), text[cut + 1:]


def sdf_max(triple):
    return max(float(value) for value in triple.split(":")) / 1000.0


def read_sdf(path):
    iopath, wire, setup = {}, {}, {}
    instance = None
    delay = r"\(([-\d.]+:[-\d.]+:[-\d.]+)\)"
    with open(path) as sdf:
        for text in sdf:
            text = text.strip()
            if text.startswith("(INSTANCE"):
                instance = sdf_name(text[len("(INSTANCE"):-1].strip())
            elif text.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) " + delay + " " + delay, text)
                if not match:
                    fail_usage(f"{path}: not understood: {text}")
                key = (instance, match.group(1), match.group(2))
                iopath[key] = max(iopath.get(key, 0.0), sdf_max(match.group(3)), sdf_max(match.group(4)))
            elif text.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + delay + " " + delay, text)
                if not match:
                    fail_usage(f"{path}: not understood: {text}")
                key = sdf_pin(match.group(1)) + sdf_pin(match.group(2))
                wire[key] = max(sdf_max(match.group(3)), sdf_max(match.group(4)))
            elif text.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                                 + delay + " " + delay, text)
                if not match:
                    fail_usage(f"{path}: not understood: {text}")
                key = (instance, match.group(1))
                setup[key] = max(setup.get(key, 0.0), sdf_max(match.group(3)))
    return iopath, wire, setup


# cells of the packed ecp5 netlist

CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
COMBINATIONAL = {"TRELLIS_RAMW", "DCCA", "TRELLIS_ECLKBUF"}
RAM_WRITE_PINS = re.compile(r"^(WCK|WRE|WAD\d|WD\d?|DI\d)$")


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = {}
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or net.get("hide_name", 0) == 0):
                    self.net_name[bit] = name
        for name, port in module.get("ports", {}).items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.net_name[bit] = name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_root(self, bit):
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            cell, pin = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[kind][1]:
                bit = self.bit(cell, CLOCK_BUFFERS[kind][0])
            else:
                break
        return self.net_name.get(bit, f"net {bit}")


def pin_roles(cell):
    # returns {input pin: (role, clock pin)} and {output pin: (role, clock pin or inputs)}
    kind = cell["type"]
    parameters = cell.get("parameters", {})
    pins = [pin for pin, bits in cell["connections"].items() if bits and isinstance(bits[0], int)]
    directions = cell.get("port_directions", {})
    inputs = [pin for pin in pins if directions.get(pin) != "output"]
    outputs = [pin for pin in pins if directions.get(pin) == "output"]
    ins, outs = {}, {}

    if kind == "TRELLIS_FF":
        asynchronous = parameters.get("SRMODE", "").strip() == "ASYNC"
        for pin in inputs:
            if pin == "CLK":
                ins[pin] = ("clock", None)
            elif pin == "LSR" and asynchronous:
                ins[pin] = ("async", "CLK")
            else:
                ins[pin] = ("data", "CLK")
        for pin in outputs:
            outs[pin] = ("launch", "CLK")
    elif kind == "TRELLIS_COMB":
        ram = parameters.get("MODE", "").strip() == "DPRAM"
        logic_inputs = [pin for pin in inputs if not (ram and RAM_WRITE_PINS.match(pin))]
        for pin in inputs:
            if ram and pin == "WCK":
                ins[pin] = ("clock", None)
            elif ram and RAM_WRITE_PINS.match(pin):
                ins[pin] = ("data", "WCK")
        for pin in outputs:
            outs[pin] = ("comb", logic_inputs, "WCK" if ram and pin == "F" else None)
    elif kind in COMBINATIONAL:
        for pin in outputs:
            outs[pin] = ("comb", inputs, None)
    elif kind == "DP16KD":
        # at 36 bits the ram is pseudo dual-port: data goes in through both ports on CLKA
        # and comes out of both on CLKB
        asynchronous = parameters.get("RESETMODE", "").strip() == "ASYNC"
        wide = any(int(parameters.get(f"DATA_WIDTH_{port}", "0"), 2) == 36 for port in "AB")
        for pin in inputs:
            match = re.match(r"^(DI|AD|CE|OCE|WE|CS|RST|CLK)([AB])", pin)
            if not match:
                raise ValueError(f"DP16KD pin {pin}")
            clock = "CLKA" if wide and match.group(1) == "DI" else "CLK" + match.group(2)
            if match.group(1) == "CLK":
                ins[pin] = ("clock", None)
            elif match.group(1) == "RST" and asynchronous:
                ins[pin] = ("async", clock)
            else:
                ins[pin] = ("data", clock)
        for pin in outputs:
            outs[pin] = ("launch", "CLKB" if wide else "CLK" + pin[2])
    elif kind in ("MULT18X18D", "ALU54B"):
        clocks = sorted({tuple(cell["connections"][pin]) for pin in inputs if re.fullmatch(r"CLK\d", pin)})
        clock_pins = [pin for pin in inputs if re.fullmatch(r"CLK\d", pin)]
        if len(clocks) > 1:
            raise ValueError(f"{kind} with {len(clocks)} clocks")
        for pin in inputs:
            if pin in clock_pins:
                ins[pin] = ("clock", None)
            elif clock_pins:
                ins[pin] = ("data", clock_pins[0])
        for pin in outputs:
            outs[pin] = ("launch", clock_pins[0]) if clock_pins else ("comb", inputs, None)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for pin in inputs:
            if pin in ("CLK", "ECLK"):
                ins[pin] = ("clock", None)
            elif pin == "LSR":
                ins[pin] = ("async", "CLK")
            elif pin in ("PADDI", "DI"):
                continue
            else:
                ins[pin] = ("data", "CLK")
        for pin in outputs:
            if pin in ("IOLDO", "IOLTO"):
                continue
            if pin == "INDD":
                outs[pin] = ("external", None)
            else:
                outs[pin] = ("launch", "CLK")
    elif kind == "TRELLIS_IO":
        for pin in outputs:
            outs[pin] = ("external", None)
    elif kind == "EHXPLLL":
        for pin in outputs:
            if pin == "LOCK":
                outs[pin] = ("external", None)
    elif kind == "ECLKSYNCB":
        for pin in inputs:
            if pin == "STOP":
                ins[pin] = ("control", "ECLKO")
    elif kind == "CLKDIVF":
        for pin in inputs:
            if pin in ("RST", "ALIGNWD"):
                ins[pin] = ("control", "CLKI")
    else:
        raise ValueError(f"cell type {kind} has no timing model here")
    return ins, outs


class Crossings:
    def __init__(self, design, timing, clocks):
        self.design = design
        self.iopath, self.wire, self.setup = timing
        self.domain_of_net = {}
        for name, clock in clocks.items():
            self.domain_of_net[clock["net"]] = name
        self.roles = {}
        self.errors = []
        self.memo = {}

    def roles_of(self, cell):
        if cell not in self.roles:
            try:
                self.roles[cell] = pin_roles(self.design.cells[cell])
            except ValueError as error:
                self.errors.append(f"{cell}: {error}")
                self.roles[cell] = ({}, {})
        return self.roles[cell]

    def domain(self, cell, clock_pin):
        bit = self.design.bit(cell, clock_pin)
        if bit is None:
            return None
        root = self.design.clock_root(bit)
        name = root.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
        if name not in self.domain_of_net:
            self.errors.append(f"{cell}.{clock_pin}: clock net {root} is not in the clock table")
            return None
        return self.domain_of_net[name]

    def arrival(self, bit):
        # worst arrival at the driver pin of a net per launching domain, with its source and logic depth
        if bit in self.memo:
            if self.memo[bit] is None:
                self.errors.append(f"combinational loop through net {self.design.net_name.get(bit, bit)}")
                return {}
            return self.memo[bit]
        self.memo[bit] = None
        result = {}
        if bit not in self.design.driver:
            self.memo[bit] = result
            return result
        cell, pin = self.design.driver[bit]
        _, outs = self.roles_of(cell)
        role = outs.get(pin)
        if role is None:
            pass
        elif role[0] == "external":
            result[ASYNC] = (0.0, cell, 0)
        elif role[0] == "launch":
            domain = self.domain(cell, role[1])
            delay = self.iopath.get((cell, role[1], pin))
            if domain:
                result[domain] = (delay, cell, 0)
        else:
            for source_pin in role[1]:
                source_bit = self.design.bit(cell, source_pin)
                if source_bit is None:
                    continue
                through = self.iopath.get((cell, source_pin, pin))
                for domain, (time, source, depth) in self.arrival(source_bit).items():
                    hop = self.hop(source_bit, cell, source_pin)
                    total = None if None in (time, hop, through) else time + hop + through
                    self.merge(result, domain, (total, source, depth + 1))
            if role[2]:
                domain = self.domain(cell, role[2])
                if domain:
                    self.merge(result, domain, (self.iopath.get((cell, role[2], pin)), cell, 0))
        self.memo[bit] = result
        return result

    @staticmethod
    def merge(result, domain, value):
        # an unknown delay wins, so that it can never pass a bound
        old = result.get(domain)
        if old is None or (old[0] is not None and (value[0] is None or value[0] > old[0])):
            result[domain] = value

    def hop(self, bit, cell, pin):
        if bit not in self.design.driver:
            return 0.0
        driver, driver_pin = self.design.driver[bit]
        return self.wire.get((driver, driver_pin, cell, pin))

    def endpoints(self):
        found = []
        for cell in self.design.cells:
            ins, _ = self.roles_of(cell)
            for pin, (role, clock_pin) in ins.items():
                if role == "clock":
                    continue
                bit = self.design.bit(cell, pin)
                if bit is None:
                    continue
                domain = self.domain(cell, clock_pin)
                if domain is None:
                    continue
                sources = self.arrival(bit)
                foreign = {source: value for source, value in sources.items() if source != domain}
                if not foreign:
                    continue
                hop = self.hop(bit, cell, pin)
                setup = self.setup.get((cell, pin), 0.0 if role in ("async", "control") else None)
                for source, (time, name, depth) in foreign.items():
                    total = None if None in (time, hop, setup) else time + hop + setup
                    found.append({"cell": cell, "pin": pin, "role": role, "to": domain, "from": source,
                                  "delay": total, "source": name, "depth": depth})
        return found


# classes of signal inside each kind of crossing
# Flattened names follow whichever net the synthesis kept, so a flop is placed in its crossing by the
# source file of the flop and of its launching flop, and by any name around it under the listed instance.

WRAPPER_FILES = {
    "asynchronous FIFO": {"lm_async_fifo.sv", "lm_sync2.sv", "lm_reset_sync.sv", "lm_sram_dp.sv"},
    "request and acknowledge": {"lm_req_ack.sv", "lm_sync2.sv"},
    "two-flop synchronizer": {"lm_sync2.sv"},
    # a Gray count has no wrapper of its own, and the flush reset also reaches the counting flops of
    # the module that holds it
    "Gray count": {"lm_sync2.sv", "lm_record_crossing.sv"},
    "reset synchronizer": {"lm_reset_sync.sv"},
}


def under(name, prefix):
    if name == prefix:
        return True
    if not name.startswith(prefix):
        return False
    rest = name[len(prefix):]
    return rest[0] in ".[$" or re.match(r"_[A-Z]", rest) is not None


def source_file(design, cell):
    # the first source location that is not a yosys cell library; empty for re-encoded state machines
    source = design.cells.get(cell, {}).get("attributes", {}).get("src", "")
    for location in source.split("|"):
        if location and "/share/yosys/" not in location:
            return Path(location.split(":")[0]).name
    return ""


def hint_tiers(design, endpoint):
    # the flop's own name first, then the names around it, then those of its launching flop
    def net_names(cell):
        names = []
        for bits in design.cells.get(cell, {}).get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int) and bit in design.net_name:
                    names.append(design.net_name[bit])
        return names

    pin_bit = design.bit(endpoint["cell"], endpoint["pin"])
    siblings = [cell for cell, _ in design.sinks.get(pin_bit, [])]
    return [[endpoint["cell"]], net_names(endpoint["cell"]), siblings,
            [endpoint["source"]], net_names(endpoint["source"])]


def owner(design, listed, endpoint):
    cell_file = source_file(design, endpoint["cell"])
    for tier in hint_tiers(design, endpoint):
        votes = {}
        for crossing in listed:
            files = WRAPPER_FILES.get(crossing["kind"])
            if files is not None and cell_file and cell_file not in files:
                continue
            for name in crossing["names"]:
                count = sum(under(hint, name) for hint in tier)
                if count and classify(design, crossing, endpoint):
                    votes[name] = (count, len(name), crossing)
        if votes:
            name = max(votes, key=lambda key: votes[key][:2])
            return votes[name][2], name
    return None


def classify(design, crossing, endpoint):
    kind = crossing["kind"]
    cell_file = source_file(design, endpoint["cell"])
    launch_file = source_file(design, endpoint["source"])
    sides = (crossing["from"], crossing["to"])
    forward = (endpoint["from"], endpoint["to"]) == sides
    backward = (endpoint["to"], endpoint["from"]) == sides
    direction = (endpoint["from"], endpoint["to"])
    if endpoint["role"] == "async" and kind != "restart control":
        if kind in ("asynchronous FIFO", "Gray count") and (forward or backward):
            return ("reset", *direction)
        if kind in ("reset synchronizer", "reset register") and endpoint["to"] == crossing["to"]:
            return ("reset", *direction)
        return None
    if kind == "restart control":
        return ("restart control", *direction) if endpoint["role"] in ("control", "async") and forward else None
    if kind == "asynchronous FIFO" and cell_file == "lm_sync2.sv" and (forward or backward):
        if launch_file == "lm_async_fifo.sv":
            return ("gray", *direction)
        if launch_file == "lm_reset_sync.sv" and backward:
            return ("level", *direction)
    elif kind == "request and acknowledge" and launch_file == "lm_req_ack.sv" and (forward or backward):
        if cell_file == "lm_sync2.sv":
            return ("level", *direction)
        if cell_file in ("lm_req_ack.sv", ""):
            return ("handshake data", *direction)
    elif kind == "two-flop synchronizer" and cell_file == "lm_sync2.sv" and forward:
        return ("level", *direction)
    elif kind == "Gray count" and cell_file == "lm_sync2.sv" and forward:
        return ("gray", *direction)
    elif kind == "toggle handshake data" and forward:
        return ("handshake data", *direction)
    return None


def main():
    parser = argparse.ArgumentParser(
        description="check every clock crossing of a routed design against its listed bound")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", help="delays written by nextpnr --sdf for the same run; made from the netlist if absent")
    parser.add_argument("--list", default=str(Path(__file__).resolve().parents[2] / "doc" / "clocks_and_resets.rst"),
                        help="document with the clock table, the crossing table and the bound table")
    parser.add_argument("--verbose", action="store_true", help="print every endpoint of every crossing")
    parser.add_argument("--structure-only", action="store_true",
                        help="match the crossings against the list without delays; always exits non-zero")
    parser.add_argument("--placement-estimate", action="store_true",
                        help="accept a placed netlist and use nextpnr's delay estimates; always exits non-zero")
    args = parser.parse_args()

    clocks = read_clocks(args.list)
    listed, bounds = read_crossings(args.list, clocks)

    netlist = json.load(open(args.routed))
    module = netlist["modules"].get("top") or next(iter(netlist["modules"].values()))
    settings = module.get("settings", {})
    routed = settings.get("route", "0").strip("0 ") != ""
    if not routed and not (args.structure_only or args.placement_estimate):
        fail_usage(f"{args.routed} is not routed")

    if args.structure_only:
        timing = ({}, {}, {})
    elif args.sdf:
        timing = read_sdf(args.sdf)
    else:
        timing = read_sdf(write_sdf(args.routed, settings))

    design = Design(module)
    checker = Crossings(design, timing, clocks)
    endpoints = checker.endpoints()

    groups = {}
    unlisted = []
    for endpoint in endpoints:
        found = owner(design, listed, endpoint)
        signal = found and classify(design, found[0], endpoint)
        if not signal:
            unlisted.append(endpoint)
            continue
        crossing, name = found
        key = (name, *signal)
        groups.setdefault(key, {"crossing": crossing, "endpoints": []})["endpoints"].append(endpoint)

    status = 0
    print(f"{'instance':44} {'signal class':16} {'from':>8} {'to':>8} {'bits':>4} {'worst ns':>9} {'bound ns':>9}  verdict")
    for (name, signal, source, target), group in sorted(groups.items()):
        crossing = group["crossing"]
        worst = max(group["endpoints"], key=lambda entry: -1 if entry["delay"] is None else entry["delay"])
        missing = [entry for entry in group["endpoints"] if entry["delay"] is None]
        bound = bound_ns(bounds.get(signal), source, target, clocks)
        verdict = "ok"
        if signal not in bounds:
            verdict = f"FAIL no bound for '{signal}'"
        elif args.structure_only:
            verdict = "delay not checked"
        elif missing and bound is not None:
            verdict = f"FAIL no delay for {missing[0]['cell']}.{missing[0]['pin']}"
        elif bound is not None and worst["delay"] > bound:
            verdict = "FAIL too slow"
        if signal in ("gray", "level") and source != ASYNC:
            logic = [entry for entry in group["endpoints"] if entry["depth"] > 0]
            if logic:
                verdict = f"FAIL logic before {logic[0]['cell']}.{logic[0]['pin']}"
        if verdict.startswith("FAIL"):
            status = 1
        shown = "-" if worst["delay"] is None else f"{worst['delay']:.3f}"
        limit = "none" if bound is None else f"{bound:.3f}"
        print(f"{name:44} {signal:16} {source:>8} {target:>8} {len(group['endpoints']):4} {shown:>9} {limit:>9}  {verdict}")
        if verdict == "FAIL too slow":
            print(f"    worst path {worst['source']} -> {worst['cell']}.{worst['pin']}, {worst['depth']} logic cells")
        if args.verbose:
            for entry in sorted(group["endpoints"], key=lambda entry: (entry["cell"], entry["pin"])):
                delay = "-" if entry["delay"] is None else f"{entry['delay']:.3f}"
                print(f"    {entry['source']} -> {entry['cell']}.{entry['pin']}  {delay} ns, "
                      f"{entry['depth']} logic cells")

    found_names = {key[0] for key in groups}
    for crossing in listed:
        for name in crossing["names"]:
            if name not in found_names:
                print(f"FAIL listed crossing {name} ({crossing['kind']}, {crossing['from']} to {crossing['to']}) "
                      f"is not in the design")
                status = 1
    for endpoint in sorted(unlisted, key=lambda entry: entry["cell"]):
        print(f"FAIL crossing not in the list: {endpoint['source']} ({endpoint['from']}) -> "
              f"{endpoint['cell']}.{endpoint['pin']} ({endpoint['to']}, {endpoint['role']})")
        status = 1
    for error in sorted(set(checker.errors)):
        print(f"FAIL {error}")
        status = 1

    if args.structure_only:
        print("crossings: delays not checked (structure only)")
        sys.exit(1)
    if args.placement_estimate:
        print(f"crossings: placement estimate only, routed delays not checked ({'no' if status == 0 else 'a'} "
              f"failure in the estimate)")
        sys.exit(1)
    print(f"crossings: {'PASS' if status == 0 else 'FAIL'}, {len(groups)} groups, {len(endpoints)} endpoints, "
          f"{len(unlisted)} unlisted")
    sys.exit(status)


def bound_ns(bound, source, target, clocks):
    if bound is None or bound[0] == "none" or source == ASYNC:
        return None
    if bound[0] == "to":
        return bound[1] * clocks[target]["period"]
    if bound[0] == "min":
        return min(clocks[source]["period"], clocks[target]["period"])
    return bound[1]


def write_sdf(routed, settings):
    # nextpnr reloads a routed netlist with its placement and routing and only writes the delays
    devices = {"lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k",
               "lfe5um_85f": "--um-85k", "lfe5um5g_85f": "--um5g-85k"}
    device = devices.get(settings.get("arch.type", ""))
    if device is None or "arch.package" not in settings or "arch.speed" not in settings:
        fail_usage(f"{routed}: device, package or speed grade not recorded in the netlist")
    folder = Path(tempfile.mkdtemp(prefix="crossings."))
    command = ["nextpnr-ecp5", "-q", device, "--package", settings["arch.package"].strip(),
               "--speed", settings["arch.speed"].strip(), "--json", routed,
               "--no-pack", "--no-place", "--no-route", "--sdf", str(folder / "routed.sdf"),
               "--log", str(folder / "sdf.log")]
    if settings.get("arch.ooc", "0").strip("0 "):
        command.append("--out-of-context")
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not (folder / "routed.sdf").exists():
        fail_usage(f"nextpnr could not write delays for {routed}, see {folder / 'sdf.log'}")
    return folder / "routed.sdf"


def run_deep():
    # the cone walk recurses once per logic level, deeper than the default stack allows
    outcome = []

    def target():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
                outcome.append(1)
            else:
                outcome.append(stop.code or 0)

    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)


if __name__ == "__main__":
    run_deep()
