import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]

# outline, macros, cells and pins from the flow's shape list, in nanometres
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("murre_tfp")
kinds = {"die": (1, 0x404040, 0xf4f4f4), "blockage": (2, 0x604020, 0x302010), "cell": (3, 0x3070c0, 0x3070c0),
         "macro": (4, 0xffb000, 0x805800), "pin": (5, 0xff3030, 0xff3030)}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
for line in open(shapes_path):
    kind, *values = line.split()
    numbers = [int(v) for v in values]
    if kind == "die":
        points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
        top.shapes(layers[kind]).insert(db.Polygon(points))
    else:
        top.shapes(layers[kind]).insert(db.Box(*numbers))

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

width = 800
view.save_image(png_path, width, int(width * box.height() / box.width()))
