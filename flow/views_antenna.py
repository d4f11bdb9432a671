import os
import re
import sys

from openroad import Design, Tech

flow = os.environ["FLOW_DIR"]
database = os.environ.get("VIEWS_DB", f"{flow}/6_final.odb")
views = os.environ.get("VIEWS_DIR", f"{flow}/views")
lef_path = f"{views}/murre_tfp.lef"

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def fail(message):
    print(f"views_antenna: {message}")
    sys.exit(1)


# gate area of the inputs that a net reaches, diffusion area of its drivers and diodes
# A kit pin may list its gate area once for each layer from which the gate is seen, so each pin
# counts its largest entry once.
def areas(net):
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
            gate += max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)
        diffusion += max((area for area, _ in mterm.getDiffArea()), default=0.0)
    return gate, diffusion


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".") if value else "0"


pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        fail(f"pin {bterm.getName()} has shapes on {len(layers)} layers, one wanted")
    net = bterm.getNet()
    gate, diffusion = areas(net) if net else (0.0, 0.0)
    pins[bterm.getName()] = (layers.pop(), gate, diffusion)

# antenna statements after the USE line of each signal pin
# The chip's router and antenna check read them as the hierarchical antenna model of LEF 5.8, on
# the pin's own layer, where the chip's wire first meets the block's net.
with open(lef_path) as source:
    text = source.read()
written = set()


def add_antenna(found):
    name = found.group(1)
    if name not in pins:
        return found.group(0)
    layer, gate, diffusion = pins[name]
    written.add(name)
    return (f"{found.group(0)}"
            f"    ANTENNADIFFAREA {number(diffusion)} LAYER {layer} ;\n"
            f"    ANTENNAMODEL OXIDE1 ;\n"
            f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;\n")


text = re.sub(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n", add_antenna, text, flags=re.M)
missing = sorted(set(pins) - written)
if missing:
    fail(f"{len(missing)} signal pins not found in {lef_path}, such as {missing[0]}")
with open(lef_path, "w") as out:
    out.write(text)

gated = sum(1 for _, gate, _ in pins.values() if gate > 0)
driven = sum(1 for _, _, diffusion in pins.values() if diffusion > 0)
print(f"views_antenna: {len(pins)} signal pins, {gated} with gate area, {driven} with diffusion area")
