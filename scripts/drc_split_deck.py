#!/usr/bin/env python3
"""Partial decks of the kit's extra-rule table."""
import argparse
import os
import re
import sys

IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
STRING = re.compile(r'"[^"]*"')

# Seconds that one single-threaded process took on the first stepping's GDS, for the derivations and rule
# blocks over five seconds. The latch-up rules grow regions in up to 200 small sizing steps, and the
# contacts of abutted substrate ties that LU.c1 starts from take one selection of 90 minutes.
COSTS = {
    "Abut_NWell_Tie_Edge": 13, "Abut_NWell_Tie_PAct": 41, "Abut_PWell_Tie": 12, "Abut_PWell_Tie_Cont": 5400,
    "Abut_PWell_Tie_Edge": 36, "Act_NWell": 31, "Act_connect": 7, "Act_out_ThickGateOx": 29, "Activ_Act_d": 22,
    "ContBar": 39, "Cont_Act": 47, "Cont_SQ": 70, "Cont_not_Act_GP": 34, "Cont_not_M1": 40,
    "Cont_not_outside_NAct": 67, "Cont_not_outside_PAct": 77, "Gate": 6, "MVaricap": 15, "NAct": 12,
    "NAct_NWell": 22, "NAct_PWell": 9, "NGate": 5, "NWell_NW_a": 12, "NwellRing_innermost": 10, "PAct": 7,
    "PAct_NWell": 8, "PAct_PWell": 5, "PAct_connect": 9, "PWellBlock_relatedNWell_0": 13,
    "PWell_Tie_wo_varicap_abut": 16, "PwellRing_innermost": 13, "Rppd_0": 7,
    "ThickGateOx_Act_out_ThickGateOx_TGO_b_sep_tmp2": 86, "ThickGateOx_GP_out_ThickGateOx_TGO_d_sep_tmp2": 5,
    "X2_Extent": 14, "Y2": 11, "devExclud": 5, "hard_n_tie": 49, "lNw_c": 16, "nBuLayGen_sized": 10,
    "nSD_drv": 24, "n_tie": 18, "npnPActRing": 13, "ntap": 69, "ntaparea": 25, "pSD_nSD": 8, "pSD_pSD_k": 14,
    "schottky_nbl1_nw": 23, "size_Cont": 1750, "subst_tie_hole": 17, "subst_tie_npn": 13,
    "Act.c": 19, "Act.e": 33, "Cnt.f": 19, "CntB.a": 69, "CntB.c": 5, "Gat.a3": 34, "Gat.a4": 28, "Gat.c": 131,
    "Gat.f": 5, "LU.a": 2600, "LU.c": 707, "LU.c1": 707, "LU.d": 282, "LU.d1": 1850, "M1.c": 113, "M1.c1": 175,
    "M1.d": 35, "M2.c": 14, "M2.c1": 16, "M3.c": 10, "M3.c1": 12, "M3.d": 10, "M5.c": 7, "NBLB.d": 5,
    "NW.c": 26, "NW.d": 21, "NW.e": 22, "NW.f": 93, "Padc.d": 6, "Sal.d": 5, "Slt.c.M3": 10, "Slt.c.M4": 6,
    "V1.b1": 14, "V1.c1": 24, "V2.b1": 16, "V3.b1": 9, "V3.c1": 11, "V4.b1": 14, "nSDB.c": 20, "nmosi.c": 15,
    "pSD.b": 28, "pSD.c": 21, "pSD.d": 492, "pSD.d1": 54, "pSD.f": 42, "pSD.g": 42,
}
DERIVATION_COST = 1
RULE_COST = 3


class DeckError(Exception):
    pass


def identifiers(code):
    """Names in a piece of the deck, leaving out text in quotes such as the labels looked for."""
    return set(IDENTIFIER.findall(STRING.sub('""', code)))


