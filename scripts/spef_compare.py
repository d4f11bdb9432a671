#!/usr/bin/env python3
"""Compare the total capacitance of each net in two SPEF files.

Prints, for the nets named with --net (or the first net of the first file when none is named),
each file's total capacitance and their ratio, then the count of nets that both files hold,
the nets found in one file only, and the largest relative difference over all common nets.
Names are resolved through each file's own name map, so files written by different sessions
compare by net name, not by index.

It exits 1 when a file has no D_NET, when a named net is missing, when the files hold different
nets, or when --ratio R is given and some common net's capacitance in the second file is not
R times that in the first within --tolerance (relative, default 1e-3).

usage: spef_compare.py A.spef B.spef [--net NAME ...] [--ratio R] [--tolerance T]
"""
import argparse
import re
import sys


def read_spef(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_compare: {path}: unparsed line: {line.rstrip()}")
                net = names.get(fields[1], fields[1].replace("\\", ""))
                caps[net] = float(fields[2])
    if not caps:
        sys.exit(f"spef_compare: {path}: no D_NET")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--ratio", type=float)
    parser.add_argument("--tolerance", type=float, default=1e-3)
    args = parser.parse_args()
    first = read_spef(args.first)
    second = read_spef(args.second)
    status = 0
    nets = args.net or [next(iter(first))]
    for net in nets:
        if net not in first or net not in second:
            print(f"net {net}: missing in {'first' if net not in first else 'second'} file")
            status = 1
            continue
        ratio = second[net] / first[net] if first[net] else float("nan")
        print(f"net {net}: {first[net]:.6g} / {second[net]:.6g}, ratio {ratio:.5f}")
    common = sorted(set(first) & set(second))
    only = len(set(first) ^ set(second))
    expect = args.ratio if args.ratio is not None else 1.0
    worst, worst_net = 0.0, None
    for net in common:
        if first[net] == 0.0 and second[net] == 0.0:
            continue
        base = first[net] * expect
        diff = abs(second[net] - base) / max(abs(base), 1e-12)
        if diff > worst:
            worst, worst_net = diff, net
    print(f"common nets {len(common)}, in one file only {only}, "
          f"largest relative difference from ratio {expect:g}: {worst:.2e} ({worst_net})")
    if only:
        status = 1
    if args.ratio is not None and worst > args.tolerance:
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
