#!/usr/bin/env python3
"""Copy of a flat netlist with one output port turned into an inner wire."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {port} is no port of the netlist")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"remove_port: no single declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
