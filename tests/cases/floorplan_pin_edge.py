"""Record buffer 2 raised by 1.26 um: the macro then covers 1.67 um of the gcell that holds its pins, over the 1.26 um allowed."""
import re

EXPECT = "g_buf[2].u_single_buf.u_sram.u_macro pin edge on the router's grid"


def mutate(text):
    def raise_macro(match):
        return f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 1260}{match.group(4)}"
    return re.sub(r"(- g_buf\\\[2\\\]\.u_single_buf\.u_sram\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)( \) FS)",
                  raise_macro, text, count=1)
