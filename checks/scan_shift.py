#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^ (FILLER|FILLERxp5|TAPCELL|DECAP)\w* \S+ \(\);$")


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# NETLIST
# Fillers, taps and decaps hold no logic and are most of a routed netlist's instances.
def strip_netlist(source, target):
    dropped = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            out.write(line)
    print(f"{source}: {dropped} physical-only cells dropped")


# CLOCK GATES
# Yosys finds no function for the clock gates in Liberty, so each is modelled here as a latch on ENA or SE that is
# open while CLK is low, ANDed with CLK.
def clock_gate_models(libraries, target):
    names = set()
    for library in libraries:
        with open_text(library) as text:
            names.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text.read()))
    with open(target, "w") as out:
        for name in sorted(names):
            out.write(
                f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK) enable <= ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n\n"
            )
    print(f"{target}: {len(names)} clock gate models")


# CHAINS
def read_chains(path):
    chains = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains[int(fields[1])] = int(fields[4])
    return chains


# A level's chains file lists each chain's flops in order from scan_in. At the top, a partition's segment stands as
# one line (instance, its scan_in and scan_out pins, length), and its flops come from the partition's own file.
def read_chain_flops(path, partitions=None, instances=None):
    flops = {}
    chain = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                flops[chain] = []
            elif len(fields) == 1:
                flops[chain].append((fields[0].replace("\\", ""),))
            else:
                instance = fields[0]
                module = (instances or {}).get(instance)
                if module is None or module not in (partitions or {}):
                    raise ValueError(f"segment {instance} of chain {chain}: no chains file for its module")
                segment = int(re.fullmatch(r"scan_in\[(\d+)\]", fields[1]).group(1))
                inner = read_chain_flops(partitions[module])[segment]
                if len(inner) != int(fields[3]):
                    raise ValueError(f"segment {instance} of chain {chain}: {fields[3]} flops here, "
                                     f"{len(inner)} in {partitions[module]}")
                flops[chain].extend((instance,) + path for path in inner)
    return flops


def read_netlists(paths):
    modules = {}
    module = None
    instance = re.compile(r"^ (\w+) (\S+) +\(")
    for path in paths:
        with open(path) as lines:
            for line in lines:
                if line.startswith("module "):
                    module = modules.setdefault(line.split()[1].split("(")[0], {})
                    continue
                match = instance.match(line)
                if match and module is not None:
                    module[match.group(2).lstrip("\\")] = match.group(1)
    return modules


def read_trace(path):
    trace = {}
    probes = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "probe":
                probes.setdefault(int(fields[1]), []).append((fields[2], fields[3]))
                continue
            clock, _, chain, bit_in, bit_out = fields
            entry = trace.setdefault(int(chain), {"clock": clock, "in": [], "out": []})
            entry["in"].append(bit_in)
            entry["out"].append(bit_out)
    for chain, values in probes.items():
        if chain in trace:
            trace[chain]["probes"] = values
    return trace


# PROBES
# Over the last 32 falling edges of its clock, each flop's QN is sampled, then written in the chains file's order, so
# that a chain of the right length whose flops are not those of the file, or not in its order, still fails.
PROBE_EDGES = 32


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_probes(level_netlists, chains_file, partitions, reg_clk_chain, target):
    modules = read_netlists(level_netlists)
    top = next(iter(modules.values()), {})
    instances = {name: cell for name, cell in top.items() if cell in partitions}
    flops = read_chain_flops(chains_file, partitions, instances)
    problems = []
    samples = {"clk": [], "reg_clk": []}
    writes = {"clk": [], "reg_clk": []}
    index = 0
    for chain, paths in sorted(flops.items()):
        clock = "reg_clk" if chain == reg_clk_chain else "clk"
        for path in paths:
            cells = top
            for step in path[:-1]:
                cells = modules.get(instances.get(step), {})
            if not cells.get(path[-1], "").startswith("SDFH"):
                problems.append(f"chain {chain}: no scan flop {'/'.join(path)} in the netlist")
                continue
            reference = ".".join(["scan_shift_tb", "u_level"] + [escaped(step) for step in path] + ["QN"])
            samples[clock].append(f"    history[{index}] = {{history[{index}][{PROBE_EDGES - 2}:0], {reference}}};")
            writes[clock].append(f'    $fwrite(file, "probe {chain} {"/".join(path)} %b\\n", history[{index}]);')
            index += 1
    with open(target, "w") as out:
        out.write("module scan_shift_probes;\n")
        out.write(f"  localparam int EDGES = {PROBE_EDGES};\n")
        out.write(f"  logic [{PROBE_EDGES - 1}:0] history [{max(index, 1)}];\n")
        for clock in samples:
            out.write(f"  task automatic sample_{clock}();\n")
            out.write("\n".join(samples[clock] + ["  endtask", ""]))
            out.write(f"  task automatic write_{clock}(integer file);\n")
            out.write("\n".join(writes[clock] + ["  endtask", ""]))
        out.write("endmodule\n")
    for problem in problems[:10]:
        print(f"FAIL {problem}")
    return not problems


# Flop p, counted from scan_in, holds input n - 1 - p at falling edge n, inverted p + 1 times.
def misplaced(bits_in, probes):
    first_edge = len(bits_in) - PROBE_EDGES
    wrong = []
    for position, (_, history) in enumerate(probes):
        for sample, value in enumerate(history):
            expected = bits_in[first_edge + sample - 1 - position]
            if position % 2 == 0:
                expected = "1" if expected == "0" else "0"
            if value != expected:
                wrong.append(position)
                break
    return wrong


