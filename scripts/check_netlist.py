#!/usr/bin/env python3
"""Synthesized netlist against the released one."""
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="file of digests, one 'SHA256  NAME' line a file")
    parser.add_argument("--folder", required=True, help="synthesis folder that holds the files")
    parser.add_argument("--write", action="store_true", help="write the reference from the folder instead")
    parser.add_argument("--title", default="", help="first line of a written reference")
    parser.add_argument("names", nargs="*", help="files to write into the reference")
    args = parser.parse_args()

    # Write the reference
    if args.write:
        if not args.names:
            sys.exit("netlist: no files to record")
        with open(args.reference, "w") as reference:
            reference.write(f"# {args.title}\n")
            for name in args.names:
                reference.write(f"{digest(os.path.join(args.folder, name))}  {name}\n")
        print(f"netlist: {len(args.names)} digests written to {args.reference}")
        return

    # Read the reference
    expected = []
    with open(args.reference) as reference:
        for number, line in enumerate(reference, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"netlist: line {number} of {args.reference} is not 'SHA256  NAME'")
            expected.append((fields[0], fields[1]))
    if not expected:
        sys.exit(f"netlist: no digest in {args.reference}")

    # Compare each file
    failures = 0
    for value, name in expected:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"netlist: FAIL {name} is missing from {args.folder}")
            failures += 1
            continue
        found = digest(path)
        if found != value:
            print(f"netlist: FAIL {name} differs from the released file ({found[:12]} against {value[:12]})")
            failures += 1
        else:
            print(f"netlist: {name} equals the released file ({value[:12]})")
    if failures:
        sys.exit(f"netlist: {failures} of {len(expected)} files differ from the release")
    print(f"netlist: {len(expected)} files equal the release")


if __name__ == "__main__":
    main()
