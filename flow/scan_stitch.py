import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.readDb(f"{flow}/3_1_global_place.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

CHAINS = 16
BALANCE = 0.10
BAND = 16
SYNCHRONIZER = re.compile(r"\.stage[12](\$|$)")


def fail(message):
    print(f"scan_stitch: {message}")
    sys.exit(1)


def name(obj):
    return obj.getName().replace("\\", "")


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(flop):
    """The clock port behind a flop, through clock gates, buffers and inverters, and whether it is inverted."""
    net, inverted = flop.findITerm("CLK").getNet(), False
    for _ in range(32):
        if net is None:
            return None, inverted
        source = driver(net)
        if source is None:
            return None, inverted
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inverted
        cell = source.getInst().getMaster().getName()
        if "lgcp" in cell:
            net = source.getInst().findITerm("CLK").getNet()
        elif cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            inverted ^= cell.startswith("sg13g2_inv_")
            net = source.getInst().findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def reconnect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def port_buffer(bterm):
    """The buffer at a port, which the floorplan put there."""
    net = bterm.getNet()
    items = list(net.getITerms()) if net is not None else []
    if len(items) != 1 or not items[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        fail(f"port {bterm.getName()} has no buffer of its own")
    return items[0].getInst()


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# scan flops by clock domain
domains = {}
flops = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    clock, inverted = clock_source(inst)
    if clock not in ("clk", "axi_aclk"):
        fail(f"{name(inst)} is clocked from {clock}, not from clk or axi_aclk")
    if inverted:
        fail(f"{name(inst)} takes the falling edge of {clock}")
    domains[inst.getName()] = clock
    flops.append(inst)
total = len(flops)

# Flops in a memory channel count as standing at its mouth, and a chain runs through them in
# along the lower bank and back along the upper one, so that it never crosses a bank.
channels = []
for line in open(f"{flow}/reports/channel_boxes.txt"):
    group, *values = line.split()
    channels.append((group, *(float(value) for value in values)))
channel_cells = {line.strip().replace("\\", "") for line in open(f"{flow}/reports/channel_cells.txt") if line.strip()}


def channel_of(inst):
    x, y = centre(inst)
    for channel in channels:
        if channel[1] <= x < channel[3] and channel[2] <= y < channel[4]:
            return channel
    return None


def location(inst):
    channel = channel_of(inst)
    return centre(inst) if channel is None else (channel[5], channel[6])


def through_channels(members):
    ordered, done = [], set()
    for flop in members:
        channel = channel_of(flop)
        if channel is None:
            ordered.append(flop)
        elif channel[0] not in done:
            done.add(channel[0])
            inside = [f for f in members if channel_of(f) == channel]
            lower = sorted((f for f in inside if centre(f)[1] < channel[6]), key=lambda f: abs(centre(f)[0] - channel[5]))
            upper = sorted((f for f in inside if centre(f)[1] >= channel[6]), key=lambda f: abs(centre(f)[0] - channel[5]),
                           reverse=True)
            ordered += lower + upper
    return ordered


# Every chain runs out from the scan pins on the left edge and back to them. A chain must not
# start or end in a channel, whose nets leave only through the mouth, nor on a synchronizer stage,
# which the crossing check then finds driving a port or taking a port's data.
scan_in = [block.findBTerm(f"scan_in[{index}]") for index in range(CHAINS)]
scan_out = [block.findBTerm(f"scan_out[{index}]") for index in range(CHAINS)]
if None in scan_in + scan_out:
    fail("ports scan_in[0:15] and scan_out[0:15] are missing")
pins = [pin_centre(bterm) for bterm in scan_in + scan_out]
origin = (min(x for x, _ in pins), sum(y for _, y in pins) / len(pins))


def may_end(inst):
    return channel_of(inst) is None and name(inst) not in channel_cells and not SYNCHRONIZER.search(name(inst))


def angle(inst):
    x, y = location(inst)
    return math.atan2(y - origin[1], x - origin[0])


def radius(inst):
    return distance(location(inst), origin)


def depth(inst):
    channel = channel_of(inst)
    return 0.0 if channel is None else abs(centre(inst)[0] - channel[5])


# The smaller domain comes first, so that exactly one chain changes clock, and does so once.
order = sorted(set(domains.values()), key=lambda clock: (sum(1 for c in domains.values() if c == clock), clock))
rank = {clock: index for index, clock in enumerate(order)}
flops.sort(key=lambda inst: (rank[domains[inst.getName()]], angle(inst), radius(inst), depth(inst)))
sizes = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
bounds = [sum(sizes[:index]) for index in range(CHAINS + 1)]
first_clock = [domains[flops[bounds[index]].getName()] for index in range(CHAINS)]
last_clock = [domains[flops[bounds[index + 1] - 1].getName()] for index in range(CHAINS)]

# ends: the free flops of the right domain nearest the pins, the closest pairs first
pairs = []
for index in range(CHAINS):
    for kind, pin, clock in (("first", pins[index], first_clock[index]), ("last", pins[CHAINS + index], last_clock[index])):
        pairs += [(distance(centre(f), pin), index, kind, f) for f in flops if domains[f.getName()] == clock and may_end(f)]
pairs.sort(key=lambda pair: pair[0])
ends = {}
taken = set()
for _, index, kind, flop in pairs:
    if (index, kind) not in ends and flop.getName() not in taken:
        ends[index, kind] = flop
        taken.add(flop.getName())
if len(ends) != 2 * CHAINS:
    fail("too few flops may end a chain")


def out_and_back(members):
    """Out along the lower half of each band of radius and back along the upper half, a channel's flops on the way out."""
    outward = [f for f in members if channel_of(f) is not None]
    inward = []
    outside = sorted((f for f in members if channel_of(f) is None), key=radius)
    for first in range(0, len(outside), BAND):
        band = sorted(outside[first:first + BAND], key=angle)
        outward += band[:len(band) // 2]
        inward += band[len(band) // 2:]
    return through_channels(sorted(outward, key=radius)) + through_channels(sorted(inward, key=radius, reverse=True))


# the other flops in sectors about the pins, each domain of a sector out and back on its own
rest = [f for f in flops if f.getName() not in taken]
chains = []
start = 0
for index in range(CHAINS):
    sector = rest[start:start + sizes[index] - 2]
    start += sizes[index] - 2
    members = [ends[index, "first"]]
    for clock in order:
        members += out_and_back([f for f in sector if domains[f.getName()] == clock])
    chains.append(members + [ends[index, "last"]])

lengths = [len(members) for members in chains]
mean = total / CHAINS
if sum(lengths) != total or max(abs(length - mean) for length in lengths) > BALANCE * mean:
    fail(f"chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, against a mean of {mean:.0f}")
for index, members in enumerate(chains):
    changes = sum(1 for a, b in zip(members, members[1:]) if domains[a.getName()] != domains[b.getName()])
    if changes > 1:
        fail(f"chain {index} changes its clock {changes} times")

# lockup latch at the clock change
# The latch is open while the launching clock is low, so the bit launched on a rising edge of the
# last flop of one domain reaches the first flop of the other half a shift period later. Shift then
# tolerates nearly half a period of skew between the two clock ports in either direction.
LATCH = "sg13g2_dllrq_1"
TIE = "sg13g2_tiehi"
launches = {}
for index, members in enumerate(chains):
    for launch, capture in zip(members, members[1:]):
        if domains[launch.getName()] != domains[capture.getName()]:
            launches[launch.getName()] = index


def lockup(index, launch, data):
    latch = odb.dbInst_create(block, db.findMaster(LATCH), f"scan_lockup_{index}")
    tie = odb.dbInst_create(block, db.findMaster(TIE), f"scan_lockup_{index}_tie")
    high = odb.dbNet_create(block, f"scan_lockup_{index}_high")
    out = odb.dbNet_create(block, f"scan_lockup_{index}_q")
    latch.findITerm("D").connect(data)
    latch.findITerm("GATE_N").connect(launch.findITerm("CLK").getNet())
    tie.findITerm("L_HI").connect(high)
    latch.findITerm("RESET_B").connect(high)
    latch.findITerm("Q").connect(out)

    # beside the launching flop, for the legalizer to settle
    x, y = launch.getLocation()
    x += launch.getMaster().getWidth()
    for inst in (latch, tie):
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        x += inst.getMaster().getWidth()
    return out


# scan enable to every flop, behind the port buffer
scan_enable = port_buffer(block.findBTerm("scan_en")).findITerm("X").getNet()
for members in chains:
    for flop in members:
        reconnect(flop.findITerm("SCE"), scan_enable)

# scan_in[i] through the chain to scan_out[i]
for index, members in enumerate(chains):
    data = port_buffer(scan_in[index]).findITerm("X").getNet()
    for flop in members:
        reconnect(flop.findITerm("SCD"), data)
        data = flop.findITerm("Q").getNet()
        if flop.getName() in launches:
            data = lockup(index, flop, data)

    # scan_out is tied low in the RTL: its tie cell goes, and the port buffer takes the last flop's output
    output_buffer = driver(scan_out[index].getNet())
    if not isinstance(output_buffer, odb.dbITerm) or not output_buffer.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        fail(f"port scan_out[{index}] has no buffer of its own")
    buffer_input = output_buffer.getInst().findITerm("A")
    old = buffer_input.getNet()
    buffer_input.disconnect()
    if old is not None and old.getBTermCount() == 0 and old.getITermCount() <= 1:
        for iterm in list(old.getITerms()):
            if iterm.getInst().getMaster().getName().startswith("sg13g2_tie"):
                odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(old)
    buffer_input.connect(data)

with open(f"{flow}/reports/scan_chains.txt", "w") as report:
    report.write(f"{'chain':>5} {'clocks':<14} {'flops':>5} {'first':>8} {'last':>8}  first and last flop\n")
    for index, members in enumerate(chains):
        clocks = "+".join(dict.fromkeys(domains[f.getName()] for f in members))
        near_in = distance(centre(members[0]), pins[index])
        near_out = distance(centre(members[-1]), pins[CHAINS + index])
        report.write(f"{index:5} {clocks:<14} {len(members):5} {near_in:6.1f} um {near_out:6.1f} um  "
                     f"{name(members[0])}, {name(members[-1])}\n")
    report.write(f"\nchains of {min(lengths)} to {max(lengths)} flops; distances are from the scan pin to the flop\n")
    for index, members in enumerate(chains):
        report.write(f"\nchain {index} scan_in[{index}] -> scan_out[{index}]\n")
        for flop in members:
            report.write(f"  {name(flop)}\n")
            if flop.getName() in launches:
                report.write(f"  scan_lockup_{index} ({LATCH}, open while {domains[flop.getName()]} is low)\n")
print("".join(open(f"{flow}/reports/scan_chains.txt").readlines()[:CHAINS + 3]))

design.writeDb(f"{flow}/3_2_scan_stitch.odb")
