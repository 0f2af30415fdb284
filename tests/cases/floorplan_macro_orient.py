"""Histogram bank turned upside down."""
import re

EXPECT = "u_hist.u_bank_0.u_macro orientation R0 or MX"


def mutate(text):
    return re.sub(r"(- u_hist\.u_bank_0\.u_macro \S+ \+ (?:FIXED|PLACED) \( \S+ \S+ \)) (N|FS)", r"\1 S", text, count=1)
