"""A logic cell moved into the notch."""
import re

EXPECT = "no cell in the notch"


def mutate(text):
    return re.sub(r"(- \S+ sg13g2_\w+ \+ PLACED \( )\d+ \d+( \))", r"\g<1>200000 200000\2", text, count=1)
