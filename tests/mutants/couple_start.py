#!/usr/bin/env python3
"""Common start and lemmas for a flat miter of a unit and its mutant"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--reset", nargs="+", required=True, help="miter inputs of the active-low resets")
parser.add_argument("--differ", nargs="*", default=[], help="registers that may hold different values")
parser.add_argument("--lemmas", help="file of further assertions on the two halves")
args = parser.parse_args()
text = open(args.source).read()

# Registers of the original half that the mutant half also has
registers = re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?\\gold\.(\S+)\s*;", text, re.M)
paired = [name for name in registers if re.search(r"\\gate\." + re.escape(name) + r"\s", text)]
if not paired:
    sys.exit(f"couple_start: none of {len(registers)} registers of the original half is in the mutant half")
for name in args.differ:
    if name not in paired:
        sys.exit(f"couple_start: no register {name} in both halves")

# Same start, reset low in the first step
lines = ["  // Same start, reset asserted"]
lines += [f"  always @* if ($initstate) assume(\\gold.{name} == \\gate.{name} );" for name in paired]
lines += [f"  always @* if ($initstate) assume(!{reset});" for reset in args.reset]

# Lemmas: registers outside the mutant's reach stay equal
lines.append("  // Registers that stay equal")
lines += [f"  always @* if (!$initstate) assert(\\gold.{name} == \\gate.{name} );"
          for name in paired if name not in args.differ]
if args.lemmas:
    lines.append("  // Lemmas of the unit")
    lines += ["  " + line.strip() for line in open(args.lemmas) if line.strip() and not line.startswith("//")]

end = text.rindex("endmodule")
open(args.target, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
print(f"couple_start: {len(paired)} of {len(registers)} registers start alike, {len(paired) - len(args.differ)} stay equal, "
      f"{' and '.join(args.reset)} low in the first step")
