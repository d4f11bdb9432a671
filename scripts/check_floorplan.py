"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run with openroad -python: check_floorplan.py FLOORPLAN.odb PLACED.odb [--reports DIR] [--outline FILE]
DIR holds the flow's channel_boxes.txt and channel_cells.txt, by default the reports folder beside FLOORPLAN.odb.
FILE holds the corners of the L, by default flow/murre_tfp.outline.
"""

import argparse
import glob
import os
import re
import sys

import odb

# targets
STARTING_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 70.0
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
SHARE_TOLERANCE = 0.01
WIDTH_MIN = 2060.0
HALO = 20.0
BANK_CHANNEL = (95.0, 130.0)
STATION_CHANNEL_MIN = 200.0
ROW_BAND_MIN = 60.0
HIT_PIN_ROW_DISTANCE = 30.0
CHAINS = 16
CHAIN_BALANCE = 0.10
SCAN_END_DISTANCE = 120.0
PORT_BUFFER_DISTANCE = 20.0
CLOCK_PORTS = ("clk", "axi_aclk")
SYNCHRONIZER = re.compile(r"\.stage[12](\$|$)")
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(value):
    return value / 1000.0


def read_outline(path, dbu):
    """Corners in database units, or None when a line is not a corner."""
    corners = []
    for line in open(path):
        text = line.split("#")[0].split()
        if not text:
            continue
        try:
            x, y = (round(float(value) * dbu) for value in text)
        except ValueError:
            return None
        corners.append((x, y))
    return corners


def normal(points):
    """A closed polygon's corners counterclockwise from its lowest left corner, repeated points dropped."""
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    first = points.index(min(points)) if points else 0
    return points[first:] + points[:first]