# Output n must equal input n - LENGTH, inverted when LENGTH is odd, since every SDFH drives the chain from QN.
def mismatches(bits_in, bits_out, length, limit=None):
    invert = length % 2 == 1
    found = []
    for index in range(len(bits_out) - length):
        expected = bits_in[index]
        if invert:
            expected = "1" if expected == "0" else "0"
        if bits_out[index + length] != expected:
            found.append(index)
            if limit and len(found) >= limit:
                break
    return found


def measured_length(bits_in, bits_out, longest):
    for length in range(1, longest + 1):
        if len(bits_out) - length < 64:
            break
        if not mismatches(bits_in, bits_out, length, limit=1):
            return length
    return None


# In a four-state simulator every flop starts unknown, and the bench's first input bit is known before the first
# edge, so the first known output comes after exactly LENGTH edges. A two-state simulator gives no such count.
def flush_length(bits_out):
    if not bits_out or bits_out[0] != "x":
        return None
    for index, bit in enumerate(bits_out):
        if bit != "x":
            return index + 1
    return 0


def judge(chains_file, trace_file, clocks, extra_bits):
    chains = read_chains(chains_file)
    trace = read_trace(trace_file)
    failed = 0
    for chain, length in sorted(chains.items()):
        clock = clocks.get(chain, "clk")
        record = trace.get(chain)
        if record is None:
            print(f"FAIL chain {chain}: no output traced")
            failed += 1
            continue
        if record["clock"] != clock:
            print(f"FAIL chain {chain}: shifted on {record['clock']}, expected {clock}")
            failed += 1
            continue
        bits_in = record["in"]
        bits_out = record["out"]
        pattern = length + extra_bits
        if len(bits_out) < length + pattern:
            print(f"FAIL chain {chain}: {len(bits_out)} cycles traced, {length + pattern} needed")
            failed += 1
            continue
        wrong = mismatches(bits_in[:pattern], bits_out[: length + pattern], length)
        measured = measured_length(bits_in, bits_out, len(bits_out) - extra_bits)
        flushed = flush_length(bits_out)
        if wrong or measured != length or flushed not in (None, length):
            first = f"first failing bit {wrong[0]} of {pattern}, {len(wrong)} wrong" if wrong else "all bits right"
            seen = f"measured length {measured}" if measured else "no length reproduces the pattern"
            if flushed == 0:
                seen += ", output unknown to the end"
            elif flushed not in (None, length):
                seen += f", unknown state flushed after {flushed} cycles"
            print(f"FAIL chain {chain} length {length} on {clock}: {first}, {seen}")
            failed += 1
            continue

        probes = record.get("probes", [])
        if len(probes) != length:
            print(f"FAIL chain {chain} length {length} on {clock}: {len(probes)} flops probed")
            failed += 1
            continue
        out_of_place = misplaced(bits_in, probes)
        if out_of_place:
            position = out_of_place[0]
            print(f"FAIL chain {chain} length {length} on {clock}: {len(out_of_place)} flops out of the file's "
                  f"order, the first at {position} ({probes[position][0]})")
            failed += 1
        else:
            print(f"PASS chain {chain} length {length} on {clock}, {pattern} bits, every flop in order")
    return len(chains), failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    strip = commands.add_parser("strip")
    strip.add_argument("source")
    strip.add_argument("target")
    gates = commands.add_parser("clock-gates")
    gates.add_argument("target")
    gates.add_argument("libraries", nargs="+")
    cycles = commands.add_parser("cycles")
    cycles.add_argument("chains")
    cycles.add_argument("--reg-clk-chain", type=int, default=-1)
    cycles.add_argument("--extra-bits", type=int, default=64)
    probes = commands.add_parser("probes")
    probes.add_argument("chains")
    probes.add_argument("target")
    probes.add_argument("netlists", nargs="+")
    probes.add_argument("--partition", action="append", default=[], help="MODULE=CHAINS")
    probes.add_argument("--reg-clk-chain", type=int, default=-1)
    check = commands.add_parser("judge")
    check.add_argument("level")
    check.add_argument("chains")
    check.add_argument("trace")
    check.add_argument("--reg-clk-chain", type=int, default=-1)
    check.add_argument("--extra-bits", type=int, default=64)
    check.add_argument("--seconds", type=int)
    arguments = parser.parse_args()

    if arguments.command == "strip":
        strip_netlist(arguments.source, arguments.target)
    elif arguments.command == "clock-gates":
        clock_gate_models(arguments.libraries, arguments.target)
    elif arguments.command == "probes":
        partitions = dict(item.split("=", 1) for item in arguments.partition)
        try:
            found = write_probes(arguments.netlists, arguments.chains, partitions, arguments.reg_clk_chain,
                                 arguments.target)
        except (ValueError, KeyError, AttributeError) as error:
            print(f"FAIL {error}")
            found = False
        sys.exit(0 if found else 1)
    elif arguments.command == "cycles":
        chains = read_chains(arguments.chains)
        needed = {"clk": 0, "reg_clk": 0}
        for chain, length in chains.items():
            clock = "reg_clk" if chain == arguments.reg_clk_chain else "clk"
            needed[clock] = max(needed[clock], 2 * length + arguments.extra_bits)
        print(f"+clk_cycles={needed['clk']} +reg_clk_cycles={needed['reg_clk']}")
    else:
        clocks = {arguments.reg_clk_chain: "reg_clk"}
        total, failed = judge(arguments.chains, arguments.trace, clocks, arguments.extra_bits)
        verdict = "PASS" if total and not failed else "FAIL"
        took = f", {arguments.seconds} s" if arguments.seconds is not None else ""
        print(f"scan-shift {arguments.level}: {verdict}, {total} chains, {failed} failed{took}")
        sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
