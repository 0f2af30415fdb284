#!/usr/bin/env python3
"""Table of the worst paths in a full timing report."""
import re
import sys

BUFFERS = re.compile(r"\((sg13g2_(buf|inv|dlygate)\w*)\)")


def main():
    with open(sys.argv[1]) as report:
        text = report.read()
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        group = re.search(r"Path Group: (\S+)", block)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        ends = {start.group(1), end.group(1)}
        cells = [cell for inst, cell in re.findall(r"[\^v] (\S+)/\S+ \((\w+)\)", arrival) if inst not in ends]
        logic = [cell for cell in cells if not BUFFERS.match(f"({cell})")]
        paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else "-",
                      len(logic), len(cells)))
    paths.sort()
    print("| slack (ns) | start | end | group | logic depth | cells with buffers and inverters |")
    print("|---|---|---|---|---|---|")
    for slack, start, end, group, logic, cells in paths[:count]:
        print(f"| {slack:.3f} | {start} | {end} | {group} | {logic} | {cells} |")


if __name__ == "__main__":
    main()
