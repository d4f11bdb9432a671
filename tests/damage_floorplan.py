"""Writes a copy of a placed database with planted floorplan and scan faults, for the floorplan check to fail on.

Run with openroad -python: damage_floorplan.py PLACED.odb DAMAGED.odb [FAULT]
Without FAULT every fault is planted: corner_moved, bank_turned, station_pushed, pin_moved,
port_unbuffered, chain_end_channel, chain_long and lockup_bypassed.
"""

import math
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def plain(name):
    return name.replace("[", "_").replace("]", "_").replace("__", "_")


def corner_moved():
    """The notch's inner corner one site to the right, with the corner below it, so that the outline stays an L."""
    site_width = block.getRows()[0].getSite().getWidth()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    box = block.getDieArea()
    inner = [(x, y) for x, y in points if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax()]
    if len(inner) != 1:
        raise ValueError(f"the outline has {len(inner)} inner corners, not one")
    notch_x = inner[0][0]
    moved = [(x + site_width if x == notch_x else x, y) for x, y in points]
    block.setDieArea(odb.Polygon(odb.Points([odb.Point(x, y) for x, y in moved])))
    print(f"notch corners moved from x {notch_x / 1000:g} to {(notch_x + site_width) / 1000:g} um")


def bank_turned():
    """A bank turned a quarter."""
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and "bank_2_1" in plain(inst.getName()):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R90")
            inst.setPlacementStatus("FIRM")
            break


def station_pushed():
    """Station 3 pushed against station 2."""
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and "bank_3_" in plain(inst.getName()):
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x - 100000, y)
            inst.setPlacementStatus("FIRM")


def pin_moved():
    """A track pin moved to the left edge."""
    term = block.findBTerm("trk_valid")
    for pin in term.getBPins():
        shapes = [(shape.getTechLayer(), shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) for shape in pin.getBoxes()]
        for shape in list(pin.getBoxes()):
            odb.dbBox_destroy(shape)
        for layer, width, height in shapes:
            odb.dbBox_create(pin, layer, 0, 1000000, height, 1000000 + width)


def port_unbuffered():
    """The buffer of the first input that drives logic through it taken out, its loads on the port net."""
    for term in sorted(block.getBTerms(), key=lambda term: term.getName()):
        items = list(term.getNet().getITerms()) if term.getIoType() == "INPUT" and term.getNet() is not None else []
        if len(items) != 1 or items[0].getMTerm().getName() != "A" or items[0].getInst().findITerm("X") is None:
            continue
        buffer = items[0].getInst()
        inner = buffer.findITerm("X").getNet()
        loads = [iterm for iterm in inner.getITerms() if iterm.getInst().getId() != buffer.getId()]
        if not any(re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()) is None for iterm in loads):
            continue
        print(f"{buffer.getName()} taken out of {term.getName()}")
        odb.dbInst_destroy(buffer)
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(term.getNet())
        odb.dbNet_destroy(inner)
        return
    raise ValueError("no buffered input drives logic")


def onward(net):
    """The first scan input or scan_out port reached from a net through buffers, and the pin that starts the way."""
    pending, seen = [(net, None)], set()
    while pending:
        current, entry = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(port.getName().startswith("scan_out[") for port in current.getBTerms()):
            return entry, None
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return entry or iterm, iterm.getInst()
            cell = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and (re.match(r"sg13g2_(buf|dlygate)", cell) or
                                          (re.match(r"sg13g2_dl[hl]", cell) and iterm.getMTerm().getName() == "D")):
                pending += [(out.getNet(), entry or iterm) for out in iterm.getInst().getITerms()
                            if out.isOutputSignal() and out.getNet() is not None]
    raise ValueError(f"no scan path onward from {net.getName()}")


def scan_chains():
    """Each chain as [(flop, net at its scan input, pin that takes its output onward)]."""
    chains = []
    for index in range(16):
        members = []
        _, flop = onward(block.findBTerm(f"scan_in[{index}]").getNet())
        while flop is not None:
            entry, following = onward(flop.findITerm("Q").getNet())
            members.append((flop, flop.findITerm("SCD").getNet(), entry))
            flop = following
        chains.append(members)
    return chains


def move_to_end(chains, source, first, count, target):
    """Flops first to first + count - 1 of one chain moved to the end of another, both chains kept whole."""
    run = chains[source][first:first + count]
    last, _, last_entry = chains[target][-1]
    if first == 0 or first + count >= len(chains[source]):
        raise ValueError("the run must lie inside its chain")
    moves = [(run[-1][2], run[0][1]), (run[0][0].findITerm("SCD"), last.findITerm("Q").getNet()),
             (last_entry, run[-1][0].findITerm("Q").getNet())]
    for iterm, net in moves:
        iterm.disconnect()
        iterm.connect(net)


def chain_end_channel():
    """A flop of a memory channel moved from the middle of one chain to the end of another."""
    channel_cells = {line.strip() for line in open(os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])),
                                                                "reports", "channel_cells.txt")) if line.strip()}
    chains = scan_chains()
    for source, members in enumerate(chains):
        for position, (flop, _, _) in enumerate(members[1:-1], 1):
            if flop.getName() in channel_cells:
                target = (source + 1) % len(chains)
                print(f"{flop.getName()} moved from chain {source} to the end of chain {target}")
                move_to_end(chains, source, position, 1, target)
                return
    raise ValueError("no channel flop inside a chain")


def chain_long():
    """A run of 30 % of the mean length moved from chain 1 to the end of chain 2."""
    chains = scan_chains()
    count = math.ceil(0.3 * sum(len(members) for members in chains) / len(chains))
    print(f"{count} flops moved from chain 1 to the end of chain 2, now {len(chains[2]) + count} long")
    move_to_end(chains, 1, len(chains[1]) // 4, count, 2)


def lockup_bypassed():
    """The lockup latch taken out and the flop after it fed from the latch's input."""
    latches = [inst for inst in block.getInsts() if re.match(r"sg13g2_dl[hl]", inst.getMaster().getName())]
    if len(latches) != 1:
        raise ValueError(f"{len(latches)} latches, not one lockup latch")
    latch = latches[0]
    data = latch.findITerm("D").getNet()
    loads = [iterm for iterm in latch.findITerm("Q").getNet().getITerms() if iterm.getMTerm().getName() == "SCD"]
    if len(loads) != 1:
        raise ValueError(f"{len(loads)} scan inputs after {latch.getName()}")
    print(f"{latch.getName()} taken out, {loads[0].getInst().getName()} takes {data.getName()}")
    loads[0].disconnect()
    loads[0].connect(data)
    odb.dbInst_destroy(latch)


faults = [corner_moved, bank_turned, station_pushed, pin_moved, port_unbuffered, chain_end_channel, chain_long, lockup_bypassed]
for fault in faults:
    if len(sys.argv) < 4 or fault.__name__ == sys.argv[3]:
        fault()
if len(sys.argv) > 3 and sys.argv[3] not in [fault.__name__ for fault in faults]:
    raise ValueError(f"no fault {sys.argv[3]}")

odb.write_db(db, sys.argv[2])

# openroad's Python treats SystemExit as an error, so leave directly
sys.stdout.flush()
os._exit(0)
