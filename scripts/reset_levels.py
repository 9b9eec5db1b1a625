#!/usr/bin/env python3
# ============================================================================
# reset_levels.py
# Asynchronous reset levels used as same-cycle data
# ============================================================================

import argparse
import gzip
import os
import re
import sys
import time

# Keep the shared readers from leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models
import scan_shift
from liberty_models import read_liberty
from scan_shift import CONNECTION, DECLARE, KEYWORDS, STATEMENT, bits, read_netlist

ASSIGN   = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
TOKEN    = re.compile(r"\s*(\w+|[!'*&+|^()])")
CONSTANT = {"1'b0": 0, "1'b1": 1}


class Failure(Exception):
    pass


FAILURES = (Failure, scan_shift.Failure, liberty_models.Failure)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# A function becomes a truth table over the listed variables, one bit per
# minterm, by evaluating it on bit-parallel integers. Liberty binds XOR
# tighter than AND, unlike Python, so the parser keeps its own precedence.
def truth_table(function, variables, cell):
    tokens, position = [], 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{cell}: unreadable Liberty function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if not tokens:
        raise Failure(f"{cell}: empty Liberty function")

    size = 1 << len(variables)
    mask = (1 << size) - 1
    columns = {}
    for index, name in enumerate(variables):
        columns[name] = sum(1 << minterm for minterm in range(size) if (minterm >> index) & 1)
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return ~primary() & mask
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise Failure(f"{cell}: unbalanced Liberty function '{function}'")
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        elif token in columns:
            value = columns[token]
        else:
            raise Failure(f"{cell}: '{token}' in function '{function}' is no pin or state")
        while peek() == "'":
            take()
            value = ~value & mask
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    table = disjunction()
    if peek() is not None:
        raise Failure(f"{cell}: unreadable Liberty function '{function}'")
    return table


def support(table, count):
    used = []
    for index in range(count):
        for minterm in range(1 << count):
            if not (minterm >> index) & 1 and ((table >> minterm) ^ (table >> (minterm | 1 << index))) & 1:
                used.append(index)
                break
    return used


class Function:
    def __init__(self, text, variables, cell):
        self.table = truth_table(text, variables, cell)
        self.inputs = support(self.table, len(variables))
        self.pins = {variables[index] for index in self.inputs}

    # Three-valued evaluation, exact: 0 or 1 only if every completion of the
    # unknown inputs agrees, None otherwise
    def evaluate(self, values):
        base, unknown = 0, []
        for index in self.inputs:
            value = values[index]
            if value is None:
                unknown.append(1 << index)
            elif value:
                base |= 1 << index
        first = (self.table >> base) & 1
        for combination in range(1, 1 << len(unknown)):
            minterm = base
            for bit, weight in enumerate(unknown):
                if (combination >> bit) & 1:
                    minterm |= weight
            if (self.table >> minterm) & 1 != first:
                return None
        return first

    def sensitive(self, values, index):
        if index not in self.inputs:
            return False
        low = list(values)
        high = list(values)
        low[index], high[index] = 0, 1
        free = [position for position in self.inputs if position != index and values[position] is None]
        for combination in range(1 << len(free)):
            for bit, position in enumerate(free):
                low[position] = high[position] = (combination >> bit) & 1
            if self.evaluate(low) != self.evaluate(high):
                return True
        return False


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, name, kind):
        self.name         = name
        self.kind         = kind
        self.direction    = {}
        self.inputs       = []
        self.outputs      = {}
        self.data         = None
        self.clear        = None
        self.preset       = None
        self.enable       = None
        self.state        = []
        self.clocks       = set()
        self.asynchronous = set()

    def index(self, pin):
        return self.inputs.index(pin)


