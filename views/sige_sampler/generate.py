#!/usr/bin/env python3
"""Black-box views of the SiGe sampler."""
import argparse
import math
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GENERATOR = "views/sige_sampler/generate.py"

# Launch of a lane word after the rising word clock at the sampler's pins, in ns
# The latest launch keeps 0.3 ns of the block's 3.3 ns input budget at the slow corner.
CORNERS = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125, "process": 1.0, "early": 0.60, "late": 3.00},
    "typ_1p20V_25C": {"voltage": 1.20, "temperature": 25, "process": 1.0, "early": 0.45, "late": 2.20},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40, "process": 1.0, "early": 0.30, "late": 1.60},
}
SLEW = {"slow_1p08V_125C": 0.30, "typ_1p20V_25C": 0.22, "fast_1p32V_m40C": 0.16}


def settings():
    values = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)", line)
            if found:
                values[found.group(1)] = found.group(2)
    return float(values["CDP_SIDE"]), float(values["CDP_MARGIN_Y"])


def lanes():
    """Lane count, the default of the top's LANES parameter."""
    with open(os.path.join(ROOT, "rtl", "sardoal_cdp.sv")) as rtl:
        found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", rtl.read())
    if not found:
        raise SystemExit("sige_sampler: no LANES parameter in the top")
    return int(found.group(1))


def snap(value, pitch):
    # Halves round away from zero, as the layout scripts' Tcl round() does.
    return math.floor(value / pitch + 0.5) * pitch


def lane_pins(side, margin, count):
    """Centres of the lane pins, where the block places its own, so the two abut pin to pin."""
    half = side / 2
    arm = count // 2
    span = (half - margin - 20.0) / arm
    pitch = span / 16
    pins = []
    for lane in range(arm):
        base = margin + 10.0 + lane * span + pitch / 2
        for bit in range(16):
            pins.append((16 * lane + bit, "east", snap(base + bit * pitch, 0.42)))
    for lane in range(arm, count):
        base = half - 10.0 - (lane - arm) * span - pitch / 2
        for bit in range(16):
            pins.append((16 * lane + bit, "north", snap(base - bit * pitch, 0.48)))
    return pins


def write_lef(view, side, margin, count):
    size = side / 2
    name = view["name"]
    lines = [f"# {view['header']}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {name} 0 0 ;",
             f"  SIZE {size:.3f} BY {size:.3f} ;", "  SYMMETRY X Y ;"]

    def pin(name, direction, use, layer, box):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                      "    END", f"  END {name}"])

    for index, edge, place in lane_pins(side, margin, count):
        if edge == "east":
            pin(f"smp_word[{index}]", "OUTPUT", "SIGNAL", "Metal3", (size - 1.0, place - 0.1, size, place + 0.1))
        else:
            pin(f"smp_word[{index}]", "OUTPUT", "SIGNAL", "Metal4", (place - 0.1, size - 1.0, place + 0.1, size))
    # The block takes the word clock just past the inner corner, so the sampler drives it from its corner.
    clock = snap(size - 0.5, 0.48)
    pin("clk", "OUTPUT", "CLOCK", "Metal4", (clock - 0.1, size - 1.0, clock + 0.1, size))
    pin("VDD", "INOUT", "POWER", "TopMetal1", (20.0, 20.0, 30.0, size - 20.0))
    pin("VSS", "INOUT", "GROUND", "TopMetal1", (40.0, 20.0, 50.0, size - 20.0))
    lines.extend(["  OBS"])
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 1.500 1.500 {size - 1.5:.3f} {size - 1.5:.3f} ;"])
    lines.extend(["    LAYER TopMetal1 ;", f"      RECT 60.000 1.500 {size - 1.5:.3f} {size - 1.5:.3f} ;",
                  "  END", f"END {name}", "", "END LIBRARY", ""])
    with open(os.path.join(view["folder"], f"{name}.lef"), "w") as lef:
        lef.write("\n".join(lines))


