# ties every cell of pipeline b, and the carry cells that the packer renamed in its chains, to the
# box (2, 2) to (15, 15) in the upper left corner
ctx.createRectangularRegion("corner", 2, 2, 15, 15)


def every(sequence):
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


def carry_chain(start):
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


def in_pipeline_b(cell):
    if cell.name.startswith("b."):
        return True
    if not cell.name.startswith("$nextpnr_CCU2C"):
        return False
    return any(member.name.startswith("b.") for member in carry_chain(cell))


tied = 0
for name, cell in every(ctx.cells):
    if in_pipeline_b(cell):
        ctx.constrainCellToRegion(name, "corner")
        tied += 1
print("tied", tied, "cells")
