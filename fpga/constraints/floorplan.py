# nextpnr-ecp5 --pre-place script: ties the interface clock domains and units to the device edge of
# their pins. Boxes are in tiles, (x0, y0, x1, y1) inclusive, x from the left edge (0 to 126) and y
# from the top edge (0 to 95); logic tiles span x 2 to 124 and y 2 to 93.
import collections

REGIONS = [
    # rx_sclk, bank 6 on the left edge (rx pins at y 47 to 77)
    ("rx", (2, 36, 26, 93), "rx_sclk", ["core.rx_link."]),

    # record writer, mem_clk, upper left corner between bank 6 and the sdram a pins
    ("record_writer", (2, 2, 30, 60), None, ["core.packet_store.writer."]),

    # sdram controllers and packet store, mem_clk, banks 0 and 1 on the top edge
    ("sdram", (2, 2, 124, 20), None, ["core.sdram.", "core.packet_store."]),

    # tx_sclk, bank 3 on the right edge (tx pins at y 59 to 83)
    ("tx", (100, 44, 124, 88), "tx_sclk", ["core.tx_link.", "core.weight_unpack."]),

    # usb_clk, bank 4 on the bottom edge (usb pins at x 96 to 110); the host bridge's mem side stays
    # free, next to the registers it reads
    ("usb", (74, 78, 124, 93), "usb_clk", []),
]

# block RAMs and multipliers stay free, because their rows do not reach every region
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BOXES = {name: box for name, box, _, _ in REGIONS}


def region_by_name(cell_name):
    # the first match wins, so the writer stays out of the packet store's region
    for name, _, _, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            return name
    return None


def region_by_clock(clock_name):
    for name, _, clock, _ in REGIONS:
        if clock and clock_name and clock in clock_name:
            return name
    return None


def every(sequence):
    # the binding's iterators have no __iter__ of their own
    iterator = sequence if hasattr(sequence, "__next__") else iter(sequence)
    found = []
    while True:
        try:
            found.append(next(iterator))
        except StopIteration:
            return found


def net_of(cell, port_name):
    for name, port in every(cell.ports):
        if name == port_name:
            return port.net
    return None


def flop_region(cell):
    clock = net_of(cell, "CLK")
    return region_by_clock(clock.name if clock else None) or region_by_name(cell.name)


def logic_region(cell, flops):
    # a lut goes where the first flop it feeds goes
    output = net_of(cell, "F")
    if output is not None:
        for user in every(output.users):
            if user.cell is not None and user.cell.name in flops and flops[user.cell.name]:
                return flops[user.cell.name]
    return region_by_name(cell.name)


def carry_chain(start):
    # only carry links, from an FCO to an FCI; a chain's first FCI may hang on a constant net
    # that is shared by every chain
    chain = [start]
    seen = {start.name}
    for cell in chain:
        links = []
        carry_in = net_of(cell, "FCI")
        if carry_in is not None and carry_in.driver.cell is not None and carry_in.driver.port == "FCO":
            links.append(carry_in.driver.cell)
        carry_out = net_of(cell, "FCO")
        if carry_out is not None:
            links += [user.cell for user in every(carry_out.users) if user.port == "FCI"]
        for other in links:
            if other is not None and other.name not in seen:
                seen.add(other.name)
                chain.append(other)
    return chain


def apply(context):
    for name, box, _, _ in REGIONS:
        context.createRectangularRegion(name, *box)

    # the constant drivers feed every region and stay free
    cells = {cell_name: cell for cell_name, cell in every(context.cells)
             if str(cell.type) in KINDS and not cell_name.startswith("$PACKER")}
    flops = {cell_name: flop_region(cell) for cell_name, cell in cells.items() if str(cell.type) == "TRELLIS_FF"}
    regions = dict(flops)
    for cell_name, cell in cells.items():
        if cell_name in regions:
            continue
        if net_of(cell, "FCI") is not None or net_of(cell, "FCO") is not None:
            # a carry chain takes one region, that of most of its cells, so that the placer can
            # legalize it around its root
            chain = carry_chain(cell)
            votes = collections.Counter(logic_region(member, flops) for member in chain)
            votes.pop(None, None)
            chosen = votes.most_common(1)[0][0] if votes else None
            for member in chain:
                regions[member.name] = chosen
        elif "$DPRAM" in cell_name:
            # the cells of one distributed ram are placed together and go by their instance name
            regions[cell_name] = region_by_name(cell_name)
        else:
            regions[cell_name] = logic_region(cell, flops)

    counts = collections.Counter()
    for cell_name, region in regions.items():
        if region:
            context.constrainCellToRegion(cell_name, region)
            # kept in the written design for fpga/flow/unit_spread.py
            cells[cell_name].setAttr("floorplan_region", region)
            counts[region] += 1

    for name, box, _, _ in REGIONS:
        print(f"floorplan: {name} x {box[0]} to {box[2]}, y {box[1]} to {box[3]}, {counts[name]} cells")
        if counts[name] == 0:
            raise ValueError(f"floorplan: region {name} took no cell")


if "ctx" in globals():
    apply(ctx)  # noqa: F821
