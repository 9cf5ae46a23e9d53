#!/usr/bin/env python3
"""Shift the delay and constraint tables of a timing model by a fixed amount per arc.

Usage: shift_model.py PLAIN.lib SHIFTS.txt OUT.lib [--area UM2]

SHIFTS.txt has one line per pin, arc kind and edge: "pin kind edge ps". The
kinds are setup, hold, output (clock to output), min_tree and max_tree (clock
insertion). A figure written "=ps" replaces the table's values instead of
shifting them, and one written "@load:ps" shifts a load table so that it
reads ps at that load (fF), interpolated as STA reads it. Transition tables stay as they are. An arc without a shift
stops the script, so that no arc leaves unshifted, and so does a clock pin
whose max_tree figure for an edge comes out below its min_tree figure.
"""
import argparse
import re
import sys

KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "output", "falling_edge": "output",
    "min_clock_tree_path": "min_tree", "max_clock_tree_path": "max_tree",
}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

parser = argparse.ArgumentParser()
parser.add_argument("plain_path")
parser.add_argument("shifts_path")
parser.add_argument("out_path")
parser.add_argument("--area", type=float, help="cell area to write in place of the model's")
args = parser.parse_args()
plain_path, shifts_path, out_path = args.plain_path, args.shifts_path, args.out_path
shifts = {}
for number, line in enumerate(open(shifts_path), 1):
    fields = line.split()
    if len(fields) != 4:
        sys.exit(f"shift_model: bad line {number} of {shifts_path}: {line.rstrip()}")
    figure = fields[3]
    try:
        if figure.startswith("="):
            shifts[tuple(fields[:3])] = ("set", float(figure[1:]))
        elif figure.startswith("@"):
            load, value = figure[1:].split(":")
            shifts[tuple(fields[:3])] = ("at", (float(load), float(value)))
        else:
            shifts[tuple(fields[:3])] = ("shift", float(figure))
    except ValueError:
        sys.exit(f"shift_model: bad figure on line {number} of {shifts_path}: {line.rstrip()}")



def read_at(load_index, values, load, key):
    """A load table read as STA reads it: linear between indices, and along the end segments beyond them"""
    if len(values) == 1:
        return values[0]
    if not load_index or len(load_index) != len(values):
        sys.exit(f"shift_model: the {key[1]} {key[2]} table of {key[0]} is not a table of the load alone")
    for position in range(len(load_index) - 1):
        if load <= load_index[position + 1] or position == len(load_index) - 2:
            low, high = load_index[position], load_index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


pin = None
kind = None
edge = None
load_index = None
shifted = 0
largest = 0.0
written = {}
output = []
lines = open(plain_path).read().split("\n")
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        if match.group(1) not in KINDS:
            sys.exit(f"shift_model: pin {pin} has a {match.group(1)} arc, which this script does not shift")
        kind = KINDS[match.group(1)]
    match = re.match(r"\s*(\w+)\((\w+)\) \{", line)
    if match:
        edge = TABLES.get(match.group(1))
        load_index = None
    match = re.match(r'\s*index_1\("([^"]*)"\)', line)
    if match and edge:
        load_index = [float(value) for value in NUMBER.findall(match.group(1))]
    if edge and re.match(r"\s*values\(", line):
        if kind is None:
            sys.exit(f"shift_model: pin {pin} has a delay table outside a timing group of known type")
        # The values run to the closing ");", possibly over several lines
        block = [line]
        while not block[-1].rstrip().endswith(");"):
            index += 1
            block.append(lines[index])
        key = (pin, kind, edge)
        if key not in shifts:
            sys.exit(f"shift_model: no shift for the {kind} {edge} arc of {pin}")
        how, amount = shifts[key]
        text = "\n".join(block)
        if how == "at":
            load, value = amount
            values = [float(number) for number in NUMBER.findall(" ".join(re.findall(r'"[^"]*"', text)))]
            how, amount = "shift", value - read_at(load_index, values, load, key)
        if how == "set":
            text = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda number: f"{amount:.5f}", quoted.group(0)), text)
            written.setdefault(key, set()).update(float(value) for value in NUMBER.findall(
                " ".join(re.findall(r'"[^"]*"', text))))
        else:
            text = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda number: f"{float(number.group(0)) + amount:.5f}", quoted.group(0)), text)
            largest = max(largest, abs(amount))
            if kind in ("min_tree", "max_tree"):
                written.setdefault(key, set()).update(float(value) for value in NUMBER.findall(
                    " ".join(re.findall(r'"[^"]*"', text))))
        output.extend(text.split("\n"))
        shifted += 1
        edge = None
        index += 1
        continue
    if re.match(r"\s*timing\(\) \{", line):
        kind = None
    if args.area is not None and pin is None and re.match(r"\s*area : ", line):
        line = re.sub(r"area : [-\d.eE+]+", f"area : {args.area:.3f}", line)
    output.append(line)
    index += 1

# A clock pin's insertion: the latest figure of each edge may not come out
# below the earliest
for (pin_name, kind_name, edge_name), values in sorted(written.items()):
    if kind_name != "max_tree":
        continue
    earliest = written.get((pin_name, "min_tree", edge_name))
    if earliest is None:
        sys.exit(f"shift_model: {pin_name} has a max_tree {edge_name} arc and no min_tree arc")
    if min(values) < max(earliest):
        sys.exit(f"shift_model: {pin_name} max_tree {edge_name} {min(values):.2f} ps is below its "
                 f"min_tree {max(earliest):.2f} ps")
    print(f"shift_model: {pin_name} clock insertion, {edge_name} edge, {max(earliest):.1f} to {min(values):.1f} ps")
open(out_path, "w").write("\n".join(output))
print(f"shift_model: {shifted} tables shifted, by at most {largest:.1f} ps, in {out_path}")
