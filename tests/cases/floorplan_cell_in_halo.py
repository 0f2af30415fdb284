"""A logic cell moved next to a memory, inside its halo."""
import re

EXPECT = "macro halos free of cells"


def mutate(text):
    found = re.search(r"- \S+ RM_\w+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    x, y = int(found.group(1)), int(found.group(2))
    place = f"{x + 100000} {y - 20000}"
    return re.sub(r"(- \S+ sg13g2_\w+ \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{place}\2", text, count=1)
