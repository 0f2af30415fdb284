"""One scan flop taken off its chain."""
import re

EXPECT = "every scan flop on a chain"


def mutate(text):
    return re.sub(r"\( (\S+) SCD \)", "", text, count=1)
