#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist, holds them to the balance, end and lockup rules, and
shifts a pattern through all of them in Icarus, with the two clock ports in phase and skewed both ways.

Usage: scripts/scan_flush.py NETLIST.v --channel-cells CHANNEL_CELLS.txt [--out DIR] [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 16
BALANCE = 0.10
SYNCHRONIZER = re.compile(r"\.stage[12](\$|$)")
# alternating pairs, then a marker and its inverse, so that a chain one flop off never matches
PATTERN = "0011" * 8 + "0000000100000000" + "1111111011111111"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
LATCHES = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
CLOCKS = ("clk", "axi_aclk")
HELD = {"clk": "core_clock", "axi_aclk": "axi_clock", "rst_n": "1'b1", "axi_aresetn": "1'b1", "scan_en": "1'b1",
        "test_mode": "1'b1", "scan_in": "scan_in"}
# clk port against axi_aclk port in each pass, in ns; positive is clk late
SKEWS = (0.0, 20.0, -20.0)


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL {message}")
    sys.exit(1)


def kit_models():
    stdcell = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = Path(os.environ.get("KIT", "build/kit")) / "sram/verilog"
    for path in (stdcell / "sg13g2_stdcell.v", stdcell / "sg13g2_udp.v", sram):
        if not path.exists():
            fail(f"no {path}")
    return stdcell, sram


def cell_models(folder):
    """The kit's cell models, with 0.1 ns from clock to output on every flip-flop, and the SRAM models."""
    stdcell, sram = kit_models()
    source = (stdcell / "sg13g2_stdcell.v").read_text()

    # The clock trees have no delay in these models, so a flop on a short branch would change its
    # output before a flop on a longer branch samples it. A small clock-to-output delay orders them.
    blocks = re.split(r"(?=^`timescale)", source, flags=re.M)
    for index, block in enumerate(blocks):
        if re.search(r"\bihp_dff", block):
            blocks[index], count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", block, flags=re.M)
            if count == 0:
                fail(f"no output buffer in a flip-flop model: {block[:200]}")
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_stdcell_delayed.v"
    cells.write_text("".join(blocks))
    return [cells, stdcell / "sg13g2_udp.v"] + sorted(sram.glob("*.v"))


def outputs_of_models(paths):
    outputs = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, flags=re.M | re.S):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, flags=re.M):
                pins.update(name.strip() for name in names.split(","))
            outputs[name] = pins
    return outputs


