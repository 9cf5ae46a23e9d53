"""Functional patch of the routed lme_quad from the resynthesised netlist.

Registers keep their names between the two netlists, gates and nets do not.
Both netlists are simulated from the same random register, macro and port
values, so that every register's next state, every clock gate enable, macro
input and output port gets a signature in each. Where the signatures differ
the endpoint has changed, and it gets its new cone from the resynthesised
netlist. A net of that cone whose signature a net of the layout already
has is taken from the layout, and only the rest is copied. Cells that then
drive nothing are removed.
"""
import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input", help="routed database of the release")
parser.add_argument("output")
parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
parser.add_argument("--liberty", nargs="+", required=True, help="views whose functions the cells follow")
parser.add_argument("--chains-in", required=True)
parser.add_argument("--chains-out", required=True)
parser.add_argument("--nets-out", required=True, help="nets to reroute, one a line")
parser.add_argument("--cells-out", required=True, help="new cells, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--work", required=True, help="folder for the proofs")
parser.add_argument("--max-chain", type=int, default=600)
args = parser.parse_args()

PATTERNS = 3 * 2048
MASK = (1 << PATTERNS) - 1
# A net whose signature has fewer ones or zeros than this is too rare an
# event to be told apart from another by random patterns, so it is never
# matched to a layout net by signature, and its cell is copied instead
RARE = 16
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL_PREFIX = "serpentine_cell_"
NET_PREFIX = "serpentine_net_"

work_dir = args.work
report = open(args.report, "w")


def log(line):
    print(line)
    report.write(line + "\n")


