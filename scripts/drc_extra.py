#!/usr/bin/env python3
"""The kit's full DRC deck, extra rules and density included, on one GDS, with markers counted by rule."""
import argparse
import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def count_markers(run_dir):
    """Markers of every report in the run folder, by rule."""
    reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
    if not reports:
        sys.exit(f"drc extra: no report in {run_dir}")
    counts = {}
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            sys.exit(f"drc extra: {report} does not parse: {error}")
        items = root.find("items")
        if items is None:
            sys.exit(f"drc extra: {report} has no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            if not rule:
                sys.exit(f"drc extra: an item of {report} names no rule")
            counts[rule] = counts.get(rule, 0) + 1
    return reports, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="run folder, emptied first")
    parser.add_argument("--parts", type=int, default=4, help="parts of the deck run side by side")
    parser.add_argument("--table", action="append", default=[], help="one rule table alone, may repeat")
    args = parser.parse_args()

    # Run the deck
    if not os.path.exists(DECK):
        sys.exit(f"drc extra: no deck at {DECK}")
    subprocess.run(["rm", "-rf", args.out], check=True)
    os.makedirs(args.out)
    command = [sys.executable, DECK, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.out)}", f"--mp={args.parts}"]
    command += [f"--table={table}" for table in args.table]
    print("drc extra: " + " ".join(command), flush=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # The deck ends with status 1 when it finds violations, and with others when it fails to run.
    if status not in (0, 1):
        sys.exit(f"drc extra: the deck ended with status {status}, see {args.out}/run.log")

    # Count the markers
    reports, counts = count_markers(args.out)
    if status == 1 and not counts:
        sys.exit(f"drc extra: the deck reports violations that no report holds, see {args.out}/run.log")
    print(f"drc extra: {len(reports)} reports read")
    for rule in sorted(counts):
        print(f"drc extra: {rule} {counts[rule]}")
    total = sum(counts.values())
    print(f"drc extra: {total} markers")
    if total:
        print("drc extra: FAIL")
        sys.exit(1)
    print("drc extra: pass")


if __name__ == "__main__":
    main()
