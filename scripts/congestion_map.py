#!/usr/bin/env python3
"""Global-route demand over the adjusted capacity of each gcell edge, as a picture and a table by region."""
import argparse
import re
import struct
import sys
import zlib

GCELL = 7.2
# Tracks per gcell edge after the global route's layer adjustments
CAPACITY = {"Metal2": 15 * 0.6, "Metal3": GCELL / 0.42 * 0.5, "Metal4": 15 * 0.95, "Metal5": GCELL / 0.42 * 0.95}
HORIZONTAL = {"Metal3", "Metal5"}


def read_segments(path):
    demand = {}
    nets = 0
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                nets += 1
                continue
            if len(fields) != 6:
                continue
            x1, y1, layer1, x2, y2, layer2 = fields
            if layer1 != layer2 or layer1 not in CAPACITY:
                continue
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in (x1, y1, x2, y2))
            # Each edge between two gcells that the wire crosses, kept with the gcell west or south of it
            if layer1 in HORIZONTAL:
                row = int(y1 // GCELL)
                for column in range(int(min(x1, x2) // GCELL), int(max(x1, x2) // GCELL)):
                    demand[(column, row, layer1)] = demand.get((column, row, layer1), 0) + 1
            else:
                column = int(x1 // GCELL)
                for row in range(int(min(y1, y2) // GCELL), int(max(y1, y2) // GCELL)):
                    demand[(column, row, layer1)] = demand.get((column, row, layer1), 0) + 1
    if not nets or not demand:
        sys.exit(f"congestion map: no segments in {path}")
    return demand


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                      chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    # Blue below half, through green and yellow to red at the capacity, white above it
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.5, (0, 140, 60)), (0.75, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(start, end))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()
    demand = read_segments(args.segments)
    cells = int(args.side // GCELL) + 1
    half = args.side / 2

    # Worst layer share of each gcell
    worst = {}
    for (column, row, layer), count in demand.items():
        ratio = count / CAPACITY[layer]
        worst[(column, row)] = max(worst.get((column, row), 0.0), ratio)

    # Picture, north up
    width = height = cells * args.scale
    pixels = bytearray(width * height * 3)
    for row in range(cells):
        for column in range(cells):
            notch = column * GCELL < half and row * GCELL < half
            value = (40, 40, 40) if notch else colour(worst.get((column, row), 0.0))
            for dy in range(args.scale):
                y = (cells - 1 - row) * args.scale + dy
                for dx in range(args.scale):
                    offset = (y * width + column * args.scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(value)
    write_png(args.picture, width, height, pixels)

    # Table by region: the bend is the square north-east of the notch's corner, the arms the rest
    regions = {"bend": [], "north-west arm": [], "south-east arm": []}
    for (column, row), ratio in worst.items():
        x, y = column * GCELL, row * GCELL
        if x >= half and y >= half:
            regions["bend"].append(ratio)
        elif y >= half:
            regions["north-west arm"].append(ratio)
        elif x >= half:
            regions["south-east arm"].append(ratio)
    print(f"congestion map: {len(demand)} gcell layers with demand, picture {args.picture}")
    for name, ratios in regions.items():
        if not ratios:
            sys.exit(f"congestion map: no gcell in the {name}")
        ratios.sort()
        print(f"congestion map: {name:15s} gcells {len(ratios):6d}  median {ratios[len(ratios) // 2]:.2f}  "
              f"95th {ratios[int(len(ratios) * 0.95)]:.2f}  worst {ratios[-1]:.2f}  over 0.9 {sum(r > 0.9 for r in ratios)}")


if __name__ == "__main__":
    main()
