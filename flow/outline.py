#!/usr/bin/env python3

import math
import sys

cell_area, macro_area = float(sys.argv[1]), float(sys.argv[2])
report_path = sys.argv[3]

utilization = 0.53
aspect = 2080.0 / 1530.0
notch_width_share, notch_height_share = 0.40, 0.45

# the notch must hold a mask macro (784.48 um) with a 20 um halo each side
min_width = 2060.0

site_width, row_height = 0.48, 3.78

l_area = (cell_area + macro_area) / utilization
box_area = l_area / (1.0 - notch_width_share * notch_height_share)
height = math.sqrt(box_area / aspect)
width = max(aspect * height, min_width)
height = max(height, box_area / width)

# corners on the site and row grid, so rows end exactly at every edge
width = math.ceil(width / site_width) * site_width
height = math.ceil(height / row_height) * row_height
notch_x = round(width * (1.0 - notch_width_share) / site_width) * site_width
notch_y = round(height * notch_height_share / row_height) * row_height

polygon = [(0, 0), (notch_x, 0), (notch_x, notch_y), (width, notch_y), (width, height), (0, height)]
l_area = width * height - (width - notch_x) * notch_y
print(" ".join(f"{x:.3f} {y:.3f}" for x, y in polygon))
with open(report_path, "w") as report:
    print(f"box {width:.3f} x {height:.3f} um, notch {width - notch_x:.3f} x {notch_y:.3f} um, "
          f"L area {l_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization of the L {100.0 * (cell_area + macro_area) / l_area:.1f}%", file=report)
