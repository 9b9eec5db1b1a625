#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of netlists
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CELL_NAME  = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
STATEMENT  = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
BIT        = re.compile(r"^(\\\S+|\w+)(?:\s*\[(\d+)\])?$")
RANGE      = re.compile(r"^(\\\S+|\w+)\s*\[(\d+):(\d+)\]$")
DECLARE    = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Failure(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.driver    = {}


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result += bits(part, widths)
        return result
    if "'" in expression:
        size, value = expression.split("'")
        value = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(size)))]
    match = RANGE.match(expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    match = BIT.match(expression)
    if not match:
        raise Failure(f"unreadable connection {expression!r}")
    name = match.group(1)
    if match.group(2) is None and name in widths:
        high, low = widths[name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    return [expression.replace(" ", "")]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char == "{"
        depth -= char == "}"
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such netlist")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(header.split("(")[0].strip())
        statements = [statement.strip() for statement in rest.split(";")]

        for statement in statements:
            match = DECLARE.match(statement)
            if not match:
                continue
            names = [name.strip() for name in match.group(4).split(",") if name.strip()]
            for name in names:
                if match.group(2) is not None:
                    module.widths[name] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) != "wire":
                    module.ports[name] = match.group(1)

        for statement in statements:
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: bits(net, module.widths) for pin, net in CONNECTION.findall(match.group(3))}
            module.instances.append((match.group(1), match.group(2), pins))
        modules[module.name] = module
    return modules


# Cell roles

def role(cell):
    match = CELL_NAME.match(cell)
    base = match.group(1) if match else ""
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("DLL"):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return None


SCAN_INPUT = {"flop": "SI", "latch": "D", "buffer": "A", "inverter": "A"}


def index_drivers(module, modules):
    for cell, name, pins in module.instances:
        if cell in modules:
            outputs = [pin for pin, kind in modules[cell].ports.items() if kind == "output"]
        else:
            outputs = [pin for pin in pins if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")]
        for pin in outputs:
            for position, net in enumerate(pins.get(pin, [])):
                module.driver[net] = (cell, name, pins, pin, position)


# Chain trace

def trace(module, net, modules):
    """Walk back from net to a module input; return (port bit, flops, inversions, flop names)."""
    flops, inversions, cells, seen = 0, 0, [], set()
    while True:
        if net in seen:
            raise Failure(f"{module.name}: scan path loops at {net}")
        seen.add(net)
        port = net.split("[")[0]
        if module.ports.get(port) == "input":
            return net, flops, inversions, cells
        if net not in module.driver:
            raise Failure(f"{module.name}: scan path stops at undriven net {net}")
        cell, name, pins, pin, position = module.driver[net]

        if cell in modules:
            inner = modules[cell]
            width = inner.widths.get(pin)
            inner_net = f"{pin}[{width[0] - position}]" if width else pin
            head, inner_flops, inner_inversions, inner_cells = trace(inner, inner_net, modules)
            head_pin = head.split("[")[0]
            head_width = inner.widths.get(head_pin)
            head_position = head_width[0] - int(head.split("[")[1][:-1]) if head_width else 0
            flops += inner_flops
            inversions += inner_inversions
            net = pins[head_pin][head_position]
            continue

        kind = role(cell)
        if kind is None:
            raise Failure(f"{module.name}: scan path meets {cell} {name} at {net}")
        flops += kind == "flop"
        inversions += kind in ("flop", "inverter")
        if kind == "flop":
            cells.append(name)
        net = pins[SCAN_INPUT[kind]][0]


def read_design(netlist, macros, top):
    modules = {}
    for path in macros + [netlist]:
        read_netlist(path, modules)
    if top not in modules:
        raise Failure(f"{netlist}: no module {top}")
    for module in modules.values():
        index_drivers(module, modules)
    return modules


def trace_chains(modules, top, chains):
    result = []
    for chain in range(chains):
        head, flops, inversions, cells = trace(modules[top], f"scan_out[{chain}]", modules)
        if head != f"scan_in[{chain}]":
            raise Failure(f"scan_out[{chain}] traces back to {head}, not scan_in[{chain}]")
        result.append((flops, inversions % 2, cells))

    chained = {cell for _, _, cells in result for cell in cells}
    loose = [name for cell, name, _ in modules[top].instances if role(cell) == "flop" and name not in chained]
    if loose:
        raise Failure(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return result


# Test bench

def cell_wrappers(modules, cells_dir, path, delayed):
    used = set()
    for module in modules.values():
        used |= {cell for cell, _, _ in module.instances if CELL_NAME.match(cell)}
    headers = {}
    for name in os.listdir(cells_dir):
        if not name.endswith(".v"):
            continue
        text = open(os.path.join(cells_dir, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)(?=\n\s*(?:reg|wire|//|specify|\w+\s*\())", text, re.M | re.S):
            headers[match.group(1)] = (match.group(2), match.group(3))

    lines = []
    for cell in sorted(used):
        base, flavour = CELL_NAME.match(cell).groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in headers:
            raise Failure(f"no cell model for {cell}")
        ports, declarations = headers[model]
        declarations = "  " + re.sub(r"\s*\n\s*", "\n  ", declarations.strip())
        if flavour != "R":
            lines += [f"module {cell} ({ports});", declarations, f"  {model} flavour (.*);", "endmodule", ""]
        if delayed and role(cell) in ("flop", "latch"):
            outputs = re.findall(r"output\s+(\w+)", declarations)
            pins = ", ".join(f".{pin}({pin}_undelayed)" if pin in outputs else f".{pin}({pin})"
                             for pin in re.findall(r"\w+", ports))
            lines += [f"module {cell}_delayed ({ports});", declarations]
            lines += [f"  wire {pin}_undelayed;" for pin in outputs]
            lines += [f"  {model} flavour ({pins});"]
            lines += [f"  assign #0.01 {pin} = {pin}_undelayed;" for pin in outputs]
            lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def delay_sequentials(netlist, work):
    text = open(netlist).read()
    copy = os.path.join(work, "delayed_" + os.path.basename(os.path.dirname(netlist)) + "_" + os.path.basename(netlist))
    cell = re.compile(r"^(\s*)((?:SDFH|DLL)\w*_ASAP7_75t_(?:R|L|SL))(\s)", re.M)
    with open(copy, "w") as out:
        out.write(cell.sub(r"\1\2_delayed\3", text))
    return copy


def write_bench(path, top, module, streams, clocks, holds):
    clock = clocks[0]
    inputs = [port for port, kind in module.ports.items() if kind == "input"]
    outputs = [port for port, kind in module.ports.items() if kind != "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in inputs + outputs:
        width = module.widths.get(port)
        size = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'reg ' if port in inputs else 'wire'} {size}{port};")
    lines += ["", f"  {top} dut (.*);", ""]

    lines.append("  initial begin")
    for port in inputs:
        value = "1'b0" if port in clocks else holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines += ["  end", ""] + [f"  always #5 {name} = ~{name};" for name in clocks] + [""]

    # Input streams
    length = len(streams[0])
    for chain, stream in enumerate(streams):
        text = "".join(str(bit) for bit in reversed(stream))
        lines.append(f"  localparam logic [{length - 1}:0] STREAM_{chain} = {length}'b{text};")

    # Inputs change after a rising edge and outputs are read one nanosecond before the next.
    lines += ["", "  initial begin", f"    @(posedge {clock});", "    #1;",
              f"    for (int cycle = 0; cycle < {length}; cycle++) begin"]
    lines += [f"      scan_in[{chain}] = STREAM_{chain}[cycle];" for chain in range(len(streams))]
    lines += [f"      @(negedge {clock});",
              "      #4;",
              "      $display(\"CYCLE %0d %b\", cycle, scan_out);",
              f"      @(posedge {clock});",
              "      #1;",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def compare(chain, flops, polarity, stream, seen):
    """Return the mismatch of one chain, or None."""
    unknown = [cycle for cycle in range(flops, len(seen)) if seen[cycle] not in "01"]
    if unknown:
        return f"chain {chain}: scan_out unknown from cycle {unknown[0]}"
    wrong = [cycle for cycle in range(flops, len(seen)) if seen[cycle] != str(stream[cycle - flops] ^ polarity)]
    if not wrong:
        return None
    for delay in range(len(stream) - 16):
        for inverted in (0, 1):
            shifted = [str(bit ^ inverted) for bit in stream]
            if all(seen[cycle] == shifted[cycle - delay] for cycle in range(delay, len(seen)) if seen[cycle] in "01") \
               and all(seen[cycle] in "01" for cycle in range(delay + 4, len(seen))):
                kind = "inverted" if inverted else "true"
                return f"chain {chain}: shifts {kind} in {delay} cycles, the trace says {flops} {'inverted' if polarity else 'true'}"
    return f"chain {chain}: {len(wrong)} wrong bits from cycle {wrong[0]}"


# Simulation

def simulate(arguments, files, work):
    log = os.path.join(work, "simulation.log")
    sources = os.path.join(work, "sources.f")
    cells = [os.path.join(arguments.cells, name)
             for name in sorted(os.listdir(arguments.cells))
             if name.startswith("asap7sc7p5t_") and name.endswith(".v")]
    with open(sources, "w") as out:
        out.write("\n".join(cells + files + [os.path.join(work, "scan_shift_tb.sv")]) + "\n")

    if arguments.command:
        build = None
        run = shlex.split(arguments.command.format(sources=sources, work=work))
    elif arguments.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                 "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
                 "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
                 "-Mdir", os.path.join(work, "verilator"), "-o", "scan_shift_tb", "-f", sources]
        run = [os.path.join(work, "verilator", "scan_shift_tb"), "+verilator+rand+reset+2"]
    else:
        binary = os.path.join(work, "scan_shift_tb.vvp")
        build = ["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_tb", "-o", binary, "-c", sources]
        run = ["vvp", "-n", binary]

    with open(log, "w") as out:
        if build and subprocess.run(build, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"simulator build failed, see {log}")
        finished = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        out.write(finished.stdout)
    return finished.stdout


def check(arguments, netlist, top, work, chains=None):
    start = time.time()
    os.makedirs(work, exist_ok=True)
    for path in arguments.model + arguments.macro:
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such model")
    modules = read_design(netlist, arguments.macro, top)
    if chains is None:
        chains = trace_chains(modules, top, arguments.chains)
        for chain, (flops, polarity, _) in enumerate(chains):
            print(f"chain {chain}  {flops:5d} flops  {'inverted' if polarity else 'true'}")

    generator = random.Random(1)
    length = max(flops for flops, _, _ in chains) + arguments.patterns
    streams = [[generator.randint(0, 1) for _ in range(length)] for _ in chains]
    holds = dict(item.split("=", 1) for item in arguments.hold)
    write_bench(os.path.join(work, "scan_shift_tb.sv"), top, modules[top], streams, arguments.clock, holds)

    # Verilator runs each flop and latch behind a 10 ps clock-to-output delay. At zero delay it lets
    # flops on later gated clock branches take their neighbours' new values, and chains come out short.
    delayed = arguments.simulator == "verilator" and not arguments.command
    netlists = arguments.macro + [netlist]
    if delayed:
        netlists = [delay_sequentials(path, work) for path in netlists]
    wrappers = os.path.join(work, "cell_wrappers.v")
    cell_wrappers(modules, arguments.cells, wrappers, delayed)
    output = simulate(arguments, arguments.model + [wrappers] + netlists, work)

    # Output bits by chain
    seen = [[] for _ in chains]
    for line in output.splitlines():
        if line.startswith("CYCLE"):
            word = line.split()[2]
            for chain in range(len(chains)):
                seen[chain].append(word[len(word) - 1 - chain])
    if "SHIFT DONE" not in output or len(seen[0]) != length:
        raise Failure(f"shift simulation stopped early, see {work}/simulation.log")

    failures = [compare(chain, flops, polarity, streams[chain], seen[chain])
                for chain, (flops, polarity, _) in enumerate(chains)]
    failures = [failure for failure in failures if failure]
    for failure in failures:
        print(failure)
    if failures:
        raise Failure(f"{len(failures)} chains disagree with the trace")
    print(f"scan shift: {len(chains)} chains shift as traced ({time.time() - start:.0f} s)")


# Self-test on broken inputs

def swap_links(netlist, path, first, second):
    text = open(netlist).read()
    links = []
    for name in (first, second):
        start = re.search(re.escape(name) + r"\s*\(", text).end()
        link = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start)
        links.append(link)
    (first_link, second_link) = sorted(links, key=lambda link: link.start())
    text = (text[:first_link.start(1)] + second_link.group(1) + text[first_link.end(1):second_link.start(1)]
            + first_link.group(1) + text[second_link.end(1):])
    with open(path, "w") as out:
        out.write(text)


def expect_failure(label, text, action):
    try:
        action()
    except Failure as failure:
        if text not in str(failure):
            raise Failure(f"{label}: failed for another reason: {failure}")
        print(f"ok   {label}: {failure}")
    else:
        raise Failure(f"{label}: the check passed a broken netlist")


def self_test(arguments, netlist, top, work):
    os.makedirs(work, exist_ok=True)
    chains = trace_chains(read_design(netlist, arguments.macro, top), top, arguments.chains)

    # Two flops two links apart on chain 0 trade scan inputs, which cuts two flops into a loop.
    flops = chains[0][2]
    if len(flops) < 3:
        raise Failure(f"chain 0 of {top} has too few flops of its own to swap")
    broken = os.path.join(work, "swapped_links.v")
    swap_links(netlist, broken, flops[len(flops) // 2], flops[len(flops) // 2 + 2])

    expect_failure("trace of swapped links", "on no chain",
                   lambda: check(arguments, broken, top, os.path.join(work, "swapped_trace")))
    expect_failure("shift of swapped links", "disagree with the trace",
                   lambda: check(arguments, broken, top, os.path.join(work, "swapped_shift"), chains))
    functional = argparse.Namespace(**vars(arguments))
    functional.hold = arguments.hold + ["scan_en=0"]
    expect_failure("shift with scan_en low", "disagree with the trace",
                   lambda: check(functional, netlist, top, os.path.join(work, "scan_en_low"), chains))
    expect_failure("missing netlist", "no such netlist",
                   lambda: check(arguments, os.path.join(work, "missing.v"), top, work))
    print("scan shift self-test: every broken input failed")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and prove in simulation that they shift.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--model",     action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--macro",     action="append", default=[], help="netlist of a hard macro, traced and simulated")
    parser.add_argument("--hold",      action="append", default=[], help="NAME=VALUE held through the run")
    parser.add_argument("--chains",    type=int, default=8)
    parser.add_argument("--clock",     action="append", help="shift clock, repeatable; clk_core if none")
    parser.add_argument("--simulator", default="icarus", choices=("icarus", "verilator"))
    parser.add_argument("--command",   help="simulator command line instead, with {sources} for the file list")
    parser.add_argument("--cells",     default="$FLOW_HOME/platforms/asap7/verilog/stdcell")
    parser.add_argument("--work",      default="build/scan_shift")
    parser.add_argument("--patterns",  type=int, default=96)
    parser.add_argument("--threads",   type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="prove instead that broken netlists fail")
    arguments = parser.parse_args()
    arguments.cells = os.path.expandvars(arguments.cells)
    arguments.clock = arguments.clock or ["clk_core"]
    try:
        if arguments.self_test:
            self_test(arguments, arguments.netlist, arguments.top, arguments.work)
        else:
            check(arguments, arguments.netlist, arguments.top, arguments.work)
    except Failure as failure:
        print(f"scan shift: FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
