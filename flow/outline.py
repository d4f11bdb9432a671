#!/usr/bin/env python3

import sys

outline_path = sys.argv[1]
cell_area, macro_area = float(sys.argv[2]), float(sys.argv[3])
report_path = sys.argv[4]

# site and row pitch in nm
site_width, row_height = 480, 3780


def fail(message):
    sys.exit(f"outline: {outline_path}: {message}")


# corners in nm
corners = []
for number, line in enumerate(open(outline_path), 1):
    text = line.split("#")[0].split()
    if not text:
        continue
    try:
        x, y = (round(float(value) * 1000) for value in text)
    except ValueError:
        fail(f"line {number} is not a corner: {line.strip()}")
    corners.append((x, y))

# An L with the notch at the lower right, counterclockwise from the origin, since the rows below
# are drawn from the inner corner.
if len(corners) != 6:
    fail(f"{len(corners)} corners, not the six of an L")
(x0, y0), (notch_x, y1), (x2, notch_y), (width, y3), (x4, height), (x5, y5) = corners
if (x0, y0, y1, x2, y3, x4, x5) != (0, 0, 0, notch_x, notch_y, width, 0) or y5 != height or \
        not 0 < notch_x < width or not 0 < notch_y < height:
    fail("corners do not draw an L with its notch at the lower right")

# corners on the site and row grid, so rows end exactly at every edge
off_grid = [f"({x / 1000:g}, {y / 1000:g})" for x, y in corners if x % site_width or y % row_height]
if off_grid:
    fail(f"corners off the {site_width / 1000:g} x {row_height / 1000:g} um grid: {', '.join(off_grid)}")

width, height, notch_x, notch_y = (value / 1000 for value in (width, height, notch_x, notch_y))
l_area = width * height - (width - notch_x) * notch_y
print(" ".join(f"{x / 1000:.3f} {y / 1000:.3f}" for x, y in corners))
with open(report_path, "w") as report:
    print(f"box {width:.3f} x {height:.3f} um, notch {width - notch_x:.3f} x {notch_y:.3f} um, "
          f"L area {l_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization of the L {100.0 * (cell_area + macro_area) / l_area:.1f}%", file=report)
