#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Idle and quarter-rate power over full load
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
RANGE    = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
FLOP     = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
DECLARES = ("module", "input", "output", "wire", "inout", "assign", "endmodule")
PASSES   = re.compile(r"^(BUF|HB)")
INVERTS  = re.compile(r"^INV")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def bits(left, right):
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------
# Ports stand as pins of their own name, so that a value known on a net
# reaches every pin on it.
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    nets = {}
    ports = {}
    instances = {}
    flops = {}

    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output"):
            body = statement.split(None, 1)[1]
            match = RANGE.match(body)
            names = body[match.end():] if match else body
            for name in names.replace(",", " ").split():
                port_bits = [f"{name}[{bit}]" for bit in bits(*map(int, match.groups()))] if match else [name]
                for port in port_bits:
                    ports[port] = keyword
                    nets.setdefault(port, []).append(("port", port))
            continue
        if not statement or keyword in DECLARES:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = name.strip()
        instances[name] = master
        base = FLOP.match(name)
        if base:
            flops[base.group(1).lstrip("\\")] = name
        for pin, expression in PIN.findall(body):
            if expression.startswith("{"):
                members = [member.strip() for member in expression.strip("{}").split(",")]
                width = len(members)
                for position, net in enumerate(members):
                    nets.setdefault(net, []).append((name, f"{pin}[{width - 1 - position}]"))
            elif expression:
                nets.setdefault(expression, []).append((name, pin))
    if not instances:
        fail(f"{path}: no cell instances read")
    return nets, ports, instances, flops


# ----------------------------------------------------------------------------
# Simulated values onto netlist nets
# ----------------------------------------------------------------------------
# A register bit is found by its flop, an SRAM or clock-gate pin by its
# instance, a slice port by its name. Buffers and inverters pass the value
# on, in either direction, since zero-delay simulation gives their nets the
# same activity.
def map_sources(variables, netlist):
    nets, ports, instances, flops = netlist
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    # Slice inputs come last: an output port or a net behind the scan chain
    # carries another value in the netlist than in the RTL.
    seeds = []
    for key, scope, name, _, span in variables:
        indices = bits(*span) if span else [None]
        for position, index in enumerate(indices):
            suffix = "" if index is None else f"[{index}]"
            register = ".".join(scope + [name]) + suffix
            owner = ".".join(scope)
            instance = "\\" + owner if "\\" + owner in instances else owner
            if register in flops:
                flop = flops[register]
                for output in ("QN", "Q"):
                    if (flop, output) in pin_net:
                        seeds.append((0, pin_net[(flop, output)], (key, position, output == "QN")))
                        break
            elif scope and instance in instances and (instance, name + suffix) in pin_net:
                seeds.append((0, pin_net[(instance, name + suffix)], (key, position, False)))
            elif not scope and ports.get(name + suffix) == "input":
                seeds.append((1, pin_net[("port", name + suffix)], (key, position, False)))

    known = {}
    for _, net, source in sorted(seeds, key=lambda seed: seed[0]):
        known.setdefault(net, source)

    pending = list(known)
    while pending:
        net = pending.pop()
        key, position, inverted = known[net]
        for instance, pin in nets[net]:
            master = instances.get(instance, "")
            flip = bool(INVERTS.match(master))
            if not (flip or PASSES.match(master)):
                continue
            other = pin_net.get((instance, "A" if pin == "Y" else "Y"))
            if other is not None and other not in known:
                known[other] = (key, position, inverted != flip)
                pending.append(other)

    # Pins in the analyzer's form
    targets = {}
    for net, source in known.items():
        for instance, pin in nets[net]:
            if instance != "port" and instance.startswith("\\"):
                instance = re.sub(r"([\[\]/])", r"\\\1", instance[1:])
            targets.setdefault(source, []).append(pin if instance == "port" else f"{instance}/{pin}")
    return targets


