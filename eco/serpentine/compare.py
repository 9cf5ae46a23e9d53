#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports (release and ECO) as an RST list-table.

Usage: compare.py RELEASE/report.json ECO/report.json
"""
import json
import sys

FIGURES = [
    ("setup slack, func, SS (ps)", "setup_slack_func_SS_ns", 1000),
    ("setup slack, func, FF (ps)", "setup_slack_func_FF_ns", 1000),
    ("hold slack, func, SS (ps)", "hold_slack_func_SS_ns", 1000),
    ("hold slack, func, FF (ps)", "hold_slack_func_FF_ns", 1000),
    ("hold slack, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000),
    ("clock transition, TT (ps)", "clock_slew_ps", 1),
    ("IR drop, worst net (%)", "ir_drop_pct", 1),
    ("DRC deck markers", "drc_violations", 1),
    ("router violations", "router_violations", 1),
    ("port register skew, core_clk, SS (ps)", "port_skew_ns", 1000),
    ("placed cells", "placed_cells", 1),
    ("cell area (um2)", "cell_area_um2", 1),
    ("registers", "registers", 1),
    ("wire length (um)", "wire_length_um", 1),
    ("power, workload (mW)", "power_mw", 1),
]


def load(path):
    with open(path) as stream:
        return json.load(stream)


def worst_data_slew(report):
    worst = None
    for item in report["checks"]["electrical"]["items"]:
        if item["name"].startswith("slew/"):
            value = float(item["text"].split(" ns")[0].split()[-1]) * 1000
            worst = value if worst is None else max(worst, value)
    return worst


def number(value):
    if value is None:
        return "not measured"
    if value == int(value):
        return f"{int(value):,}"
    if abs(value) < 10:
        return f"{value:.2f}"
    return f"{value:,.1f}" if abs(value) < 1000 else f"{value:,.0f}"


before, after = load(sys.argv[1]), load(sys.argv[2])
rows = [(label, before["figures"].get(key), after["figures"].get(key), scale) for label, key, scale in FIGURES]
print(".. list-table::\n   :header-rows: 1\n\n   * - Figure\n     - Release\n     - ECO")
for label, old, new, scale in rows:
    old = None if old is None else old * scale
    new = None if new is None else new * scale
    print(f"   * - {label}\n     - {number(old)}\n     - {number(new)}")
print(f"   * - worst data transition, any corner (ps)\n     - {number(worst_data_slew(before))}\n"
      f"     - {number(worst_data_slew(after))}")
frozen = after["checks"].get("frozen", {}).get("figures", {})
for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
    if key in frozen:
        print(f"   * - {key.replace('_', ' ')} ([frozen])\n     - \n     - {frozen[key]['value']:,}")
