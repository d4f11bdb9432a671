#!/usr/bin/env python3
"""Measures the resistance and capacitance per micron of a routed database's clock nets, layer by layer.

Usage: openroad -python -no_splash scripts/clock_wire_rc.py FINAL.odb slow=SLOW.spef fast=FAST.spef [--tcl OUT.tcl]
       [--rule NAME | --rule none] [--tree-rule NAME]

Each clock net's routed length on every layer and its vias are read from the database, and its total
resistance and capacitance from each SPEF (the sum of its resistors and its total capacitance, with
the coupling capacitance counted to ground). The values per micron are the least-squares fit of
    C(net) = sum over layers of c(layer) * length(layer)
    R(net) = sum over layers of r(layer) * length(layer) + r(via) * vias
over all clock nets. With --tcl the fit is written as a Tcl file of set_layer_rc values by corner, which
the clock tree stage reads; that file says it is generated, and by what. Its clock_wire_rc is the wire
alone, weighted by length on each layer: the vias sit mostly at the register pins, in series with a few
fF, where they add well under a picosecond, while spread along a trunk they would count five times
its resistance.

With --tree-rule NAME, clock_wire_rc is instead the resistance and capacitance per micron of the nets of
that non-default rule alone, with their vias counted into the resistance (the sum of each net's
resistors over its routed length), while the layer and via values stay fitted on all clock nets. The
tree stage estimates every clock net with clock_wire_rc, and its delays are set by the long nets above
the leaves, which carry the rule: on run R37 their capacitance per micron was a fifth below the leaves'
and their vias, one every 18 um, tripled their resistance, so a wire fitted on all clock nets put the
registers behind more rule nets up to 0.14 ns late at the slow corner.
"""

import os
import re
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"clock_wire_rc: FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


def routed_lengths(block, rule=None):
    """length in um on each layer and the number of vias of every clock net, of one rule if given"""
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial() or net.getWire() is None:
            continue
        if rule is not None:
            own = net.getNonDefaultRule()
            if (own.getName() if own else "none") != rule:
                continue
        lengths = dict.fromkeys(LAYERS + ["other"], 0.0)
        vias = 0
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        layer = None
        previous = None
        while True:
            op = decoder.next()
            if op == decoder.END_DECODE:
                break
            if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif op in (decoder.POINT, decoder.POINT_EXT):
                point = decoder.getPoint()
                if previous is not None:
                    length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                    lengths[layer if layer in LAYERS else "other"] += length
                previous = point[:2]
            elif op in (decoder.VIA, decoder.TECH_VIA):
                vias += 1
                layer = decoder.getLayer().getName()
        nets[net.getName().replace("\\", "")] = (lengths, vias)
    return nets


def spef_totals(path, wanted):
    """total capacitance in fF and the sum of resistors in ohm of each wanted net"""
    names = {}
    totals = {}
    units = {"C": None, "R": None}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, capacitance = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    totals[net] = [float(capacitance) * units["C"], 0.0]
                section = None
            elif net is not None and line.startswith("*RES"):
                section = "res"
            elif net is not None and line.startswith(("*CAP", "*CONN")):
                section = None
            elif net is not None and line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * units["R"]
    if None in units.values():
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    return totals


