"""Scan shift simulation of a final netlist through every chain, in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS = ["R", "L", "SL"]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def read_chains(path):
    """Chain number -> (flops, inverting outputs), from a level's scan_chains.txt."""
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = (0, 0)
            elif words[0] == "flop":
                flops, inverting = chains[current]
                chains[current] = (flops + 1, inverting + (words[3] == "QN"))
            elif words[0] == "partition":
                sys.exit("scan_shift: %s leaves out the cells of partition %s; give the DEF scan chains instead"
                         % (path, words[1]))
    return chains


def read_def_chains(path):
    """Chain number -> (flops, inverting outputs), and the cells' names, from the SCANCHAINS section of a DEF file.

    Each chain must run from PIN scan_in[k] to PIN scan_out[k] in one ORDERED list. A cell ( IN SI ) ( OUT QN )
    is a scan flop and ( IN D ) ( OUT Q ) a lockup latch, which takes no shift cycle.
    """
    with open(path) as file:
        text = "\n".join(line.split("#", 1)[0] for line in file)
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    if "SCANCHAINS" not in tokens:
        sys.exit("scan_shift: %s has no SCANCHAINS section" % path)
    position = tokens.index("SCANCHAINS") + 3
    chains = {}
    names = []
    while tokens[position] == "-":
        name = tokens[position + 1]
        position += 2
        fields = {"common": {}, "cells": [], "groups": 0}
        while tokens[position] != ";":
            if tokens[position] != "+":
                sys.exit("scan_shift: %s, chain %s: unexpected %s" % (path, name, tokens[position]))
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("START", "STOP"):
                if tokens[position] != "PIN":
                    sys.exit("scan_shift: %s, chain %s does not %s at a port" % (path, name, keyword.lower()))
                fields[keyword] = tokens[position + 1]
                position += 2
            elif keyword == "PARTITION":
                position += 3 if tokens[position + 1] == "MAXBITS" else 1
            elif keyword in ("COMMONSCANPINS", "ORDERED"):
                pins = fields["common"]
                if keyword == "ORDERED":
                    fields["groups"] += 1
                while tokens[position] not in ("+", ";"):
                    if tokens[position] != "(":
                        pins = dict(fields["common"])
                        fields["cells"].append(pins)
                        names.append(tokens[position])
                        position += 1
                        continue
                    direction, pin = tokens[position + 1], tokens[position + 2]
                    if tokens[position + 3] != ")" or direction not in ("IN", "OUT"):
                        sys.exit("scan_shift: %s, chain %s: cannot read ( %s %s" % (path, name, direction, pin))
                    pins[direction] = pin
                    position += 4
            else:
                sys.exit("scan_shift: %s, chain %s: %s is not supported" % (path, name, keyword))
        position += 1

        match = re.match(r"scan_in\[(\d+)\]$", fields.get("START", ""))
        if match is None or fields.get("STOP") != "scan_out[%s]" % match.group(1) or fields["groups"] != 1:
            sys.exit("scan_shift: %s, chain %s must run in one ORDERED list from a scan_in port to its scan_out"
                     % (path, name))
        flops = 0
        inverting = 0
        for pins in fields["cells"]:
            kind = (pins.get("IN"), pins.get("OUT"))
            if kind == ("SI", "QN"):
                flops += 1
                inverting += 1
            elif kind != ("D", "Q"):
                sys.exit("scan_shift: %s, chain %s: a cell with pins %s is neither a scan flop nor a lockup latch"
                         % (path, name, kind))
        chains[int(match.group(1))] = (flops, inverting)
    if tokens[position:position + 2] != ["END", "SCANCHAINS"]:
        sys.exit("scan_shift: %s: the SCANCHAINS section does not end where expected" % path)
    return chains, names


