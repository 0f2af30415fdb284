#!/usr/bin/env python3
"""Hand-off constraints from the file that write_sdc left."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="file of write_sdc")
    parser.add_argument("out")
    parser.add_argument("--title", required=True, help="title line")
    parser.add_argument("--no-driving-cell", action="store_true", help="leave out set_driving_cell, for the timing views")
    args = parser.parse_args()

    with open(args.written) as written:
        lines = written.readlines()
    body = []
    started = False
    for line in lines:
        # Drop the writer's stamp
        if not started and line.startswith("#"):
            continue
        started = True
        if args.no_driving_cell and line.startswith("set_driving_cell"):
            continue
        body.append(line)
    if not any(line.startswith("create_clock") for line in body):
        sys.exit(f"hand-off constraints: no clock in {args.written}")
    dropped = sum(line.startswith("set_driving_cell") for line in lines) - sum(line.startswith("set_driving_cell") for line in body)
    with open(args.out, "w") as out:
        out.write(f"# {args.title}\n")
        out.writelines(body)
    print(f"hand-off constraints: {args.out}, {len(body)} lines" + (f", {dropped} driving cells left out" if dropped else ""))


if __name__ == "__main__":
    main()
