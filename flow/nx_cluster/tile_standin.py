#!/usr/bin/env python3
# stand-in views of nx_tile, used only until the hardened tile's own views exist

import argparse
import pathlib

SIDE = 71.0
CORE_PERIOD = 943.0
RING_PERIOD = 8000.0

# pin pitch along an edge, and the layer's track grid
PITCH = {"M4": 0.192, "M5": 0.192, "M6": 0.256}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
DEPTH = 0.3


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def link(side):
    return bus(f"link_{side}_in", 33) + bus(f"link_{side}_out", 33)


RING = ["ring_in_valid"] + bus("ring_in_data", 32) + ["ring_out_valid"] + bus("ring_out_data", 32)
SCHEDULE = ["sched_valid"] + bus("sched_instr", 128)
CONTROL = ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en"]
SCAN = bus("scan_in", 8) + bus("scan_out", 8) + ["scan_ring_in", "scan_ring_out"]

# edge, layer, first position along the edge, pins
GROUPS = [
    ("W", "M6", 2.0, link("w")),
    ("E", "M6", 2.0, link("e")),
    ("W", "M4", 20.0, SCHEDULE),
    ("N", "M5", 4.0, link("n")),
    ("S", "M5", 4.0, link("s")),
    ("N", "M5", 24.0, RING),
    ("S", "M5", 24.0, CONTROL + SCAN),
]


def direction(pin):
    base = pin.split("[")[0]
    return "OUTPUT" if base.endswith("_out") or "_out_" in base else "INPUT"


def related_clock(pin):
    base = pin.split("[")[0]
    if base.startswith("ring") or base.startswith("scan_ring"):
        return "ring_clk"
    return "clk"


def snap(value, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def pin_shapes():
    shapes = []
    for edge, layer, start, pins in GROUPS:
        half = WIDTH[layer] / 2
        for index, pin in enumerate(pins):
            along = snap(start + index * PITCH[layer], layer)
            if edge == "W":
                rect = (0.0, along - half, DEPTH, along + half)
            elif edge == "E":
                rect = (SIDE - DEPTH, along - half, SIDE, along + half)
            elif edge == "S":
                rect = (along - half, 0.0, along + half, DEPTH)
            else:
                rect = (along - half, SIDE - DEPTH, along + half, SIDE)
            shapes.append((pin, layer, rect))
    return shapes


def write_lef(path):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO nx_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {SIDE:.3f} BY {SIDE:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for pin, layer, rect in pin_shapes():
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction(pin)} ;",
            "    USE CLOCK ;" if pin in ("clk", "ring_clk") else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {pin}",
        ]

    # supply straps on M6, the tile's own supply pins
    for net, use, offset in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.16)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + 0.288 < SIDE - 0.5:
            lines.append(f"        RECT 1.000 {y:.3f} {SIDE - 1.0:.3f} {y + 0.288:.3f} ;")
            y += 4.32
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {SIDE:.3f} {SIDE:.3f} ;"]
    for layer in ("M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.400 0.400 {SIDE - 0.4:.3f} {SIDE - 0.4:.3f} ;"]
    lines += ["  END", "END nx_tile", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(name, value, slope):
    # delay and transition grow with load; the index is in ps and fF
    rows = ", ".join(f'"{value:.1f}, {value + slope * 8:.1f}, {value + slope * 32:.1f}"' for _ in range(3))
    return [f"        {name} (load_table) {{", f"          values ({rows});", "        }"]


def constraint(name, value):
    rows = ", ".join(f'"{value:.1f}, {value:.1f}, {value:.1f}"' for _ in range(3))
    return [f"        {name} (check_table) {{", f"          values ({rows});", "        }"]


def write_liberty(path, corner, scale):
    lines = [
        f"library (nx_tile_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  lu_table_template (load_table) {",
        "    variable_1 : input_net_transition ;",
        "    variable_2 : total_output_net_capacitance ;",
        '    index_1 ("5, 40, 160") ;',
        '    index_2 ("1, 9, 33") ;',
        "  }",
        "  lu_table_template (check_table) {",
        "    variable_1 : related_pin_transition ;",
        "    variable_2 : constrained_pin_transition ;",
        '    index_1 ("5, 40, 160") ;',
        '    index_2 ("5, 40, 160") ;',
        "  }",
        "  cell (nx_tile) {",
        f"    area : {SIDE * SIDE:.1f} ;",
        "    is_macro_cell : true ;",
    ]
    widths = {}
    for pin, _layer, _rect in pin_shapes():
        base = pin.split("[")[0]
        widths[base] = widths.get(base, 0) + ("[" in pin)
    for width in sorted({width for width in widths.values() if width}):
        lines[-3:-3] = [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    for base, width in widths.items():
        if width:
            lines += [f"    bus ({base}) {{", f"      bus_type : bus_{width} ;"]
        else:
            lines.append(f"    pin ({base}) {{")
        lines.append(f"      direction : {direction(base).lower()} ;")
        if base in ("clk", "ring_clk"):
            lines += ["      clock : true ;", "      capacitance : 2.0 ;", "    }"]
            continue
        clock = related_clock(base)
        period = RING_PERIOD if clock == "ring_clk" else CORE_PERIOD
        if base.startswith("link"):
            budget = 0.25 * period
        elif base.startswith("sched"):
            budget = 0.10 * period
        else:
            budget = min(0.25 * period, 300.0)
        if direction(base) == "INPUT":
            lines += [
                "      capacitance : 1.0 ;",
                "      timing () {",
                f"        related_pin : {clock} ;",
                "        timing_type : setup_rising ;",
                *constraint("rise_constraint", budget * scale),
                *constraint("fall_constraint", budget * scale),
                "      }",
                "      timing () {",
                f"        related_pin : {clock} ;",
                "        timing_type : hold_rising ;",
                *constraint("rise_constraint", 5.0 * scale),
                *constraint("fall_constraint", 5.0 * scale),
                "      }",
            ]
        else:
            lines += [
                "      max_capacitance : 40 ;",
                "      timing () {",
                f"        related_pin : {clock} ;",
                "        timing_type : rising_edge ;",
                *table("cell_rise", budget * scale, 2.0 * scale),
                *table("cell_fall", budget * scale, 2.0 * scale),
                *table("rise_transition", 12 * scale, 3.0 * scale),
                *table("fall_transition", 12 * scale, 3.0 * scale),
                "      }",
            ]
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "nx_tile.lef")
    for corner, scale in (("slow", 1.0), ("typ", 0.8), ("fast", 0.6)):
        write_liberty(args.out / f"nx_tile_{corner}.lib", corner, scale)


if __name__ == "__main__":
    main()