def read_netlist(path, outputs):
    """Ports, instances and the loads of every net of a flat netlist, with assigned nets joined."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    top, _, body = modules[0]

    ports = {}
    joined = {}
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if found:
            direction, high, low, names = found.groups()
            for name in names.split(","):
                name = name.strip()
                if direction == "wire":
                    continue
                if high is None:
                    ports[name] = (direction, 0)
                else:
                    ports[name] = (direction, abs(int(high) - int(low)) + 1)
            continue
        found = re.fullmatch(r"assign (\S+) = (\S+)", statement)
        if found:
            joined[found[1]] = found[2]
            continue
        found = re.fullmatch(r"(\S+) (\\\S+|\S+) ?\((.*)\)", statement)
        if found and found[1] in outputs:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found[3])}
            instances[found[2]] = (found[1], pins)
            continue
        if found:
            fail(f"no model for the cell {found[1]} of {found[2]}")
        fail(f"unparsed statement in {path}: {statement[:100]}")

    def canonical(net):
        while net in joined:
            net = joined[net]
        return net

    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in outputs[cell]:
                drivers[canonical(net)] = (name, pin)
            else:
                loads[canonical(net)].append((name, pin))
    port_bits = defaultdict(list)
    for name, (direction, width) in ports.items():
        for bit in [f"{name}[{index}]" for index in range(width)] if width else [name]:
            port_bits[canonical(bit)].append(bit)
    return top, ports, instances, loads, drivers, port_bits, canonical


def trace_chains(instances, loads, port_bits, canonical, outputs):
    """Each chain as its flops, its parity and the latches on it, each latch with the number of flops before it."""
    def follow(net, parity):
        found = []
        pending = [(canonical(net), parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [(bit, parity) for bit in port_bits.get(net, []) if bit.startswith("scan_out[")]
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD" or (pin == "D" and LATCHES.match(cell)):
                    found.append((name, parity))
                elif BUFFERS.match(cell) or INVERTERS.match(cell):
                    pending += [(canonical(pins[out]), parity ^ bool(INVERTERS.match(cell)))
                                for out in outputs[cell] if out in pins]
        return found

    chains = []
    chained = set()
    for index in range(CHAINS):
        members = []
        latches = []
        net = f"scan_in[{index}]"
        parity = False
        while True:
            found = follow(net, parity)
            where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
            if not found:
                fail(f"chain {index} {where} reaches no scan input and no scan_out port")
            if len(found) > 1:
                fail(f"chain {index} {where} forks to {', '.join(step for step, _ in found[:4])}")
            step, parity = found[0]
            if step.startswith("scan_out["):
                if step != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {step}")
                break
            if step in chained:
                fail(f"chain {index} {where} returns to {step}, which is already on a chain")
            chained.add(step)
            if LATCHES.match(instances[step][0]):
                latches.append((len(members), step))
            else:
                members.append(step)
            net = instances[step][1].get("Q")
            if net is None:
                fail(f"chain {index}: {step} has no Q connection")
        chains.append((members, parity, latches))

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    left = sorted(scan_flops - chained)
    if left:
        fail(f"{len(left)} of {len(scan_flops)} scan flops are on no chain, such as {left[0]}")
    return chains


def clock_of(instances, drivers, port_bits, canonical, name):
    """The clock port behind a flop or latch, through buffers, inverters and clock gates, and whether it is inverted."""
    cell, pins = instances[name]
    net = pins.get("CLK") or pins.get("GATE") or pins.get("GATE_N")
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        net = canonical(net)
        clocks = [bit for bit in port_bits.get(net, []) if bit in CLOCKS]
        if clocks:
            return clocks[0], inverted
        if net not in drivers:
            return None, inverted
        source, _ = drivers[net]
        cell, pins = instances[source]
        if CLOCK_GATES.match(cell):
            net = pins.get("CLK")
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            inverted ^= bool(INVERTERS.match(cell))
            net = pins.get("A")
        else:
            return None, inverted
    return None, inverted


def lockup_rules(chains, instances, clock):
    """One lockup latch wherever a chain changes clock, open while the launching flop's clock is low, and none elsewhere."""
    problems = []
    changes = 0
    for index, (members, _, latches) in enumerate(chains):
        unclocked = []
        for flop in members:
            source, inverted = clock(flop)
            if source is None:
                unclocked.append(f"chain {index}: the clock of {flop} leads to neither {' nor '.join(CLOCKS)}")
            elif inverted:
                unclocked.append(f"chain {index}: {flop} takes the falling edge of {source}")
        if unclocked:
            problems += unclocked
            continue
        after = defaultdict(list)
        for position, latch in latches:
            after[position].append(latch)
        for position in range(len(members) + 1):
            launch = members[position - 1] if position > 0 else None
            capture = members[position] if position < len(members) else None
            here = after.get(position, [])
            if launch is None or capture is None:
                problems += [f"chain {index}: latch {latch} outside the flops of the chain" for latch in here]
                continue
            launching, capturing = clock(launch)[0], clock(capture)[0]
            if launching == capturing:
                problems += [f"chain {index}: latch {latch} between two {launching} flops" for latch in here]
                continue
            changes += 1
            change = f"chain {index} changes from {launching} to {capturing} after {launch}"
            if not here:
                problems.append(f"{change} without a lockup latch")
                continue
            if len(here) > 1:
                problems.append(f"{change} through {len(here)} latches")
                continue
            latch = here[0]
            source, inverted = clock(latch)
            open_high = "GATE" in instances[latch][1]
            open_level = "high" if open_high != inverted else "low"
            if source != launching or open_level != "low":
                problems.append(f"{change} through the latch {latch}, open while {source} is {open_level}, "
                                f"not while {launching} is low")
    if not problems:
        print(f"scan_flush: {changes} clock changes along the chains, each through one lockup latch open while the "
              f"launching clock is low")
    for problem in problems:
        print(f"scan_flush: FAIL {problem}")
    if problems:
        fail(f"{len(problems)} breaches of the lockup rules")