def kit_model(name, cell):
    pins = cell["pins"]
    storage = cell["ff"] or cell["latch"]
    functions = {pin: group.get("function") for pin, group in pins.items() if group.get("direction") == "output"}
    if cell["gate"]:
        kind = "gate"
    elif cell["ff"]:
        kind = "flop"
    elif cell["latch"]:
        kind = "latch"
    elif not any(functions.values()):
        return None
    else:
        kind = "logic"

    model = Model(name, kind)
    for pin, group in pins.items():
        direction = group.get("direction")
        if direction not in ("input", "output", "internal"):
            raise Failure(f"{name}: pin {pin} has direction {direction}")
        model.direction[pin] = direction
    model.inputs = [pin for pin, direction in model.direction.items() if direction == "input"]
    model.clocks = {pin for pin in model.inputs
                    if pins[pin].get("clock") == "true" or pins[pin].get("clock_gate_clock_pin") == "true"}

    if kind == "gate":
        enables = [pin for pin in model.inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        if not enables or not model.clocks:
            raise Failure(f"{name}: clock gate without enable or clock pin")
        model.enable = Function(" + ".join(enables), model.inputs, name)
        return model

    if kind == "logic":
        for pin, function in functions.items():
            if function is None:
                raise Failure(f"{name}: output {pin} has no function")
            model.outputs[pin] = Function(function, model.inputs, name)
        return model

    # Flops and latches
    model.state = storage["state"]
    if kind == "flop":
        for attribute in ("clocked_on", "next_state"):
            if attribute not in storage:
                raise Failure(f"{name}: ff group has no {attribute}")
        model.clocks |= Function(storage["clocked_on"], model.inputs, name).pins
        model.data = Function(storage["next_state"], model.inputs, name)
    else:
        for attribute in ("enable", "data_in"):
            if attribute not in storage:
                raise Failure(f"{name}: latch group has no {attribute}")
        model.clocks |= Function(storage["enable"], model.inputs, name).pins
        model.data = Function(storage["data_in"], model.inputs, name)
    for attribute in ("clear", "preset"):
        if attribute in storage:
            function = Function(storage[attribute], model.inputs, name)
            setattr(model, attribute, function)
            model.asynchronous |= function.pins
    for pin, function in functions.items():
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        model.outputs[pin] = Function(function, model.state, name)
    return model


# Macro views declare buses, which the kit reader leaves out, so their pin
# directions are read here from the pin and bus groups of the cell.
def macro_pins(paths, names):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth, cell, pin = 0, None, None
            for line in stream:
                opened, closed = line.count("{"), line.count("}")
                match = liberty_models.GROUP.match(line) if opened else None
                if match and depth == 1 and match.group(1) == "cell":
                    label = match.group(2).strip().strip('"')
                    cell = found.setdefault(label, {}) if label in names else None
                elif cell is not None and match and depth == 2 and match.group(1) in ("pin", "bus"):
                    pin = match.group(2).strip().strip('"')
                elif cell is not None and pin and depth == 3:
                    attribute = liberty_models.ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == "direction":
                        cell[pin] = attribute.group(2).strip()
                depth += opened - closed
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    missing = sorted(set(names) - set(found))
    if missing:
        raise Failure(f"no pins read for macro {', '.join(missing)}")
    return found


def read_models(paths, masters):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such Liberty file")
    cells = read_liberty(paths, set(masters))
    models, macros = {}, []
    for name in masters:
        model = kit_model(name, cells[name])
        if model is None:
            macros.append(name)
        else:
            models[name] = model
    if macros:
        for name, pins in macro_pins(paths, macros).items():
            model = Model(name, "macro")
            for pin, direction in pins.items():
                if direction not in ("input", "output", "inout"):
                    raise Failure(f"{name}: pin {pin} has direction {direction}")
                model.direction[pin] = direction
            model.inputs = [pin for pin, direction in model.direction.items() if direction == "input"]
            models[name] = model
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The shared reader passes over what it does not know, so every statement
# is matched again here and anything else stops the check.
def strict_statements(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    outside = re.sub(r"\bmodule\b.*?\bendmodule\b", "", text, flags=re.S)
    if outside.strip():
        raise Failure(f"{path}: unparsed text outside modules: {outside.strip()[:60]!r}")
    assigns = []
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        name = header.split("(")[0].strip()
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement or DECLARE.match(statement):
                continue
            match = STATEMENT.match(statement)
            if match and match.group(1) not in KEYWORDS:
                if CONNECTION.sub("", match.group(3)).strip(" ,\t\n"):
                    raise Failure(f"{path}: unparsed connections of {match.group(2)}")
                continue
            match = ASSIGN.match(statement)
            if match and name == top:
                assigns.append((match.group(1), match.group(2)))
                continue
            raise Failure(f"{path}: unparsed statement in {name}: {' '.join(statement.split())[:80]!r}")
    return assigns


class Design:
    def __init__(self, module, models, assigns):
        self.module    = module
        self.instances = []
        self.driver    = {}
        self.fanout    = {}
        self.ports     = {}

        for port, kind in module.ports.items():
            for net in bits(port, module.widths):
                self.ports[net] = kind
                if kind == "input":
                    self.driver[net] = None
                elif kind != "output":
                    raise Failure(f"{module.name}: {kind} port {port} is not supported")

        for cell, name, pins in module.instances:
            if cell not in models:
                raise Failure(f"{module.name}: no Liberty model for cell {cell} ({name})")
            self.add(models[cell], name.lstrip("\\"), pins)

        # Assigns become buffers
        buffer = Model("assign", "logic")
        buffer.direction = {"A": "input", "Y": "output"}
        buffer.inputs = ["A"]
        buffer.outputs = {"Y": Function("A", ["A"], "assign")}
        for left, right in assigns:
            try:
                targets, sources = bits(left, module.widths), bits(right, module.widths)
            except scan_shift.Failure:
                raise Failure(f"{module.name}: unparsed statement 'assign {left} = {right}'")
            if len(targets) != len(sources):
                raise Failure(f"{module.name}: assign {left} = {right} has unequal widths")
            for target, source in zip(targets, sources):
                self.add(buffer, f"assign {target}", {"A": [source], "Y": [target]})

    def add(self, model, name, pins):
        index = len(self.instances)
        connected = {}
        for pin, nets in pins.items():
            if pin not in model.direction:
                raise Failure(f"{name}: {model.name} has no pin {pin}")
            if model.kind != "macro" and len(nets) != 1:
                raise Failure(f"{name}: pin {pin} takes {len(nets)} nets")
            for position, net in enumerate(nets):
                label = pin if model.kind != "macro" else (pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]")
                connected[label] = net
                if model.direction[pin] == "output":
                    if net in CONSTANT or self.driver.get(net, False) is not False:
                        raise Failure(f"{name}/{label} drives {net}, which has another driver")
                    self.driver[net] = (index, label)
                elif model.direction[pin] == "input":
                    self.fanout.setdefault(net, []).append((index, label))
                else:
                    raise Failure(f"{name}/{label}: {model.direction[pin]} pins are not supported")
        self.instances.append((model, name, connected))

    def values_of(self, index, values):
        model, _, connected = self.instances[index]
        return [values.get(connected.get(pin)) for pin in model.inputs]


# ----------------------------------------------------------------------------
# Function-mode constants
# ----------------------------------------------------------------------------
def constants(design, holds):
    values = dict(CONSTANT)
    for name, value in holds.items():
        nets = bits(name, design.module.widths)
        for position, net in enumerate(reversed(nets)):
            if design.ports.get(net) != "input":
                raise Failure(f"held port {name} is no input of {design.module.name}")
            values[net] = (value >> position) & 1

    pending = list(range(len(design.instances)))
    while pending:
        touched = set()
        for index in pending:
            model, _, connected = design.instances[index]
            if model.kind != "logic":
                continue
            inputs = design.values_of(index, values)
            for pin, function in model.outputs.items():
                net = connected.get(pin)
                if net is None or net in values:
                    continue
                value = function.evaluate(inputs)
                if value is not None:
                    values[net] = value
                    touched |= {cell for cell, _ in design.fanout.get(net, [])}
        pending = sorted(touched)
    return values


# ----------------------------------------------------------------------------
# Reach and judgement
# ----------------------------------------------------------------------------
class Check:
    def __init__(self, design, fixed, reset_ports):
        self.design      = design
        self.fixed       = fixed
        self.reset_ports = reset_ports
        self.reset_nets  = {net for port in reset_ports for net in bits(port, design.module.widths)}
        self.sensitivity = {}
        self.cone        = {}
        self.source_nets = set()

    def sensitive(self, index, pin, function):
        key = (index, pin, id(function))
        if key not in self.sensitivity:
            model = self.design.instances[index][0]
            inputs = self.design.values_of(index, self.fixed)
            self.sensitivity[key] = function.sensitive(inputs, model.index(pin))
        return self.sensitivity[key]

    def passes(self, index, pin):
        model = self.design.instances[index][0]
        return any(self.sensitive(index, pin, function) for function in model.outputs.values())

    # Sources
    def sources(self):
        found = []
        for index, (model, name, connected) in enumerate(self.design.instances):
            if model.kind not in ("flop", "latch"):
                continue
            inputs = self.design.values_of(index, self.fixed)
            for kind, function, state in (("clear", model.clear, 0), ("preset", model.preset, 1)):
                if function is None or function.evaluate(inputs) == 0:
                    continue
                levels = [state, 1 - state][:len(model.state)]
                nets = {}
                for pin, output in model.outputs.items():
                    if pin in connected:
                        nets[connected[pin]] = output.evaluate(levels)
                label = name if function.evaluate(inputs) is None else f"{name} (held in {kind})"
                found.append((label, index, kind, nets))
        for port, value in self.reset_ports.items():
            nets = bits(port, self.design.module.widths)
            for net in nets:
                if self.design.ports.get(net) != "input":
                    raise Failure(f"reset port {port} is no input of {self.design.module.name}")
            levels = {net: (value >> position) & 1 for position, net in enumerate(reversed(nets))}
            found.append((port, None, "port", levels))

        labels = [label for label, *_ in found]
        for label, index, kind, _ in found:
            if index is not None and labels.count(label) > 1:
                raise Failure(f"{label} has both a clear and a preset that are not held")
        for _, _, _, nets in found:
            self.source_nets |= set(nets)
        return found

    # Forward reach through cells whose output can follow the pin
    def reach(self, nets):
        design = self.design
        endpoints = {}
        seen = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            if design.ports.get(net) == "output":
                endpoints[("port", net)] = "port"
            for index, pin in design.fanout.get(net, []):
                model = design.instances[index][0]
                if model.kind == "logic":
                    if not self.passes(index, pin):
                        continue
                    for output in model.outputs:
                        target = design.instances[index][2].get(output)
                        if target is not None and target not in seen and target not in self.fixed:
                            seen.add(target)
                            frontier.append(target)
                elif model.kind == "macro":
                    endpoints[(index, pin)] = "macro"
                elif model.kind == "gate":
                    if pin in model.clocks:
                        endpoints[(index, pin)] = "clock"
                    elif self.sensitive(index, pin, model.enable):
                        endpoints[(index, pin)] = "enable"
                elif pin in model.asynchronous:
                    endpoints[(index, pin)] = "clear"
                elif pin in model.clocks:
                    endpoints[(index, pin)] = "clock"
                elif self.sensitive(index, pin, model.data):
                    endpoints[(index, pin)] = "data"
        return endpoints

    # Three-valued values under one source, all else unknown
    def propagate(self, nets):
        design = self.design
        values = dict(self.fixed)
        values.update(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for index, _ in design.fanout.get(net, []):
                model, _, connected = design.instances[index]
                if model.kind != "logic":
                    continue
                inputs = design.values_of(index, values)
                for pin, function in model.outputs.items():
                    target = connected.get(pin)
                    if target is None or target in values:
                        continue
                    value = function.evaluate(inputs)
                    if value is not None:
                        values[target] = value
                        pending.append(target)
        return values

    # A registered stage of the reset: every start of the register's input
    # cone is a reset level, a reset port or a constant
    def reset_cone(self, net, active=None):
        if net in self.cone:
            return self.cone[net]
        if net in self.fixed or net in self.source_nets:
            return True
        driver = self.design.driver.get(net, False)
        if driver is None:
            result = net in self.reset_nets
        elif driver is False:
            result = False
        else:
            index, _ = driver
            model, _, connected = self.design.instances[index]
            if model.kind != "logic":
                result = False
            else:
                active = active if active is not None else set()
                if net in active:
                    raise Failure(f"combinational loop through {net}")
                active.add(net)
                result = all(self.reset_cone(connected[pin], active) for pin in model.inputs
                             if pin in connected and self.passes(index, pin))
                active.discard(net)
        self.cone[net] = result
        return result

    def registered_stage(self, index):
        model, _, connected = self.design.instances[index]
        return all(self.reset_cone(connected[pin]) for pin in model.inputs
                   if pin in connected and self.sensitive(index, pin, model.data))


def check(arguments):
    start = time.time()
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such file")
    modules = read_netlist(arguments.netlist, {})
    if arguments.top not in modules:
        raise Failure(f"{arguments.netlist}: no module {arguments.top}")
    assigns = strict_statements(arguments.netlist, arguments.top)
    module = modules[arguments.top]
    masters = sorted({cell for cell, _, _ in module.instances})
    models = read_models(arguments.liberty, masters)
    design = Design(module, models, assigns)

    holds = parse_pairs(arguments.hold, "--hold")
    resets = parse_pairs(arguments.reset_port, "--reset-port")
    fixed = constants(design, holds)
    checker = Check(design, fixed, resets)
    print(f"{module.name}: {len(design.instances)} cells, {len(fixed) - 2} constant nets, "
          f"read in {time.time() - start:.1f} s")

    sources = checker.sources()
    findings, notes, reached = [], [], set()
    for label, index, kind, nets in sources:
        endpoints = checker.reach(nets)
        values = checker.propagate(nets)
        reached |= set(endpoints)
        tally = {"next state set": 0, "cleared": 0, "registered stage": 0, "gate opened": 0,
                 "synchroniser": 0, "macro pins": 0, "output ports": 0, "failed": 0}

        # Group pins by register
        registers, macros, listing = {}, {}, []
        for (cell, pin), role in endpoints.items():
            if role == "port":
                tally["output ports"] += 1
            elif role == "macro":
                tally["macro pins"] += 1
                macros.setdefault(cell, []).append(pin)
            elif role == "clear":
                tally["synchroniser"] += 1
            elif role == "clock":
                tally["failed"] += 1
                findings.append(f"reset level from {label} reaches the clock pin {design.instances[cell][1]}/{pin}")
            else:
                registers.setdefault((cell, role), []).append(pin)

        for (cell, role), pins in sorted(registers.items(), key=lambda item: design.instances[item[0][0]][1]):
            model, name, _ = design.instances[cell]
            inputs = design.values_of(cell, values)
            if role == "enable":
                verdict = "gate opened" if model.enable.evaluate(inputs) == 1 else "failed"
                if verdict == "failed":
                    findings.append(f"reset level from {label} closes or leaves open the clock gate {name}")
            else:
                asserted = [function for function in (model.clear, model.preset)
                            if function is not None and function.evaluate(inputs) == 1]
                if model.data.evaluate(inputs) is not None:
                    verdict = "next state set"
                elif asserted:
                    verdict = "cleared"
                elif checker.registered_stage(cell):
                    verdict = "registered stage"
                else:
                    verdict = "failed"
                    findings.append(f"reset level from {label} reaches {name}/{'+'.join(sorted(pins))}, "
                                    f"whose next state that reset does not set")
            tally[verdict] += len(pins)
            if arguments.list:
                listing.append(f"  {label}: {name}/{'+'.join(sorted(pins))} {verdict}")

        for cell, pins in sorted(macros.items(), key=lambda item: design.instances[item[0]][1]):
            notes.append(f"note: reset level from {label} reaches macro {design.instances[cell][1]} "
                         f"pins {', '.join(sorted(pins))}, not judged here")
        passed = ", ".join(f"{count} {rule}" for rule, count in tally.items() if count)
        print(f"source {label}: {len(endpoints)} endpoints" + (f" ({passed})" if passed else ""))
        for line in listing:
            print(line)

    for note in notes:
        print(note)
    for finding in findings:
        print(f"reset_levels: FAIL {finding}")
    print(f"FIGURE reset_level_sources {len(sources)}")
    print(f"FIGURE reset_level_endpoints {len(reached)}")
    print(f"FIGURE reset_level_failures {len(findings)}")
    print(f"reset_levels: {len(findings)} faults ({time.time() - start:.1f} s)" if findings else
          f"reset_levels: pass ({time.time() - start:.1f} s)")
    return 1 if findings else 0


def parse_pairs(items, option):
    pairs = {}
    for item in items:
        name, equals, value = item.partition("=")
        if not equals or not re.fullmatch(r"\d+", value.strip()):
            raise Failure(f"{option} {item}: expected NAME=VALUE")
        pairs[name.strip()] = int(value)
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Find asynchronously asserted reset levels used as same-cycle data.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--liberty",    action="append", default=[], required=True, help="Liberty file, repeatable")
    parser.add_argument("--hold",       action="append", default=[], help="NAME=VALUE held in function mode")
    parser.add_argument("--reset-port", action="append", default=[], help="NAME=ASSERTED reset input")
    parser.add_argument("--list",       action="store_true", help="print the verdict of every register and gate")
    arguments = parser.parse_args()
    arguments.liberty = [os.path.expandvars(path) for path in arguments.liberty]
    sys.setrecursionlimit(100000)
    try:
        return check(arguments)
    except FAILURES as failure:
        print(f"reset_levels: FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
