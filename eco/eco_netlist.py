#!/usr/bin/env python3
# ==========================================================================
# eco_netlist.py
# Functional patch of the routed netlist from the patched synthesis
# ==========================================================================

"""Writes the cell-level patch that turns the routed release 1.0 netlist
into one equivalent to the patched synthesis.

Registers are matched by instance name. Both netlists are simulated on the
same random register states and inputs, with scan held off, and every
register's next state is compared. A register of the reference that the
start netlist lacks is new. A common register whose next state differs is
changed, and is rectified at one net of its start cone, which gets a copy of
a reference net's cone as its new driver. Cones are copied from register
outputs, so that no existing combinational net gains a load. The registers
found must be exactly those given on the command line.
"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Pins held by case analysis in functional mode
HELD_PORTS = {"scan_en": 0, "test_mode": 0}


def fail(message):
    print(f"eco_netlist: FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def parse_expression(text):
    """Liberty Boolean function to a Python function of a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!()*+&|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda v, inner=inner: ~inner(v) & MASK
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            constant = MASK if token == "1" else 0
            node = lambda v, constant=constant: constant
        else:
            node = lambda v, token=token: v[token]
        while peek() == "'":
            take()
            node = lambda v, inner=node: ~inner(v) & MASK
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda v, a=node, b=right: a(v) & b(v)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = lambda v, a=node, b=right: a(v) ^ b(v)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = lambda v, a=node, b=right: a(v) | b(v)
        return node

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result


def read_liberty(path):
    cells = {}
    current = None
    pin = None
    direction = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            current = Cell(match.group(1))
            cells[current.name] = current
            continue
        if current is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            current.sequential = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                current.inputs.append(pin)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and pin and direction == "output":
            current.outputs[pin] = match.group(1)
    for cell in cells.values():
        compiled = {}
        for pin, function in cell.outputs.items():
            if cell.sequential or re.search(r"\bI?QN?\b|IQ", function):
                cell.sequential = True
            compiled[pin] = parse_expression(function) if not cell.sequential else None
        cell.compiled = compiled
    return cells


