#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("target", help="folder for the bad netlist and the bad chains file")
parser.add_argument("--netlist-chain", type=int, default=1)
parser.add_argument("--file-chain", type=int, default=2)
arguments = parser.parse_args()
target = Path(arguments.target)
target.mkdir(parents=True, exist_ok=True)

with open(arguments.chains) as source:
    chain_lines = source.read().split("\n")


def chain_flops(chain):
    found = []
    current = None
    for number, line in enumerate(chain_lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == chain and len(fields) == 1:
            found.append((number, fields[0]))
    if len(found) < 16:
        sys.exit(f"chain {chain} has {len(found)} flops in {arguments.chains}")
    return found


# NETLIST
# The flops a quarter and three quarters along the chain exchange their scan inputs. The chain then skips the flops
# between them, which form a loop of their own, and is shorter than its chains file says.
flops = [name.replace("\\", "") for _, name in chain_flops(arguments.netlist_chain)]
first = flops[len(flops) // 4]
second = flops[3 * len(flops) // 4]

instance = re.compile(r"^ (SDFH\w+) (\S+) +\(")
scan_input = re.compile(r"\.SI\(([^()]*)\)")
with open(arguments.netlist) as source:
    text = source.read().split("\n")
found = {}
name = None
for number, line in enumerate(text):
    match = instance.match(line)
    if match:
        name = match.group(2).lstrip("\\")
    if name in (first, second):
        pin = scan_input.search(line)
        if pin:
            found[name] = (number, pin)
    if line.endswith(");"):
        name = None
if len(found) != 2:
    sys.exit(f"scan inputs of {first} and {second} not found in {arguments.netlist}")

(first_line, first_pin), (second_line, second_pin) = found[first], found[second]
text[first_line] = scan_input.sub(lambda pin: f".SI({second_pin.group(1)})", text[first_line])
text[second_line] = scan_input.sub(lambda pin: f".SI({first_pin.group(1)})", text[second_line])
netlist = target / "netlist.v"
netlist.write_text("\n".join(text))
between = flops.index(second) - flops.index(first)
print(f"{netlist}: scan inputs of {first} and {second} exchanged, chain {arguments.netlist_chain} "
      f"should read {len(flops) - between} flops")

# CHAINS FILE
# Two neighbours of another chain trade places in the file alone. The chain keeps its length and shifts correctly,
# so only the order of its flops can show the fault.
neighbours = chain_flops(arguments.file_chain)[10:12]
(first_number, first_name), (second_number, second_name) = neighbours
chain_lines[first_number], chain_lines[second_number] = second_name, first_name
chains = target / "chains.txt"
chains.write_text("\n".join(chain_lines))
print(f"{chains}: flops 10 and 11 of chain {arguments.file_chain} exchanged")
