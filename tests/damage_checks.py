"""Writes a damaged copy of a netlist, a GDS file or a database, with one planted fault for a project check to find.

Run: damage_checks.py FAULT INPUT OUTPUT, with $PYTHON_EXE for withdrawn_gds and openroad -python for sram_clock
"""

import os
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)


def instances(text):
    return [(found, found[1], found[2].strip(), dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found[3])))
            for found in INSTANCE.finditer(text)]


def replace_pin(text, found, pin, net):
    block = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", found[0], count=1)
    return text[:found.start()] + block + text[found.end():]


def scan_cut(text):
    """The scan input of one flop in the middle of a chain left open."""
    cells = instances(text)
    outputs = {pins["Q"] for _, _, _, pins in cells if "Q" in pins}
    middle = [item for item in cells if item[3].get("SCD") in outputs]
    found, _, name, _ = middle[len(middle) // 2]
    print(f"scan input of {name} left open")
    return replace_pin(text, found, "SCD", "scan_cut_open")


def scan_enable(text):
    """The scan enable of one flop in the middle of a chain tied low, so that it takes its functional input."""
    cells = instances(text)
    low = next(pins["L_LO"] for _, cell, _, pins in cells if cell.startswith("sg13g2_tielo"))
    outputs = {pins["Q"] for _, _, _, pins in cells if "Q" in pins}
    middle = [item for item in cells if item[3].get("SCD") in outputs]
    found, _, name, _ = middle[len(middle) // 3]
    print(f"scan enable of {name} tied to {low}")
    return replace_pin(text, found, "SCE", low)


def reset_less(text):
    """The flop behind hit_ready without its reset, holding its own output."""
    cells = instances(text)
    driver = {net: item for item in cells for pin, net in item[3].items() if pin in ("Q", "X")}
    high = next(pins["L_HI"] for _, cell, _, pins in cells if cell.startswith("sg13g2_tiehi"))
    net = "hit_ready"
    while net in driver and "A" in driver[net][3] and "CLK" not in driver[net][3]:
        net = driver[net][3]["A"]
    found, _, name, pins = driver[net]
    print(f"{name} drives hit_ready, now without reset and holding {pins['Q']}")
    text = replace_pin(text, found, "D", pins["Q"])
    found = next(item[0] for item in instances(text) if item[2] == name)
    return replace_pin(text, found, "RESET_B", high)


def withdrawn_netlist(text):
    """One instance of the withdrawn SRAM beside the others."""
    at = text.rindex("endmodule")
    return text[:at] + f" {WITHDRAWN} \\u_store.u_spare.u_macro  (.A_CLK(clk));\n" + text[at:]


def withdrawn_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    spare = layout.create_cell(WITHDRAWN)
    spare.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(spare.cell_index(), db.Trans()))
    layout.write(target)


def sram_clock(source, target):
    """One SRAM clocked from the leaf that clocks its own read-data register."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    memory = sorted(memories, key=lambda inst: inst.getName())[-1]
    pending = [iterm.getNet() for iterm in memory.getITerms() if iterm.getMTerm().getName().startswith("A_DOUT")
               and iterm.getNet()]
    leaf = None
    while pending and leaf is None:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isBlock():
                continue
            if inst.findITerm("CLK") is not None:
                leaf = inst.findITerm("CLK").getNet()
                break
            pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    clock = memory.findITerm("A_CLK")
    print(f"{memory.getName()} clocked from {leaf.getName()}, instead of {clock.getNet().getName()}")
    clock.disconnect()
    clock.connect(leaf)
    odb.write_db(db, target)


fault, source, target = sys.argv[1:4]
if fault == "withdrawn_gds":
    withdrawn_gds(source, target)
elif fault == "sram_clock":
    sram_clock(source, target)
    sys.stdout.flush()
    os._exit(0)
else:
    damaged = globals()[fault](open(source).read())
    with open(target, "w") as out:
        out.write(damaged)