def parse(text):
    """Split the deck into its set-up, layer derivations, rule blocks and closing lines."""
    lines = text.split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("$start_time = Time.now"))
        first_rule = next(i for i in range(start, len(lines)) if re.match(r"^\s*-> ", lines[i]))
        closing = next(i for i, line in enumerate(lines) if line.startswith('puts("Number of DRC errors'))
    except StopIteration:
        raise DeckError("the deck has not the expected set-up, derivations, rules and closing lines")

    # Read the derivations
    derivations = []
    for number in range(start + 1, first_rule):
        line = lines[number]
        if not line.strip():
            continue
        match = re.match(r"^([A-Za-z_]\w*) = (.+)$", line)
        if not match:
            raise DeckError(f"derivation line {number + 1} does not parse: {line}")
        derivations.append({"name": match.group(1), "line": line,
                            "uses": identifiers(match.group(2))})

    # Read the rule blocks with the switch that guards each
    blocks = []
    switch = None
    number = first_rule
    while number < closing:
        line = lines[number]
        guard = re.match(r"^if (\$\w+)$", line)
        if not line.strip():
            number += 1
        elif guard and switch is None:
            switch = guard.group(1)
            number += 1
        elif line == "end" and switch is not None:
            switch = None
            number += 1
        elif re.match(r"^\s*-> ", line):
            last = number
            while not re.match(r"^\s*end\.\(\)", lines[last]):
                last += 1
                if last >= closing:
                    raise DeckError(f"the rule block at line {number + 1} does not end")
            body = lines[number:last + 1]
            rules = sorted(set(re.findall(r'\.output\("([^"]+)"', "\n".join(body))))
            if not rules:
                raise DeckError(f"the rule block at line {number + 1} writes no rule")
            blocks.append({"first": number + 1, "switch": switch, "body": body, "rules": rules,
                           "uses": identifiers("\n".join(body))})
            number = last + 1
        else:
            raise DeckError(f"rule line {number + 1} does not parse: {line}")
    if switch is not None:
        raise DeckError(f"the switch {switch} is still open at the closing lines")
    return lines[:start + 1], derivations, blocks, lines[closing:]


def needed(derivations, uses):
    """Names of the derivations that the given identifiers need, directly or through others."""
    uses_of = {derivation["name"]: derivation["uses"] for derivation in derivations}
    need = set()
    pending = uses & set(uses_of)
    while pending:
        name = pending.pop()
        need.add(name)
        pending |= (uses_of[name] & set(uses_of)) - need
    return need


def assign(derivations, blocks, parts):
    """Blocks of each part, the costly first, each to the part that it adds the least time to."""
    cost = {derivation["name"]: COSTS.get(derivation["name"], DERIVATION_COST) for derivation in derivations}
    loads = [0] * parts
    kept = [set() for _ in range(parts)]
    chosen = [[] for _ in range(parts)]
    own_cost = [sum(COSTS.get(rule, RULE_COST) for rule in block["rules"]) for block in blocks]
    for index in sorted(range(len(blocks)), key=lambda index: (-own_cost[index], index)):
        block = blocks[index]
        own = own_cost[index]
        need = needed(derivations, block["uses"])
        added = [own + sum(cost[name] for name in need - kept[part]) for part in range(parts)]
        part = min(range(parts), key=lambda part: (loads[part] + added[part], part))
        loads[part] += added[part]
        kept[part] |= need
        chosen[part].append(index)
    return [sorted(indices) for indices in chosen], loads


def write(setup, derivations, blocks, closing, path, title):
    """One partial deck: the kit's own lines, less the blocks and derivations that it does not need."""
    need = needed(derivations, set().union(*(block["uses"] for block in blocks)))
    lines = [setup[0], f"# {title}"] + setup[1:]
    for derivation in derivations:
        if derivation["name"] in need or re.match(r"^\w+ = source\.", derivation["line"]):
            lines.append(derivation["line"])
    switch = None
    for block in blocks:
        if block["switch"] != switch:
            if switch:
                lines.append("end")
            if block["switch"]:
                lines.append(f"if {block['switch']}")
            switch = block["switch"]
        lines.extend(block["body"])
    if switch:
        lines.append("end")
    lines.extend(closing)
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


def split(deck_path, out_dir, parts):
    """Write the partial decks, and return each one's path, rules and guarding switches."""
    with open(deck_path) as deck:
        setup, derivations, blocks, closing = parse(deck.read())
    if not 1 <= parts <= len(blocks):
        raise DeckError(f"{parts} parts asked for {len(blocks)} rule blocks")
    chosen, loads = assign(derivations, blocks, parts)
    written = []
    for part, indices in enumerate(chosen):
        path = os.path.join(out_dir, f"part{part + 1}.drc")
        title = f"Part {part + 1} of {parts} of {os.path.basename(deck_path)}, written for this run only"
        write(setup, derivations, [blocks[index] for index in indices], closing, path, title)
        rules = {}
        for index in indices:
            for rule in blocks[index]["rules"]:
                rules[rule] = blocks[index]["switch"]
        written.append({"deck": path, "rules": rules, "load": loads[part]})
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        written = split(args.deck, args.out, args.parts)
    except DeckError as error:
        sys.exit(f"drc split: {error}")
    for part in written:
        print(f"drc split: {part['deck']} {len(part['rules'])} rules, about {part['load']} s")


if __name__ == "__main__":
    main()
