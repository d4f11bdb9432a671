#!/usr/bin/env python3
"""Writes a damaged copy of the hand-off views, with one planted fault for scripts/check_views.py to find.

Usage: damage_views.py FAULT VIEWS OUT [REPORT], where OUT becomes a folder of links to the views with the damaged
file copied in; sdc_port_delay also takes the sign-off report.json of VIEWS; report_figure takes that report in place of
VIEWS and writes OUT as a copy without the slow setup slack
"""

import fnmatch
import json
import re
import sys
from pathlib import Path

TOP = "murre_tfp"


def lef_pin(text):
    # a track output pin goes missing
    damaged = re.sub(r"^  PIN trk_data\[5\]\n.*?^  END trk_data\[5\]\n", "", text, count=1, flags=re.S | re.M)
    return damaged


def lef_supply(text):
    # a Metal5 strap end comes back as a VDD pin shape
    damaged = re.sub(r"(^  PIN VDD\n.*?^    PORT\n)", r"\1      LAYER Metal5 ;\n        RECT  0 13.2 0.2 14.8 ;\n",
                     text, count=1, flags=re.S | re.M)
    return damaged


def lef_antenna(text):
    # the abstract as the tool writes it, without antenna areas
    return re.sub(r"^ *ANTENNA\w+ .*\n", "", text, flags=re.M)


def lef_antenna_area(text):
    # one input's gate area doubled
    return re.sub(r"(^  PIN hit_valid\n.*?ANTENNAGATEAREA )(\S+)",
                  lambda found: f"{found[1]}{2 * float(found[2]):.5f}", text, count=1, flags=re.S | re.M)


def spef_truncated(text):
    # the file ends halfway, inside a net
    lines = text.splitlines(keepends=True)
    return "".join(lines[:len(lines) // 2])


def sdc_budget(text):
    # the status outputs get 1 ns less than their budget
    damaged, count = re.subn(r"^(set_output_delay -clock clk -max )(\S+)( \[get_ports \{busy frame_lost\}\])$",
                             lambda found: f"{found[1]}{float(found[2]) + 1.0:.3f}{found[3]}", text, flags=re.M)
    return damaged if count == 1 else ""


def sdc_port_delay(text, report):
    # the output delay of the sign-off run's worst output path 30 ps larger, less than a third of the
    # 0.13 ns error that the views once carried
    items = {item.get("name"): item.get("text", "") for check in report["checks"].values() for item in check.get("items", [])}
    ends = re.findall(r" to ([^\s;]+)", items.get("output_setup/func/slow_1p08V_125C", ""))
    if not ends:
        return ""
    for found in re.finditer(r"^set_output_delay -clock \S+ -max (\S+) \[get_ports \{?([^]}]*)\}?\]$", text, re.M):
        if any(fnmatch.fnmatchcase(ends[-1], pattern) for pattern in found[2].split()):
            return text[:found.start(1)] + f"{float(found[1]) + 0.030:.4f}" + text[found.end(1):]
    return ""


def sdc_source(text):
    # the shared constraints are sourced again from beside the file
    lines = text.splitlines(keepends=True)
    damaged = lines[:1] + ["source [file join [file dirname [info script]] murre_tfp.common.sdc]\n"] + lines[1:]
    return "".join(damaged)


def liberty_pin(text):
    # the fast model loses its busy pin
    start = text.find('pin("busy")')
    if start < 0:
        return ""
    depth = 0
    end = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    return text[:start] + text[end:]


def netlist_fill(text):
    # a fill cell stays in the netlist without supplies
    damaged = re.sub(r"^endmodule", " sg13g2_fill_1 FILLER_left_over ();\nendmodule", text, count=1, flags=re.M)
    return damaged


FAULTS = {
    "lef_pin": (f"{TOP}.lef", lef_pin),
    "lef_supply": (f"{TOP}.lef", lef_supply),
    "lef_antenna": (f"{TOP}.lef", lef_antenna),
    "lef_antenna_area": (f"{TOP}.lef", lef_antenna_area),
    "spef_truncated": (f"{TOP}_slow.spef", spef_truncated),
    "sdc_budget": (f"{TOP}_slow.func.sdc", sdc_budget),
    "sdc_port_delay": (f"{TOP}_slow.func.sdc", sdc_port_delay),
    "sdc_source": (f"{TOP}_slow.func.sdc", sdc_source),
    "liberty_pin": (f"{TOP}_fast.lib", liberty_pin),
    "netlist_fill": (f"{TOP}.v", netlist_fill),
}


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in list(FAULTS) + ["report_figure"]:
        sys.exit(__doc__)
    fault, source, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if (fault == "sdc_port_delay") != (len(sys.argv) == 5):
        sys.exit(__doc__)

    if fault == "report_figure":
        report = json.loads(source.read_text())
        report["figures"].pop("setup_slack_func_slow_1p08V_125C_ns", None)
        for check in report["checks"].values():
            check["items"] = [item for item in check.get("items", []) if item.get("name") != "setup/func/slow_1p08V_125C"]
        out.write_text(json.dumps(report))
        return

    name, damage = FAULTS[fault]
    original = (source / name).read_text()
    damaged = damage(original, json.loads(Path(sys.argv[4]).read_text())) if len(sys.argv) == 5 else damage(original)
    if not damaged or damaged == original:
        sys.exit(f"damage_views: {fault} found nothing to damage in {source / name}")
    out.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        link = out / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if path.name != name:
            link.symlink_to(path.resolve())
    (out / name).write_text(damaged)


if __name__ == "__main__":
    main()
