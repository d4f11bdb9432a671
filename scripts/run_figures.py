#!/usr/bin/env python3
"""Figures of one run, as a reStructuredText table for its run record.

Reads the sign-off report (report.json of `signoff run`) and the timing reports of `make
reports` (build/flow/reports/signoff), and prints setup and hold WNS and TNS by mode and corner,
clock insertion and skew, the SRAM clock offsets, port skew, slew and capacitance counts, DRC,
LVS, antenna, drop, power and size. Any figure it cannot find stops it with an error, so that
no row is left empty or guessed.

usage: run_figures.py REPORT_JSON REPORTS_DIR
"""
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    sys.exit(f"run_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"no item {name} in the check {check}")


def pins_over(text, what):
    found = re.search(r"(\d+) (?:pins|nets) over", text)
    if not found:
        fail(f"no count in {what}: {text}")
    return int(found.group(1))


def main():
    if len(sys.argv) != 3:
        fail("usage: run_figures.py REPORT_JSON REPORTS_DIR")
    report = json.loads(read(Path(sys.argv[1])))
    reports = Path(sys.argv[2])
    figures = report["figures"]

    def figure(name):
        if name not in figures:
            fail(f"no figure {name} in {sys.argv[1]}")
        return figures[name]

    summary = read(reports / "summary.txt")
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            cells = []
            for check in ("setup", "hold"):
                found = re.search(rf"^{mode}\s+{corner}\s+{check}\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+"
                                  rf"violating endpoints\s+(\d+)", summary, re.M)
                if not found:
                    fail(f"no {mode} {corner} {check} line in {reports / 'summary.txt'}")
                cells.append(f"{float(found.group(1)):+.3f} / {float(found.group(2)):.3f}")
            rows.append((f"{mode}, {corner}: setup, hold WNS / TNS, ns", f"{cells[0]}; {cells[1]}"))

    for corner in CORNERS:
        text = read(reports / f"timing_func_{corner}.rpt")
        found = re.search(r"^clk\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
        axi = re.search(r"^axi_aclk\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
        if not found or not axi:
            fail(f"no clock arrival in timing_func_{corner}.rpt")
        mean, early, late = (float(found.group(i)) for i in (2, 3, 4))
        rows.append((f"clk insertion at the registers, {corner}, ns",
                     f"mean {mean:.3f}, {early:.3f} to {late:.3f}, spread {late - early:.3f}; "
                     f"axi_aclk mean {float(axi.group(2)):.3f}"))
        srams = re.findall(r"^(u_\S+)/A_CLK\s+clk\s+([\d.]+)\s+(-?[\d.]+)", text, re.M)
        if len(srams) != 10:
            fail(f"{len(srams)} SRAM clock pins in timing_func_{corner}.rpt, not 10")
        rows.append((f"SRAM clock ahead of the clk mean, {corner}, ns",
                     ", ".join(f"{name.split('.')[-2]} {float(ahead):.3f}" for name, _, ahead in srams)))
    rows.append(("clock skew (sign-off), ns", f"{figure('clock_skew_ns'):.3f}"))
    rows.append(("clock pin slew at typ (sign-off), ps", f"{figure('clock_slew_ps'):.1f}"))
    rows.append(("port skew (sign-off), ns", f"{figure('port_skew_ns'):.3f}"))

    for kind in ("slew", "capacitance", "fanout"):
        counts = []
        for mode in ("func", "shift"):
            for corner in CORNERS.values():
                name = f"{kind}/{mode}/{corner}"
                counts.append(pins_over(item(report, "electrical", name)["text"], name))
        rows.append((f"{kind}: pins over, all modes and corners", str(sum(counts))))
    rows.append(("DRC markers", f"{figure('drc_violations'):.0f} ({report['checks']['drc']['status']})"))
    lvs = report["checks"]["lvs"]
    top = [entry["text"] for entry in lvs["items"] if entry["name"].startswith("top/")]
    if not top:
        fail("no top-level comparison in the lvs check")
    rows.append(("LVS", f"{lvs['status']}: {top[0]}"))
    rows.append(("antenna", item(report, "antenna", "nets")["text"]))
    rows.append(("static drop, worst rail", f"{figure('ir_drop_mv'):.2f} mV, {figure('ir_drop_pct'):.3f}%"))
    rows.append(("power, sustained workload", f"{figure('power_mw'):.1f} mW (SRAMs {figure('macro_power_mw'):.1f}, "
                                               f"clock {figure('clock_power_mw'):.1f})"))
    rows.append(("cells placed", f"{figure('placed_cells'):,}"))
    rows.append(("cell area, µm²", f"{figure('cell_area_um2'):,.0f}"))
    area_l = 3000328.0
    rows.append(("utilization of the L, cells and SRAMs",
                 f"{100 * (figure('cell_area_um2') + figure('macro_area_um2')) / area_l:.1f}% of 3,000,328 µm²"))
    rows.append(("die width x height, µm", f"{figure('die_width_um')} x {figure('die_height_um')}"))

    print(".. list-table::\n   :header-rows: 1\n\n   * - Figure\n     - Value")
    for name, value in rows:
        print(f"   * - {name}\n     - {value}")


if __name__ == "__main__":
    main()
