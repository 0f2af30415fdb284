"""Bits 0 and 1 of lane 0 swapped on the notch edge."""
import re

EXPECT = "south to north in bit order"


def mutate(text):
    places = {}
    for bit in ("0", "1"):
        found = re.search(rf"- smp_word\[{bit}\] .*?\+ (?:FIXED|PLACED) \( (\d+ \d+) \)", text, re.S)
        places[bit] = (found.start(1), found.end(1), found.group(1))
    first, second = sorted(places.values())
    return text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