def chain_rules(chains, channel_cells):
    """Chains within BALANCE of their mean length, none starting or ending in a memory channel or on a synchronizer stage."""
    problems = []
    lengths = [len(members) for members, _, _ in chains]
    mean = sum(lengths) / CHAINS
    for index, length in enumerate(lengths):
        if abs(length - mean) > BALANCE * mean:
            problems.append(f"chain {index} holds {length} flops, {100 * (length - mean) / mean:+.0f} % off the mean of {mean:.1f}")
    for index, (members, _, _) in enumerate(chains):
        if not members:
            problems.append(f"chain {index} holds no flop")
            continue
        for end, which in ((members[0], "starts"), (members[-1], "ends")):
            name = end.replace("\\", "")
            if name in channel_cells:
                problems.append(f"chain {index} {which} on {name}, in a memory channel")
            if SYNCHRONIZER.search(name):
                problems.append(f"chain {index} {which} on the synchronizer stage {name}")
    print(f"scan_flush: chains of {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
          f"each within {100 * BALANCE:.0f} % of it and ending outside the channels and synchronizers")
    for problem in problems:
        print(f"scan_flush: FAIL {problem}")
    if problems:
        fail(f"{len(problems)} breaches of the chain rules")


def testbench(top, ports, chains):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            value = HELD.get(name, f"{max(width, 1)}'b0")
            connections.append(f".{name}({value})")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
    longest = max(len(members) for members, _, _ in chains)
    lengths = "\n".join(f"    length[{index}] = {len(members)};\n    inverted[{index}] = 1'b{int(parity)};"
                        for index, (members, parity, _) in enumerate(chains))
    skews = "\n".join(f"    skew[{index}] = {value:.3f};" for index, value in enumerate(SKEWS))
    return f"""`timescale 1ns/1ps
// generated by scripts/scan_flush.py

module scan_flush_tb;

  localparam integer PATTERN = {len(PATTERN)};
  localparam integer CYCLES = {longest + len(PATTERN)};
  localparam integer PASSES = {len(SKEWS)};
  localparam [PATTERN-1:0] BITS = {len(PATTERN)}'b{PATTERN[::-1]};

  reg core_clock = 1'b0;
  reg axi_clock = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  integer length [0:{CHAINS - 1}];
  reg inverted [0:{CHAINS - 1}];
  real skew [0:PASSES - 1];
  real core_delay;
  real axi_delay;
  integer mismatches [0:{CHAINS - 1}];
  integer unknown [0:{CHAINS - 1}];
  integer first [0:{CHAINS - 1}];
  integer pass;
  integer cycle;
  integer chain;
  integer position;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // shift clock of 20 MHz on both clock ports, clk delayed by skew against axi_aclk
  initial begin
{lengths}
{skews}

    for (pass = 0; pass < PASSES; pass = pass + 1) begin
      core_delay = skew[pass] > 0.0 ? skew[pass] : 0.0;
      axi_delay = skew[pass] < 0.0 ? -skew[pass] : 0.0;
      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
        mismatches[chain] = 0;
        unknown[chain] = 0;
        first[chain] = -1;
      end

      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        scan_in = cycle < PATTERN ? {{{CHAINS}{{BITS[cycle]}}}} : 0;
        core_clock <= #(12.5 + core_delay) 1'b1;
        core_clock <= #(37.5 + core_delay) 1'b0;
        axi_clock <= #(12.5 + axi_delay) 1'b1;
        axi_clock <= #(37.5 + axi_delay) 1'b0;
        #49;

        // after edge cycle the last flop of a chain holds the bit shifted in length - 1 edges earlier
        for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
          position = cycle + 1 - length[chain];
          if (position >= 0 && position < PATTERN) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
            if (scan_out[chain] !== (BITS[position] ^ inverted[chain])) begin
              mismatches[chain] = mismatches[chain] + 1;
              if (first[chain] < 0)
                first[chain] = position;
            end
          end
        end
        #1;
      end

      for (chain = 0; chain < {CHAINS}; chain = chain + 1)
        $display("pass %0d chain %0d length %0d mismatches %0d unknown %0d first %0d", pass, chain, length[chain],
                 mismatches[chain], unknown[chain], first[chain]);
    end
    $display("scan flush done after %0d passes of %0d cycles", PASSES, CYCLES);
    $finish;
  end

endmodule
"""