def write_liberty(view, corner, values, count, bound):
    """One launch of a corner: the early one in the min view, the late one in the max view."""
    name = view["name"]
    slew = SLEW[corner]
    launch = values["early"] + view["early_shift"] if bound == "min" else values["late"]
    lines = [f"/* {view['header']} */", f"library ({name}_{corner}_{bound}) {{", "  delay_model : table_lookup ;",
             '  time_unit : "1ns" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, pf) ;", '  pulling_resistance_unit : "1kohm" ;',
             f"  nom_process : {values['process']} ;", f"  nom_voltage : {values['voltage']} ;",
             f"  nom_temperature : {values['temperature']} ;",
             f"  operating_conditions ({corner}) {{", f"    process : {values['process']} ;",
             f"    voltage : {values['voltage']} ;", f"    temperature : {values['temperature']} ;", "  }",
             f"  default_operating_conditions : {corner} ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 20 ;", "  slew_upper_threshold_pct_rise : 80 ;",
             "  slew_lower_threshold_pct_fall : 20 ;", "  slew_upper_threshold_pct_fall : 80 ;",
             "  default_max_transition : 1.0 ;",
             "  type (word_bus) {", "    base_type : array ;", "    data_type : bit ;",
             f"    bit_width : {16 * count} ;", f"    bit_from : {16 * count - 1} ;", "    bit_to : 0 ;", "  }",
             f"  cell ({name}) {{", "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;",
             "    pin (clk) {", "      direction : output ;", "      max_capacitance : 0.5 ;", "    }",
             "    bus (smp_word) {", "      bus_type : word_bus ;", "      direction : output ;",
             "      max_capacitance : 0.2 ;", "      timing () {", "        related_pin : \"clk\" ;",
             "        timing_type : rising_edge ;", "        timing_sense : non_unate ;"]
    for edge in ("rise", "fall"):
        lines.extend([f"        cell_{edge} (scalar) {{ values (\"{launch:.3f}\") ; }}",
                      f"        {edge}_transition (scalar) {{ values (\"{slew:.3f}\") ; }}"])
    lines.extend(["      }", "    }", "  }", "}", ""])
    with open(os.path.join(view["folder"], f"{name}_{corner}_{bound}.lib"), "w") as lib:
        lib.write("\n".join(lines))


def arguments():
    parser = argparse.ArgumentParser(description="Write the sampler's LEF and Liberty views. With no options it "
                                     "writes views/sige_sampler/ for the top's lane count and the flow's outline.")
    parser.add_argument("--lanes", type=int, help="lane count, even (default: LANES of rtl/sardoal_cdp.sv)")
    parser.add_argument("--side", type=float, help="side of the block's square in um (default: CDP_SIDE of flow/config.mk)")
    parser.add_argument("--margin", type=float,
                        help="core margin in um that the lane pins start from (default: CDP_MARGIN_Y of flow/config.mk)")
    parser.add_argument("--out", help="folder for the views (default: views/<cell name>/)")
    parser.add_argument("--early-shift", type=float, default=0.0,
                        help="ns added to every early launch, for a check that must fail on it (default: 0)")
    return parser.parse_args()


def main():
    options = arguments()
    top_lanes = lanes()
    side, margin = settings()
    count = top_lanes if options.lanes is None else options.lanes
    side = side if options.side is None else options.side
    margin = margin if options.margin is None else options.margin
    name = "sige_sampler" if count == top_lanes else f"sige_sampler{count}"

    # Check the pin rows
    if count < 2 or count % 2:
        raise SystemExit(f"{name}: the lane count must be even and at least 2, not {count}")
    places = [(edge, place) for _, edge, place in lane_pins(side, margin, count)]
    if (side / 2 - margin - 20.0) / (count // 2) / 16 < 0.48 or len(set(places)) != len(places):
        raise SystemExit(f"{name}: {16 * count} word pins do not fit on a notch of {side / 2:.3f} um")

    # Name what the views came from
    given = [f"--{option.replace('_', '-')} {value:g}" for option, value in
             (("lanes", options.lanes), ("side", options.side), ("margin", options.margin),
              ("early_shift", options.early_shift or None)) if value is not None]
    sources = [source for source, taken in (("flow/config.mk", options.side is None or options.margin is None),
                                            ("rtl/sardoal_cdp.sv", options.lanes is None)) if taken]
    header = " ".join([f"Generated by {GENERATOR}"] + given)
    if sources:
        header += " from " + " and ".join(sources)
    header += "; do not edit."

    folder = options.out or os.path.join(ROOT, "views", name)
    os.makedirs(folder, exist_ok=True)
    view = {"name": name, "folder": folder, "header": header, "early_shift": options.early_shift}
    write_lef(view, side, margin, count)
    for corner, values in CORNERS.items():
        for bound in ("min", "max"):
            write_liberty(view, corner, values, count, bound)
    print(f"{name}: views for {count} lanes and a side of {side:g} um written to {folder}")


if __name__ == "__main__":
    main()
