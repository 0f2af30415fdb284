"""One NAND gate of the placed netlist turned into a NOR gate."""
import re

EXPECT = "equivalence: FAIL"


def mutate(text):
    return re.sub(r"\bsg13g2_nand2_1\b", "sg13g2_nor2_1", text, count=1)
