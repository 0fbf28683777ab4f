#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("target")
parser.add_argument("--chain", type=int, default=1)
arguments = parser.parse_args()

# FLOPS OF THE CHAIN
flops = []
current = None
with open(arguments.chains) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == arguments.chain and len(fields) == 1:
            flops.append(fields[0].replace("\\", ""))
if len(flops) < 8:
    sys.exit(f"chain {arguments.chain} has {len(flops)} flops in {arguments.chains}")
first = flops[len(flops) // 4]
second = flops[3 * len(flops) // 4]

# SCAN INPUTS
# The flops a quarter and three quarters along the chain exchange their scan inputs. The chain then skips the flops
# between them, which form a loop of their own, and is shorter than its chains file says.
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
with open(arguments.target, "w") as target:
    target.write("\n".join(text))
between = flops.index(second) - flops.index(first)
print(f"{arguments.target}: scan inputs of {first} and {second} exchanged, chain {arguments.chain} "
      f"should read {len(flops) - between} flops")