def main():
    args = sys.argv[1:]
    tcl = None
    rule = None
    if "--rule" in args:
        index = args.index("--rule")
        rule = args[index + 1]
        del args[index:index + 2]
    tree_rule = None
    if "--tree-rule" in args:
        index = args.index("--tree-rule")
        tree_rule = args[index + 1]
        del args[index:index + 2]
    if "--tcl" in args:
        index = args.index("--tcl")
        tcl = args[index + 1]
        del args[index:index + 2]
    if len(args) < 2:
        fail("usage: clock_wire_rc.py FINAL.odb slow=SLOW.spef [fast=FAST.spef] [--tcl OUT.tcl]")
    database = odb.dbDatabase.create()
    odb.read_db(database, args[0])
    block = database.getChip().getBlock()
    nets = routed_lengths(block, rule)
    nets = {name: value for name, value in nets.items() if sum(value[0].values()) > 5.0}
    if len(nets) < 50:
        fail(f"only {len(nets)} routed clock nets in {args[0]}")
    tree_nets = None
    if tree_rule is not None:
        tree_nets = routed_lengths(block, tree_rule)
        tree_nets = {name: value for name, value in tree_nets.items() if sum(value[0].values()) > 5.0}
        if len(tree_nets) < 50:
            fail(f"only {len(tree_nets)} routed clock nets of rule {tree_rule} in {args[0]}")
    lines = []
    fits = {}
    for argument in args[1:]:
        corner, path = argument.split("=", 1)
        totals = spef_totals(path, set(nets))
        missing = set(nets) - set(totals)
        if missing:
            fail(f"{path}: {len(missing)} clock nets not found, such as {sorted(missing)[0]}")
        names = sorted(nets)
        lengths = numpy.array([[nets[name][0][layer] for layer in LAYERS] for name in names])
        other = numpy.array([nets[name][0]["other"] for name in names])
        vias = numpy.array([nets[name][1] for name in names], dtype=float)
        capacitance = numpy.array([totals[name][0] for name in names])
        resistance = numpy.array([totals[name][1] for name in names])
        c_fit, *_ = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
        r_fit, *_ = numpy.linalg.lstsq(numpy.column_stack([lengths, vias]), resistance, rcond=None)
        c_error = numpy.abs(lengths @ c_fit - capacitance) / numpy.maximum(capacitance, 1e-9)
        r_error = numpy.abs(numpy.column_stack([lengths, vias]) @ r_fit - resistance) / numpy.maximum(resistance, 1e-9)
        total = lengths.sum(axis=0)
        mean = ((r_fit[:-1] * total).sum() / total.sum(), capacitance.sum() / total.sum())
        fits[corner] = (c_fit, r_fit, mean)
        lines.append(f"# {corner}: {len(names)} clock nets of {os.path.basename(args[0])} against {os.path.basename(path)}")
        lines.append(f"#   median fit error: capacitance {numpy.median(c_error) * 100:.1f} %, resistance {numpy.median(r_error) * 100:.1f} %;"
                     f" wire on other layers {other.sum():.0f} um")
        for index, layer in enumerate(LAYERS):
            lines.append(f"#   {layer}: {total[index]:9.0f} um routed, r {r_fit[index]:.4f} ohm/um, c {c_fit[index]:.4f} fF/um")
        lines.append(f"#   via: {vias.sum():.0f} vias, {r_fit[-1]:.2f} ohm each")
        lines.append(f"#   all clock wire: r {mean[0]:.4f} ohm/um without vias, {resistance.sum() / total.sum():.4f} with them,"
                     f" c {mean[1]:.4f} fF/um")
        if tree_nets is not None:
            tree_totals = spef_totals(path, set(tree_nets))
            missing = set(tree_nets) - set(tree_totals)
            if missing:
                fail(f"{path}: {len(missing)} clock nets of rule {tree_rule} not found, such as {sorted(missing)[0]}")
            length = sum(sum(tree_nets[name][0][layer] for layer in LAYERS) for name in tree_nets)
            tree_vias = sum(tree_nets[name][1] for name in tree_nets)
            mean = (sum(tree_totals[name][1] for name in tree_nets) / length,
                    sum(tree_totals[name][0] for name in tree_nets) / length)
            fits[corner] = (c_fit, r_fit, mean)
            lines.append(f"#   tree wire, {len(tree_nets)} nets of rule {tree_rule}: {length:.0f} um routed, {tree_vias} vias,"
                         f" r {mean[0]:.4f} ohm/um with the vias, c {mean[1]:.4f} fF/um")
    print("\n".join(lines))
    if any(value <= 0 for c_fit, r_fit, _ in fits.values() for value in list(c_fit) + list(r_fit[:-1])):
        fail("a layer's fitted resistance or capacitance is not positive")
    if tcl:
        with open(tcl, "w") as out:
            out.write("# generated by scripts/clock_wire_rc.py; do not edit\n")
            out.write("# clock wire resistance (kohm/um) and capacitance (pF/um) by layer and corner, fitted on routed clock nets\n")
            out.write("# arguments: " + " ".join(os.path.basename(a) if "=" not in a else a.split("=")[0] + "=" + os.path.basename(a.split("=", 1)[1]) for a in sys.argv[1:]) + "\n")
            out.write("\n".join(lines) + "\n")
            out.write("set clock_layer_rc {\n")
            for corner, (c_fit, r_fit, _) in fits.items():
                for index, layer in enumerate(LAYERS):
                    out.write(f"  {corner} {layer} {r_fit[index] * 1e-3:.6e} {c_fit[index] * 1e-3:.6e}\n")
            out.write("}\n")
            out.write("set clock_via_resistance {\n")
            for corner, (c_fit, r_fit, _) in fits.items():
                out.write(f"  {corner} {r_fit[-1] * 1e-3:.6e}\n")
            out.write("}\n")
            out.write("set clock_wire_rc {\n")
            for corner, (c_fit, r_fit, mean) in fits.items():
                out.write(f"  {corner} {mean[0] * 1e-3:.6e} {mean[1] * 1e-3:.6e}\n")
            out.write("}\n")
        print(f"clock_wire_rc: wrote {tcl}")


main()
sys.stdout.flush()
os._exit(0)
