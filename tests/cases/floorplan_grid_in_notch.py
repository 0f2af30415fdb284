"""A TopMetal1 strap run down into the notch."""
import re

EXPECT = "no grid in the notch"


def mutate(text):
    return re.sub(r"(\+ ROUTED )", r"\1TopMetal1 2200 + SHAPE STRIPE ( 500000 100000 ) ( 500000 900000 )\n      NEW ", text, count=1)
