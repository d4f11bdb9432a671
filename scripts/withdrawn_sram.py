#!/usr/bin/env python3
"""Searches netlists and GDS files for the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist.

Usage: $PYTHON_EXE scripts/withdrawn_sram.py --netlist NETLIST.v --gds LAYOUT.gds
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_c\d(_bm_bist)?$")

failures = []


def report(path, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {path}  {detail}")
    if not passed:
        failures.append(str(path))


def search_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        return report(path, False, f"cannot be read: {error}")

    # comments out, line numbers kept
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda comment: "\n" * comment[0].count("\n"), text, flags=re.S)
    modules = re.findall(r"\bmodule\s+\\?(\S+?)\s*[(;#]", text)
    if not modules or len(modules) != len(re.findall(r"\bendmodule\b", text)):
        return report(path, False, "is not a Verilog netlist (no complete module)")

    macros = Counter(cell for cell in re.findall(r"^\s*\\?(RM_\w+)\s", text, flags=re.M) if MACRO.match(cell))
    hits = [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1)
            if re.search(rf"(?<![\w$]){WITHDRAWN}(?![\w$])", line)]
    if hits:
        number, line = hits[0]
        return report(path, False, f"names {WITHDRAWN} on {len(hits)} lines, first line {number}: {line[:100]}")
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())) or "no SRAM macro"
    report(path, True, f"{len(modules)} modules, {listed}")


def search_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        return report(path, False, "cannot be read: no klayout module in this Python, run it with $PYTHON_EXE")
    if not Path(path).is_file():
        return report(path, False, "does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return report(path, False, f"cannot be read: {str(error).splitlines()[0]}")
    names = [cell.name for cell in layout.each_cell()]
    tops = [cell.name for cell in layout.top_cells()]
    if not names or not tops:
        return report(path, False, "holds no cell")
    found = [name for name in names if re.search(rf"(?<![A-Za-z0-9]){WITHDRAWN}(?![A-Za-z0-9])", name)]
    if found:
        more = f" and {len(found) - 1} more" if len(found) > 1 else ""
        return report(path, False, f"holds the cell {found[0]}{more}")

    placed = Counter()
    for cell in layout.each_cell():
        if MACRO.match(cell.name):
            placed[cell.name] += sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(placed.items())) or "no SRAM macro"
    report(path, True, f"{len(names)} cells under {', '.join(tops)}, {listed} placed")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
args = parser.parse_args()

for netlist in args.netlist:
    search_netlist(netlist)
for gds in args.gds:
    search_gds(gds)
if failures:
    print(f"withdrawn_sram: FAIL, {len(failures)} of {len(args.netlist) + len(args.gds)} files")
    sys.exit(1)
print(f"withdrawn_sram: PASS, no {WITHDRAWN} in {len(args.netlist)} netlists and {len(args.gds)} GDS files")
