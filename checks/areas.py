#!/usr/bin/env python3
import argparse
import re
import sys
import time

CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 10.0
PARTITIONS = ("mrg_lane", "mrg_split")

# The repair names each hold buffer or delay cell that it inserts hold<N>, and keeps the name when it resizes one.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0


def result(item, detail, passed):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


class InputError(Exception):
    pass


# LIBRARY
def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None


# LAYOUT
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path} has no units or no COMPONENTS section")
    dbu = int(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unreadable component '{statement[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
        components.append((match.group(1), match.group(2), location))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def size_of(masters, master):
    if master not in masters or masters[master]["size"] is None:
        raise InputError(f"no LEF gives the size of {master}")
    return masters[master]["size"]


# FIGURES
def level_figures(components, masters):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold_count": 0}
    for name, master, _ in components:
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER") or PHYSICAL_ONLY.match(master):
            continue
        width, height = size_of(masters, master)
        figures["area"] += width * height
        flavour = FLAVOUR.search(master)
        if flavour:
            figures["cells"] += 1
            figures["slvt"] += flavour.group(1) == "SL"
        if HOLD_NAME.search(name):
            figures["hold_area"] += width * height
            figures["hold_count"] += 1
    return figures


def partition_boxes(components, masters):
    boxes = []
    for name, master, location in components:
        if master not in PARTITIONS:
            continue
        if location is None:
            raise InputError(f"partition {name} is not placed")
        x, y, orient = location
        width, height = size_of(masters, master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, x, x + width))
    return sorted(boxes, key=lambda box: box[2])


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    layouts = dict(entry.split("=", 1) for entry in args.defs)
    for level in ("mrg_engine",) + PARTITIONS:
        if level not in layouts:
            raise InputError(f"no DEF given for {level}")
    components = {level: read_def(path) for level, path in layouts.items()}
    figures = {level: level_figures(components[level], masters) for level in components}
    boxes = partition_boxes(components["mrg_engine"], masters)

    # PLAIN CHANNELS
    # The channels on either side of the split partition carry only top wires.
    splits = [box for box in boxes if box[1] == "mrg_split"]
    if not splits:
        raise InputError("the top's DEF places no mrg_split")
    for name, _, west, east in splits:
        neighbours = {
            "west": [box for box in boxes if box[3] <= west],
            "east": [box for box in boxes if box[2] >= east],
        }
        for side, found in neighbours.items():
            if not found:
                result("plain_channel", f"no partition {side} of {name}", False)
                continue
            neighbour = found[-1] if side == "west" else found[0]
            width = west - neighbour[3] if side == "west" else neighbour[2] - east
            result("plain_channel", f"{neighbour[0]} to {name}, {width:.2f} um wide, limit {CHANNEL_LIMIT_UM:.0f} um"
                   if side == "west" else f"{name} to {neighbour[0]}, {width:.2f} um wide, limit {CHANNEL_LIMIT_UM:.0f} um",
                   width <= CHANNEL_LIMIT_UM)

    # SLVT SHARE
    # The whole engine counts each partition once for every instance of it in the top.
    copies = {level: sum(1 for box in boxes if box[1] == level) for level in PARTITIONS}
    cells = figures["mrg_engine"]["cells"] + sum(copies[level] * figures[level]["cells"] for level in PARTITIONS)
    slvt = figures["mrg_engine"]["slvt"] + sum(copies[level] * figures[level]["slvt"] for level in PARTITIONS)
    if not cells:
        raise InputError("no standard cell found in any level")
    share = 100.0 * slvt / cells
    levels = ", ".join(f"{level} {100.0 * figures[level]['slvt'] / max(figures[level]['cells'], 1):.1f}%"
                       + (f" x{copies[level]}" if level in copies else "") for level in figures)
    result("slvt_share", f"{share:.1f}% of {cells} cells in the whole engine ({levels}), limit {SLVT_LIMIT_PCT:.0f}%",
           share <= SLVT_LIMIT_PCT)

    # HOLD BUFFERS
    for level, figure in figures.items():
        share = 100.0 * figure["hold_area"] / figure["area"] if figure["area"] else 0.0
        result("hold_buffers", f"{level}, {figure['hold_area']:.1f} um2 in cells named hold<N> ({figure['hold_count']}), "
               f"{share:.2f}% of {figure['area']:.1f} um2 of cells, limit under {HOLD_LIMIT_PCT:.0f}%",
               figure["area"] > 0 and share < HOLD_LIMIT_PCT)

    print(f"area checks: {failures} failed ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)
