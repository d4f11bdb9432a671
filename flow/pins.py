import os
import re
import sys

import odb
from openroad import Design, Tech

flow = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.readDb(f"{flow}/2_2_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = block.getDataBase().getTech()

HALO = 20.0
CORNER_CLEARANCE = 10.0
PIN_DEPTH = 1.0
HORIZONTAL_PITCH, VERTICAL_PITCH = 0.42, 0.48


def fail(message):
    print(f"pins: {message}")
    sys.exit(1)


def to_dbu(value):
    return int(round(value * dbu))


def interface(name):
    if name == "clk" or name.startswith("hit_"):
        return "notch"
    if name.startswith("trk_") or name in ("busy", "frame_lost"):
        return "top"
    if name.startswith(("s_axi_", "scan_")) or name in ("axi_aclk", "axi_aresetn", "rst_n", "test_mode"):
        return "left"
    return None


def order(name):
    base = re.sub(r"\[\d+\]$", "", name)
    index = re.findall(r"\[(\d+)\]$", name)
    return base, int(index[0]) if index else -1


# outline and the free spans of each edge
die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu
corners = [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()]
notch_x = min(x for x, y in corners if 0 < x < width)
notch_y = min(y for x, y in corners if 0 < y < height)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def free_spans(low, high, covered):
    spans, start = [], low
    for begin, end in sorted(covered):
        if begin > start:
            spans.append((start, min(begin, high)))
        start = max(start, end)
    if start < high:
        spans.append((start, high))
    return [(a, b) for a, b in spans if b - a > 0]


left_covered = [(b.yMin() / dbu - HALO, b.yMax() / dbu + HALO) for b in macros if b.xMin() == 0]
top_covered = [(b.xMin() / dbu - HALO, b.xMax() / dbu + HALO) for b in macros if b.yMax() / dbu > height - HALO]
left_span = max(free_spans(CORNER_CLEARANCE, height - CORNER_CLEARANCE, left_covered), key=lambda s: s[1] - s[0])
top_span = free_spans(CORNER_CLEARANCE, width - CORNER_CLEARANCE, top_covered)[-1]

ports = {"notch": [], "top": [], "left": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = interface(bterm.getName())
    if side is None:
        fail(f"port {bterm.getName()} belongs to no interface")
    ports[side].append(bterm)
for side in ports:
    ports[side].sort(key=lambda bterm: order(bterm.getName()))


def spread(count, low, high, pitch):
    """Track positions spread evenly over a span."""
    step = (high - low) / count
    if step < 2 * pitch:
        fail(f"{count} pins do not fit in {high - low:.1f} um")
    return [round((low + step * (i + 0.5)) / pitch) * pitch for i in range(count)]


def add_pin(bterm, layer_name, x, y, vertical_edge, inward):
    """One pin on a track centre at (x, y) on the edge, reaching inward by PIN_DEPTH."""
    layer = layers.findLayer(layer_name)
    half = layer.getWidth() // 2
    depth = to_dbu(PIN_DEPTH) * inward
    px, py = to_dbu(x), to_dbu(y)
    pin = odb.dbBPin_create(bterm)
    if vertical_edge:
        odb.dbBox_create(pin, layer, min(px, px + depth), py - half, max(px, px + depth), py + half)
    else:
        odb.dbBox_create(pin, layer, px - half, min(py, py + depth), px + half, max(py, py + depth))
    pin.setPlacementStatus("FIRM")


# left edge: AXI, resets and test, in the gap between the station 1 and station 2 banks
for bterm, y in zip(ports["left"], spread(len(ports["left"]), *left_span, HORIZONTAL_PITCH)):
    add_pin(bterm, "Metal3", 0.0, y, True, 1)

# top edge: track output and status, right of station 3
for bterm, x in zip(ports["top"], spread(len(ports["top"]), *top_span, VERTICAL_PITCH)):
    add_pin(bterm, "Metal4", x, height, False, -1)

# notch: low strips up its left edge, the controls and clock at the inner corner, high strips along its top
hit = ports["notch"]
data = [b for b in hit if b.getName().startswith("hit_data")]
controls = [b for b in hit if not b.getName().startswith("hit_data")]
up_left = data[: len(data) // 2] + controls[: len(controls) // 2]
along_top = controls[len(controls) // 2:] + data[len(data) // 2:]
for bterm, y in zip(up_left, spread(len(up_left), CORNER_CLEARANCE, notch_y - CORNER_CLEARANCE, HORIZONTAL_PITCH)):
    add_pin(bterm, "Metal3", notch_x, y, True, -1)
# The top-edge pins stop short of the mask pair's halo, so that their registers sit below the
# mask channel's left mouth, where the mask read data comes out.
mouth_x = min(b.xMin() / dbu for b in macros if b.xMin() / dbu > notch_x) - HALO
for bterm, x in zip(along_top, spread(len(along_top), notch_x + CORNER_CLEARANCE, mouth_x, VERTICAL_PITCH)):
    add_pin(bterm, "Metal4", x, notch_y, False, 1)

with open(f"{flow}/reports/pins.txt", "w") as report:
    report.write(f"left edge   {len(ports['left']):4} pins, y {left_span[0]:.1f} to {left_span[1]:.1f} um\n")
    report.write(f"top edge    {len(ports['top']):4} pins, x {top_span[0]:.1f} to {top_span[1]:.1f} um\n")
    report.write(f"notch left  {len(up_left):4} pins, y {CORNER_CLEARANCE:.1f} to {notch_y - CORNER_CLEARANCE:.1f} um\n")
    report.write(f"notch top   {len(along_top):4} pins, x {notch_x + CORNER_CLEARANCE:.1f} to {mouth_x:.1f} um\n")
print(open(f"{flow}/reports/pins.txt").read())

design.writeDb(f"{flow}/2_3_pins.odb")
