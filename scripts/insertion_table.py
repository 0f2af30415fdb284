#!/usr/bin/env python3
"""Clock insertion delay and port timing against the clock pins, from the per-corner reports."""
import argparse
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
EXPECTED = [("clk", "registers"), ("clk", "memories"), ("pclk", "registers")]


def fail(message):
    sys.exit(f"insertion table: FAIL {message}")


def read_report(path):
    corner = None
    sinks = {}
    references = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["sinks"] and len(words) == 7:
                sinks[(words[1], words[2])] = (int(words[3]), *map(float, words[4:7]))
            elif words[:1] == ["reference"] and len(words) == 5:
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words:
                fail(f"unread line in {path}: {line.strip()}")
    if corner is None:
        fail(f"no corner in {path}")
    return corner, sinks, references


def port_budgets(path):
    """Delay of each port against its clock's reference register or its clock pin, from the written constraints."""
    budgets = {}
    bits = {}
    references = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\w+)\}\]\s+-(min|max)\s(.*)"
                         r"\[get_ports \{([^}\[]+)(?:\[(\d+)\])?\}\]\s*$")
    with open(path) as constraints:
        for line in constraints:
            found = pattern.match(line)
            if found:
                direction, value, clock, side, options, port, bit = found.groups()
                reference = "register" if "-reference_pin" in options else "pin"
                budgets.setdefault((direction, port, clock), {}).setdefault(side, set()).add(float(value))
                references.setdefault((direction, port, clock), set()).add(reference)
                if bit is not None:
                    bits.setdefault((direction, port, clock), set()).add(int(bit))
    if not any("register" in kinds for kinds in references.values()):
        fail(f"no port delay with a reference register in {path}")
    for (direction, port, clock), sides in budgets.items():
        if set(sides) != {"min", "max"} or any(len(values) != 1 for values in sides.values()):
            fail(f"{direction} {port} on {clock} has no single -min and -max")
        if len(references[(direction, port, clock)]) != 1:
            fail(f"{direction} {port} on {clock} counts from both a reference register and the clock pin")

    # Name a bus by its bit range where its bits go to more than one clock
    clocks = {}
    for direction, port, clock in budgets:
        clocks.setdefault(port, set()).add(clock)
    groups = {}
    for (direction, port, clock), sides in sorted(budgets.items()):
        label = f"``{port}``"
        found_bits = sorted(bits.get((direction, port, clock), []))
        if len(clocks[port]) > 1 and found_bits:
            low, high = found_bits[0], found_bits[-1]
            label = f"``{port}[{high}:{low}]``" if high > low else f"``{port}[{low}]``"
        reference = references[(direction, port, clock)].pop()
        key = (direction, clock, reference, sides["min"].pop(), sides["max"].pop())
        groups.setdefault(key, []).append(label)
    return groups


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--sdc", required=True, help="functional constraints with the reference registers")
    args = parser.parse_args()

    # Read every corner
    found = {}
    for path in args.reports:
        corner, sinks, references = read_report(path)
        found[corner] = (sinks, references)
    for corner in CORNERS:
        if corner not in found:
            fail(f"no report for {corner}")
        for key in EXPECTED:
            if key not in found[corner][0] or found[corner][0][key][0] == 0:
                fail(f"no {key[1]} on {key[0]} at {corner}")
        for clock in ("clk", "pclk"):
            if clock not in found[corner][1]:
                fail(f"no reference register for {clock} at {corner}")

    # Insertion delay
    rows = []
    for clock, kind in EXPECTED:
        count = found[CORNERS[0]][0][(clock, kind)][0]
        cells = [f"{found[corner][0][(clock, kind)][1]:.3f} / {found[corner][0][(clock, kind)][2]:.3f}"
                 for corner in CORNERS]
        label = "SRAM clock pins" if kind == "memories" else "registers"
        rows.append([f"``{clock}``", f"{label} ({count})"] + cells)
    print(table(["Clock", "Sinks"] + [f"``{corner}`` min / max (ns)" for corner in CORNERS], rows))
    print()

    # Reference registers and their mean
    rows = []
    for clock in ("clk", "pclk"):
        name = found[CORNERS[0]][1][clock][0]
        cells = []
        for corner in CORNERS:
            _, early, late = found[corner][1][clock]
            mean = found[corner][0][(clock, "registers")][3]
            cells.append(f"{(early + late) / 2:.3f} (mean {mean:.3f})")
        rows.append([f"``{clock}``", f"``{name}``"] + cells)
    print(table(["Clock", "Reference register pin"] + [f"``{corner}`` (ns)" for corner in CORNERS], rows))
    print()

    # Port delays against the clock pin
    # A port timed from the clock pin in the constraints has the same figures at every corner.
    rows = []
    for (direction, clock, reference, least, most), labels in sorted(port_budgets(args.sdc).items()):
        cells = []
        for corner in CORNERS:
            _, early, late = found[corner][1][clock]
            shift = (early + late) / 2 if reference == "register" else 0.0
            if direction == "output":
                shift = -shift
            cells.append(f"{least + shift:.3f} / {most + shift:.3f}")
        rows.append([", ".join(labels), direction, f"``{clock}``", reference, f"{least:.2f} / {most:.2f}"] + cells)
    print(table(["Ports", "Direction", "Clock", "Counted from", "Budget, min / max (ns)"] +
                [f"``{corner}`` at the pin (ns)" for corner in CORNERS], rows))


if __name__ == "__main__":
    main()