# Cell functions
def liberty_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """Liberty expression to a function of a dict of bit-parallel pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    code = compile(f"({expression}) & MASK", text, "eval")
    return lambda values: eval(code, {"MASK": MASK}, {"values": values})


functions = liberty_functions(args.liberty)
compiled = {}


def cell_function(master, pin):
    key = (master, pin)
    if key not in compiled:
        text = functions.get(master, {}).get(pin)
        compiled[key] = compile_function(text) if text is not None else None
    return compiled[key]


def leaf_value(key):
    """Random bits of a leaf: a third each at a probability of 1/2, 1/16 and 15/16.

    Comparisons of registers, such as the last column, meet often only where
    most bits are equal, so the biased thirds reach states that uniform
    patterns almost never do.
    """
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    third = PATTERNS // 3
    words = [generator.getrandbits(third) for _ in range(9)]
    rare = words[1] & words[2] & words[3] & words[4]
    common = words[5] | words[6] | words[7] | words[8]
    return words[0] | (rare << third) | (common << (2 * third))


def register_name(name):
    """Register bit of a flop, without the escapes and the cell type suffix."""
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def plain(name):
    return name.replace("\\", "")


def kind(master_name, is_block=False):
    if is_block:
        return "macro"
    if master_name.startswith(PHYSICAL):
        return "physical"
    if master_name.startswith(("DFF", "SDF")):
        return "flop"
    if master_name.startswith("ICG"):
        return "gate"
    return "logic"


# A netlist as cells, pins and nets, from either source
class Netlist:
    def __init__(self):
        self.cells = {}        # name -> (master, {pin: net})
        self.driver = {}       # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)  # net -> [(cell, pin)] and ("port", name)
        self.ports_in = set()
        self.ports_out = set()
        self.port_nets = {}
        self.memo = {}

    def add(self, name, master, pins, outputs):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def leaf(self, net):
        """Key of a net that no logic cell drives, shared by both netlists."""
        source = self.driver.get(net)
        if source is None:
            return ("constant", 0)
        if source[0] == "port":
            return ("port", source[1])
        cell, pin = source
        role = self.role(cell)
        if role == "flop":
            return ("register", register_name(cell), pin)
        if role in ("macro", "gate"):
            return ("pin", plain(cell), pin)
        return None

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs_of(cell) and net is not None}

    def value(self, net):
        """Signature of a net, evaluated on demand."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.memo[current] = 0 if key[0] == "constant" else leaf_value(key)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master = self.cells[cell][0]
            function = cell_function(master, pin)
            if function is None:
                sys.exit(f"patch: no function for {master}/{pin}")
            inputs = self.inputs(cell)
            waiting = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = function({input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()})
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Signature of every compared endpoint, by a key that both netlists share."""
        result = {}
        for cell, (master, pins) in self.cells.items():
            role = self.role(cell)
            if role == "flop":
                for pin in ("D", "SETN", "RESETN"):
                    if pin in pins:
                        result[("register", register_name(cell), pin)] = (cell, pin)
            elif role in ("macro", "gate"):
                for pin, net in pins.items():
                    if pin not in self.outputs_of(cell) and pin not in ("CLK", "clk", "VDD", "VSS"):
                        result[("pin", plain(cell), pin)] = (cell, pin)
        # Scan outputs are tied low in the RTL and stitched in the layout
        for port in self.ports_out:
            if not port.startswith("scan_out"):
                result[("port", port)] = ("port", port)
        return result

    def endpoint_net(self, endpoint):
        cell, pin = endpoint
        if cell == "port":
            return self.port_nets.get(pin, pin)
        return self.cells[cell][1].get(pin)


class SynthNetlist(Netlist):
    def __init__(self, path, db):
        super().__init__()
        self.db = db
        self.output_pins = {}
        self.roles = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                direction, _, high, low, name = match.groups()
                name = name.lstrip("\\")
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                    range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if direction == "input":
                    self.ports_in.update(bits)
                    for bit in bits:
                        self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.ports_out.update(bits)
                    for bit in bits:
                        self.loads[bit].append(("port", bit))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"patch: cannot read '{statement[:80]}' in {path}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    # A bus, most significant bit first
                    bits = [bit.strip().lstrip("\\") for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = value.lstrip("\\")
            db_master = db.findMaster(master)
            if db_master is None:
                sys.exit(f"patch: master {master} of {name} is not in the kit")
            outputs = {term.getName() for term in db_master.getMTerms() if term.getIoType() == "OUTPUT"}
            self.output_pins[name] = outputs
            self.roles[name] = kind(master, db_master.isBlock())
            self.add(name, master, pins, outputs)

    def role(self, cell):
        return self.roles[cell]

    def outputs_of(self, cell):
        return self.output_pins[cell]


class LayoutNetlist(Netlist):
    """The database's signal connections, by handle."""

    def __init__(self, block):
        super().__init__()
        self.block = block
        self.output_pins = {}
        self.roles = {}
        self.insts = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            role = kind(master.getName(), master.isBlock())
            if role == "physical":
                continue
            name = inst.getName()
            self.insts[name] = inst
            self.roles[name] = role
            pins = {}
            outputs = set()
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                pins[pin] = net.getName() if net is not None else None
                if iterm.getIoType() == "OUTPUT":
                    outputs.add(pin)
            self.output_pins[name] = outputs
            self.add(name, master.getName(), pins, outputs)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if bterm.getIoType() == "INPUT":
                self.ports_in.add(bterm.getName())
                self.driver[net.getName()] = ("port", bterm.getName())
            else:
                self.ports_out.add(bterm.getName())
                self.loads[net.getName()].append(("port", bterm.getName()))
            self.port_nets[bterm.getName()] = net.getName()

    def role(self, cell):
        return self.roles[cell]

    def outputs_of(self, cell):
        return self.output_pins[cell]


tech = Tech()
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

layout = LayoutNetlist(block)
synth = SynthNetlist(args.synth, db)
log(f"patch: layout {len(layout.cells)} cells, resynthesised netlist {len(synth.cells)} cells")

# Proof of equal functions
#
# Random patterns miss a difference that needs a rare state, such as the
# last row and the last column at once, so every endpoint and every reused
# net whose signatures agree is proved by Yosys as well. Each netlist
# becomes a module of assigns from the Liberty functions, with the leaves
# as inputs and the compared nets as outputs of the same names.
def expression(netlist, cell, pin, names):
    master = netlist.cells[cell][0]
    inputs = netlist.inputs(cell)

    def token(match):
        text = match.group(0)
        if text.isdigit():
            return "1'b1" if text == "1" else "1'b0"
        return names.get(inputs.get(text), "1'b0")

    function = functions[master][pin]
    return re.sub(r"[A-Za-z_]\w*|\d+", token, function).replace("!", "~").replace("*", "&").replace("+", "|")


