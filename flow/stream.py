import os
import re
import sys
from pathlib import Path

import klayout.db as db

kit = Path(os.environ["KIT"]).resolve()
flow = Path(os.environ["FLOW_DIR"]).resolve()
top_name = "murre_tfp"

# placeholder cells that the SRAM views leave empty on purpose
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                         r"|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# LEF paths are given whole, since the technology file would count them from the DEF's folder
technology = db.Technology()
technology.load(str(kit / "platform" / "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = str(kit / "platform" / "sg13g2.map")
lefdef.lef_files = [str(kit / "platform" / "sg13g2_tech.lef"), str(kit / "platform" / "sg13g2_stdcell.lef")] + \
    sorted(str(path) for path in (kit / "sram" / "lef").glob("*.lef"))
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(str(flow / "6_final.def"), options)
top = layout.cell(top_name)
if top is None:
    fail(f"6_final.def has no cell {top_name}")

# cells from the DEF are emptied and filled again from the kit's GDS; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
masters = {cell.name for cell in layout.each_cell()}
sources = [kit / "platform" / "sg13g2_stdcell.gds"]
sources += [path for path in sorted((kit / "sram" / "gds").glob("*.gds")) if path.stem in masters]
for source in sources:
    print(f"stream: reading {source}")
    layout.read(str(source))

# the design alone, without the libraries' unused cells
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(layout.cell(top_name))

empty = [cell.name for cell in out.each_cell() if cell.is_empty() and not ALLOW_EMPTY.match(cell.name)]
orphans = [cell.name for cell in out.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty:
    fail(f"no layout for {', '.join(sorted(empty))}")
if orphans:
    fail(f"orphan cells {', '.join(sorted(orphans))}")

out.write(str(flow / "6_final.gds"))
print(f"stream: {flow / '6_final.gds'}, {sum(1 for _ in out.each_cell())} cells")
