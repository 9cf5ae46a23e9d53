#!/usr/bin/env python3
"""Check each clock-to-output arc of a timing model against the arrival it stands for.

Usage: check_model.py MODEL.lib OUTPUTS.txt --serves hold|setup [--tolerance PS]

OUTPUTS.txt has one line per output port: "port load_ff rise_ps fall_ps",
the arrival measured on the routed level in the session that wrote the model
("none" where the port has none). Each rising_edge or falling_edge arc is read
at the port's load. A view that serves hold may give no arc later than the
early arrival, and one that serves setup no arc earlier than the late one.
Any arc, port or table that cannot be matched or read stops the check.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("outputs")
parser.add_argument("--serves", choices=("hold", "setup"), required=True)
parser.add_argument("--tolerance", type=float, default=0.5, help="ps of interpolation error allowed")
args = parser.parse_args()


def stop(message):
    sys.exit(f"check_model: {args.model}: {message}")


figures = {}
for number, line in enumerate(open(args.outputs), 1):
    fields = line.split()
    if len(fields) != 4:
        stop(f"bad line {number} of {args.outputs}: {line.rstrip()}")
    try:
        load = float(fields[1])
        arrivals = {edge: None if value == "none" else float(value)
                    for edge, value in zip(("rise", "fall"), fields[2:])}
    except ValueError:
        stop(f"bad figure on line {number} of {args.outputs}: {line.rstrip()}")
    figures[fields[0]] = (load, arrivals)
if not figures:
    stop(f"{args.outputs} lists no output")

text = open(args.model).read()
units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
time_unit = re.search(r'time_unit\s*:\s*"?1(\w+)"?\s*;', text)
if not units or units.group(1).lower() != "ff" or not time_unit or time_unit.group(1) != "ps":
    stop("the model's units are not fF and ps")
templates = {}
for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
    templates[name] = body


def numbers(quoted):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", quoted)]


def interpolate(index, values, load):
    """Linear in the load, extended along the end segments"""
    if len(index) != len(values) or not index:
        stop(f"a table has {len(index)} indices and {len(values)} values")
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


# Every timing group of every pin, in the order written
checked = 0
offsets = []
worst = None
faults = []
seen = set()
for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
    pin = pin_match.group(1)
    start = pin_match.end()
    depth = 1
    position = start
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[start:position]
    if not re.search(r"direction\s*:\s*output", body):
        continue
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        group_start = timing.end()
        depth = 1
        end = group_start
        while depth and end < len(body):
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            end += 1
        group = body[group_start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind:
            stop(f"an arc of {pin} has no timing_type")
        if kind.group(1) not in ("rising_edge", "falling_edge"):
            stop(f"{pin} has a {kind.group(1)} arc, which this check does not read")
        if pin not in figures:
            stop(f"{pin} has a clock-to-output arc and no measured arrival")
        load, arrivals = figures[pin]
        seen.add(pin)
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            found = re.search(table + r"\((\w+)\)\s*\{([^}]*)\}", group)
            if not found:
                stop(f"the arc of {pin} has no {table} table")
            template, content = found.groups()
            index_text = re.search(r'index_1\("([^"]*)"\)', content) or re.search(
                r'index_1\("([^"]*)"\)', templates.get(template, ""))
            values_text = re.search(r'values\(([^)]*)\)', content)
            variable = re.search(r"variable_1\s*:\s*(\w+)", templates.get(template, ""))
            if not values_text:
                stop(f"the {table} table of {pin} has no values")
            values = numbers(values_text.group(1))
            if template == "scalar" or len(values) == 1:
                delay = values[0]
            else:
                if not index_text or not variable or variable.group(1) != "total_output_net_capacitance":
                    stop(f"the {table} table of {pin} is not indexed by the output load alone")
                delay = interpolate(numbers(index_text.group(1)), values, load)
            arrival = arrivals[edge]
            if arrival is None:
                stop(f"{pin} has a {table} arc and no measured {edge} arrival")
            excess = delay - arrival if args.serves == "hold" else arrival - delay
            offsets.append(delay - arrival)
            checked += 1
            if worst is None or excess > worst[0]:
                worst = (excess, pin, edge, delay, arrival)
            if excess > args.tolerance:
                faults.append(f"{pin} {edge}: arc {delay:.1f} ps at {load:.2f} fF, "
                              f"{'early' if args.serves == 'hold' else 'late'} arrival {arrival:.1f} ps")

missing = sorted(name for name, (load, arrivals) in figures.items()
                 if name not in seen and any(value is not None for value in arrivals.values()))
if missing:
    stop(f"{len(missing)} outputs with an arrival have no clock-to-output arc, first {missing[0]}")
if not checked:
    stop("no clock-to-output arc found")
side = "later than the early" if args.serves == "hold" else "earlier than the late"
print(f"check_model: arcs read {min(offsets):+.1f} to {max(offsets):+.1f} ps from the measured arrival")
if faults:
    for fault in faults[:10]:
        print(f"check_model: {fault}")
    stop(f"{len(faults)} of {checked} output arcs come out {side} arrival by more than "
         f"{args.tolerance} ps, so the model does not serve {args.serves}")
print(f"check_model: {args.model} serves {args.serves}: {checked} output arcs, none {side} arrival "
      f"(closest {worst[0]:+.2f} ps at {worst[1]} {worst[2]}, arc {worst[3]:.1f} ps, arrival {worst[4]:.1f} ps)")