# --------------------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library, macro_outputs):
        text = Path(path).read_text()
        text = re.sub(r"//.*", "", text)
        self.instances = {}
        self.ports = set()
        self.aliases = {}
        body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)endmodule", text, re.S)
        if not body:
            fail(f"{path}: no module")
        self.top = body.group(1)
        statements = body.group(3)
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*?);", statements, re.M):
            names = [name.strip() for name in match.group(3).split(",")]
            for name in names:
                name = unescape(name)
                if match.group(2):
                    high, low = map(int, re.findall(r"\d+", match.group(2)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
        for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", statements, re.M):
            self.aliases[unescape(match.group(1))] = unescape(match.group(2))
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in pattern.finditer(statements):
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                net = pin_match.group(2).strip()
                if net:
                    pins[pin_match.group(1)] = unescape(net)
            self.instances[name] = (master, pins)
        self.library = library
        self.macro_outputs = macro_outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_output(self, master, pin):
        cell = self.library.get(master)
        if cell is not None:
            return pin in cell.outputs
        return any(re.fullmatch(pattern, pin) for pattern in self.macro_outputs)

    def is_register(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is not None and cell.sequential and "CLK" in cell.inputs and "D" in cell.inputs

    def registers(self):
        return {name for name in self.instances if self.is_register(name)}

    def net_of(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.resolve(net)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

class Simulator:
    """Bit-parallel evaluation of the combinational logic between registers."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.fanout_cache = {}
        self.aliases = {}

    def source_value(self, net):
        netlist = self.netlist
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in ("1'b0", "1'h0"):
            return 0
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            master = netlist.instances[name][0]
            cell = netlist.library.get(master)
            if cell is None or cell.sequential:
                key = self.aliases.get(name, name)
                value = self.sources.setdefault((key, pin if pin != "Q_N" else "Q"), random.getrandbits(WIDTH))
                return value ^ MASK if pin == "Q_N" else value
            return None
        base = net.split("[")[0]
        if base in HELD_PORTS:
            return MASK if HELD_PORTS[base] else 0
        return self.sources.setdefault(("port", net), random.getrandbits(WIDTH))

    def affected(self, nets):
        """Nets whose value depends on the given nets through logic."""
        key = frozenset(nets)
        if key in self.fanout_cache:
            return self.fanout_cache[key]
        found = set(nets)
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for name, pin in self.netlist.loads.get(net, []):
                master = self.netlist.instances[name][0]
                cell = self.netlist.library.get(master)
                if cell is None or cell.sequential:
                    continue
                for output in cell.outputs:
                    output_net = self.netlist.instances[name][1].get(output)
                    if output_net is None:
                        continue
                    output_net = self.netlist.resolve(output_net)
                    if output_net not in found:
                        found.add(output_net)
                        queue.append(output_net)
        self.fanout_cache[key] = found
        return found

    def value(self, net, overrides=None):
        overrides = overrides or {}
        if net in overrides:
            return overrides[net]
        if not overrides:
            if net in self.values:
                return self.values[net]
        else:
            changing = self.affected(list(overrides))
            if net not in changing:
                return self.value(net)
        local = dict(overrides)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in local:
                stack.pop()
                continue
            if not overrides and current in self.values:
                stack.pop()
                continue
            if overrides and current not in changing:
                local[current] = self.value(current)
                stack.pop()
                continue
            source = self.source_value(current)
            if source is not None:
                local[current] = source
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.netlist.library[master]
            missing = []
            inputs = {}
            for input_pin in cell.inputs:
                input_net = pins.get(input_pin)
                if input_net is None:
                    fail(f"{name} ({master}) has pin {input_pin} open")
                input_net = self.netlist.resolve(input_net)
                known = local.get(input_net)
                if known is None and not overrides:
                    known = self.values.get(input_net)
                if known is None:
                    missing.append(input_net)
                else:
                    inputs[input_pin] = known
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail(f"combinational loop near {current}")
                continue
            local[current] = cell.compiled[pin](inputs) & MASK
            stack.pop()
        if not overrides:
            self.values.update(local)
        return local[net]

    def next_state(self, register, overrides=None):
        net = self.netlist.net_of(register, "D")
        return self.value(net, overrides)


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def cone(netlist, nets, stop):
    """Combinational instances behind the nets, up to registers, macros,
    ports, ties and the stop set of nets."""
    cells = []
    seen = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in stop or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master = netlist.instances[name][0]
        cell = netlist.library.get(master)
        if cell is None or cell.sequential or not cell.inputs or name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for pin in cell.inputs:
            queue.append(netlist.resolve(netlist.instances[name][1][pin]))
    return cells


def cone_nets(netlist, net, depth):
    """Nets of the combinational cone within a number of levels."""
    found = []
    frontier = [net]
    seen = {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            found.append(current)
            if current not in netlist.driver:
                continue
            name, _ = netlist.driver[current]
            master, pins = netlist.instances[name]
            cell = netlist.library.get(master)
            if cell is None or cell.sequential or not cell.inputs:
                continue
            for pin in cell.inputs:
                child = netlist.resolve(pins[pin])
                if child not in seen:
                    seen.add(child)
                    following.append(child)
        frontier = following
    return found


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--reference", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--new", nargs="+", required=True, help="expected new registers, regular expressions")
    parser.add_argument("--changed", nargs="+", required=True, help="expected changed registers, regular expressions")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=11)
    options = parser.parse_args()
    random.seed(options.seed)

    library = read_liberty(options.liberty)
    macro_outputs = [r"A_DOUT\[\d+\]", r"B_DOUT\[\d+\]", r"A_DOUT", r"B_DOUT"]
    start = Netlist(options.start, library, macro_outputs)
    reference = Netlist(options.reference, library, macro_outputs)
    report = []

    def note(line):
        print(line)
        report.append(line)

    start_registers = start.registers()
    reference_registers = reference.registers()
    note(f"start netlist: {len(start.instances)} instances, {len(start_registers)} registers")
    note(f"reference netlist: {len(reference.instances)} instances, {len(reference_registers)} registers")

    # Registers by name
    new = sorted(reference_registers - start_registers)
    lost = sorted(name for name in start_registers - reference_registers)

    def matches(names, patterns):
        return all(any(re.match(pattern, name) for pattern in patterns) for name in names) and \
            all(any(re.match(pattern, name) for name in names) for pattern in patterns)

    sources = {}
    start_sim = Simulator(start, sources)
    reference_sim = Simulator(reference, sources)

    # A register kept under another name of its merged group, in one of the
    # two syntheses, is the same register
    renamed = {}
    for register in list(lost):
        state = start_sim.next_state(register)
        for other in list(new):
            if reference_sim.next_state(other) == state:
                renamed[other] = register
                reference_sim.aliases[other] = register
                new.remove(other)
                lost.remove(register)
                note(f"renamed in the reference: {other} = {register}")
                break
    reference_sim.values.clear()
    reference_sim.fanout_cache.clear()

    # A start register that the reference synthesis merged into an equal one
    # takes that register's state
    for register in lost:
        state = start_sim.next_state(register)
        twins = [other for other in sorted(start_registers & reference_registers)
                 if start_sim.next_state(other) == state]
        if not twins:
            fail(f"start register {register} is missing from the reference and equals no common register")
        start_sim.aliases[register] = twins[0]
        note(f"merged in the reference: {register} = {twins[0]}")
    start_sim.values.clear()
    start_sim.fanout_cache.clear()
    changed = []
    for register in sorted(reference_registers & start_registers):
        if start_sim.next_state(register) != reference_sim.next_state(register):
            changed.append(register)
    note(f"new registers: {len(new)}")
    for name in new:
        note(f"  {name}")
    note(f"changed registers: {len(changed)}")
    if not matches(new, options.new):
        fail(f"new registers {new} are not the expected {options.new}")
    if not matches(changed, options.changed):
        outside = [name for name in changed if not any(re.match(pattern, name) for pattern in options.changed)]
        fail(f"changed registers {outside[:8] or changed[:8]} do not match the expected {options.changed}")

    # ----------------------------------------------------------------------
    # Rectification nets of the changed registers
    # ----------------------------------------------------------------------

    # For each changed register, a start net n and a reference net r such
    # that n driven by r (or its complement) gives the reference next state.
    # Candidates nearest the register outputs are tried first, and one
    # choice must serve every changed register whose cone holds that net.
    rectify = {}
    for register in changed:
        target = reference_sim.next_state(register)
        start_nets = cone_nets(start, start.net_of(register, "D"), 8)
        reference_nets = cone_nets(reference, reference.net_of(register, "D"), 8)
        candidates = []
        for start_net in start_nets:
            for reference_net in reference_nets:
                signature = reference_sim.value(reference_net)
                for inverted in (False, True):
                    value = signature ^ MASK if inverted else signature
                    if start_sim.next_state(register, {start_net: value}) == target:
                        candidates.append((start_net, reference_net, inverted))
        if not candidates:
            fail(f"no single net of {register}'s cone rectifies it")
        rectify[register] = candidates

    # Start cells that a new driver of the net leaves without loads
    driven_nets = defaultdict(list)
    for net, (name, pin) in start.driver.items():
        driven_nets[name].append(net)

    def dead_cells(nets):
        removed = []
        dead_nets = set(nets)
        load_count = {net: len(loads) for net, loads in start.loads.items()}
        old_drivers = deque(start.driver[net][0] for net in nets if net in start.driver)
        while old_drivers:
            name = old_drivers.popleft()
            if name in removed:
                continue
            master, pins = start.instances[name]
            cell = library.get(master)
            if cell is None or cell.sequential or not cell.inputs:
                continue
            outputs = driven_nets[name]
            if any(load_count.get(net, 0) > 0 and net not in dead_nets for net in outputs):
                continue
            if any(net in start.ports for net in outputs):
                continue
            removed.append(name)
            for pin in cell.inputs:
                net = start.resolve(pins[pin])
                load_count[net] -= 1
                if load_count[net] == 0 and net in start.driver:
                    dead_nets.add(net)
                    old_drivers.append(start.driver[net][0])
        return removed

    # The choice that serves most registers, then the one that adds fewest
    # cells net of those it frees
    def cost(choice):
        start_net, reference_net, inverted = choice
        return len(cone(reference, [reference_net], set())) + int(inverted) - len(dead_cells([start_net]))

    chosen = {}
    remaining = set(changed)
    while remaining:
        score = defaultdict(set)
        for register in remaining:
            for choice in rectify[register]:
                score[choice].add(register)
        widest = max(len(served) for served in score.values())
        best = min((choice for choice, served in score.items() if len(served) == widest),
                   key=lambda choice: (cost(choice), choice))
        start_net, reference_net, inverted = best
        chosen[start_net] = (reference_net, inverted, sorted(score[best]))
        remaining -= score[best]

    # Every changed register at once
    overrides = {net: reference_sim.value(reference_net) ^ (MASK if inverted else 0)
                 for net, (reference_net, inverted, _) in chosen.items()}
    for register in changed:
        if start_sim.next_state(register, overrides) != reference_sim.next_state(register):
            fail(f"rectified {register} still differs")
    note(f"rectified nets: {len(chosen)}")
    for net, (reference_net, inverted, served) in sorted(chosen.items()):
        note(f"  {net} <- {'!' if inverted else ''}{reference_net}, {len(served)} registers")

    # ----------------------------------------------------------------------
    # Cells to copy
    # ----------------------------------------------------------------------

    copy_roots = []
    for register in new:
        master, pins = reference.instances[register]
        for pin, net in pins.items():
            if pin in ("D",):
                copy_roots.append(reference.resolve(net))
    copy_roots.extend(reference_net for reference_net, _, _ in chosen.values())
    copied = cone(reference, copy_roots, set())
    note(f"copied cone cells: {len(copied)}")

    # Start cells left without loads by the new drivers
    removed = dead_cells(list(chosen))
    note(f"start cells removed: {len(removed)}")

    # ----------------------------------------------------------------------
    # Tcl patch
    # ----------------------------------------------------------------------

    def tcl(text):
        return "{" + text + "}"

    new_net_names = {}
    for net, (reference_net, inverted, _) in chosen.items():
        if not inverted:
            new_net_names[reference_net] = net

    def new_net(reference_net):
        if reference_net not in new_net_names:
            new_net_names[reference_net] = f"eco1_{re.sub(r'[^A-Za-z0-9_]', '_', reference_net).strip('_')}"
        return new_net_names[reference_net]

    def boundary(reference_net):
        """How a copied cell's input reaches the start netlist."""
        if reference_net in ("1'b1", "1'h1"):
            return ["tie", "1"]
        if reference_net in ("1'b0", "1'h0"):
            return ["tie", "0"]
        driver = reference.driver.get(reference_net)
        if driver is None:
            if reference_net in start.ports or reference_net.split("[")[0] in {p.split("[")[0] for p in start.ports}:
                return ["port", reference_net]
            fail(f"reference net {reference_net} has no driver")
        name, pin = driver
        master = reference.instances[name][0]
        cell = library.get(master)
        if name in copied:
            return ["new", new_net(reference_net)]
        if name in new:
            return ["new", new_net(reference_net)]
        if cell is not None and (cell.outputs.keys() & {"L_HI", "L_LO"}):
            return ["tie", "1" if "L_HI" in cell.outputs and pin == "L_HI" else "0"]
        if cell is not None and cell.sequential:
            name = renamed.get(name, name)
            if name not in start.instances:
                fail(f"boundary register {name} is not in the start netlist")
            return ["register", name, pin]
        if cell is None and name in start.instances:
            return ["macro", name, pin]
        fail(f"reference net {reference_net} ({master} {name}/{pin}) is neither copied nor a boundary")

    lines = [
        "# Generated by eco/eco_netlist.py from the start database's netlist and the",
        "# synthesis of the patched RTL; do not edit.",
        "",
    ]
    lines.append("set eco_new_registers {")
    for register in new:
        master, pins = reference.instances[register]
        scan_master = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if scan_master not in library:
            fail(f"{master} has no scan twin")
        connections = []
        for pin, net in sorted(pins.items()):
            net = reference.resolve(net)
            if pin == "Q":
                connections.append(f"{pin} {tcl(' '.join(['new', new_net(net)]))}")
            elif pin == "CLK":
                # Registers on the same reference clock net name the leaf to share
                mates = sorted(name for name, _ in reference.loads[net]
                               if name in start_registers and reference.is_register(name))[:64]
                connections.append(f"{pin} {tcl('clock ' + ' '.join(tcl(m) for m in mates))}")
            elif pin == "RESET_B":
                driver = reference.driver.get(net)
                if driver and library.get(reference.instances[driver[0]][0]) is not None and \
                        "L_HI" in library[reference.instances[driver[0]][0]].outputs:
                    connections.append(f"{pin} {tcl('tie 1')}")
                else:
                    mates = sorted(name for name, p in reference.loads[net]
                                   if p == "RESET_B" and name in start_registers)[:64]
                    if not mates:
                        fail(f"{register}: no start register shares reset net {net}")
                    connections.append(f"{pin} {tcl('reset ' + ' '.join(tcl(m) for m in mates))}")
            else:
                connections.append(f"{pin} {tcl(' '.join(boundary(net)))}")
        lines.append(f"    {tcl(register)} {scan_master} {tcl(' '.join(connections))}")
    lines.append("}")
    lines.append("")

    lines.append("set eco_cells {")
    for name in copied:
        master, pins = reference.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            net = reference.resolve(net)
            if reference.is_output(master, pin):
                connections.append(f"{pin} {tcl('new ' + new_net(net))}")
            else:
                connections.append(f"{pin} {tcl(' '.join(boundary(net)))}")
        new_name = "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        lines.append(f"    {new_name} {master} {tcl(' '.join(connections))}")
    lines.append("}")
    lines.append("")

    # Start nets that take a new driver: the copied reference net, through
    # an inverter where the start net carries its complement
    lines.append("set eco_redriven {")
    for net, (reference_net, inverted, served) in sorted(chosen.items()):
        lines.append(f"    {tcl(net)} {new_net(reference_net)} {1 if inverted else 0}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_removed {")
    for name in sorted(removed):
        lines.append(f"    {tcl(name)}")
    lines.append("}")
    Path(options.out).write_text("\n".join(lines) + "\n")

    # Counts for the cell target
    buffers = sum(1 for name in copied if reference.instances[name][0].startswith("sg13g2_buf"))
    inverters_added = sum(1 for _, inverted, _ in chosen.values() if inverted)
    note(f"summary: {len(new)} new registers, {len(changed)} changed registers, "
         f"{len(copied)} cone cells ({buffers} buffers), {inverters_added} inverters, "
         f"{len(chosen)} nets redriven, {len(removed)} cells removed")
    Path(options.report).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
