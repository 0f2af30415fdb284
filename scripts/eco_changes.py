#!/usr/bin/env python3
"""Instances that an ECO added, resized, moved or removed."""
import argparse
import math
import re
import sys

# Fill cells are laid again after every ECO, so they are left out of the count
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Name to (master, x, y, orientation, status) for each component of a DEF."""
    units = None
    components = {}
    declared = None
    entry = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if entry is None:
                found = COMPONENT.match(line)
                if not found:
                    continue
                entry = [found.group(1), found.group(2), found.group(3)]
            else:
                entry[2] += " " + line.strip()
            if entry[2].rstrip().endswith(";"):
                name, master, rest = entry
                entry = None
                found = PLACEMENT.search(rest)
                if not found:
                    sys.exit(f"eco changes: no placement for {name} in {path}")
                status, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient, status)
    if units is None:
        sys.exit(f"eco changes: no DEF units in {path}")
    if declared is None:
        sys.exit(f"eco changes: no COMPONENTS section in {path}")
    if declared != len(components):
        sys.exit(f"eco changes: {path} declares {declared} components, {len(components)} read")
    return units, components


def read_pins(path):
    """The PINS section as text, one entry a line."""
    pins = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if re.match(r"\s*PINS\s+\d+", line):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                return pins
            if inside:
                pins.append(line.strip())
    sys.exit(f"eco changes: no PINS section in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--max-changed", type=int, default=1500)
    parser.add_argument("--max-move", type=float, default=10.0, help="largest move in um")
    parser.add_argument("--list", help="file that gets every changed instance")
    args = parser.parse_args()

    # Read both layouts
    print(f"eco changes: reading {args.base} and {args.eco}")
    base_units, base = read_components(args.base)
    eco_units, eco = read_components(args.eco)
    if base_units != eco_units:
        sys.exit("eco changes: the two DEF files use different units")

    # Sort the instances
    added, removed, resized, moved = [], [], [], []
    largest = 0.0
    largest_name = "-"
    macro_moves = []
    for name, (master, x, y, orient, status) in eco.items():
        if FILL_MASTER.match(master):
            continue
        if name not in base:
            added.append(name)
            continue
        old_master, old_x, old_y, old_orient, _ = base[name]
        if master != old_master:
            resized.append(name)
        distance = math.hypot(x - old_x, y - old_y) / eco_units
        if distance > 0 or orient != old_orient:
            moved.append(name)
            if status in ("FIRM", "FIXED", "COVER") or master.startswith("RM_"):
                macro_moves.append(name)
            if distance > largest:
                largest = distance
                largest_name = name
    for name, (master, *_rest) in base.items():
        if not FILL_MASTER.match(master) and name not in eco:
            removed.append(name)
    changed = set(added) | set(resized) | set(moved) | set(removed)

    # Compare the pins
    pins_same = read_pins(args.base) == read_pins(args.eco)

    # Report
    print(f"eco changes: {len(added)} added, {len(resized)} resized, {len(moved)} moved, {len(removed)} removed")
    print(f"eco changes: {len(changed)} instances changed (at most {args.max_changed})")
    print(f"eco changes: largest move {largest:.2f} um ({largest_name}), at most {args.max_move} um")
    print(f"eco changes: {len(macro_moves)} fixed instances moved, pins {'unchanged' if pins_same else 'changed'}")
    if args.list:
        with open(args.list, "w") as listing:
            for kind, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
                for name in sorted(names):
                    listing.write(f"{kind} {name}\n")

    # Judge
    failed = []
    if len(changed) > args.max_changed:
        failed.append("too many instances changed")
    if largest > args.max_move:
        failed.append("an instance moved too far")
    if macro_moves:
        failed.append("fixed instances moved: " + " ".join(sorted(macro_moves)[:5]))
    if not pins_same:
        failed.append("the pins differ")
    for reason in failed:
        print(f"eco changes: FAIL, {reason}")
    if failed:
        sys.exit(1)
    print("eco changes: pass")


if __name__ == "__main__":
    main()