def box(shape):
    return (um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        total += um(master.getWidth()) * um(master.getHeight())
    return total


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = inst
    return found


def midpoint(shape):
    return ((um(shape.xMin()) + um(shape.xMax())) / 2, (um(shape.yMin()) + um(shape.yMax())) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("floorplan")
parser.add_argument("placed")
parser.add_argument("--reports")
parser.add_argument("--outline", default="flow/murre_tfp.outline")
args = parser.parse_args()
reports = args.reports or os.path.join(os.path.dirname(os.path.abspath(args.floorplan)), "reports")

# databases
floorplan_db, floorplan = load(args.floorplan)
placed_db, block = load(args.placed)

# the exact corners of the committed outline, on the site and row grid
dbu = floorplan.getDbUnitsPerMicron()
site = floorplan.getRows()[0].getSite() if floorplan.getRows() else None
try:
    outline = read_outline(args.outline, dbu)
    problem = "" if outline else "a line that is not a corner"
except OSError as error:
    outline, problem = None, str(error)
if not problem and site is None:
    problem = "no rows in the floorplan"
if not problem:
    off_grid = [f"({um(x):g}, {um(y):g})" for x, y in outline if x % site.getWidth() or y % site.getHeight()]
    problem = f"corners off the site and row grid: {', '.join(off_grid)}" if off_grid else ""
check("outline data", not problem, problem or f"{len(outline)} corners in {args.outline}, "
      f"on the {um(site.getWidth()):g} x {um(site.getHeight()):g} um grid")
wanted = normal(outline or [])
for label, database in (("floorplan", floorplan), ("placed design", block)):
    drawn = normal([(p.getX(), p.getY()) for p in database.getDieAreaPolygon().getPoints()])
    moved = ", ".join(f"({um(x):g}, {um(y):g})" for x, y in drawn if (x, y) not in wanted)
    kept = ", ".join(f"({um(x):g}, {um(y):g})" for x, y in wanted if (x, y) not in drawn)
    check(f"outline of the {label}", bool(wanted) and drawn == wanted,
          f"{len(drawn)} corners, " + ("as committed" if drawn == wanted else
                                       f"{moved or 'none'} drawn in place of {kept or 'none'}"))

# outline
die = block.getDieArea()
width = um(die.xMax() - die.xMin())
height = um(die.yMax() - die.yMin())
corners = [(um(p.getX()), um(p.getY())) for p in block.getDieAreaPolygon().getPoints()]
corners = [corner for index, corner in enumerate(corners) if corner != corners[index - 1]]
inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
check("outline is an L", len(set(corners)) == 6 and len(inner) == 1, f"{len(set(corners))} corners")
notch_x, notch_y = inner[0] if inner else (width, 0.0)
notch_width = width - notch_x
notch_height = notch_y
check("notch width", abs(notch_width / width - NOTCH_WIDTH_SHARE) <= SHARE_TOLERANCE,
      f"{notch_width:.2f} of {width:.2f} um")
check("notch height", abs(notch_height / height - NOTCH_HEIGHT_SHARE) <= SHARE_TOLERANCE,
      f"{notch_height:.2f} of {height:.2f} um")
check("width for the notch", width >= WIDTH_MIN, f"{width:.2f} um, at least {WIDTH_MIN}")
l_area = width * height - notch_width * notch_height

# utilization of the L
placed_macros = macros(block)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in placed_macros.values())
synthesized = cell_area(floorplan)
starting = 100.0 * (synthesized + macro_area) / l_area
check("starting utilization", abs(starting - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{starting:.1f} % of the L from {synthesized:.0f} um2 of cells")
placed_area = cell_area(block)
placed = 100.0 * (placed_area + macro_area) / l_area
check("placed utilization", placed <= PLACED_UTILIZATION_MAX, f"{placed:.1f} % of the L, at most {PLACED_UTILIZATION_MAX}")

# macros
banks = {}
masks = {}
for name, inst in placed_macros.items():
    found = re.search(r"u_bank\D*(\d)\D+(\d)", name)
    if "u_store" in name and found:
        banks[(int(found[1]), int(found[2]))] = inst
    found = re.search(r"u_mask\D*(\d)", name)
    if "u_hit" in name and found:
        masks[int(found[1])] = inst
check("ten macros", len(banks) == 8 and len(masks) == 2 and len(placed_macros) == 10,
      f"{len(banks)} banks, {len(masks)} mask macros, {len(placed_macros)} in all")

grid = placed_db.getTech().getManufacturingGrid()
for name, inst in sorted(placed_macros.items()):
    x, y = inst.getLocation()
    check(f"{name} placed", inst.getPlacementStatus() == "FIRM" and x % grid == 0 and y % grid == 0
          and inst.getOrient() in ("R0", "MX") and inst.getBBox().xMax() <= die.xMax()
          and inst.getBBox().yMax() <= die.yMax(), f"{inst.getOrient()} at ({um(x):.3f}, {um(y):.3f})")
for (station, bank), inst in sorted(banks.items()):
    wanted = "R0" if bank == 0 else "MX"
    check(f"bank {station}.{bank} orientation", inst.getOrient() == wanted, f"{inst.getOrient()}, plan {wanted}")
for index, inst in sorted(masks.items()):
    wanted = "MX" if index == 0 else "R0"
    check(f"mask {index} orientation", inst.getOrient() == wanted, f"{inst.getOrient()}, plan {wanted}")

# channels
for station in range(4):
    if (station, 0) in banks and (station, 1) in banks:
        upper = box(banks[(station, 0)].getBBox())
        lower = box(banks[(station, 1)].getBBox())
        channel = upper[1] - lower[3]
        check(f"station {station} channel", BANK_CHANNEL[0] <= channel <= BANK_CHANNEL[1] and upper[0] == lower[0],
              f"{channel:.2f} um between the banks")
if (2, 0) in banks and (3, 0) in banks:
    left = box(banks[(2, 0)].getBBox())
    right = box(banks[(3, 0)].getBBox())
    check("station 2 to 3 channel", right[0] - left[2] >= STATION_CHANNEL_MIN, f"{right[0] - left[2]:.2f} um")
    check("stations 2 and 3 on the top edge", height - left[3] <= HALO and height - right[3] <= HALO,
          f"{height - left[3]:.2f} and {height - right[3]:.2f} um from it")
for station in (0, 1):
    if (station, 0) in banks:
        check(f"station {station} at the left edge", box(banks[(station, 0)].getBBox())[0] <= HALO,
              f"x {box(banks[(station, 0)].getBBox())[0]:.2f} um")

# keep-outs around the macros
keep_outs = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in (box(i.getBBox()) for i in placed_macros.values())]
intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
             and any(overlap(box(inst.getBBox()), keep_out) for keep_out in keep_outs)]
check("macro keep-outs", not intruders, f"{len(intruders)} cells within {HALO} um of a macro" +
      (f", first {intruders[0]}" if intruders else ""))
notch = (notch_x, 0.0, width, notch_y)
in_notch = [inst.getName() for inst in block.getInsts() if overlap(box(inst.getBBox()), notch)]
check("notch kept free", not in_notch, f"{len(in_notch)} instances in the notch")

# row band between the notch and the mask pair
rows = [box(row.getBBox()) for row in block.getRows()]
if 0 in masks:
    band_top = box(masks[0].getBBox())[1] - HALO
    band = [row for row in rows if row[1] >= notch_y and row[3] <= band_top and row[2] > notch_x]
    depth = (max(row[3] for row in band) - min(row[1] for row in band)) if band else 0.0
    check("row band above the notch", depth >= ROW_BAND_MIN, f"{depth:.2f} um of rows")

# pins by interface and edge
edges = {"left": [], "top": [], "notch": [], "other": []}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pin = box(term.getBBox())
    centre = ((pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2)
    if pin[0] <= 0.0:
        edges["left"].append((term.getName(), centre))
    elif pin[3] >= height:
        edges["top"].append((term.getName(), centre))
    elif (abs(pin[0] - notch_x) < 1.0 or abs(pin[2] - notch_x) < 1.0) and centre[1] <= notch_y or \
            (abs(pin[1] - notch_y) < 1.0 or abs(pin[3] - notch_y) < 1.0) and centre[0] >= notch_x:
        edges["notch"].append((term.getName(), centre))
    else:
        edges["other"].append((term.getName(), centre))
rules = [("notch", r"^(hit_|clk$)"), ("top", r"^(trk_|busy$|frame_lost$)"),
         ("left", r"^(s_axi_|axi_aclk$|axi_aresetn$|rst_n$|scan_|test_mode$)")]
for edge, pattern in rules:
    wrong = [name for side, pins in edges.items() for name, _ in pins if re.search(pattern, name) and side != edge]
    count = sum(1 for name, _ in edges[edge] if re.search(pattern, name))
    check(f"pins on the {edge} edge", not wrong and count > 0, f"{count} pins" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
check("no pin off its edges", not edges["other"], f"{len(edges['other'])} pins")

# a placeable row near every hit pin
far = []
for name, centre in edges["notch"]:
    if not name.startswith("hit_"):
        continue
    distance = min(max(row[0] - centre[0], centre[0] - row[2], 0.0) + max(row[1] - centre[1], centre[1] - row[3], 0.0)
                   for row in rows)
    if distance > HIT_PIN_ROW_DISTANCE:
        far.append(name)
check("rows by the hit pins", not far, f"{len(far)} hit pins farther than {HIT_PIN_ROW_DISTANCE} um from a row")


# memory channels and their mouths, as the floorplan packed them
channel_boxes, mouths, channel_cells = [], [], set()
try:
    for line in open(os.path.join(reports, "channel_boxes.txt")):
        group, *values = line.split()
        x_min, y_min, x_max, y_max, mouth_x, _ = (float(value) for value in values)
        edge = x_max if abs(mouth_x - x_max) < abs(mouth_x - x_min) else x_min
        channel_boxes.append((x_min, y_min, x_max, y_max))
        mouths.append((min(edge, 2 * mouth_x - edge), y_min, max(edge, 2 * mouth_x - edge), y_max))
    channel_cells = {plain(line.strip()) for line in open(os.path.join(reports, "channel_cells.txt")) if line.strip()}
    problem = "" if len(channel_boxes) == 5 and channel_cells else "not five channels and their cells"
except (OSError, ValueError) as error:
    problem = str(error)
check("channel reports", not problem, problem or f"{len(channel_boxes)} channels, {len(channel_cells)} cells in {reports}")


def in_channel(inst):
    return plain(inst.getName()) in channel_cells or any(overlap(box(inst.getBBox()), area) for area in channel_boxes)


def pin_centre(term):
    return midpoint(term.getBPins()[0].getBoxes()[0])


# a buffer at each switching port
# Each signal port but the clocks, a constant output and an unread input must meet exactly one
# buffer and nothing else (antenna diodes aside), near its pin and outside the channels and their mouths.
bare, far, misplaced = [], [], []
buffered = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND") or term.getName() in CLOCK_PORTS:
        continue
    net = term.getNet()
    items = [item for item in net.getITerms() if not item.getInst().getMaster().getName().startswith("sg13g2_antenna")] \
        if net is not None else []
    drivers = [item.getInst().getMaster().getName() for item in items if item.isOutputSignal()]
    if term.getIoType() == "INPUT" and not items or \
            term.getIoType() == "OUTPUT" and drivers and all(cell.startswith("sg13g2_tie") for cell in drivers):
        continue
    wanted = "A" if term.getIoType() == "INPUT" else "X"
    if len(items) != 1 or net.getBTermCount() != 1 or items[0].getMTerm().getName() != wanted or \
            not items[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        met = ", ".join(f"{item.getInst().getName()}/{item.getMTerm().getName()}" for item in items[:2])
        bare.append(f"{term.getName()} meets {len(items)} pins ({met})")
        continue
    buffered += 1
    buffer = items[0].getInst()
    if manhattan(midpoint(buffer.getBBox()), pin_centre(term)) > PORT_BUFFER_DISTANCE:
        far.append(f"{term.getName()} at {manhattan(midpoint(buffer.getBBox()), pin_centre(term)):.1f} um")
    if any(overlap(box(buffer.getBBox()), area) for area in channel_boxes + mouths):
        misplaced.append(term.getName())
check("port buffers", not bare, f"{buffered} switching ports on a buffer each" +
      (f", {len(bare)} without, such as {'; '.join(bare[:3])}" if bare else ""))
check("port buffers at their pins", not far, f"{len(far)} farther than {PORT_BUFFER_DISTANCE} um from the pin" +
      (f", such as {far[0]}" if far else ""))
check("port buffers off the channels", not misplaced, f"{len(misplaced)} in a channel or its mouth" +
      (f", such as {misplaced[0]}" if misplaced else ""))


# scan chains
def clock_source(inst):
    seen = set()
    term = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
    while term is not None and term.getNet() is not None:
        net = term.getNet()
        if net.getName() in seen:
            return None
        seen.add(net.getName())
        ports = [port.getName() for port in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        term = driver.findITerm("CLK") or driver.findITerm("A")
    return None


def next_in_chain(net, latches):
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for port in current.getBTerms():
            if port.getName().startswith("scan_out"):
                return port.getName()
        for item in current.getITerms():
            cell = item.getInst().getMaster().getName()
            if item.getMTerm().getName() == "SCD":
                return item.getInst()
            if item.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", cell):
                pending += [out.getNet() for out in item.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
            if item.getMTerm().getName() == "D" and re.match(r"sg13g2_dl[hl]", cell):
                latches.append(item.getInst())
                pending += [out.getNet() for out in item.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    return None


scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
chained = set()
chains = {}
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    problem = "no scan_in port" if port is None or port.getNet() is None else ""
    members = []
    latches = {}
    step = next_in_chain(port.getNet(), latches.setdefault(0, [])) if not problem else None
    while not problem and step is not None and not isinstance(step, str):
        if step.getName() in chained:
            problem = f"{step.getName()} in two chains"
            break
        chained.add(step.getName())
        members.append(step)
        out = step.findITerm("Q")
        passed = latches.setdefault(len(members), [])
        step = next_in_chain(out.getNet(), passed) if out is not None and out.getNet() is not None else None
    if not problem and step != f"scan_out[{index}]":
        problem = f"ends at {step if isinstance(step, str) else 'no scan_out'}"
    clocks = [clock_source(member) for member in members]
    changes = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
    if not problem and (not members or None in clocks or changes > 1):
        problem = f"clocks {' then '.join(dict.fromkeys(str(clock) for clock in clocks))}, changed {changes} times"

    # one lockup latch at a change of clock, on the launching clock, and none elsewhere
    for position, passed in latches.items():
        if problem:
            break
        launch = clocks[position - 1] if 0 < position <= len(clocks) else None
        capture = clocks[position] if position < len(clocks) else None
        if launch != capture and launch is not None and capture is not None and len(passed) != 1:
            problem = f"{len(passed)} lockup latches where the clock changes from {launch} to {capture}"
        elif passed and (launch == capture or launch is None or capture is None):
            problem = f"lockup latch {passed[0].getName()} where the clock does not change"
        elif passed and clock_source(passed[0]) != launch:
            problem = f"lockup latch {passed[0].getName()} clocked from {clock_source(passed[0])}, not {launch}"
    lockups = [latch.getName() for passed in latches.values() for latch in passed]
    check(f"chain {index}", not problem, problem or f"{len(members)} flops on {' then '.join(dict.fromkeys(clocks))}"
          + (f" through {', '.join(lockups)}" if lockups else ""))
    if not problem:
        chains[index] = members
check("every scan flop chained", chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops")

# chains balanced, since the longest sets the shift time
lengths = {index: len(members) for index, members in chains.items()}
mean = sum(lengths.values()) / CHAINS
unbalanced = [f"chain {index} of {length}" for index, length in sorted(lengths.items(), key=lambda item: -item[1])
              if abs(length - mean) > CHAIN_BALANCE * mean]
check("scan chain lengths", len(lengths) == CHAINS and not unbalanced,
      f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, mean {mean:.1f}, "
      f"{len(unbalanced)} more than {100 * CHAIN_BALANCE:.0f} % off it" + (f", such as {unbalanced[0]}" if unbalanced else ""))

# chain ends by their pins, never in a channel or on a synchronizer stage
wrong_ends, far_ends = [], []
farthest = 0.0
for index, members in chains.items():
    for end, pin in ((members[0], f"scan_in[{index}]"), (members[-1], f"scan_out[{index}]")):
        if in_channel(end):
            wrong_ends.append(f"{pin} at {plain(end.getName())} in a channel")
        if SYNCHRONIZER.search(plain(end.getName())):
            wrong_ends.append(f"{pin} at the synchronizer stage {plain(end.getName())}")
        gap = manhattan(midpoint(end.getBBox()), pin_centre(block.findBTerm(pin)))
        farthest = max(farthest, gap)
        if gap > SCAN_END_DISTANCE:
            far_ends.append(f"{pin} {gap:.1f} um")
check("scan chain ends", len(chains) == CHAINS and not wrong_ends,
      f"{len(wrong_ends)} ends in a channel or on a synchronizer" + (f", such as {wrong_ends[0]}" if wrong_ends else ""))
check("scan chain ends by the pins", len(chains) == CHAINS and not far_ends,
      f"farthest {farthest:.1f} um, {len(far_ends)} over {SCAN_END_DISTANCE} um" + (f", such as {far_ends[0]}" if far_ends else ""))

# nets and instances named apart, since the netlist and SPEF could not tell them apart
instance_names = {inst.getName() for inst in block.getInsts()}
shared = [net.getName() for net in block.getNets() if net.getName() in instance_names]
check("net and instance names", not shared, f"{len(shared)} nets named as an instance" + (f", such as {shared[0]}" if shared else ""))

# routing layers in the flow settings
settings = [line for path in sorted(glob.glob("flow/*.tcl")) for line in open(path) if "set_routing_layers" in line]
tops = [re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", line) for line in settings]
ranges = [item for found in tops for item in found]
check("routing layers set", bool(ranges) and all(last == TOP_SIGNAL_LAYER for _, _, last in ranges),
      ", ".join(f"{kind} {first}-{last}" for kind, first, last in ranges) or "no set_routing_layers in flow/*.tcl")
wired = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
        if shape.isVia():
            continue
        wired.add(shape.getTechLayer().getName())
check("signal wires on Metal1 to Metal5", wired <= set(SIGNAL_LAYERS), ", ".join(sorted(wired)) or "not routed yet")

print(f"{len(failures)} failed")

# openroad's Python treats SystemExit as an error, so leave directly
sys.stdout.flush()
os._exit(1 if failures else 0)
