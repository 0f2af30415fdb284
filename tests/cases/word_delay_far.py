"""One delay cell of a sampler word bit moved 100 um along its row."""
import re

EXPECT = "too far"


def mutate(text):
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", text)
    middle = (int(die.group(1)) + int(die.group(2))) // 2

    # Move the first hold_word cell towards the die's middle, so that it stays inside
    def shift(found):
        x = int(found.group(2))
        step = 100 * units if x < middle else -100 * units
        return f"{found.group(1)}{x + step}{found.group(3)}"
    return re.sub(r"(^\s*-\s+hold_word\S*\s+sg13g2_\w+\s[^;\n]*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                  shift, text, count=1, flags=re.M)
