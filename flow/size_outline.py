#!/usr/bin/env python3
"""Cell counts and the outline side that a synthesis calls for."""
import math
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
         "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
UTILIZATION = 0.53
MARGIN = 10.08
BAND = 2.0
LANE_BAND = 150.0
DUAL_HEIGHT = 136.97
WIDE_WIDTH = 784.48
FACING = 140.0
BACKING = 40.0
MOUTH = 60.0


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as library:
        for line in library:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


def configured_side(path):
    """Side that the layout settings set."""
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+CDP_SIDE\s*\??=\s*([0-9.]+)", line)
            if found:
                return float(found.group(1))
    sys.exit("size: no CDP_SIDE in " + path)


def l_core(side):
    return (side - 2 * MARGIN) ** 2 - (side / 2 + BAND - MARGIN) ** 2


def main():
    usage = {}
    # Cell usage, and the layout settings of the level (flow/config.mk unless named)
    config = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")
    with open(sys.argv[1]) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and fields[2] != "cells":
                if fields[1] == "-":
                    continue
                usage[fields[2]] = (int(fields[0]), float(fields[1]))
    if not usage:
        sys.exit("size: no cells in " + sys.argv[1])
    areas = cell_areas(LIBRARY)
    total = sum(count for count, _ in usage.values())
    buffers = sum(count for name, (count, _) in usage.items() if re.match(r"sg13g2_(buf|tie)", name))
    macros = {name: value for name, value in usage.items() if name.startswith("RM_")}
    macro_area = sum(area for _, area in macros.values())
    cell_area = sum(area for name, (_, area) in usage.items() if not name.startswith("RM_"))
    flops = sum(usage[name][0] for name in TWINS if name in usage)
    growth = sum(usage[name][0] * (areas[TWINS[name]] - areas[name]) for name in TWINS if name in usage)
    need = (cell_area + growth + macro_area) / UTILIZATION
    side = 1000.0
    while l_core(side) < need:
        side += 1.0
    arm = sum(count for name, (count, _) in macros.items() if name.startswith("RM_IHPSG13_2P")) // 2
    stack = arm * DUAL_HEIGHT + (arm // 2) * FACING + ((arm - 1) // 2) * BACKING
    floor = 2 * (LANE_BAND + stack + MARGIN)
    bend = 2 * (MARGIN + FACING + WIDE_WIDTH + MOUTH)
    chosen = math.ceil(max(side, floor, bend))
    print(f"all cells {total}")
    print(f"logic cells {total - buffers} (buffers and ties aside)")
    print(f"flops {flops}")
    print(f"macros {sum(count for count, _ in macros.values())}, {macro_area:.0f} um2")
    print(f"cell area {cell_area:.0f} um2, scan twins add {growth:.0f} um2")
    print(f"side for {UTILIZATION:.0%} of the L core {side:.0f} um")
    print(f"side for the north-west stack {floor:.0f} um")
    print(f"side for the corridor, the coincidence stack and its east mouth {bend:.0f} um")
    print(f"side, the largest of the three {chosen} um")
    configured = configured_side(config)
    used = cell_area + growth + macro_area
    print(f"starting utilization over the L core at the configured side of {configured:.0f} um "
          f"{100.0 * used / l_core(configured):.1f}%")


if __name__ == "__main__":
    main()
