import os
import sys

import odb
from openroad import Design, Tech

flow = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.readDb(f"{flow}/3_1_global_place.odb")
block = design.getBlock()

CHAINS = 16


def fail(message):
    print(f"scan_stitch: {message}")
    sys.exit(1)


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


# scan flops by clock domain
domains = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    clock, inverted = clock_source(inst)
    if clock not in ("clk", "axi_aclk"):
        fail(f"{inst.getName()} is clocked from {clock}, not from clk or axi_aclk")
    if inverted:
        fail(f"{inst.getName()} takes the falling edge of {clock}")
    domains.setdefault(clock, []).append(inst)
total = sum(len(flops) for flops in domains.values())

# chains shared out by domain size, at least one each
shares = {clock: max(1, round(CHAINS * len(flops) / total)) for clock, flops in domains.items()}
largest = max(shares, key=shares.get)
shares[largest] += CHAINS - sum(shares.values())

# Flops in a memory channel count as standing at its mouth, and a chain runs through them in
# along the lower bank and back along the upper one, so that it never crosses a bank.
dbu = block.getDbUnitsPerMicron()
channels = []
for line in open(f"{flow}/reports/channel_boxes.txt"):
    group, *values = line.split()
    channels.append((group, *(round(float(value) * dbu) for value in values)))


def channel_of(inst):
    x, y = inst.getLocation()
    for channel in channels:
        if channel[1] <= x < channel[3] and channel[2] <= y < channel[4]:
            return channel
    return None


def location(inst):
    channel = channel_of(inst)
    return inst.getLocation() if channel is None else (channel[5], channel[6])


def through_channels(members):
    ordered, done = [], set()
    for flop in members:
        channel = channel_of(flop)
        if channel is None:
            ordered.append(flop)
        elif channel[0] not in done:
            done.add(channel[0])
            inside = [f for f in members if channel_of(f) == channel]
            distance = lambda f: abs(f.getLocation()[0] - channel[5])
            lower = sorted((f for f in inside if f.getLocation()[1] < channel[6]), key=distance)
            upper = sorted((f for f in inside if f.getLocation()[1] >= channel[6]), key=distance, reverse=True)
            ordered += lower + upper
    return ordered


# each domain cut into vertical stripes of equal count, each stripe one chain, running up then down
chains = []
for clock in sorted(domains):
    flops = sorted(domains[clock], key=lambda inst: location(inst)[0])
    count = shares[clock]
    for stripe in range(count):
        members = flops[stripe * len(flops) // count:(stripe + 1) * len(flops) // count]
        members.sort(key=lambda inst: location(inst)[1], reverse=stripe % 2 == 1)
        members = through_channels(members)
        # a chain must not end on the first stage of a synchronizer
        if members[-1].getName().replace("\\", "").endswith("stage1") and len(members) > 1:
            members[-1], members[-2] = members[-2], members[-1]
        chains.append((clock, members))

# scan enable to every flop
scan_enable = block.findBTerm("scan_en").getNet()
for clock, members in chains:
    for flop in members:
        reconnect(flop.findITerm("SCE"), scan_enable)

# scan_in[i] through the chain to scan_out[i]
for index, (clock, members) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"ports scan_in[{index}] and scan_out[{index}] are missing")
    data = scan_in.getNet() or odb.dbNet_create(block, f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(data)
    for flop in members:
        reconnect(flop.findITerm("SCD"), data)
        data = flop.findITerm("Q").getNet()

    # scan_out is tied low in the RTL: its tie cell goes, and the port joins the last flop's output
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None and old.getBTermCount() == 0 and old.getITermCount() <= 1:
        for iterm in list(old.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_tie"):
                odb.dbInst_destroy(inst)
        odb.dbNet_destroy(old)
    scan_out.connect(data)

with open(f"{flow}/reports/scan_chains.txt", "w") as report:
    for index, (clock, members) in enumerate(chains):
        report.write(f"chain {index:2} {clock:<9} {len(members):5} flops\n")
    for index, (clock, members) in enumerate(chains):
        report.write(f"\nchain {index} scan_in[{index}] -> scan_out[{index}]\n")
        report.writelines(f"  {flop.getName().replace(chr(92), '')}\n" for flop in members)
print("".join(open(f"{flow}/reports/scan_chains.txt").readlines()[:CHAINS]))

design.writeDb(f"{flow}/3_2_scan_stitch.odb")