def cone_module(netlist, prefix, outputs, leaf_names):
    names = {}
    assigns = []
    stack = [net for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in names:
            continue
        key = netlist.leaf(net)
        if key is not None:
            names[net] = "1'b0" if key[0] == "constant" else leaf_names.setdefault(key, f"leaf_{len(leaf_names)}")
            continue
        names[net] = f"{prefix}_{len(names)}"
        assigns.append(net)
        stack.extend(netlist.inputs(netlist.driver[net][0]).values())
    lines = [f"  wire {names[net]};" for net in assigns]
    for net in assigns:
        cell, pin = netlist.driver[net]
        lines.append(f"  assign {names[net]} = {expression(netlist, cell, pin, names)};")
    for port, net in outputs:
        lines.append(f"  assign {port} = {names[net]};")
    return lines


def unproven(pairs, work, gold_netlist=None):
    """Names of the pairs (name, layout net, synth net) whose nets differ."""
    if not pairs:
        return set()
    leaf_names = {}
    gold = cone_module(gold_netlist or layout, "gold", [(name, net) for name, net, _ in pairs], leaf_names)
    gate = cone_module(synth, "gate", [(name, net) for name, _, net in pairs], leaf_names)
    ports = sorted(leaf_names.values()) + [name for name, _, _ in pairs]
    with open(f"{work}.v", "w") as stream:
        for module, lines in (("gold", gold), ("gate", gate)):
            stream.write(f"module {module}({', '.join(ports)});\n")
            stream.write("".join(f"  input {name};\n" for name in sorted(leaf_names.values())))
            stream.write("".join(f"  output {name};\n" for name, _, _ in pairs))
            stream.write("\n".join(lines) + "\nendmodule\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}.log", "-p",
                             f"read_verilog {work}.v; equiv_make gold gate equiv; hierarchy -top equiv; "
                             f"equiv_simple; tee -o {work}.status equiv_status"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"patch: yosys failed on {work}.v: {result.stderr[-400:]}")
    status = open(f"{work}.status").read()
    if "Found" not in status:
        sys.exit(f"patch: no status from yosys in {work}.status")
    return set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold", status))


# Changed, new and lost endpoints
layout_ends = layout.endpoints()
synth_ends = synth.endpoints()
common = sorted(key for key in synth_ends if key in layout_ends)
added = sorted(key for key in synth_ends if key not in layout_ends)
lost = sorted(key for key in layout_ends if key not in synth_ends)
if lost:
    sys.exit(f"patch: {len(lost)} endpoints of the layout are not in the resynthesised netlist, first {lost[:4]}")
changed = [key for key in common
           if synth.value(synth.endpoint_net(synth_ends[key])) != layout.value(layout.endpoint_net(layout_ends[key]))]
log(f"patch: {len(changed)} endpoints differ on {PATTERNS} random patterns")
alike = [key for key in common if key not in changed]
pairs = [(f"endpoint_{index}", layout.endpoint_net(layout_ends[key]), synth.endpoint_net(synth_ends[key]))
         for index, key in enumerate(alike)]
failed = unproven(pairs, f"{work_dir}/endpoints")
proved_changed = [key for (name, _, _), key in zip(pairs, alike) if name in failed]
log(f"patch: {len(alike) - len(proved_changed)} endpoints proved equal, {len(proved_changed)} more differ")
changed = sorted(changed + proved_changed)
unmatched = [key for key in changed if key[0] != "register"] + [key for key in added if key[0] != "register"]
if unmatched:
    sys.exit(f"patch: only registers may change or be added, not {unmatched[:4]}")


def register_bits(keys):
    return sorted({key[1] for key in keys})


log(f"patch: {len(register_bits(changed))} registers with a changed next state")
for name in register_bits(changed):
    log(f"  changed {name}")
log(f"patch: {len(register_bits(added))} new registers")
for name in register_bits(added):
    log(f"  new {name}")

# Layout nets by signature, for reuse. Clock nets and ports' own nets are
# left out, and so are rare signatures.
layout_by_value = defaultdict(list)
for name in layout.driver:
    net = block.findNet(name)
    if net is None or net.getSigType() != "SIGNAL" or net.getBTerms():
        continue
    value = layout.value(name)
    ones = bin(value).count("1")
    if ones < RARE or PATTERNS - ones < RARE:
        continue
    layout_by_value[value].append(name)


def preference(name):
    """Nets driven by a register itself first, then the least loaded."""
    source = layout.driver[name]
    direct = source[0] != "port" and layout.role(source[0]) in ("flop", "macro")
    return (not direct, len(layout.loads[name]), name)


# Synth flop name to layout instance name
layout_by_register = {}
for name in layout.cells:
    if layout.role(name) == "flop":
        layout_by_register[register_name(name)] = name
new_registers = {}
for key in added:
    new_registers.setdefault(synth_ends[key][0], key)


# Plan of the new cones: each net of the resynthesised netlist that they
# need is a leaf, a layout net of the same function, or the output of a
# copied cell. A net whose reuse the proof rejects is copied in the next
# plan.
def plan_cones(barred):
    plan = {}
    stack = []
    for key in changed + added:
        stack.append(synth.endpoint_net(synth_ends[key]))
    while stack:
        net = stack.pop()
        if net in plan:
            continue
        key = synth.leaf(net)
        if key is not None and key[0] != "port":
            plan[net] = ("leaf", key)
            continue
        candidates = [] if net in barred else layout_by_value.get(synth.value(net), [])
        if candidates:
            plan[net] = ("reuse", min(candidates, key=preference))
            continue
        if key is not None:
            sys.exit(f"patch: input {key[1]} has no buffered net in the layout")
        plan[net] = ("copy", synth.driver[net][0])
        stack.extend(synth.inputs(synth.driver[net][0]).values())
    return plan


barred = set()
for attempt in range(4):
    plan = plan_cones(barred)
    reuses = sorted((net, step[1]) for net, step in plan.items() if step[0] == "reuse")
    pairs = [(f"reuse_{index}", layout_net, net) for index, (net, layout_net) in enumerate(reuses)]
    failed = unproven(pairs, f"{work_dir}/reuse_{attempt}")
    log(f"patch: plan {attempt}: {sum(step[0] == 'copy' for step in plan.values())} cells to copy, "
        f"{len(reuses)} layout nets to reuse, {len(failed)} of them not proved")
    if not failed:
        break
    barred.update(net for (name, _, net) in pairs if name in failed)
else:
    sys.exit("patch: reused nets still not proved after four plans")

# New registers, as scan flops of the same drive and threshold
new_flops = {}
for cell in sorted(new_registers):
    master = synth.cells[cell][0]
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        sys.exit(f"patch: new register {cell} is a {master}, which has no scan twin")
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    layout_name = cell.replace("[", "\\[").replace("]", "\\]")
    inst = odb.dbInst_create(block, scan_master, layout_name)
    qn = odb.dbNet_create(block, f"{NET_PREFIX}{len(new_flops)}_qn")
    inst.findITerm("QN").connect(qn)
    new_flops[cell] = inst
    layout_by_register[register_name(cell)] = layout_name
    layout.insts[layout_name] = inst

# The plan carried out, copies in the order of their output nets' names so
# that their names repeat from run to run
created_cells = []
realised = {}
reused = {step[1] for step in plan.values() if step[0] == "reuse"}
for net in sorted(plan):
    kind_of, what = plan[net]
    if kind_of == "reuse":
        realised[net] = block.findNet(what)
    elif kind_of == "leaf":
        if what[0] == "register":
            inst = layout.insts[layout_by_register[what[1]]]
            realised[net] = inst.findITerm(what[2]).getNet()
        elif what[0] == "pin":
            inst = block.findInst(what[1].replace("[", "\\[").replace("]", "\\]"))
            realised[net] = inst.findITerm(what[2]).getNet() if inst is not None else None
        else:
            realised[net] = None
        if realised[net] is None:
            sys.exit(f"patch: leaf {what} is not in the layout")
    else:
        index = len(created_cells)
        inst = odb.dbInst_create(block, db.findMaster(synth.cells[what][0]), f"{CELL_PREFIX}{index}")
        created_cells.append(inst)
        output = odb.dbNet_create(block, f"{NET_PREFIX}{index}")
        inst.findITerm(synth.driver[net][1]).connect(output)
        realised[net] = output
for net in sorted(plan):
    kind_of, what = plan[net]
    if kind_of != "copy":
        continue
    inst = realised[net].getFirstOutput().getInst()
    for pin, input_net in sorted(synth.inputs(what).items()):
        inst.findITerm(pin).connect(realised[input_net])

# Each changed or new register's D pin onto its new cone
rewired = []
for key in changed + added:
    cell, pin = synth_ends[key]
    layout_inst = layout.insts[layout_by_register[register_name(cell)]]
    iterm = layout_inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
    iterm.connect(realised[synth.endpoint_net((cell, pin))])
    rewired.append((layout_inst, old))

# Old cells that now drive nothing but other such cells
touched_nets = {net.getName() for _, net in rewired if net is not None}
removed = []
candidates = set()
for name in touched_nets:
    source = layout.driver.get(name)
    if source and source[0] != "port" and layout.role(source[0]) == "logic":
        candidates.add(source[0])
# Dead cells go in name order. The nets and cells removed here leave free
# slots that later stages fill in order, so a set's hash order would give
# their new nets other numbers, and the route another result, in every run.
while candidates:
    cell = min(candidates)
    candidates.remove(cell)
    inst = block.findInst(cell)
    if inst is None:
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT"]
    loaded = False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getBTerms() or any(load.getInst() != inst for load in net.getITerms()):
            loaded = True
    if loaded:
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"]
    for net in outputs:
        if net.getNet() is not None:
            touched_nets.discard(net.getNet().getName())
    removed.append((cell, inst.getMaster().getName()))
    for net in outputs:
        dead = net.getNet()
        net.disconnect()
        if dead is not None and not dead.getITerms() and not dead.getBTerms():
            odb.dbNet_destroy(dead)
    odb.dbInst_destroy(inst)
    for net in inputs:
        touched_nets.add(net.getName())
        source = layout.driver.get(net.getName())
        if source and source[0] != "port" and layout.role(source[0]) == "logic":
            candidates.add(source[0])
touched_nets = {name for name in touched_nets if block.findNet(name) is not None}

log(f"patch: {len(removed)} cells removed")
for name, master in sorted(removed):
    log(f"  removed {name} {master}")
log(f"patch: {len(created_cells)} cells copied from the resynthesised netlist, {len(new_flops)} new registers, "
    f"{len(reused)} layout nets reused")

# Fill out, so that the new cells find free sites
fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
for inst in fill:
    odb.dbInst_destroy(inst)
log(f"patch: {len(fill)} fill and decap cells removed, to be placed again at the end")


# First placement of the new cells, at the mean of their data neighbours,
# which the legaliser then moves to the nearest free sites
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_cells = created_cells + list(new_flops.values())
new_names = {inst.getName() for inst in new_cells}
core = block.getCoreArea()
position = {}
for inst in new_cells:
    position[inst.getName()] = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for _ in range(20):
    for inst in new_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            pins = list(net.getITerms())
            if len(pins) > 24:
                continue
            for other in pins:
                neighbour = other.getInst()
                if neighbour == inst:
                    continue
                if neighbour.getName() in new_names:
                    points.append(position[neighbour.getName()])
                else:
                    points.append(centre(neighbour))
        if points:
            position[inst.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for inst in new_cells:
    x, y = position[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(int(x - width / 2), int(y - height / 2))
    inst.setPlacementStatus("PLACED")

# Clock: each new register joins the clock leaf of the nearest register on
# the same clock source in the resynthesised netlist
def clock_source(cell):
    net = synth.cells[cell][1]["CLK"]
    source = synth.driver.get(net)
    return source[1] if source[0] == "port" else source[0]


by_source = defaultdict(list)
for cell in synth.cells:
    if synth.role(cell) == "flop" and cell not in new_flops and register_name(cell) in layout_by_register:
        by_source[clock_source(cell)].append(layout.insts[layout_by_register[register_name(cell)]])
#
# A leaf takes at most LEAF_ADDITIONS of them. With no bound, 16 of the 48
# went onto clock_delay61_net, whose far pins then read 56.3 ps at SS, and
# the repair round split that leaf, which changes the frozen clock tree.
LEAF_ADDITIONS = 2
clock_neighbour = {}
leaf_additions = defaultdict(int)
for cell, inst in sorted(new_flops.items()):
    x, y = centre(inst)
    neighbours = by_source.get(clock_source(cell))
    if not neighbours:
        sys.exit(f"patch: no register shares the clock of {cell}")
    ranked = sorted(neighbours, key=lambda other: (abs(centre(other)[0] - x) + abs(centre(other)[1] - y), other.getName()))
    nearest = next(other for other in ranked if leaf_additions[other.findITerm("CLK").getNet().getName()] < LEAF_ADDITIONS)
    leaf = nearest.findITerm("CLK").getNet()
    leaf_additions[leaf.getName()] += 1
    inst.findITerm("CLK").connect(leaf)
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
    touched_nets.add(leaf.getName())
    touched_nets.add(nearest.findITerm("SE").getNet().getName())
    clock_neighbour[cell] = nearest
    log(f"  clock {cell} on {leaf.getName()} beside {nearest.getName()}")

# Scan: each new register goes into the chain just ahead of that neighbour,
# which is never a chain's first flop, since a chain must start on an
# ungated port register. SDFH has only QN, so the new flop inverts the rest
# of its chain, as every flop does.
chains = []
with open(args.chains_in) as listing:
    for line in listing:
        if line.startswith("chain "):
            _, port, clock, _ = line.split()
            chains.append([port, clock, []])
        elif line.strip():
            chains[-1][2].append(line.strip())
place_in_chain = {}
for index, (_, _, flops) in enumerate(chains):
    for position_index, name in enumerate(flops):
        place_in_chain[name] = index
for cell, inst in sorted(new_flops.items()):
    neighbour = clock_neighbour[cell]
    name = neighbour.getName()
    chain = chains[place_in_chain[name]][2]
    if chain.index(name) == 0:
        # Behind the first flop instead, ahead of its successor
        name = chain[1]
        neighbour = block.findInst(name)
    scan_in = neighbour.findITerm("SI")
    source = scan_in.getNet()
    scan_in.disconnect()
    scan_in.connect(inst.findITerm("QN").getNet())
    inst.findITerm("SI").connect(source)
    touched_nets.add(source.getName())
    chain.insert(chain.index(name), inst.getName())
    place_in_chain[inst.getName()] = place_in_chain[name]
    log(f"  scan {cell} on chain {chains[place_in_chain[name]][0]} ahead of {name}")
with open(args.chains_out, "w") as listing:
    for port, clock, flops in chains:
        if len(flops) > args.max_chain:
            sys.exit(f"patch: chain {port} would hold {len(flops)} flops, over {args.max_chain}")
        listing.write(f"chain {port} {clock} {len(flops)}\n")
        for name in flops:
            listing.write(f"  {name}\n")
log("patch: chains " + ", ".join(f"{port} {len(flops)}" for port, _, flops in chains))

# Nets to reroute: every net of a new cell, and every net that lost or
# gained a pin
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            touched_nets.add(iterm.getNet().getName())
touched_nets = sorted(name for name in touched_nets if block.findNet(name) is not None)
with open(args.nets_out, "w") as listing:
    for name in touched_nets:
        listing.write(name + "\n")
with open(args.cells_out, "w") as listing:
    for inst in new_cells:
        listing.write(inst.getName() + "\n")
log(f"patch: {len(touched_nets)} nets to reroute")
log(f"cells_added {len(new_cells)}")
log(f"cells_removed {len(removed)}")
log(f"registers_changed {len(register_bits(changed))}")
log(f"registers_added {len(new_flops)}")

# The patched layout against the resynthesised netlist, at every endpoint
patched = LayoutNetlist(block)
patched_ends = patched.endpoints()
missing = sorted(key for key in synth_ends if key not in patched_ends)
if missing:
    sys.exit(f"patch: {len(missing)} endpoints are missing from the patched layout, first {missing[:4]}")
keys = sorted(synth_ends)
pairs = [(f"endpoint_{index}", patched.endpoint_net(patched_ends[key]), synth.endpoint_net(synth_ends[key]))
         for index, key in enumerate(keys)]
failed = unproven(pairs, f"{work_dir}/patched", patched)
if failed:
    names = [keys[int(name.split("_")[1])] for name in sorted(failed)]
    sys.exit(f"patch: {len(failed)} endpoints of the patched layout differ from the resynthesised netlist, first {names[:4]}")
log(f"patch: all {len(keys)} endpoints of the patched layout proved equal to the resynthesised netlist")

design.writeDb(args.output)
report.close()