# ----------------------------------------------------------------------------
# Dump in netlist names
# ----------------------------------------------------------------------------
def read_header(stream, scope_paths):
    scope = []
    variables = {path: [] for path in scope_paths}
    roots = {}
    unit_ps = None
    timescale = ""
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(stream).split()
            timescale = "".join(words[1:-1])
            match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", timescale)
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
            unit_ps = int(match.group(1)) * scale[match.group(2)] if match else None
        elif words[0] == "$scope":
            scope.append(words[2])
            for path in scope_paths:
                if path not in roots and "/".join([""] + scope).endswith("/" + path):
                    roots[path] = len(scope)
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            for path, root in roots.items():
                if len(scope) >= root and "/".join(scope[:root]).endswith(path):
                    span = RANGE.match("".join(words[5:-1]))
                    variables[path].append((words[3], scope[root:], words[4], int(words[2]),
                                            tuple(map(int, span.groups())) if span else None))
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        fail(f"unknown time scale '{timescale}' in the simulation dump")
    return variables, unit_ps


def identifier(number):
    text = ""
    while True:
        text += chr(33 + number % 94)
        number //= 94
        if not number:
            return text


# One pass over the dump writes one renamed dump for each (scope, netlist,
# output) job, and returns the netlist pins that each one annotates.
def rename_dump(raw_path, jobs, from_ns, to_ns):
    with open(raw_path) as stream:
        variables, unit_ps = read_header(stream, [scope_path for scope_path, _, _ in jobs])
        widths = {}
        outputs = {}
        files = []
        pin_counts = []
        for job, (scope_path, netlist, out_path) in enumerate(jobs):
            if not variables[scope_path]:
                fail(f"{raw_path}: no signal under {scope_path}")
            targets = map_sources(variables[scope_path], netlist)
            widths.update((variable[0], variable[3]) for variable in variables[scope_path])
            pin_counts.append(sum(len(pins) for pins in targets.values()))

            keys = {source: identifier(number) for number, source in enumerate(sorted(targets))}
            for (key, position, inverted), new_key in keys.items():
                outputs.setdefault(key, []).append((job, position, inverted, new_key))

            out = open(out_path, "w")
            files.append(out)
            out.write(f"$timescale {int(unit_ps)}ps $end\n")
            for level in scope_path.split("/"):
                out.write(f"$scope module {level} $end\n")
            for source, new_key in keys.items():
                for pin in targets[source]:
                    out.write(f"$var wire 1 {new_key} {pin} $end\n")
            for level in scope_path.split("/"):
                out.write("$upscope $end\n")
            out.write("$enddefinitions $end\n")
        start = round(from_ns * 1000 / unit_ps)
        stop = round(to_ns * 1000 / unit_ps)

        # Changes up to the window's start only set the values it opens
        # with; the first later time stamp writes them all at once.
        current = [{} for _ in jobs]
        opened = False
        time = None
        for line in stream:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                if time > start and not opened:
                    for out, values in zip(files, current):
                        out.write("#0\n" + "".join(f"{bit}{key}\n" for key, bit in values.items()))
                    opened = True
                if time >= stop:
                    break
                if opened:
                    for out in files:
                        out.write(f"#{time - start}\n")
                continue
            if head in ("b", "B"):
                value, key = line[1:].split()
            elif head and head in "01xXzZ":
                value, key = head, line[1:].strip()
            else:
                continue
            if key not in outputs:
                continue
            value = value.lower()
            value = value.rjust(widths[key], value[0] if value[0] in "xz" else "0")
            for job, position, inverted, new_key in outputs[key]:
                bit = value[position]
                if inverted and bit in "01":
                    bit = "1" if bit == "0" else "0"
                if opened and current[job].get(new_key) != bit:
                    files[job].write(f"{bit}{new_key}\n")
                current[job][new_key] = bit
        if time is None or time < stop:
            fail(f"{raw_path}: the dump ends before {to_ns} ns")
        for out in files:
            out.write(f"#{stop - start}\n")
            out.close()
    return pin_counts


# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------
def simulate(arguments, workload, folder):
    bench = shlex.split(arguments.bench) + [f"+test={workload}", f"+seed={arguments.seed}",
                                            f"+period_ns={arguments.period_ns}"]
    plain = subprocess.run(bench, capture_output=True, text=True)
    open(os.path.join(folder, "window.log"), "w").write(plain.stdout + plain.stderr)
    window = dict(re.findall(r"^FIGURE steady_(from|to)_ns (\d+)", plain.stdout, re.M))
    if "BENCH PASS" not in plain.stdout or set(window) != {"from", "to"}:
        fail(f"{workload}: the run failed or gave no steady window, see {folder}/window.log")
    from_ns, to_ns = int(window["from"]), int(window["to"])

    dump = os.path.join(folder, "raw.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    traced = subprocess.run(bench + [f"+dump_file={dump}", f"+dump_from_ns={from_ns}",
                                     f"+dump_to_ns={to_ns}"],
                            capture_output=True, text=True)
    open(os.path.join(folder, "dump.log"), "w").write(traced.stdout + traced.stderr)
    if "BENCH PASS" not in traced.stdout:
        fail(f"{workload}: the dumping run failed, see {folder}/dump.log")
    if f"FIGURE steady_from_ns {from_ns}\n" not in traced.stdout:
        fail(f"{workload}: the dumping run moved its steady window")
    if not os.path.isfile(dump) or not os.path.getsize(dump):
        fail(f"{workload}: the dumping run left no dump at {dump}")
    return from_ns, to_ns


# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------
def analyze(arguments, workload, folder, dump, sram_count, pins, name="power"):
    script = os.path.join(folder, f"{name}.tcl")
    cells = f"[get_cells -hierarchical -filter \"ref_name == {arguments.sram}\"]"
    with open(script, "w") as out:
        for library in arguments.liberty:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {arguments.netlist}\n")
        out.write(f"link_design {arguments.design}\n")
        out.write(f"read_sdc {arguments.sdc}\n")
        out.write(f"read_spef {arguments.spef}\n")
        out.write(f"read_vcd -scope {arguments.scope} {dump}\n")
        out.write("puts \"ANNOTATION\"\n")
        out.write("report_activity_annotation\n")
        out.write("puts \"DESIGN\"\n")
        out.write("report_power -digits 6\n")
        out.write("puts \"SRAM\"\n")
        out.write(f"report_power -digits 6 -instances {cells}\n")
    result = subprocess.run(shlex.split(arguments.analyzer) + [script], capture_output=True, text=True)
    log = os.path.join(folder, f"{name}.log")
    open(log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or "SRAM\n" not in result.stdout:
        fail(f"{workload}: power analysis failed, see {log}")

    # A cell left without a model is linked as a black box and counts zero
    # power, and a parasitic or dump name that matches nothing is dropped.
    unmatched = re.search(r"^.*(not found|black box).*$", result.stdout + result.stderr, re.M)
    if unmatched:
        fail(f"{workload}: {unmatched.group(0).strip()}")
    read = re.search(r"^Annotated (\d+) pin activities", result.stdout, re.M)
    if not read or int(read.group(1)) != pins:
        fail(f"{workload}: the analysis took {read.group(1) if read else 'no'} of {pins} dumped pins, see {log}")

    annotation, _, rest = result.stdout.partition("ANNOTATION\n")[2].partition("DESIGN\n")
    design, _, sram = rest.partition("SRAM\n")
    counts = dict((origin, int(count)) for origin, count in
                  re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)", annotation, re.M))
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", design, re.M)
    macros = re.findall(r"^\s*[-+.\de]+\s+[-+.\de]+\s+[-+.\de]+\s+([-+.\de]+)\s+\S+$", sram, re.M)
    if not total or "unannotated" not in counts or len(macros) != sram_count:
        fail(f"{workload}: no power, SRAM or annotation figures in {log}")
    annotated = sum(count for origin, count in counts.items() if origin != "unannotated")
    return {
        "total_mw":      float(total.group(1)) * 1e3,
        "sram_mw":       sum(float(value) for value in macros) * 1e3,
        "annotated_pct": 100.0 * annotated / (annotated + counts["unannotated"]),
    }


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-rate power over full load")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--analyzer", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--design", default="sf_slice")
    parser.add_argument("--scope", default="argus_sf_tb/dut/u_slice_0")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-ns", default="0.714")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--quarter-limit", type=float, default=35.0)
    parser.add_argument("--min-annotated", type=float, default=50.0)
    arguments = parser.parse_args()

    bench = shlex.split(arguments.bench)[0]
    for path in [bench, arguments.netlist, arguments.spef, arguments.sdc] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    workloads = ("full_load", "idle", "quarter")
    folders = {workload: os.path.join(arguments.out, workload) for workload in workloads}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)

    # Workloads
    with concurrent.futures.ThreadPoolExecutor(len(workloads)) as pool:
        windows = dict(zip(workloads, pool.map(lambda workload: simulate(arguments, workload, folders[workload]),
                                               workloads)))

    # Renamed dumps
    netlist = read_netlist(arguments.netlist)
    sram_count = sum(1 for master in netlist[2].values() if master == arguments.sram)
    pins = {}
    for workload in workloads:
        from_ns, to_ns = windows[workload]
        pins[workload], = rename_dump(os.path.join(folders[workload], "raw.vcd"),
                                      [(arguments.scope, netlist, os.path.join(folders[workload], "pins.vcd"))],
                                      from_ns, to_ns)
        print(f"{workload:10} window {from_ns} to {to_ns} ns, {pins[workload]} netlist pins from the simulation")

    # Power
    with concurrent.futures.ThreadPoolExecutor(len(workloads)) as pool:
        figures = dict(zip(workloads, pool.map(
            lambda workload: analyze(arguments, workload, folders[workload],
                                     os.path.join(folders[workload], "pins.vcd"), sram_count,
                                     pins[workload]),
            workloads)))

    # Standard cells, without the SRAM
    print(f"{'workload':10} {'total mW':>10} {'SRAM mW':>10} {'cells mW':>10} {'annotated':>10}")
    for workload in workloads:
        figure = figures[workload]
        figure["cells_mw"] = figure["total_mw"] - figure["sram_mw"]
        print(f"{workload:10} {figure['total_mw']:10.3f} {figure['sram_mw']:10.3f} "
              f"{figure['cells_mw']:10.3f} {figure['annotated_pct']:9.1f}%")

    # Figures
    full = figures["full_load"]["cells_mw"]
    idle_pct = 100.0 * figures["idle"]["cells_mw"] / full
    quarter_pct = 100.0 * figures["quarter"]["cells_mw"] / full
    annotated_pct = min(figure["annotated_pct"] for figure in figures.values())
    for workload in workloads:
        print(f"FIGURE {workload}_cell_power_mw {figures[workload]['cells_mw']:.3f}")
    print(f"FIGURE idle_power_ratio_pct {idle_pct:.1f}")
    print(f"FIGURE quarter_power_ratio_pct {quarter_pct:.1f}")
    print(f"FIGURE annotated_pins_pct {annotated_pct:.1f}")

    # Limits
    failed = False
    if idle_pct > arguments.idle_limit:
        print(f"FAIL idle power {idle_pct:.1f} % of full load, above {arguments.idle_limit} %")
        failed = True
    if quarter_pct > arguments.quarter_limit:
        print(f"FAIL quarter-rate power {quarter_pct:.1f} % of full load, above {arguments.quarter_limit} %")
        failed = True
    if annotated_pct < arguments.min_annotated:
        print(f"FAIL annotated pins {annotated_pct:.1f} %, below {arguments.min_annotated} %")
        failed = True
    print("power_ratios: fail" if failed else "power_ratios: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