def simulate(top, bench, netlist, models, out, timeout):
    """Builds and runs a testbench in Icarus; returns its output."""
    start = time.time()
    try:
        build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(out / f"{top}.vvp"),
                                str(bench), netlist] + [str(path) for path in models],
                               capture_output=True, text=True, timeout=timeout)
        if build.returncode != 0:
            print(build.stderr[-3000:])
            fail("iverilog could not build the testbench")
        built = time.time()
        run = subprocess.run(["vvp", "-n", str(out / f"{top}.vvp")], capture_output=True, text=True,
                             timeout=max(1, timeout - (built - start)))
    except FileNotFoundError as error:
        fail(f"no simulator: {error}")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish within {timeout} s")
    (out / f"{top}.vvp").unlink()
    log = out / f"{top}.log"
    log.write_text(run.stdout + run.stderr)
    print(f"{Path(sys.argv[0]).stem}: built in {built - start:.0f} s, simulated in {time.time() - built:.0f} s, log {log}")
    if run.returncode != 0:
        print(run.stdout[-3000:], run.stderr[-3000:])
        fail(f"vvp stopped with status {run.returncode}")
    return run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--channel-cells", required=True, help="the floorplan's list of the cells packed in the memory channels")
    parser.add_argument("--out", default="build/checks/scan_flush")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out = Path(args.out)

    models = cell_models(out)
    outputs = outputs_of_models(models)
    top, ports, instances, loads, drivers, port_bits, canonical = read_netlist(args.netlist, outputs)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode") + CLOCKS:
        if port not in ports:
            fail(f"{args.netlist} has no port {port}")
    chains = trace_chains(instances, loads, port_bits, canonical, outputs)
    print(f"scan_flush: {sum(len(members) for members, _, _ in chains)} scan flops and "
          f"{sum(len(latches) for _, _, latches in chains)} lockup latches on {CHAINS} chains in {args.netlist}")
    try:
        channel_cells = {line.strip().replace("\\", "") for line in open(args.channel_cells) if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.channel_cells}: {error}")
    if not channel_cells:
        fail(f"{args.channel_cells} names no cell")
    chain_rules(chains, channel_cells)
    clocks = {}

    def clock(name):
        if name not in clocks:
            clocks[name] = clock_of(instances, drivers, port_bits, canonical, name)
        return clocks[name]

    lockup_rules(chains, instances, clock)

    # simulation
    bench = out / "scan_flush_tb.v"
    bench.write_text(testbench(top, ports, chains))
    output = simulate("scan_flush_tb", bench, args.netlist, models, out, args.timeout)

    # results
    results = {(int(found[0]), int(found[1])): [int(value) for value in found[2:]] for found in
               re.findall(r"^pass (\d+) chain (\d+) length (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$", output, re.M)}
    expected = [(index, chain) for index in range(len(SKEWS)) for chain in range(CHAINS)]
    if "scan flush done" not in output or sorted(results) != expected:
        print(output[-3000:])
        fail("the simulation ended without a result for every chain and skew")
    failed = set()
    headings = [f"clk {value:+.0f} ns" for value in SKEWS]
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8}  " + "  ".join(f"{heading:>16}" for heading in headings)
          + "  result")
    for chain, (members, parity, latches) in enumerate(chains):
        cells = []
        details = []
        for index, value in enumerate(SKEWS):
            length, mismatches, unknown, first = results[index, chain]
            cells.append(f"{mismatches:>7} {unknown:>8}")
            if mismatches or unknown:
                failed.add(chain)
                details.append(f"first wrong bit {first} of the pattern with clk {value:+.0f} ns")
        print(f"{chain:>5} {len(members):>6} {len(latches):>7} {'yes' if parity else 'no':>8}  " + "  ".join(cells) + "  "
              + ("FAIL  " + ", ".join(details) if chain in failed else "PASS"))
    print("mismatched and unknown bits at each skew of the clk port against the axi_aclk port")
    if failed:
        fail(f"{len(failed)} of {CHAINS} chains lose or corrupt the pattern")
    print(f"scan_flush: PASS, {len(PATTERN)} bits through each of {CHAINS} chains with clk "
          + ", ".join(f"{value:+.0f}" for value in SKEWS) + " ns against axi_aclk")


if __name__ == "__main__":
    main()
