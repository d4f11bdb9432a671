#!/usr/bin/env python3
"""Shows that the hand-off views agree with each other and with a sign-off run.

Usage: scripts/check_views.py VIEWS --signoff REPORT.json [--corner slow] [--kit build/kit] [--out DIR]

OpenROAD reads the abstract with the kit's LEFs, the three timing models and the netlist, which must link. The
abstract's antenna areas must be those that the kit's cells give on each pin's net. The hand-off func SDC of each
corner named, with that corner's SPEF, must then give the sign-off run's worst slacks, to registers, from inputs and
to outputs separately, and its clock arrivals, each within 10 ps. Every check prints PASS or FAIL, and any FAIL exits
with 1.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "murre_tfp"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.010
AREA_TOLERANCE = 0.0005
SESSION_TIMEOUT = 1800

# slack kinds: every endpoint, then by path, as sign-off sorts them; recovery, removal and gating only count in the WNS
CHECKS = {"max": "setup", "min": "hold"}
KINDS = {"all": "WNS", "internal": "internal", "input": "inputs", "output": "outputs"}
OWN_KINDS = {"recovery", "removal", "clock gating setup", "clock gating hold"}

SESSION_TCL = r"""
proc fact {args} {
  puts "FACT\t[join $args \t]"
}

# a step that fails is reported, and the steps after it still run
proc step {name script} {
  puts "FACT\tbegin\t$name"
  if {[catch {uplevel #0 $script} message]} {
    fact error $name [string map {\n { }} $message]
    return 0
  }
  fact done $name
  return 1
}

# worst path to every endpoint, as sign-off lists them
proc endpoint_slacks {} {
  foreach min_max {max min} {
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1] {
      fact endpoint $min_max [$path_end check_role] [[$path_end pin] is_top_level_port] \
        [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]
    }
  }
}

# mean of each register's clock arrival, midway between early and late, memories left out
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  return [expr {$total / $count}]
}

step lef {
  read_lef $kit/platform/sg13g2_tech.lef
  read_lef $kit/platform/sg13g2_stdcell.lef
  foreach lef [lsort [glob $kit/sram/lef/RM_IHPSG13_1P_*.lef]] {
    read_lef $lef
  }
  read_lef $views/murre_tfp.lef
  set master [[ord::get_db] findMaster murre_tfp]
  fact master [$master getType]
  foreach mterm [$master getMTerms] {
    fact lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$mterm hasDefaultAntennaModel]
  }
}

