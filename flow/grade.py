#!/usr/bin/env python3
"""Write the grade settings (transition limits, derates, clock trunk layers) from the installed kit."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Grade figures of the specification
DATA_TRANSITION_PS = 80.0
CLOCK_TRANSITION_PS = 50.0
OCV = 0.05
AGING = 0.06
TYPICAL_ONLY_MARGIN = 0.10
TRUNK_LAYERS = {"lme_quad": ("M5", "M6"), "lme_top": ("M6", "M7")}

TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class GradeError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise GradeError(f"{path}: {error}")


def single(pattern, text, path, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise GradeError(f"{path}: expected one {what}, found {len(found)}")
    return found[0]


def read_liberty(path):
    text = read_text(path)
    unit = single(r'^\s*time_unit\s*:\s*"([^"]+)"', text, path, "time_unit")
    if unit not in TIME_UNITS_PS:
        raise GradeError(f"{path}: time unit {unit} is not handled")
    scale = TIME_UNITS_PS[unit]
    default = float(single(r"^\s*default_max_transition\s*:\s*([0-9.eE+-]+)", text, path, "default_max_transition"))
    pins = [float(value) for value in re.findall(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)", text, re.MULTILINE)]
    voltage = float(single(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)", text, path, "nom_voltage"))
    temperature = float(single(r"^\s*nom_temperature\s*:\s*([0-9.eE+-]+)", text, path, "nom_temperature"))
    return {
        "path": path,
        "tightest_ps": min([default] + pins) * scale,
        "voltage": voltage,
        "temperature": temperature,
        "cells": re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.MULTILINE),
    }


def read_routing_layers(path):
    text = read_text(path)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.MULTILINE)
    if not layers:
        raise GradeError(f"{path}: no routing layers found")
    return layers


def derates(macro_typical_only):
    """Late and early derates by corner role. Aging only adds to the late side at the slow corner."""
    table = {}
    for role in ("slow", "typical", "fast"):
        aging = 1.0 + AGING if role == "slow" else 1.0
        macro = TYPICAL_ONLY_MARGIN if macro_typical_only else OCV
        table[role] = {
            "cell_late": (1.0 + OCV) * aging,
            "cell_early": 1.0 - OCV,
            "net_late": 1.0 + OCV,
            "net_early": 1.0 - OCV,
            "macro_late": (1.0 + macro) * aging,
            "macro_early": 1.0 - macro,
        }
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lib", required=True, nargs="+", type=Path, help="slow-corner cell Liberty")
    parser.add_argument("--macro-lib", required=True, nargs="+", type=Path, help="SRAM Liberty")
    args = parser.parse_args()

    try:
        cells = [read_liberty(path) for path in args.cell_lib]
        macros = [read_liberty(path) for path in args.macro_lib]
        layers = read_routing_layers(args.tech_lef)
    except GradeError as error:
        sys.exit(f"grade: {error}")

    # Every cell view must be the slow corner
    corners = {(lib["voltage"], lib["temperature"]) for lib in cells}
    if len(corners) != 1:
        sys.exit(f"grade: cell views disagree on their corner: {sorted(corners)}")
    slow_voltage, slow_temperature = corners.pop()

    # An SRAM view at another voltage or temperature is a typical-only view
    typical_only = [lib for lib in macros if (lib["voltage"], lib["temperature"]) != (slow_voltage, slow_temperature)]
    if typical_only and len(typical_only) != len(macros):
        sys.exit("grade: some SRAM views are at the slow corner and some are not; the derate table needs one kind")
    macro_names = sorted(name for lib in macros for name in lib["cells"])
    if not macro_names:
        sys.exit("grade: no cells found in the SRAM Liberty")

    for level, trunk in TRUNK_LAYERS.items():
        for layer in trunk:
            if layer not in layers:
                sys.exit(f"grade: trunk layer {layer} of {level} is not a routing layer of {args.tech_lef}")

    # Only tighten
    kit_tightest = min(lib["tightest_ps"] for lib in cells + macros)
    data_limit = min(DATA_TRANSITION_PS, kit_tightest)
    clock_limit = min(CLOCK_TRANSITION_PS, kit_tightest)
    table = derates(bool(typical_only))

    lines = [
        "# Grade settings for the flow and the constraints, in ps. Written by flow/grade.py from:",
        *[f"#   {lib['path']}" for lib in cells + macros],
        f"#   {args.tech_lef}",
        "",
        "# Max transition",
        f"set grade_kit_max_transition {kit_tightest:g}",
        f"set grade_max_transition_data {data_limit:g}",
        f"set grade_max_transition_clock {clock_limit:g}",
        "",
        "# Derates by corner role",
    ]
    for role, values in table.items():
        for name, value in values.items():
            lines.append(f"set grade_derate({role},{name}) {value:.4f}")
    lines += [
        "",
        "# SRAM views",
        f"set grade_macros {{{' '.join(macro_names)}}}",
        f"set grade_macros_typical_only {int(bool(typical_only))}",
        "",
        "# Clock trunk layers",
    ]
    for level, trunk in TRUNK_LAYERS.items():
        lines.append(f"set grade_trunk_layers({level}) {{{' '.join(trunk)}}}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    print(f"grade: kit max transition {kit_tightest:g} ps, limits {data_limit:g} ps data and {clock_limit:g} ps clock")
    print(f"grade: slow corner late cell derate {table['slow']['cell_late']:.4f}, SRAM {table['slow']['macro_late']:.4f}")
    print(f"grade: SRAM views {'typical only' if typical_only else 'at the slow corner'} ({', '.join(macro_names)})")
    print(f"grade: wrote {args.out}")


if __name__ == "__main__":
    main()
