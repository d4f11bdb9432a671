#!/usr/bin/env python3

import json
import re
import sys
from collections import Counter

netlist_path, liberty_path, top = sys.argv[1:4]
modules = json.load(open(netlist_path))["modules"]
areas = {name: float(area) for name, area in
         re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", open(liberty_path).read())}
SET_ASIDE = re.compile(r"^sg13g2_(buf_|dlygate|tiehi|tielo)")


def count(module_name):
    """Leaf cells below one module, as a Counter of master names."""
    cells = Counter()
    for cell in modules[module_name]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            cells += count(kind)
        else:
            cells[kind] += 1
    return cells


def summary(cells):
    logic = sum(n for kind, n in cells.items() if kind.startswith("sg13g2_") and not SET_ASIDE.match(kind))
    aside = sum(n for kind, n in cells.items() if SET_ASIDE.match(kind))
    flops = sum(n for kind, n in cells.items() if re.match(r"sg13g2_(s?df|sdf)", kind))
    macros = sum(n for kind, n in cells.items() if kind.startswith("RM_IHPSG13_"))
    area = sum(areas.get(kind, 0.0) * n for kind, n in cells.items()
               if kind.startswith("sg13g2_") and not SET_ASIDE.match(kind))
    return logic, flops, aside, macros, area


rows = []
for name, cell in sorted(modules[top]["cells"].items()):
    kind = cell["type"]
    cells = count(kind) if kind in modules and not modules[kind].get("attributes", {}).get("blackbox") \
        else Counter({kind: 1})
    rows.append((name, kind, *summary(cells)))

total = summary(count(top))
units = [row for row in rows if row[2] + row[5] > 0 and not row[1].startswith("sg13g2_")]
loose = [row for row in rows if row not in units]

print(f"{'unit':<24} {'module':<34} {'cells':>8} {'flops':>7} {'area_um2':>11} {'buf/tie':>8} {'macros':>6}")
for name, kind, logic, flops, aside, macros, area in units:
    print(f"{name:<24} {kind.split("$")[0][:34]:<34} {logic:>8} {flops:>7} {area:>11.1f} {aside:>8} {macros:>6}")
if loose:
    logic = sum(row[2] for row in loose)
    print(f"{'(top level)':<24} {'':<34} {logic:>8} {sum(r[3] for r in loose):>7} "
          f"{sum(r[6] for r in loose):>11.1f} {sum(r[4] for r in loose):>8} {sum(r[5] for r in loose):>6}")
logic, flops, aside, macros, area = total
print(f"{'total':<24} {top:<34} {logic:>8} {flops:>7} {area:>11.1f} {aside:>8} {macros:>6}")