step liberty {
  read_liberty $kit/platform/sg13g2_stdcell_$library.lib
  foreach lib [lsort [glob $kit/sram/lib/RM_IHPSG13_1P_*_$library.lib]] {
    read_liberty $lib
  }
  foreach model {slow typ fast} {
    read_liberty $views/murre_tfp_$model.lib
    foreach pin [get_lib_pins murre_tfp_$model/murre_tfp/*] {
      fact lib_pin $model [get_property $pin name] [get_property $pin direction]
    }
  }
}

step netlist {
  read_verilog $views/murre_tfp.v
  link_design murre_tfp
  foreach port [get_ports *] {
    fact port [get_property $port name] [get_property $port direction]
  }
  fact instances [llength [get_cells *]]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      fact port_pin [$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]
    }
  }
}

step spef {
  read_spef $views/murre_tfp_$corner.spef
}

step sdc {
  read_sdc $views/murre_tfp_$corner.func.sdc
}

# drivers without parasitics that drive a load
step annotation {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set driver [sta::find_pin $name]
    set net [expr {$driver eq "NULL" ? "NULL" : [get_nets -quiet -of_objects $driver]}]
    if {$driver ne "NULL" && $net in {"" NULL}} {
      continue
    }
    if {$driver ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
      continue
    }
    incr unannotated
    if {$unannotated <= 5} {
      fact unannotated_pin $name
    }
  }
  fact unannotated $unannotated
}

step timing {
  endpoint_slacks
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    fact arrival $name [mean_arrival $name]
  }
}
"""


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        sys.stdout.flush()
        if not ok:
            self.failed += 1


def numbers(text):
    return [float(value) for value in text.split()]


# macro, pins with their shapes, and obstructions of the abstract
def parse_lef(text):
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}$", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    lef = {"size": None, "pins": {}, "obstructions": []}
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if size:
        lef["size"] = (float(size.group(1)), float(size.group(2)))
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT (.*) ;", line)
            if found:
                shapes.append((layer, numbers(found.group(1))))
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
            "gate": re.findall(r"^\s*ANTENNAGATEAREA (\S+)(?: LAYER (\S+))? ;", pin.group(2), re.M),
            "diffusion": re.findall(r"^\s*ANTENNADIFFAREA (\S+)(?: LAYER (\S+))? ;", pin.group(2), re.M),
            "models": re.findall(r"^\s*ANTENNAMODEL (\S+) ;", pin.group(2), re.M),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*(RECT|POLYGON) (.*) ;", line)
            if found:
                values = numbers(found.group(2))
                if found.group(1) == "RECT":
                    values = [values[0], values[1], values[0], values[3], values[2], values[3], values[2], values[1]]
                lef["obstructions"].append((layer, list(zip(values[0::2], values[1::2]))))
    return lef


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def on_edge(rect, polygon):
    xmin, ymin, xmax, ymax = rect
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 and xmin <= x1 <= xmax and ymin < max(y1, y2) and ymax > min(y1, y2):
            return True
        if y1 == y2 and ymin <= y1 <= ymax and xmin < max(x1, x2) and xmax > min(x1, x2):
            return True
    return False


def check_lef(checks, path):
    lef = parse_lef(path.read_text())
    if lef is None or lef["size"] is None:
        checks.report("lef macro", False, f"{path} has no macro {TOP} with a SIZE")
        return None
    checks.report("lef macro", True, f"{TOP}, {lef['size'][0]} by {lef['size'][1]} um, {len(lef['pins'])} pins")

    outlines = [points for layer, points in lef["obstructions"] if layer == "OVERLAP"]
    outline = outlines[0] if len(outlines) == 1 else None
    rectilinear = outline is not None and all(
        a[0] == b[0] or a[1] == b[1] for a, b in zip(outline, outline[1:] + outline[:1]))
    box = (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline),
           max(y for _, y in outline)) if outline else None
    is_l = rectilinear and len(outline) == 6 and box == (0.0, 0.0, *lef["size"])
    checks.report("lef outline", is_l,
                  f"OVERLAP polygon {outline}" if outline else f"{len(outlines)} OVERLAP shapes, one polygon wanted")
    if not is_l:
        outline = None

    layers = sorted({layer for layer, _ in lef["obstructions"] if layer != "OVERLAP"})
    whole = all(points == outline for layer, points in lef["obstructions"])
    checks.report("lef obstructions", layers == sorted(OBSTRUCTED) and whole,
                  f"layers {', '.join(layers)}; {'each' if whole else 'not each'} the outline polygon")

    misplaced = []
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"] or outline is None:
            misplaced.append(name)
            continue
        for _, rect in pin["shapes"]:
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            if not on_edge(rect, outline) or not inside(centre, outline):
                misplaced.append(name)
                break
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL")
    checks.report("lef signal pins", not misplaced,
                  f"{signals - len(misplaced)} of {signals} on the outline's edges"
                  + (f"; off: {' '.join(misplaced[:5])}" if misplaced else ""))

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        checks.report(f"lef supply {name}", pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
                      f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}"
                      if pin else "no pin")
    return lef


# largest gate and diffusion area of each pin of the kit's cells and memories
def kit_antenna_areas(kit):
    areas = {}
    for path in [kit / "platform" / "sg13g2_stdcell.lef"] + sorted((kit / "sram" / "lef").glob("RM_IHPSG13_1P_*.lef")):
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1$", path.read_text(), re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(2), re.S | re.M):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", pin.group(2))]
                diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", pin.group(2))]
                areas[(macro.group(1), pin.group(1))] = (max(gate, default=0.0), max(diffusion, default=0.0))
    return areas


# every signal pin carries one gate and one diffusion area on its own layer, equal to those of the cell pins on its net
def check_antenna(checks, lef, facts, kit):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    malformed = []
    for name, pin in signals.items():
        layers = {layer for layer, _ in pin["shapes"]}
        entries = pin["gate"] + pin["diffusion"]
        if (len(pin["gate"]) != 1 or len(pin["diffusion"]) != 1 or pin["models"] != ["OXIDE1"]
                or {layer for _, layer in entries} != layers):
            malformed.append(name)
    checks.report("lef antenna entries", bool(signals) and not malformed,
                  f"{len(signals) - len(malformed)} of {len(signals)} signal pins with one ANTENNAGATEAREA under "
                  f"ANTENNAMODEL OXIDE1 and one ANTENNADIFFAREA on the pin's layer"
                  + (f"; not: {' '.join(malformed[:5])}" if malformed else ""))

    unread = [name for name, (_, signal, antenna) in facts["lef_pin"].items()
              if signal not in SUPPLIES.values() and not antenna]
    checks.report("lef antenna as read", bool(facts["lef_pin"]) and not unread,
                  f"OpenROAD finds an antenna model on {len(facts['lef_pin']) - len(SUPPLIES) - len(unread)} signal pins"
                  + (f"; none on {' '.join(unread[:5])}" if unread else ""))

    areas = kit_antenna_areas(kit)
    differ = []
    gated = driven = 0
    for name, pin in signals.items():
        gate = sum(areas.get((master, term), (0.0, 0.0))[0]
                   for master, term, io in facts["port_pin"].get(name, []) if io in ("INPUT", "INOUT"))
        diffusion = sum(areas.get((master, term), (0.0, 0.0))[1] for master, term, _ in facts["port_pin"].get(name, []))
        gated += gate > 0
        driven += diffusion > 0
        given = [float(value) for value, _ in pin["gate"][:1] + pin["diffusion"][:1]]
        if len(given) != 2 or abs(given[0] - gate) > AREA_TOLERANCE or abs(given[1] - diffusion) > AREA_TOLERANCE:
            differ.append(f"{name} ({' and '.join(map(str, given)) or 'none'} against {gate:.4f} and {diffusion:.4f})")
    checks.report("lef antenna areas", bool(areas) and bool(facts["port_pin"]) and not differ,
                  f"{len(signals) - len(differ)} of {len(signals)} signal pins give the gate and diffusion areas of "
                  f"the netlist's cell pins on their nets ({gated} nets with a gate, {driven} with a driver or diode)"
                  + (f"; differ: {'; '.join(differ[:3])}" if differ else ""))


def check_netlists(checks, views):
    counts = {}
    for name in ("murre_tfp.v", "murre_tfp.pg.v"):
        text = (views / name).read_text()
        fill = len(re.findall(r"^\s*sg13g2_(?:fill|decap)_\d+\s", text, re.M))
        counts[name] = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
        checks.report(f"netlist {name} fill", fill == 0, f"{fill} fill or decap cells, {counts[name]} cells")
    text = (views / "murre_tfp.pg.v").read_text()
    header = re.search(rf"module {TOP}\s*\((.*?)\);", text, re.S)
    ports = set(re.findall(r"\w+", header.group(1))) if header else set()
    checks.report("netlist supplies", set(SUPPLIES) <= ports,
                  f"murre_tfp.pg.v ports {'include' if set(SUPPLIES) <= ports else 'lack'} VDD and VSS")
    checks.report("netlists alike", counts["murre_tfp.v"] == counts["murre_tfp.pg.v"],
                  f"{counts['murre_tfp.v']} and {counts['murre_tfp.pg.v']} cells")


def check_sdc(checks, path):
    text = path.read_text()
    lines = text.splitlines()
    checks.report(f"sdc {path.name} generated", bool(lines) and lines[0].startswith("# generated by"),
                  lines[0] if lines else "empty")
    commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    outside = [line for line in commands if re.match(r"\s*(source|read_sdc|include)\b", line)]
    unresolved = [line for line in commands if "$" in line or "at_mean_arrival" in line or "-reference_pin" in line]
    delays = [line for line in commands if re.match(r"set_(input|output)_delay ", line)]
    bare = [line for line in delays if not (re.search(r" -clock \S+ ", line) and re.search(r" -?\d+(\.\d+)? ", line))]
    problems = outside + unresolved + bare
    checks.report(f"sdc {path.name} self-contained", not problems and bool(delays),
                  f"{len(commands)} commands, {len(delays)} port delays as numbers"
                  + (f"; {problems[0]}" if problems else ""))


def liberty_supplies(checks, path):
    text = path.read_text()
    found = {name for name in SUPPLIES if re.search(rf'pg_pin\("{name}"\)', text)}
    checks.report(f"liberty {path.name} supplies", found == set(SUPPLIES),
                  f"pg_pins {', '.join(sorted(found)) or 'none'}")


# worst slack of each check and kind, with its path, from rows of endpoint, role, port flag, slack and startpoint
def worst_paths(rows):
    worst = {}
    for side, role, at_port, slack, end, start in rows:
        check = CHECKS[side]
        kinds = ["all"]
        if role not in OWN_KINDS:
            kinds.append("output" if at_port == "1" else "input" if "/" not in start else "internal")
        for kind in kinds:
            if (check, kind) not in worst or float(slack) < worst[(check, kind)][0]:
                worst[(check, kind)] = (float(slack), f"{start} to {end}")
    return worst


# the report's figures, and the worst path to every endpoint from the timing facts that its run left beside it
def signoff_figures(checks, path, corner):
    if not path.is_file():
        checks.report("sign-off report", False, f"{path} is missing")
        return None
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        checks.report("sign-off report", False, f"{path} cannot be read: {error}")
        return None
    figures = report.get("figures", {})
    wanted = {}
    missing = []
    for check in CHECKS.values():
        figure = f"{check}_slack_func_{corner}_ns"
        if figure in figures:
            wanted[(check, "figure")] = float(figures[figure])
        else:
            missing.append(figure)
    for key, value in figures.items():
        found = re.match(rf"clock_arrival_(\w+)_func_{corner}_ns$", key)
        if found:
            wanted[f"arrival {found.group(1)}"] = float(value)
    if not any(isinstance(key, str) and key.startswith("arrival") for key in wanted):
        missing.append(f"clock_arrival_*_func_{corner}_ns")
    checks.report("sign-off report", not missing,
                  f"{path}, {report.get('name', '?')}, verdict {report.get('verdict', '?')}"
                  + (f"; no figure {', '.join(missing)}" if missing else ""))

    folder = path.parent / "timing" / "func" / corner
    rows = []
    for facts in sorted(folder.glob("*.tsv")):
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in CHECKS or not re.fullmatch(r"-?[\d.]+(e-?\d+)?", fields[4]):
                    checks.report(f"sign-off endpoints {corner}", False, f"{facts}: unread line {line[:120]}")
                    return wanted
                rows.append(fields[1:])
    worst = worst_paths(rows)
    differ = [check for check in CHECKS.values() if (check, "figure") in wanted and (check, "all") in worst
              and abs(worst[(check, "all")][0] - wanted[(check, "figure")]) > 0.0005]
    complete = all((check, kind) in worst for check in CHECKS.values() for kind in KINDS)
    checks.report(f"sign-off endpoints {corner}", bool(rows) and complete and not differ,
                  f"{len(rows)} endpoint slacks in {folder}" + ("" if complete else "; not every kind of path is timed")
                  + (f"; the worst {' and '.join(differ)} slack is not the report's" if differ else ""))
    wanted.update(worst)
    return wanted


def run_session(checks, views, kit, corner, out):
    out.mkdir(parents=True, exist_ok=True)
    script = out / f"session_{corner}.tcl"
    script.write_text(f"set views {views}\nset kit {kit}\nset corner {corner}\nset library {CORNERS[corner]}\n"
                      + SESSION_TCL)
    log = out / f"session_{corner}.log"
    start = time.time()
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "time-out"
    log.write_text(output)
    checks.report(f"openroad session {corner}", status == 0,
                  f"exit {status} after {time.time() - start:.0f} s, log {log}")

    facts = {"steps": {}, "step_lines": {}, "lef_pin": {}, "lib_pin": {}, "port": {}, "port_pin": {}, "endpoint": [],
             "arrival": {}, "unannotated_pin": []}
    current = None
    for line in output.splitlines():
        if not line.startswith("FACT\t"):
            if current:
                facts["step_lines"].setdefault(current, []).append(line)
            continue
        fields = line.split("\t")[1:]
        kind = fields[0]
        if kind == "begin":
            current = fields[1]
        elif kind == "done":
            facts["steps"][fields[1]] = None
            current = None
        elif kind == "error":
            facts["steps"][fields[1]] = fields[2] if len(fields) > 2 else "error"
            current = None
        elif kind == "lef_pin":
            facts["lef_pin"][fields[1]] = (fields[2], fields[3], fields[4] == "1")
        elif kind == "lib_pin":
            facts["lib_pin"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif kind == "port":
            facts["port"][fields[1]] = fields[2]
        elif kind == "port_pin":
            facts["port_pin"].setdefault(fields[1], []).append(tuple(fields[2:5]))
        elif kind == "endpoint":
            facts["endpoint"].append(fields[1:7])
        elif kind == "arrival":
            facts["arrival"][fields[1]] = float(fields[2])
        elif kind == "unannotated_pin":
            facts["unannotated_pin"].append(fields[1])
        else:
            facts[kind] = fields[1:]
    return facts


def step_passed(checks, facts, step, name, detail):
    if step not in facts["steps"]:
        checks.report(name, False, "did not run")
        return False
    error = facts["steps"][step]
    checks.report(name, error is None, error or detail)
    return error is None


def compare_ports(checks, facts):
    ports = facts["port"]
    lef_pins = {name: io for name, (io, signal, _) in facts["lef_pin"].items() if signal not in SUPPLIES.values()}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
    differ = sorted(set(ports) ^ set(lef_pins)) + sorted(
        name for name in set(ports) & set(lef_pins) if directions.get(lef_pins[name]) != ports[name])
    checks.report("ports: netlist and lef", bool(ports) and not differ,
                  f"{len(ports)} netlist ports, {len(lef_pins)} LEF signal pins"
                  + (f"; differ: {' '.join(differ[:5])}" if differ else ""))
    supplies = {name: signal for name, (io, signal, _) in facts["lef_pin"].items() if signal in SUPPLIES.values()}
    checks.report("ports: lef supplies as read", supplies == SUPPLIES, f"{supplies}")
    for corner in CORNERS:
        pins = facts["lib_pin"].get(corner, {})
        buses = {name.split("[")[0] for name in pins if "[" in name}
        pins = {name: direction for name, direction in pins.items() if name not in buses}
        differ = sorted(set(ports) ^ set(pins)) + sorted(
            name for name in set(ports) & set(pins) if pins[name] != ports[name])
        checks.report(f"ports: netlist and liberty {corner}", bool(ports) and not differ,
                      f"{len(pins)} pins of murre_tfp_{corner}" + (f"; differ: {' '.join(differ[:5])}" if differ else ""))


def compare_timing(checks, facts, wanted, corner):
    if wanted is None:
        checks.report(f"timing {corner}", False, "no sign-off figures to compare with")
        return
    measured = worst_paths(facts["endpoint"])
    for check in CHECKS.values():
        for kind, label in KINDS.items():
            found, expected = measured.get((check, kind)), wanted.get((check, kind))
            ok = found is not None and expected is not None and abs(found[0] - expected[0]) <= TOLERANCE
            checks.report(f"{check} {label} {corner}", ok,
                          f"{'none' if found is None else f'{found[0]:.4f} ns, {found[1]}'}; sign-off "
                          f"{'none' if expected is None else f'{expected[0]:.4f} ns, {expected[1]}'}; "
                          f"tolerance {TOLERANCE:.3f} ns")
    clocks = sorted(key.split()[1] for key in wanted if isinstance(key, str) and key.startswith("arrival "))
    for clock in clocks:
        found = facts["arrival"].get(clock)
        expected = wanted[f"arrival {clock}"]
        ok = found is not None and abs(found - expected) <= TOLERANCE
        checks.report(f"clock arrival {clock} {corner}", ok,
                      f"{'none' if found is None else f'{found:.4f} ns'} at the registers, sign-off "
                      f"{expected:.4f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", type=Path)
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of a sign-off run")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: slow")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/views"))
    args = parser.parse_args()
    corners = args.corner or ["slow"]
    views = args.views.resolve()
    kit = args.kit.resolve()
    start = time.time()
    checks = Checks()

    names = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"] + [
        f"{TOP}_{corner}{suffix}" for corner in CORNERS for suffix in (".lib", ".spef", ".func.sdc", ".shift.sdc")]
    missing = [name for name in names if not (views / name).is_file()]
    checks.report("files", not missing, f"{len(names) - len(missing)} of {len(names)} views in {views}"
                  + (f"; missing {' '.join(missing)}" if missing else ""))

    lef = check_lef(checks, views / f"{TOP}.lef") if (views / f"{TOP}.lef").is_file() else None
    if (views / f"{TOP}.v").is_file() and (views / f"{TOP}.pg.v").is_file():
        check_netlists(checks, views)
    for corner in CORNERS:
        for suffix in (".func.sdc", ".shift.sdc"):
            if (views / f"{TOP}_{corner}{suffix}").is_file():
                check_sdc(checks, views / f"{TOP}_{corner}{suffix}")
        if (views / f"{TOP}_{corner}.lib").is_file():
            liberty_supplies(checks, views / f"{TOP}_{corner}.lib")

    for corner in corners:
        wanted = signoff_figures(checks, args.signoff, CORNERS[corner])
        facts = run_session(checks, views, kit, corner, args.out)
        step_passed(checks, facts, "lef", f"lef reads {corner}", f"master murre_tfp {' '.join(facts.get('master', []))}")
        step_passed(checks, facts, "liberty", f"liberty reads {corner}", "murre_tfp_slow, _typ and _fast")
        if step_passed(checks, facts, "netlist", f"netlist links {corner}",
                       f"{' '.join(facts.get('instances', ['?']))} instances"):
            compare_ports(checks, facts)
            if corner == corners[0]:
                if lef is None or facts["steps"].get("lef", "did not run") is not None:
                    checks.report("lef antenna", False, "the abstract was not read")
                else:
                    check_antenna(checks, lef, facts, kit)
        if step_passed(checks, facts, "spef", f"spef reads {corner}", f"murre_tfp_{corner}.spef"):
            if facts["steps"].get("annotation", "did not run") is not None:
                checks.report(f"spef annotates {corner}", False, facts["steps"].get("annotation", "did not run"))
            else:
                unannotated = facts.get("unannotated", ["?"])[0]
                checks.report(f"spef annotates {corner}", unannotated == "0",
                              f"{unannotated} loaded drivers without parasitics"
                              + (f", such as {' '.join(facts['unannotated_pin'])}" if facts["unannotated_pin"] else ""))
        if step_passed(checks, facts, "sdc", f"sdc reads {corner}", f"murre_tfp_{corner}.func.sdc"):
            warnings = [line for line in facts["step_lines"].get("sdc", []) if re.search(r"warning|error", line, re.I)]
            checks.report(f"sdc matches {corner}", not warnings,
                          f"{len(warnings)} warnings" + (f"; {warnings[0]}" if warnings else ""))
        if step_passed(checks, facts, "timing", f"timing runs {corner}", "slacks and clock arrivals"):
            compare_timing(checks, facts, wanted, corner)

    print(f"check_views: {checks.failed} failed, {time.time() - start:.0f} s")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
