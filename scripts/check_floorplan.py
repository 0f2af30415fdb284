#!/usr/bin/env python3
"""Floorplan check of the placed block against its plan."""
import argparse
import glob
import math
import os
import re
import sys

HALO = 40.0
CHANNEL = 60.0
# The global router's gcell: 15 Metal2 tracks of 0.48 um from the die's origin. A macro's pin edge
# stands just inside a gcell line, so the gcell that holds its pins is mostly open rows.
GCELL = 7.2
GCELL_SHARE = 1.26
BAND = 2.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SCAN_MASTERS = re.compile(r"sg13g2_sdfrbp")
FLOP_MASTERS = re.compile(r"sg13g2_s?dfrbp")
SYNC_NAME = re.compile(r"(^|\.)u_(rst_)?sync_")
# Cells that pass a signal through unchanged, with their input and output pins
PASS_CELLS = [(re.compile(r"sg13g2_buf_"), "A", "X"), (re.compile(r"sg13g2_dlygate"), "A", "X"),
              (re.compile(r"sg13g2_inv_"), "A", "Y")]
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
MAX_FANOUT = 8
READ_REACH = 100.0
ORIENTS = {"N": "R0", "FS": "MX"}
DATA_PINS = re.compile(r"[AB]_(DOUT|DIN|ADDR|WEN|REN|MEN|BM)\[?")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail=""):
        status = "pass" if ok else "FAIL"
        print(f"check_floorplan: {status} {label}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(path):
    """First rectangle of each pin of the one macro in a LEF."""
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
            elif name and words and words[0] == "RECT" and name not in pins:
                pins[name] = tuple(float(v) for v in words[1:5])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return pins


def statements(text):
    """Split a DEF section body into statements that start with '-' and end with ';'."""
    body = []
    for token in text.split(";"):
        token = token.strip()
        if token.startswith("-"):
            body.append(token[1:].strip())
    return body


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.rows = []
        for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            site, x, y, count, _, step, _ = found.groups()
            x, y = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append((x, y, x + int(count) * float(step) / self.dbu, y + 3.78))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            name = words[0].replace("\\", "")
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
            location = None
            if placed:
                location = (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu, placed.group(4), placed.group(1))
            self.components[name] = (words[1], location)
        self.pins = {}
        self.directions = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[0].replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
            self.directions[name] = direction.group(1) if direction else "INPUT"
            if layer and placed:
                x1, y1, x2, y2 = (float(v) / self.dbu for v in layer.groups()[1:])
                cx, cy = float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu
                box = (cx + min(x1, x2), cy + min(y1, y2), cx + max(x1, x2), cy + max(y1, y2))
                self.pins[name] = (layer.group(1), box, use.group(1) if use else "SIGNAL")
            else:
                self.pins[name] = (None, None, use.group(1) if use else "SIGNAL")
        self.special = []
        for item in statements(section(text, "SPECIALNETS")):
            for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?", item):
                layer, width, x1, y1, x2, y2 = found.groups()
                width = float(width) / self.dbu
                x1, y1 = float(x1) / self.dbu, float(y1) / self.dbu
                x2 = x1 if x2 in (None, "*") else float(x2) / self.dbu
                y2 = y1 if y2 in (None, "*") else float(y2) / self.dbu
                half = width / 2
                self.special.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        self.nets = {}
        self.wire_layers = set()
        for item in statements(section(text, "NETS")):
            name = item.split()[0].replace("\\", "")
            pins = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
            self.nets[name] = pins
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
                self.wire_layers.add(layer)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box, slack=0.0):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-utilization", type=float, default=0.65)
    parser.add_argument("--no-chains", action="store_true", help="the scan chains are not stitched yet")
    parser.add_argument("--sampler", help="LEF of the sampler, whose lane pins must meet the block's")
    args = parser.parse_args()
    report = Report()

    config = read_config(args.config)
    side = float(config["CDP_SIDE"])
    half = side / 2
    lefs = args.lef or [
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    ] + glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    sizes = lef_sizes(lefs)
    sizes_pins = {os.path.basename(path)[:-4]: lef_pins(path) for path in lefs if os.path.basename(path).startswith("RM_")}
    design = Design(args.def_file)
    print(f"check_floorplan: read {args.def_file}, {len(design.components)} components, {len(design.pins)} pins")

    # Outline and settings
    report.check(design.die == [0.0, 0.0, side, side], "die is the square of the outline", f"{design.die}")
    report.check(config.get("MAX_ROUTING_LAYER") == "Metal5", "signals route at or below Metal5",
                 f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}")
    stray = sorted(design.wire_layers - SIGNAL_LAYERS)
    report.check(not stray, "signal wires only on Metal1 to Metal5", ", ".join(stray))
    notch = (0.0, 0.0, half, half)
    keepout = (0.0, 0.0, half + BAND, half + BAND)

    # Cells, macros and utilization
    macros = {}
    cell_area = 0.0
    unknown = set()
    in_notch = []
    for name, (master, location) in design.components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if location is None:
            continue
        x, y, orient, _ = location
        if orient in ("N", "S", "FN", "FS"):
            box = (x, y, x + width, y + height)
        else:
            box = (x, y, x + height, y + width)
        if master.startswith("RM_"):
            macros[name] = (master, box, orient)
        else:
            cell_area += width * height
            if overlaps(box, keepout):
                in_notch.append(name)
    report.check(not unknown, "every master has a size", ", ".join(sorted(unknown)))
    lanes = sum(1 for name in design.pins if name.startswith("smp_word[")) // 16
    report.check(len(macros) == lanes // 2 + 4, f"{lanes // 2 + 4} macros placed for {lanes} lanes", str(len(macros)))
    report.check(not in_notch, "no cell in the notch", ", ".join(in_notch[:5]))
    rows_in_notch = [row for row in design.rows if overlaps(row, keepout)]
    report.check(not rows_in_notch, "no row in the notch", f"{len(rows_in_notch)} rows")
    grid_in_notch = [shape for shape in design.special if overlaps(shape[1], notch)]
    report.check(not grid_in_notch, "no grid in the notch",
                 f"{len(grid_in_notch)} shapes, first {grid_in_notch[0] if grid_in_notch else ''}")
    top_layers = {shape[0] for shape in design.special}
    report.check("TopMetal2" not in top_layers, "no grid on TopMetal2")

    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    l_core = (core[2] - core[0]) * (core[3] - core[1]) - max(0.0, half + BAND - core[0]) * max(0.0, half + BAND - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b, _ in macros.values())
    utilization = (cell_area + macro_area) / l_core
    print(f"check_floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, L core {l_core:.0f} um2")
    report.check(utilization <= args.max_utilization, "utilization over the L core",
                 f"{utilization:.1%} (at most {args.max_utilization:.0%})")

    # Macro places
    for name, (master, box, orient) in sorted(macros.items()):
        report.check(orient in ORIENTS, f"{name} orientation R0 or MX", orient)
        report.check(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3 and box[3] <= core[3] + 1e-3,
                     f"{name} inside the core")
        report.check(not overlaps(box, notch), f"{name} outside the notch")
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        crowded = [other for other, (_, b, _) in macros.items() if other != name and overlaps(b, (halo[0] + 1e-3, halo[1] + 1e-3, halo[2] - 1e-3, halo[3] - 1e-3))]
        report.check(not crowded, f"{name} halo free of macros", ", ".join(crowded))
        near_corner = abs((box[0] + box[2]) / 2 - half) < 300 and abs((box[1] + box[3]) / 2 - half) < 300
        report.check(not near_corner, f"{name} away from the inner corner")
        # Channel in front of the pin edge
        pins_up = orient == "FS"
        edge = box[3] if pins_up else box[1]
        limit = core[3] if pins_up else core[1]
        gap = abs(limit - edge) - HALO
        for other, (_, b, _) in macros.items():
            if other == name or b[2] <= box[0] or b[0] >= box[2]:
                continue
            if pins_up and b[1] >= edge:
                gap = min(gap, b[1] - edge - 2 * HALO)
            if not pins_up and b[3] <= edge:
                gap = min(gap, edge - b[3] - 2 * HALO)
        open_side = (pins_up and abs(limit - edge) > 300) or (not pins_up and abs(edge - limit) > 300)
        report.check(gap >= CHANNEL - 1e-3 or open_side, f"{name} pin edge faces a channel of {CHANNEL:.0f} um",
                     f"{gap:.1f} um")
        # Pin edge on the router's grid
        signal = [r for pin, r in sizes_pins.get(master, {}).items() if not pin.endswith("!")]
        if signal:
            centre = max(r[3] - r[1] for r in signal) / 2
            if pins_up:
                share = edge - math.floor((edge - centre) / GCELL + 1e-9) * GCELL
            else:
                share = (math.floor((edge + centre) / GCELL + 1e-9) + 1) * GCELL - edge
            report.check(share <= GCELL_SHARE + 1e-6, f"{name} pin edge on the router's grid",
                         f"the macro covers {share:.2f} um of its pins' gcell, at most {GCELL_SHARE}")
        else:
            report.check(False, f"{name} pin edge on the router's grid", f"no signal pins of {master} read")
        # Cells on the macro's signal nets lie on its pin side
        ahead = behind = 0
        for (component, pin), net in design.pin_net.items():
            if component != name or not DATA_PINS.match(pin) or len(design.nets[net]) > 20:
                continue
            for other, _ in design.nets[net]:
                if other in (name, "PIN") or other not in design.components:
                    continue
                location = design.components[other][1]
                if location is None or other in macros:
                    continue
                if (location[1] >= edge) == pins_up:
                    ahead += 1
                else:
                    behind += 1
        report.check(ahead >= behind, f"{name} pin edge faces its logic", f"{ahead} cells ahead, {behind} behind")

    # Read flops at the memory pins
    far = []
    for name, (master, box, orient) in macros.items():
        for (component, pin_name), net in design.pin_net.items():
            if component != name or "_DOUT" not in pin_name:
                continue
            for flop in read_flops(design, net, name):
                location = design.components[flop][1]
                edge = box[3] if orient == "FS" else box[1]
                pin_x = pin_offset(sizes_pins, master, pin_name, box, orient)
                distance = abs(location[0] - pin_x) + abs(location[1] - edge)
                if distance > READ_REACH:
                    far.append(f"{flop} {distance:.0f} um")
    report.check(not far, f"read flops within {READ_REACH:.0f} um of their memory pins", ", ".join(far[:3]) + (f" and {len(far) - 3} more" if len(far) > 3 else ""))

    # Halos
    crowding = []
    for name, (master, location) in design.components.items():
        if location is None or master.startswith("RM_") or master not in sizes:
            continue
        x, y = location[0], location[1]
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        for macro, (_, b, _) in macros.items():
            if overlaps(box, (b[0] - HALO + 0.5, b[1] - HALO + 0.5, b[2] + HALO - 0.5, b[3] + HALO - 0.5)):
                crowding.append(f"{name} by {macro}")
                break
    report.check(not crowding, "macro halos free of cells", ", ".join(crowding[:5]))

    # Pins
    def pin(name):
        return design.pins.get(name, (None, None, None))

    unplaced = [name for name, (layer, box, use) in design.pins.items() if box is None and use == "SIGNAL"]
    report.check(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    wrong_layer = [name for name, (layer, box, use) in design.pins.items() if use == "SIGNAL" and layer and layer not in PIN_LAYERS]
    report.check(not wrong_layer, "signal pins on Metal2 to Metal4", ", ".join(wrong_layer[:5]))
    layer, box, _ = pin("clk")
    report.check(box is not None and inside((half, half), box, 2.0), "clk at the inner corner", f"{box}")

    arm = lanes // 2
    east_edge = []
    for lane in range(arm):
        for bit in range(16):
            layer, box, _ = pin(f"smp_word[{16 * lane + bit}]")
            east_edge.append(box)
    ok = all(b is not None and abs(b[0] - half) < 1e-3 and b[3] <= half for b in east_edge)
    report.check(ok, f"lanes 0 to {arm - 1} on the notch east edge")
    order = [(b[1] + b[3]) / 2 for b in east_edge if b]
    report.check(ok and all(a < b for a, b in zip(order, order[1:])), f"lanes 0 to {arm - 1} south to north in bit order")

    north_edge = []
    for lane in range(arm, lanes):
        for bit in range(16):
            layer, box, _ = pin(f"smp_word[{16 * lane + bit}]")
            north_edge.append(box)
    ok = all(b is not None and abs(b[1] - half) < 1e-3 and b[2] <= half for b in north_edge)
    report.check(ok, f"lanes {arm} to {lanes - 1} on the notch north edge")
    order = [(b[0] + b[2]) / 2 for b in north_edge if b]
    report.check(ok and all(a > b for a, b in zip(order, order[1:])), f"lanes {arm} to {lanes - 1} east to west in bit order")

    east = ["single_valid", "single_ready", "coinc_valid", "coinc_ready"] + \
        [f"single_data[{i}]" for i in range(32)] + [f"coinc_data[{i}]" for i in range(64)] + [f"trig_vec[{i}]" for i in range(lanes)]
    bad = [n for n in east if not (pin(n)[1] and abs(pin(n)[1][2] - side) < 1e-3 and pin(n)[1][1] >= half)]
    report.check(not bad, "records and trigger on the east edge of the bend", ", ".join(bad[:5]))
    north = ["pclk", "presetn", "psel", "penable", "pwrite", "pready", "pslverr", "rst_n", "scan_en", "test_mode"] + \
        [f"paddr[{i}]" for i in range(12)] + [f"pwdata[{i}]" for i in range(32)] + [f"prdata[{i}]" for i in range(32)] + \
        [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    bad = [n for n in north if not (pin(n)[1] and abs(pin(n)[1][3] - side) < 1e-3)]
    report.check(not bad, "APB, resets and test pins on the north edge", ", ".join(bad[:5]))

    # Sampler pins opposite the block's
    if args.sampler:
        sampler = lef_pins(args.sampler)
        apart = []
        for index in range(16 * lanes):
            name = f"smp_word[{index}]"
            mine, theirs = pin(name)[1], sampler.get(name)
            if not mine or not theirs:
                apart.append(name)
                continue
            if index < 16 * arm:
                ok = abs(theirs[2] - half) < 1e-3 and abs((mine[1] + mine[3]) - (theirs[1] + theirs[3])) < 2e-3
            else:
                ok = abs(theirs[3] - half) < 1e-3 and abs((mine[0] + mine[2]) - (theirs[0] + theirs[2])) < 2e-3
            if not ok:
                apart.append(name)
        report.check(not apart, "lane pins meet the sampler's", ", ".join(apart[:5]))
        mine, theirs = pin("clk")[1], sampler.get("clk")
        meets = bool(mine and theirs) and abs(theirs[3] - half) < 1e-3 and abs((mine[0] + mine[2]) - (theirs[0] + theirs[2])) < 2e-3
        report.check(meets, "clk pin meets the sampler's", f"{mine} against {theirs}")

    # Scan chains
    if not args.no_chains:
        check_chains(design, report)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


def read_flops(design, net, macro):
    """Flops whose data pins a memory output reaches through buffers and inverters."""
    flops = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            if component in ("PIN", macro):
                continue
            master = design.components[component][0]
            if FLOP_MASTERS.match(master) and pin == "D":
                flops.append(component)
            for pattern, input_pin, output in PASS_CELLS:
                if pattern.match(master) and pin == input_pin:
                    pending.append(design.pin_net.get((component, output)))
    return flops


def pin_offset(pins, master, pin_name, box, orient):
    """Placed x of a macro pin's centre."""
    rect = pins.get(master, {}).get(pin_name)
    if rect is None:
        return (box[0] + box[2]) / 2
    centre = (rect[0] + rect[2]) / 2
    return box[0] + centre


def driver(design, net):
    """The (component, pin) that drives a net, or ('PIN', port) for an input port."""
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.directions.get(pin) == "INPUT":
                return component, pin
            continue
        master = design.components.get(component, ("", None))[0]
        if FLOP_MASTERS.match(master) and pin in ("Q", "Q_N"):
            return component, pin
        for pattern, _, output in PASS_CELLS:
            if pattern.match(master) and pin == output:
                return component, pin
        if CLOCK_GATES.match(master) and pin == "GCLK":
            return component, pin
        if re.match(r"sg13g2_tie", master) and pin.startswith("L_"):
            return component, pin
    return None


def through(design, net, depth=0):
    """Follow a net back through buffers to a flop output, a port or a clock gate."""
    found = driver(design, net)
    if found is None or depth > 64:
        return found
    component, pin = found
    if component == "PIN":
        return found
    master = design.components[component][0]
    for pattern, input_pin, output in PASS_CELLS:
        if pattern.match(master) and pin == output:
            return through(design, design.pin_net.get((component, input_pin)), depth + 1)
    return found


def clock_root(design, flop):
    net = design.pin_net.get((flop, "CLK"))
    for _ in range(64):
        found = through(design, net)
        if found is None:
            return None
        component, pin = found
        if component == "PIN":
            return pin
        master = design.components[component][0]
        if CLOCK_GATES.match(master):
            net = design.pin_net.get((component, "CLK"))
            continue
        return None
    return None


def check_chains(design, report):
    flops = [name for name, (master, _) in design.components.items() if SCAN_MASTERS.match(master)]
    plain_sync = [name for name, (master, _) in design.components.items()
                  if FLOP_MASTERS.match(master) and SYNC_NAME.search(name) and not SCAN_MASTERS.match(master)]
    plain_other = [name for name, (master, _) in design.components.items()
                   if FLOP_MASTERS.match(master) and not SYNC_NAME.search(name) and not SCAN_MASTERS.match(master)]
    scanned_sync = [name for name in flops if SYNC_NAME.search(name)]
    report.check(not plain_other, "every flop but the synchronizers scanned", ", ".join(plain_other[:5]))
    report.check(not scanned_sync, "no synchronizer flop scanned", ", ".join(scanned_sync[:5]))
    print(f"check_floorplan: {len(flops)} scan flops, {len(plain_sync)} synchronizer flops")

    # Successor of each scan flop, found from the SCD pins
    follows = {}
    for name in flops:
        source = through(design, design.pin_net.get((name, "SCD")))
        follows[name] = source
    next_of = {}
    starts = {}
    for name, source in follows.items():
        if source is None:
            continue
        component, pin = source
        if component == "PIN":
            starts[pin] = name
        else:
            next_of.setdefault(component, []).append(name)
    forks = [name for name, after in next_of.items() if len(after) > 1]
    report.check(not forks, "no chain forks", ", ".join(forks[:5]))

    seen = set()
    for chain in range(8):
        port = f"scan_in[{chain}]"
        head = starts.get(port)
        members = []
        while head and head not in seen and len(members) <= len(flops):
            members.append(head)
            seen.add(head)
            after = next_of.get(head, [])
            head = after[0] if after else None
        end = through(design, design.pin_net.get(("PIN", f"scan_out[{chain}]")))
        ends_right = bool(members) and end is not None and end[0] == members[-1]
        report.check(ends_right, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]", f"{len(members)} flops")
        domains = {clock_root(design, member) for member in members}
        wanted = "pclk" if chain == 7 else "clk"
        report.check(domains == {wanted}, f"chain {chain} clocked by {wanted} alone", ", ".join(sorted(str(d) for d in domains)))
        if members:
            report.check(not SYNC_NAME.search(members[-1]), f"chain {chain} ends on no synchronizer stage")
    # Scan enable tree
    sce = {name for name in flops if through(design, design.pin_net.get((name, "SCE"))) == ("PIN", "scan_en")}
    widest = 0
    pending = [design.pin_net.get(("PIN", "scan_en"))]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        loads = [(c, p) for c, p in design.nets.get(net, []) if c != "PIN" and driver(design, net) != (c, p)]
        widest = max(widest, len(loads))
        for component, pin_name in loads:
            master = design.components.get(component, ("", None))[0]
            for pattern, input_pin, output in PASS_CELLS:
                if pattern.match(master) and pin_name == input_pin:
                    pending.append(design.pin_net.get((component, output)))
    report.check(len(sce) == len(flops), "scan_en reaches every scan flop", f"{len(sce)} of {len(flops)}")
    report.check(widest <= MAX_FANOUT, f"scan_en tree fans out to {MAX_FANOUT} at most", f"widest net {widest}")

    missing = [name for name in flops if name not in seen]
    report.check(not missing, "every scan flop on a chain", f"{len(missing)} left, such as {', '.join(missing[:3])}")


if __name__ == "__main__":
    sys.exit(main())
