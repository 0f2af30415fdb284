#!/usr/bin/env python3
"""Abstract LEF of the L-shaped block from the layout tool's abstract."""
import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    sys.exit(f"abstract LEF: {message}")


def read_spacings(tech):
    """Largest spacing of each routing layer, from SPACING and SPACINGTABLE rules."""
    spacings = {}
    layer = None
    routing = False
    in_table = False
    with open(tech) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, routing, in_table = words[1], False, False
                continue
            if layer is None:
                continue
            if words[:2] == ["END", layer]:
                layer = None
                continue
            if words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words[:1] == ["SPACINGTABLE"]:
                in_table = True
            elif in_table and words[:1] == ["WIDTH"]:
                values = [float(word) for word in words[2:] if word != ";"]
                spacings[layer] = max([spacings.get(layer, 0.0)] + values)
                in_table = not line.rstrip().endswith(";")
            elif routing and words[:1] == ["SPACING"] and len(words) == 3 and words[2] == ";":
                spacings[layer] = max(spacings.get(layer, 0.0), float(words[1]))
    return spacings


def read_def(path):
    """Die box and the placement blockages, in microns."""
    units = None
    die = None
    blockages = []
    in_blockages = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail("the die is not a rectangle in the DEF")
                die = numbers
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                found = re.match(r"\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    blockages.append([int(value) for value in found.groups()])
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    return [value / units for value in die], [[value / units for value in box] for box in blockages]


def read_lef(path):
    """Header lines, macro lines, and each pin's text, use and shapes."""
    head, macro, pins = [], [], []
    section = "head"
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if section == "head":
                if words[:1] == ["MACRO"]:
                    section = "macro"
                    macro.append(line)
                else:
                    head.append(line)
            elif section == "macro":
                if words[:1] == ["PIN"]:
                    pin = {"name": words[1], "text": [line], "use": "SIGNAL", "shapes": []}
                    section = "pin"
                elif words[:1] == ["OBS"]:
                    section = "obs"
                elif words[:1] == ["END"] and len(words) == 2 and macro and words[1] == macro[0].split()[1]:
                    section = "tail"
                else:
                    macro.append(line)
            elif section == "pin":
                pin["text"].append(line)
                if words[:1] == ["USE"]:
                    pin["use"] = words[1]
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    pin["shapes"].append((layer, [float(value) for value in words[1:5]]))
                elif words == ["END", pin["name"]]:
                    pins.append(pin)
                    section = "macro"
            elif section == "obs":
                if words == ["END"]:
                    section = "macro"
    if not macro:
        fail(f"no MACRO in {path}")
    return head, macro, pins


def box(values, scale):
    return db.Box(*[round(value * scale) for value in values])


def rectangles(region, scale):
    found = []
    for polygon in region.merged().each():
        for part in polygon.decompose_convex(db.Polygon.PO_any):
            bound = part.bbox()
            if db.Polygon(bound).area() != part.area():
                fail("a piece of an obstruction is not a rectangle")
            found.append([bound.left / scale, bound.bottom / scale, bound.right / scale, bound.top / scale])
    return sorted(found, key=lambda values: (values[1], values[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF it came from")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="", help="title line of the written file")
    args = parser.parse_args()
    scale = 1000

    # Read the die, the notch and the pins
    # The notch is the die's south-west quadrant, and the floorplan keeps cells out of it by a placement blockage.
    die, blockages = read_def(args.def_file)
    notch = [die[0], die[1], (die[0] + die[2]) / 2, (die[1] + die[3]) / 2]
    if not any(blockage[0] <= notch[0] and blockage[1] <= notch[1] and blockage[2] >= notch[2] and blockage[3] >= notch[3]
               for blockage in blockages):
        fail(f"no placement blockage covers the notch {notch}")
    outline = db.Region(box(die, scale)) - db.Region(box(notch, scale))
    spacings = read_spacings(args.tech)
    head, macro, pins = read_lef(args.lef)
    print(f"abstract LEF: {len(pins)} pins, die {die[2] - die[0]:g} by {die[3] - die[1]:g} um, notch {notch}")

    # Check the pins
    for name, use in SUPPLIES.items():
        pin = next((pin for pin in pins if pin["name"] == name), None)
        if pin is None or pin["use"] != use:
            fail(f"no {use} pin {name}")
        if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
            fail(f"{name} has shapes off {SUPPLY_LAYER}")
    for pin in pins:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
        for layer, values in pin["shapes"]:
            if layer not in SIGNAL_LAYERS + [SUPPLY_LAYER]:
                fail(f"pin {pin['name']} lies on {layer}")
            if not (db.Region(box(values, scale)) - outline).is_empty():
                fail(f"pin {pin['name']} reaches outside the L at {values}")

    # Obstructions over the L, clear of every pin by the layer's widest spacing
    obstructions = {}
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        if layer not in spacings:
            fail(f"no spacing for {layer} in {args.tech}")
        keepout = db.Region()
        for pin in pins:
            for shape_layer, values in pin["shapes"]:
                if shape_layer == layer:
                    keepout.insert(box(values, scale))
        keepout = keepout.sized(round(spacings[layer] * scale))
        obstructions[layer] = rectangles(outline - keepout, scale)

    # Write the abstract
    def rect(values):
        return "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*values)

    name = macro[0].split()[1]
    lines = [f"# {args.note}\n" if args.note else ""]
    lines += [line for line in head if not line.startswith("#")]
    lines.append(macro[0])
    for line in macro[1:]:
        if line.split()[:1] == ["SIZE"]:
            lines.append("  ORIGIN 0 0 ;\n")
        lines.append(line)
    for pin in pins:
        lines.extend(pin["text"])
    lines.append("  OBS\n")
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        lines.append(f"    LAYER {layer} ;\n")
        lines.extend(rect(values) for values in obstructions[layer])
    lines.append("    LAYER OVERLAP ;\n")
    lines.extend(rect(values) for values in rectangles(outline, scale))
    lines.append("  END\n")
    lines.append(f"END {name}\n\nEND LIBRARY\n")
    with open(args.out, "w") as out:
        out.writelines(lines)
    counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in obstructions)
    print(f"abstract LEF: obstruction rectangles {counts}; the notch is left free on every layer")


if __name__ == "__main__":
    main()
