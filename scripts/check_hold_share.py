#!/usr/bin/env python3
"""Share of cell area taken by hold buffers in a placed or routed DEF."""
import argparse
import re
import sys

# Cells that the hold repair inserts are named hold<number>, and the delay cells on the
# sampler words hold_word<bit>_<number>
HOLD_NAME = re.compile(r"^hold(_word\d+_)?\d+$")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    areas.pop(macro, None)
                    macro = None
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, may repeat")
    parser.add_argument("--max-percent", type=float, default=8.0)
    args = parser.parse_args()

    # Read the cell sizes
    areas = lef_areas(args.lef)
    if not areas:
        sys.exit("hold share: no cell sizes in the LEF files")

    # Sum the placed cells
    total = 0.0
    hold = 0.0
    hold_count = 0
    in_components = False
    with open(args.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if in_components else None
            if not found:
                continue
            name, master = found.groups()
            if master not in areas or FILL_MASTER.match(master):
                continue
            total += areas[master]
            if HOLD_NAME.match(name):
                hold += areas[master]
                hold_count += 1
    if total == 0.0:
        sys.exit("hold share: no placed cells found in the DEF")

    # Judge the share
    share = 100.0 * hold / total
    print(f"hold share: {hold_count} hold cells, {hold:.0f} of {total:.0f} um2, {share:.2f}% "
          f"(at most {args.max_percent}%)")
    if share >= args.max_percent:
        print("hold share: FAIL")
        sys.exit(1)
    print("hold share: pass")


if __name__ == "__main__":
    main()