def read_instances(netlist):
    """Names of the instances in a netlist written by OpenROAD, without the escapes."""
    names = set()
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*\w+\s+\\?(\S+)\s*\(", line)
            if match:
                names.add(match.group(1))
    return names


def check_names(names, netlist, partition_netlist):
    """Every cell of the definitions is an instance of the netlists, lane cells through their partition."""
    top = read_instances(netlist)
    inner = read_instances(partition_netlist) if partition_netlist else set()
    missing = []
    for name in names:
        name = name.replace("\\", "")
        partition, _, rest = name.partition("/")
        if name not in top and not (partition in top and rest in inner):
            missing.append(name)
    if missing:
        sys.exit("scan_shift: %d cells of the definitions are not in the netlists, %s first"
                 % (len(missing), missing[0]))


def read_ports(netlist, module):
    """Ports of a module in a netlist written by OpenROAD: name -> (direction, width)."""
    ports = {}
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    ports[name.strip()] = (match.group(1), width)
    if not ports:
        sys.exit("scan_shift: no module %s in %s" % (module, netlist))
    return ports


def write_cells(work):
    """The kit's combinational models and the own sequential ones, for every threshold flavour."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = [os.path.join(kit, name) for name in KIT_MODELS]
    sources.append(os.path.join(HERE, "sequential_cells.v"))
    paths = []
    for flavour in FLAVOURS:
        path = os.path.join(work, "cells_%s.v" % flavour)
        with open(path, "w") as out:
            out.write("// Generated by scan_shift.py from the kit's models and sequential_cells.v\n")
            for source in sources:
                text = open(source).read()
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
                out.write("\n")
        paths.append(path)
    return paths


def write_bench(work, top, ports, clocks, cycles, width):
    held_high = {"scan_en", "scan_mode", "rst_n", "hresetn"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, (direction, bits) in sorted(ports.items()):
        vector = "[%d:0] " % (bits - 1) if bits > 1 else ""
        if direction == "input":
            value = "1'b1" if name in held_high else "'0"
            lines.append("  reg %s%s = %s;" % (vector, name, value))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports))
    lines.append("  %s dut (\n%s\n  );" % (top, connections))
    lines.append("  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1))
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4;")
    lines.append('      $display("out %0d %b", cycle, scan_out);')
    lines.append("      #1;")
    for clock in clocks:
        lines.append("      %s = 1'b1;" % clock)
    lines.append("      #5;")
    for clock in clocks:
        lines.append("      %s = 1'b0;" % clock)
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_bench.v")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of one level, or a DEF with SCANCHAINS")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    # Expected lengths and inversions
    with open(arguments.chains) as file:
        is_def = "SCANCHAINS" in file.read()
    if is_def:
        chains, names = read_def_chains(arguments.chains)
        check_names(names, arguments.netlist, arguments.partition_netlist)
    else:
        chains = read_chains(arguments.chains)
    length = {chain: flops for chain, (flops, inverting) in chains.items()}
    chain_inversion = {chain: inverting % 2 for chain, (flops, inverting) in chains.items()}

    ports = read_ports(arguments.netlist, arguments.top)
    width = ports["scan_in"][1]
    if sorted(length) != list(range(width)):
        sys.exit("scan_shift: the definitions give chains %s for %d scan_in bits" % (sorted(length), width))

    # Pattern
    cycles = max(length.values()) + 64
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(arguments.work, "pattern.txt"), "w") as file:
        for row in pattern:
            file.write("".join(str(row[bit]) for bit in reversed(range(width))) + "\n")

    # Compile and run
    bench = write_bench(arguments.work, arguments.top, ports, arguments.clock, cycles, width)
    sources = [bench, arguments.netlist]
    if arguments.partition_netlist:
        sources.append(arguments.partition_netlist)
    sources += [os.path.join(ROOT, "tb/models/fakeram_256x128.sv"), os.path.join(ROOT, "tb/models/fakeram7_128x64.sv")]
    sources += write_cells(arguments.work)
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", binary] + sources,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        sys.exit("scan_shift: compilation failed")
    run = subprocess.run(["vvp", "-n", binary], cwd=arguments.work, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "out":
            samples[int(words[1])] = words[2][::-1]
    if len(samples) != cycles:
        sys.exit("scan_shift: the simulation gave %d of %d samples" % (len(samples), cycles))

    # Check
    # After a chain's length in flops, scan_out shows scan_in of that many cycles before, inverted once per QN
    failed = 0
    for chain in sorted(length):
        flops = length[chain]
        errors = []
        for cycle in range(flops, cycles):
            expected = str(pattern[cycle - flops][chain] ^ chain_inversion[chain])
            seen = samples[cycle][chain]
            if seen != expected:
                errors.append((cycle, seen, expected))
        if errors:
            failed += 1
            cycle, seen, expected = errors[0]
            found = "no shift of the input"
            for delay in range(cycles):
                for inversion in (0, 1):
                    if delay < cycles - 8 and all(samples[c][chain] == str(pattern[c - delay][chain] ^ inversion)
                                                   for c in range(delay, cycles)):
                        found = "%d flops, %s" % (delay, "inverting" if inversion else "not inverting")
                        break
                else:
                    continue
                break
            print("chain %d FAIL: %d flops expected, %d of %d samples wrong (first in cycle %d: %s for %s); "
                  "the output matches %s" % (chain, flops, len(errors), cycles - flops, cycle, seen, expected, found))
        else:
            print("chain %d pass: %d flops, %d samples" % (chain, flops, cycles - flops))
    if failed:
        print("SCAN SHIFT FAIL: %d of %d chains" % (failed, len(length)))
        sys.exit(1)
    print("SCAN SHIFT PASS: %d chains of %d to %d flops" % (len(length), min(length.values()), max(length.values())))


if __name__ == "__main__":
    main()
