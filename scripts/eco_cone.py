#!/usr/bin/env python3
# ============================================================================
# eco_cone.py
# New registers and their input cones from a patch netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT  = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARE    = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Reset bypass cells are kept by name, so the cones stop at their outputs
BYPASS = re.compile(r"^(u_\w*reset\.u_bypass|u_counters\.u_cfg_active\.u_bypass)$")


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char == "{"
        depth -= char == "}"
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result += net_bits(part, widths)
        return result
    if "'" in expression:
        raise Failure(f"constant connection {expression!r} is not handled")
    name = plain(expression).replace(" ", "")
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        if header.split("(")[0].strip() != top:
            continue
        statements = [statement.strip() for statement in rest.split(";")]
        widths, ports, instances = {}, {}, []
        for statement in statements:
            match = DECLARE.match(statement)
            if not match:
                continue
            for name in [word.strip() for word in match.group(4).split(",") if word.strip()]:
                if match.group(2) is not None:
                    widths[name] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) != "wire":
                    ports[name] = match.group(1)
        for statement in statements:
            if statement.startswith("assign"):
                raise Failure(f"assignment in {top} is not handled: {statement[:60]}")
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: net_bits(net, widths) for pin, net in CONNECTION.findall(match.group(3))}
            instances.append((match.group(1), plain(match.group(2)), pins))
        port_bits = {}
        for name, direction in ports.items():
            for bit in net_bits(name, widths):
                port_bits[bit] = direction
        return port_bits, instances
    raise Failure(f"{path}: no module {top}")


def read_registers(path):
    registers = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "source":
            continue
        if fields[1] != "kept":
            raise Failure(f"register {fields[0]} is {fields[1]}, not kept")
        registers.append((fields[2], fields[3]))
    return registers


def read_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if not components:
        raise Failure(f"{path}: no components")
    return components


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="New registers and their input cones from a patch netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="argus_sf")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_{vt}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    port_bits, instances = read_netlist(args.netlist, args.top)
    registers = read_registers(args.registers)
    components = read_components(args.start_def)

    cells = {name: (master, pins) for master, name, pins in instances}
    driver = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None and master in cells:
                raise Failure(f"no direction for {master}/{pin}")
            if direction == "output":
                for net in nets:
                    if net in driver:
                        raise Failure(f"net {net} has two drivers")
                    driver[net] = (name, pin)

    register_names = {name for name, pin in registers}
    for name, pin in registers:
        if name not in cells:
            raise Failure(f"register {name} is not in the netlist")
        if pin != "QN":
            raise Failure(f"register {name} has its output on {pin}")
    new_registers = sorted(name for name in register_names if name not in components)
    start_flops = {name for name, master in components.items()
                   if master.startswith(("SDFH", "DFF")) and "$_" in name}
    lost = sorted(start_flops - register_names)
    if lost:
        raise Failure(f"{len(lost)} start registers are not in the patch netlist, e.g. {lost[0]}")

    # Clock of each new register, straight from its port. A rising-edge
    # register takes the scan flop; a falling-edge one keeps its cell and
    # stays off the chains, since every chain shifts on the rising edge.
    flop_clock = {}
    for name in new_registers:
        master, pins = cells[name]
        if not master.startswith(("DFFHQN", "DFFLQN")):
            raise Failure(f"new register {name} is a {master}")
        clock = pins["CLK"][0]
        if port_bits.get(clock) != "input":
            raise Failure(f"new register {name} is clocked by net {clock}, not by a port")
        flop_clock[name] = clock

    def net_name(net):
        return args.prefix + "n" + re.sub(r"\W", "_", net).strip("_")

    def gate_name(name):
        return args.prefix + "g" + re.sub(r"\W", "_", name).strip("_")

    # Walk back from each new register's D to start registers, ports, bypass
    # cells and other new registers
    copied = {}
    boundary = {}
    pending = [cells[name][1]["D"][0] for name in new_registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if port_bits.get(net) == "input":
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            raise Failure(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if name in register_names:
            boundary[net] = ("new", net_name(net)) if name in new_registers else ("register", name)
            continue
        if BYPASS.match(name):
            boundary[net] = ("bypass", name)
            continue
        if master.startswith(("ICG", "DFF", "sf_slice")) or master not in directions:
            raise Failure(f"cone reaches {master} {name} at net {net}")
        copied[name] = master
        for input_pin, nets in pins.items():
            if directions[master].get(input_pin) == "input":
                pending.extend(nets)

    # Sweep copies whose outputs feed no copy and no new register
    while True:
        read = {cells[name][1]["D"][0] for name in new_registers}
        for name in copied:
            master, pins = cells[name]
            for pin, nets in pins.items():
                if directions[master].get(pin) == "input":
                    read.update(nets)
        idle = [name for name in copied
                if not any(net in read for pin, nets in cells[name][1].items()
                           if directions[copied[name]].get(pin) == "output" for net in nets)]
        if not idle:
            break
        for name in idle:
            del copied[name]

    def reference(net):
        if net in boundary:
            return boundary[net]
        return ("new", net_name(net))

    # ------------------------------------------------------------------------
    # Edit list
    # ------------------------------------------------------------------------
    lines = []
    for name in new_registers:
        master, pins = cells[name]
        vt = master.rsplit("_", 1)[1]
        placed = args.scan_flop.format(vt=vt) if master.startswith("DFFHQN") else master
        lines.append(["flop", name, placed, flop_clock[name]])
        lines.append(["pin", name, "D", *reference(pins["D"][0])])
        lines.append(["pin", name, "QN", "new", net_name(pins["QN"][0])])
    for name in sorted(copied):
        master, pins = cells[name]
        lines.append(["gate", gate_name(name), master, name])
        for pin, nets in sorted(pins.items()):
            if directions[master].get(pin) not in ("input", "output"):
                continue
            if directions[master][pin] == "output":
                if nets[0] in read:
                    lines.append(["pin", gate_name(name), pin, "new", net_name(nets[0])])
                continue
            lines.append(["pin", gate_name(name), pin, *reference(nets[0])])

    with open(args.out, "w") as out:
        for line in lines:
            out.write("\t".join(line) + "\n")

    kinds = defaultdict(int)
    for master in copied.values():
        kinds[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    by_clock = defaultdict(int)
    for clock in flop_clock.values():
        by_clock[clock] += 1
    ends = defaultdict(int)
    for kind, _ in boundary.values():
        ends[kind] += 1
    print("eco_cone: %d new registers (%s)" % (len(new_registers),
          ", ".join(f"{count} on {clock}" for clock, count in sorted(by_clock.items()))))
    for name in new_registers:
        if cells[name][0].startswith("DFFLQN"):
            print(f"eco_cone: falling-edge register {name} stays off the scan chains")
    print("eco_cone: %d gates copied (%s)" % (len(copied),
          ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))))
    print("eco_cone: cone inputs %s" % ", ".join(f"{count} {kind}" for kind, count in sorted(ends.items())))
    for net, (kind, target) in sorted(boundary.items()):
        if kind != "new":
            print(f"eco_cone: input {kind} {target}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"eco_cone: FAIL {error}", file=sys.stderr)
        sys.exit(1)
