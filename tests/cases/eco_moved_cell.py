"""One placed standard cell of the ECO's DEF moved 20 um to the east."""
import re

EXPECT = "eco changes: FAIL, an instance moved too far"


def mutate(text):
    def shift(found):
        return f"{found.group(1)}( {int(found.group(2)) + 20000} {found.group(3)} )"
    return re.sub(r"(-\s+\S+\s+sg13g2_\w+\s+\+\s+PLACED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", shift, text, count=1)
