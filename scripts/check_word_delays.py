#!/usr/bin/env python3
"""Delay cells on the sampler word inputs."""
import argparse
import collections
import re
import sys
import time

LANE_BITS = 16
WORD_PIN = re.compile(r"^smp_word\[(\d+)\]$")
PASS_MASTERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_MASTER = "sg13g2_inv_"
DIODE_MASTER = "sg13g2_antenna"
DELAY_NAME = "hold_word"
REGISTER_NAME = "pin_q"
REGISTER_INDEX = re.compile(r"lane\\?\[(\d+)\\?\].*pin_q\\?\[(\d+)\\?\]")
ENTRY = re.compile(r"\n[ \t]*-[ \t]+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_HEAD = re.compile(r"\n[ \t]*-[ \t]+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(?=\s*[+;])")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}


def stop(message):
    sys.exit(f"word delays: FAIL, {message}")


def read_lef(path):
    """Macro to (width, height) and macro to its signal pins."""
    sizes = {}
    signals = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                signals[macro] = set()
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                signals[macro].add(pin)
            elif macro and pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                signals[macro].discard(pin)
            elif macro and pin and words == ["END", pin]:
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    return sizes, signals


def section(text, name, path):
    """Body of one DEF section and the count that its header declares."""
    header = re.search(rf"\n[ \t]*{name}[ \t]+(\d+)[ \t]*;", text)
    if not header:
        stop(f"no {name} section in {path}")
    end = text.find(f"END {name}", header.end())
    if end < 0:
        stop(f"no END {name} in {path}")
    return text[header.end():end], int(header.group(1))


def read_def(path):
    """Units, components, the nets of the ports and the connections of every net."""
    with open(path) as layout:
        text = layout.read()
    found = re.search(r"\n[ \t]*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not found:
        stop(f"no DEF units in {path}")
    units = int(found.group(1))

    # Read the placed instances
    body, declared = section(text, "COMPONENTS", path)
    components = {}
    for entry in ENTRY.finditer(body):
        words = entry.group(2).split(None, 1)
        if not words:
            stop(f"component {entry.group(1)} has no master in {path}")
        placement = PLACEMENT.search(entry.group(2))
        location = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
        components[entry.group(1)] = (words[0], location)
    if len(components) != declared:
        stop(f"{path} declares {declared} components, {len(components)} read")

    # Read the ports' nets
    body, declared = section(text, "PINS", path)
    ports = {}
    for entry in ENTRY.finditer(body):
        net = re.search(r"\+\s*NET\s+(\S+)", entry.group(2))
        if not net:
            stop(f"pin {entry.group(1)} has no net in {path}")
        ports[entry.group(1)] = net.group(1)
    if len(ports) != declared:
        stop(f"{path} declares {declared} pins, {len(ports)} read")

    # Read the connections, leaving the wiring behind each net's first option unread
    body, declared = section(text, "NETS", path)
    del text
    nets = {}
    terminals = {}
    for head in NET_HEAD.finditer(body):
        connections = CONNECTION.findall(head.group(2))
        nets[head.group(1)] = connections
        for connection in connections:
            terminals[connection] = head.group(1)
    if len(nets) != declared:
        stop(f"{path} declares {declared} nets, {len(nets)} read")
    return units, components, ports, nets, terminals


def centre(components, sizes, units, name):
    """Centre of a placed instance in DEF units, or None where it is not placed."""
    master, location = components[name]
    if location is None:
        return None
    if master not in sizes:
        stop(f"{master} of {name} has no size in the LEF")
    x, y, orient = location
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


def trace(pin, ports, nets, terminals, components):
    """Cells from a port to its register, or why it reaches none, and the diodes passed."""
    source = ("PIN", pin)
    net = ports[pin]
    cells = []
    diodes = 0
    while True:
        if net not in nets:
            return cells, None, f"net {net} is missing from NETS", diodes
        for instance, _ in nets[net]:
            if instance not in components and instance != "PIN":
                stop(f"net {net} connects {instance}, which is not a component")

        # Leave out the router's antenna diodes, which load a net without branching the signal
        loads = []
        for connection in nets[net]:
            if connection == source:
                continue
            if connection[0] != "PIN" and components[connection[0]][0].startswith(DIODE_MASTER):
                diodes += 1
                continue
            loads.append(connection)
        if len(loads) != 1:
            ending = "branches" if loads else "ends"
            return cells, None, f"{ending} at net {net} with {len(loads)} loads", diodes
        instance, load_pin = loads[0]
        if instance == "PIN":
            return cells, None, f"ends at port {load_pin}", diodes
        if instance in cells:
            return cells, None, f"loops back to {instance}", diodes
        master = components[instance][0]
        if load_pin == "D" and REGISTER_NAME in instance:
            # The setup repair may rebuffer a word with inverter pairs, never with one inverter
            inverted = sum(components[cell][0].startswith(INVERTER_MASTER) for cell in cells)
            if inverted % 2:
                return cells, None, f"reaches {instance} through {inverted} inverters", diodes
            return cells, instance, None, diodes
        inverter = master.startswith(INVERTER_MASTER)
        if not master.startswith(PASS_MASTERS) and not inverter:
            return cells, None, f"ends at {instance}/{load_pin} ({master}), not a pin register's D", diodes
        if load_pin != "A":
            return cells, None, f"enters {instance} ({master}) on pin {load_pin}", diodes
        cells.append(instance)
        source = (instance, "Y" if inverter else "X")
        if source not in terminals:
            return cells, None, f"{instance}/X is unconnected", diodes
        net = terminals[source]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, help="standard cell LEF")
    parser.add_argument("--min-cells", type=int, default=1, help="fewest hold_word cells on a bit")
    parser.add_argument("--max-distance", type=float, default=40.0, help="farthest hold_word cell from its register, um")
    parser.add_argument("--list", help="file that gets one line per bit")
    args = parser.parse_args()
    start = time.time()

    # Read the cell sizes
    print(f"word delays: reading {args.lef}")
    try:
        sizes, signals = read_lef(args.lef)
    except OSError as error:
        stop(str(error))
    if not sizes:
        stop(f"no cell sizes in {args.lef}")

    # Read the layout
    print(f"word delays: reading {args.def_file}")
    try:
        units, components, ports, nets, terminals = read_def(args.def_file)
    except OSError as error:
        stop(str(error))
    print(f"word delays: {len(components)} components, {len(ports)} pins, {len(nets)} nets "
          f"in {time.time() - start:.1f} s")
    for master, _ in components.values():
        if master.startswith(PASS_MASTERS) and master not in sizes:
            stop(f"{master} is not in {args.lef}")
        # The delay cells' LEF gives no pin directions, so the kit's pin names stand for them
        if master.startswith(PASS_MASTERS) and signals[master] != {"A", "X"}:
            stop(f"{master} has signal pins {sorted(signals[master])}, not A and X")

    # Find the word bits
    bits = {}
    for pin in ports:
        found = WORD_PIN.match(pin)
        if found:
            bits[int(found.group(1))] = pin
    if not bits:
        stop(f"no smp_word pins in {args.def_file}")
    if len(bits) % LANE_BITS:
        stop(f"{len(bits)} smp_word pins, not a whole number of {LANE_BITS}-bit lanes")
    if sorted(bits) != list(range(len(bits))):
        stop(f"the smp_word pins are not numbered 0 to {len(bits) - 1}")
    print(f"word delays: tracing {len(bits)} bits in {len(bits) // LANE_BITS} lanes")

    # Trace each bit and measure its delay cells
    failures = []
    rows = []
    delay_counts = []
    delay_masters = collections.Counter()
    other_masters = collections.Counter()
    register_masters = collections.Counter()
    unindexed = 0
    diode_total = 0
    worst = (-1.0, "-", "-")
    for bit in sorted(bits):
        pin = bits[bit]
        cells, register, reason, diodes = trace(pin, ports, nets, terminals, components)
        diode_total += diodes
        if register is None:
            failures.append(f"{pin} {reason}")
            rows.append(f"{pin} - - - -")
            continue
        register_masters[components[register][0]] += 1
        index = REGISTER_INDEX.search(register)
        if index is None:
            unindexed += 1
        elif int(index.group(1)) * LANE_BITS + int(index.group(2)) != bit:
            failures.append(f"{pin} reaches {register}, the pin register of another bit")
        delays = [cell for cell in cells if cell.startswith(DELAY_NAME)]
        delay_counts.append(len(delays))
        for cell in cells:
            counter = delay_masters if cell in delays else other_masters
            counter[components[cell][0]] += 1
        if len(delays) < args.min_cells:
            failures.append(f"{pin} has {len(delays)} {DELAY_NAME} cells, fewer than {args.min_cells}")
        target = centre(components, sizes, units, register)
        if target is None:
            failures.append(f"{pin} reaches {register}, which is not placed")
            rows.append(f"{pin} {register} {len(delays)} {len(cells) - len(delays)} -")
            continue
        bit_worst = 0.0
        for cell in delays:
            here = centre(components, sizes, units, cell)
            if here is None:
                failures.append(f"{pin} {cell} is not placed")
                continue
            distance = (abs(here[0] - target[0]) + abs(here[1] - target[1])) / units
            bit_worst = max(bit_worst, distance)
            if distance > worst[0]:
                worst = (distance, cell, register)
            if distance > args.max_distance:
                failures.append(f"{pin} {cell} lies {distance:.1f} um from {register}, too far "
                                f"(at most {args.max_distance:g} um)")
        shown = f"{bit_worst:.2f}" if delays else "-"
        rows.append(f"{pin} {register} {len(delays)} {len(cells) - len(delays)} {shown}")

    # Write the list
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("# bit register hold_word_cells other_cells worst_um\n")
            listing.write("\n".join(rows) + "\n")
        print(f"word delays: wrote {args.list}")

    # Report
    traced = len(delay_counts)
    print(f"word delays: {traced} of {len(bits)} bits reach a pin register "
          f"({', '.join(f'{master} {count}' for master, count in sorted(register_masters.items())) or 'none'})")
    if unindexed:
        print(f"word delays: {unindexed} registers carry no lane and index in their names, their order is unchecked")
    if delay_counts:
        print(f"word delays: {sum(delay_counts)} {DELAY_NAME} cells, {min(delay_counts)} to {max(delay_counts)} "
              f"per bit (at least {args.min_cells})")
    print(f"word delays: {sum(other_masters.values())} other cells on the way (port buffers and hold repair)")
    if diode_total:
        print(f"word delays: {diode_total} antenna diodes on the way, not counted as loads")
    if worst[0] >= 0:
        print(f"word delays: worst distance {worst[0]:.2f} um, {worst[1]} to {worst[2]} "
              f"(at most {args.max_distance:g} um)")
    else:
        print(f"word delays: no {DELAY_NAME} cell to measure")
    for label, counter in ((DELAY_NAME, delay_masters), ("other", other_masters)):
        for master, count in sorted(counter.items()):
            print(f"word delays: {label} {master} {count}")
    print(f"word delays: checked in {time.time() - start:.1f} s")

    # Judge
    for reason in failures:
        print(f"word delays: FAIL, {reason}")
    if failures:
        print(f"word delays: FAIL, {len(failures)} finding{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print("word delays: pass")


if __name__ == "__main__":
    main()
