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


def read_trace(path):
    trace = {}
    with open(path) as lines:
        for line in lines:
            clock, _, chain, bit_in, bit_out = line.split()
            entry = trace.setdefault(int(chain), {"clock": clock, "in": [], "out": []})
            entry["in"].append(bit_in)
            entry["out"].append(bit_out)
    return trace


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
        else:
            print(f"PASS chain {chain} length {length} on {clock}, {pattern} bits")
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
