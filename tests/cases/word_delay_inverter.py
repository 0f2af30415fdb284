"""One delay cell of a sampler word bit swapped for an inverter, so that the bit reaches its register inverted."""
import re

EXPECT = "inverters"


def mutate(text):
    # Swap the first hold_word cell's master
    found = re.search(r"^\s*-\s+(hold_word\S*)\s+(sg13g2_\w+)", text, flags=re.M)
    name = found.group(1)
    text = text[:found.start(2)] + "sg13g2_inv_1" + text[found.end(2):]

    # Rename its output pin in the nets
    return re.sub(rf"\(\s*{re.escape(name)}\s+X\s*\)", f"( {name} Y )", text, count=1)
