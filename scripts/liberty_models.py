#!/usr/bin/env python3
# ============================================================================
# liberty_models.py
# Zero-delay simulation models of kit cells from Liberty
# ============================================================================

import argparse
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MASTER    = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(", re.M)
GROUP     = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
MODULE    = re.compile(r"^\s*module\s+(\w+)", re.M)


class Failure(Exception):
    pass


def used_cells(netlists):
    cells = set()
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such netlist")
        cells |= set(MASTER.findall(open(path).read()))
    if not cells:
        raise Failure(f"no kit cell in {' '.join(netlists)}")
    return cells


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
# Only what a logic model needs is kept: pin directions and functions, the
# ff and latch groups, and whether the cell is an integrated clock gate.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such Liberty file")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            group = None
            for line in stream:
                opened = line.count("{")
                closed = line.count("}")
                match = GROUP.match(line) if opened else None
                if match and depth == 1 and match.group(1) == "cell":
                    name = match.group(2).strip().strip('"')
                    cell = {"pins": {}, "ff": None, "latch": None, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and match and depth == 2:
                    kind, names = match.group(1), [word.strip() for word in match.group(2).split(",")]
                    if kind == "pin":
                        group = cell["pins"].setdefault(names[0], {})
                    elif kind in ("ff", "latch"):
                        group = {"state": names}
                        cell[kind] = group
                    elif kind == "statetable":
                        cell["gate"] = True
                        group = None
                    else:
                        group = None
                elif cell is not None and depth == 2:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                        cell["gate"] = True
                elif cell is not None and depth == 3 and group is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        group.setdefault(attribute.group(1), attribute.group(2).strip())
                depth += opened - closed
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def expression(function):
    text = function.strip()
    if not text:
        raise Failure("empty Liberty function")
    if re.search(r"[^\w\s!*+^()|&]", text):
        raise Failure(f"unreadable Liberty function '{function}'")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Sequential outputs change a short delay after the clock, because in a
# zero-delay netlist flops on deeper clock branches would otherwise take the
# new values of their neighbours.
def model(name, cell, delay, gate_model):
    pins = cell["pins"]
    inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]

    if cell["gate"]:
        if not gate_model:
            raise Failure(f"{name} is a clock gate and no clock-gate model was given")
        connections = ", ".join(f".{pin}({pin})" for pin in inputs + outputs)
        lines += [f"  {gate_model} gate ({connections});", "endmodule", ""]
        return lines

    storage = cell["ff"] or cell["latch"]
    if storage:
        state = storage["state"]
        inverse = len(state) > 1 and any(re.search(rf"\b{state[1]}\b", pins[pin].get("function", ""))
                                         for pin in outputs)
        lines.append(f"  logic {', '.join(state if inverse else state[:1])};")
        if cell["ff"]:
            clock = storage.get("clocked_on", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            if not re.fullmatch(r"!?\w+", clock) or "next_state" not in storage:
                raise Failure(f"{name}: unsupported ff group")
            events = [f"{edge} {clock.lstrip('!')}"]
            branches = []

            # Clear wins where both are asserted, as the kit's flops state
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind not in storage:
                    continue
                term = storage[kind]
                if not re.fullmatch(r"!?\w+", term) or storage.get("clear_preset_var1", "L") != "L":
                    raise Failure(f"{name}: unsupported {kind} '{term}'")
                events.append(f"{'negedge' if term.startswith('!') else 'posedge'} {term.lstrip('!')}")
                branches.append(f"if ({expression(term)}) {state[0]} <= {value};")
            branches.append(f"{state[0]} <= {expression(storage['next_state'])};")
            lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
        else:
            if "enable" not in storage or "data_in" not in storage:
                raise Failure(f"{name}: unsupported latch group")
            lines.append(f"  always_latch if ({expression(storage['enable'])}) {state[0]} = "
                         f"{expression(storage['data_in'])};")
        if inverse:
            lines.append(f"  assign {state[1]} = ~{state[0]};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        timing = f"#{delay} " if storage else ""
        lines.append(f"  assign {timing}{pin} = {expression(function)};")
    lines += ["endmodule", ""]
    return lines


def write_models(netlists, liberty, path, delay=0.01, provided=(), gate_model=None):
    given = set()
    for source in provided:
        if not os.path.isfile(source):
            raise Failure(f"{source}: no such model")
        given |= set(MODULE.findall(open(source).read()))
    wanted = used_cells(netlists) - given
    cells = read_liberty(liberty, wanted)
    lines = ["// Generated by scripts/liberty_models.py from the kit's Liberty", "`timescale 1ns/1ps", ""]
    for name in sorted(wanted):
        lines += model(name, cells[name], delay, gate_model)
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return sorted(wanted)


def main():
    parser = argparse.ArgumentParser(description="Zero-delay models of the kit cells that netlists use")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--provided", action="append", default=[], help="model file whose modules are kept")
    parser.add_argument("--gate-model", help="module that clock-gate cells instantiate")
    parser.add_argument("--delay", default="0.01", help="clock-to-output delay of sequential cells, ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        cells = write_models(arguments.netlists, arguments.liberty, arguments.out, arguments.delay,
                             arguments.provided, arguments.gate_model)
    except Failure as failure:
        print(f"liberty_models: FAIL: {failure}")
        return 1
    print(f"liberty_models: {len(cells)} cells modelled in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
