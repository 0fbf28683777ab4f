#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from collections import Counter

failures = 0


def result(item, detail, passed):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


class InputError(Exception):
    pass


# LAYOUT
def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise InputError(f"{path} has no {name} section")
    statements = [" ".join(part.split()) for part in found.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found.group(1)):
        raise InputError(f"{path}: {len(statements)} {name} read, {found.group(1)} declared")
    return statements


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise InputError(f"{path} has no DIEAREA")
    layout = {
        "die": " ".join(die.group(1).split()),
        "rows": [" ".join(row.split()) for row in re.findall(r"^ROW\s+(.*?);", text, re.M)],
        "fixed": {},
        "places": {},
        "pins": {},
        "supplies": {},
    }
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unreadable component '{statement[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            layout["places"][match.group(1)] = (match.group(2),) + place.groups()[1:]
            if place.group(1) == "FIXED":
                layout["fixed"][match.group(1)] = layout["places"][match.group(1)]
    for statement in section(text, "PINS", path):
        layout["pins"][statement.split()[1]] = statement
    # A supply net's wires, each piece of wiring on its own, in any order.
    for statement in section(text, "SPECIALNETS", path):
        name = statement.split()[1]
        wiring = statement.split(" + ROUTED ", 1)
        pieces = re.split(r" NEW | \+ ROUTED ", wiring[1]) if len(wiring) == 2 else []
        layout["supplies"][name] = Counter(pieces)
    return layout


def differences(start, final):
    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    return missing, added, changed


def listing(names, limit=5):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--tap-master", default="TAPCELL_*", help="pattern of the tap and edge cells' masters")
    parser.add_argument("start", help="the routed DEF that the ECO starts from")
    parser.add_argument("final", help="the DEF that the ECO leaves")
    args = parser.parse_args()
    start = read_def(args.start)
    final = read_def(args.final)

    # OUTLINE
    result("outline", f"die {final['die']}, {len(final['rows'])} rows" if start["die"] == final["die"]
           and start["rows"] == final["rows"] else f"die {start['die']} became {final['die']}, "
           f"{len(start['rows'])} rows became {len(final['rows'])}",
           start["die"] == final["die"] and start["rows"] == final["rows"])

    # FIXED INSTANCES
    # Macros, taps and edge cells stay where A0 fixed them, still fixed, and the ECO fixes no new one.
    missing, added, changed = differences(start["fixed"], final["fixed"])
    unfixed = [name for name in missing if final["places"].get(name) == start["fixed"][name]]
    missing = [name for name in missing if name not in unfixed and name not in final["places"]]
    changed += [name for name in start["fixed"] if name in final["places"] and name not in final["fixed"]
                 and name not in unfixed]
    masters = Counter(entry[0] for entry in start["fixed"].values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    if not start["fixed"]:
        result("fixed_instances", f"{args.start} fixes no instance", False)
    elif missing or added or changed or unfixed:
        faults = [f"{label} {listing(sorted(names))}" for label, names in
                  (("missing", missing), ("new", added), ("moved or changed", changed),
                   ("in place but no longer fixed", unfixed)) if names]
        result("fixed_instances", "; ".join(faults), False)
    else:
        result("fixed_instances", f"{len(start['fixed'])} unchanged ({kinds})", True)

    # TAPS
    # Taps and edge cells keep their places whatever their status, since the top's A0 holds them placed.
    start_taps, final_taps = ({name: place for name, place in layout["places"].items()
                               if fnmatch.fnmatchcase(place[0], args.tap_master)} for layout in (start, final))
    missing, added, changed = differences(start_taps, final_taps)
    faults = [f"{label} {listing(names)}" for label, names in
              (("missing", missing), ("new", added), ("moved or changed", changed)) if names]
    if not start_taps:
        faults.append(f"{args.start} has no instance of {args.tap_master}")
    result("taps", "; ".join(faults) if faults else f"{len(start_taps)} unchanged", not faults)

    # PINS
    missing, added, changed = differences(start["pins"], final["pins"])
    faults = [f"{label} {listing(names)}" for label, names in
              (("missing", missing), ("new", added), ("changed", changed)) if names]
    result("pins", "; ".join(faults) if faults else f"{len(start['pins'])} pins unchanged", not faults)

    # SUPPLY WIRES
    missing, added, changed = differences(start["supplies"], final["supplies"])
    faults = [f"{label} {listing(names)}" for label, names in (("missing net", missing), ("new net", added)) if names]
    for name in changed:
        lost = sum((start["supplies"][name] - final["supplies"][name]).values())
        gained = sum((final["supplies"][name] - start["supplies"][name]).values())
        faults.append(f"{name} lost {lost} and gained {gained} pieces of wiring")
    pieces = sum(sum(wires.values()) for wires in start["supplies"].values())
    if not pieces:
        faults.append(f"{args.start} has no supply wiring")
    result("supply_wires", "; ".join(faults) if faults else
           f"{pieces} pieces of wiring on {', '.join(sorted(start['supplies']))} unchanged", not faults)

    print(f"frozen check of {args.level}: {failures} failed ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
