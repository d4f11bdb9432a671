import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]
congestion_path = sys.argv[3] if len(sys.argv) > 3 else None
width = 800

# a streamed layout is drawn as it is, with the kit's layer colours
if shapes_path.endswith(".gds"):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(shapes_path, False)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    view.max_hier_levels = 1
    box = view.active_cellview().cell.dbbox().enlarged(20.0, 20.0)
    view.zoom_box(box)
    view.save_image(png_path, width, int(width * box.height() / box.width()))
    sys.exit(0)

# outline, macros, cells and pins from the flow's shape list, in nanometres
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("murre_tfp")
kinds = {"die": (1, 0x404040, 0xf4f4f4), "blockage": (2, 0x604020, 0x302010), "cell": (3, 0x3070c0, 0x3070c0),
         "macro": (4, 0xffb000, 0x805800), "pin": (5, 0xff3030, 0xff3030),
         "congestion": (6, 0xff0000, 0xff0000)}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
for line in open(shapes_path):
    kind, *values = line.split()
    numbers = [int(v) for v in values]
    if kind == "die":
        points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
        top.shapes(layers[kind]).insert(db.Polygon(points))
    else:
        top.shapes(layers[kind]).insert(db.Box(*numbers))

# gcells over capacity, from the global router's report in micrometres
if congestion_path and os.path.exists(congestion_path):
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")
    for match in pattern.finditer(open(congestion_path).read()):
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups())
        top.shapes(layers["congestion"]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, (number, frame, fill) in kinds.items():
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.frame_color, node.fill_color, node.dither_pattern = frame, fill, 0 if kind != "blockage" else 5
    node.width = 2 if kind in ("die", "macro") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox().enlarged(20.0, 20.0)
view.zoom_box(box)

view.save_image(png_path, width, int(width * box.height() / box.width()))
