"""A memory read flop moved away from its memory's pins."""
import re

EXPECT = "read flops within 100 um of their memory pins"


def mutate(text):
    for net in re.finditer(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", text, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", net.group(1))
        if any("_DOUT" in pin for _, pin in pins):
            flops = [component for component, pin in pins if pin == "D"]
            if flops:
                name = re.escape(flops[0])
                return re.sub(rf"(- {name} \S+ \+ PLACED \( )\d+ (\d+)( \))",
                              lambda m: f"{m.group(1)}1150000 {m.group(2)}{m.group(3)}", text, count=1)
    return text
