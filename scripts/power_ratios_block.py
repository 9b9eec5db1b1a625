#!/usr/bin/env python3
# ============================================================================
# power_ratios_block.py
# Workload power of the whole block from gate-level activity
# ============================================================================

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from power_ratios import fail, read_netlist

WORKLOADS  = ("full_load", "idle", "quarter")
GROUPS     = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER     = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
ROW        = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$", re.M)
OUTPUTS    = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE       = re.compile(r"^ICG")

# Units of the top, by the register names that synthesis keeps
UNITS = (
    ("queues",            ("g_req_queue", "g_rsp_queue")),
    ("crossbars",         ("u_req_xbar", "u_rsp_xbar")),
    ("link stages",       ("g_link",)),
    ("response buffers",  ("g_rsp_buffer",)),
    ("registers",         ("u_regs", "u_counters")),
    ("resets and scan",   ("u_core_reset", "u_cfg_reset", "u_ready_reset", "u_broadcast_sync", "scan_")),
)
CLOCK_TREE = "clock tree"
OTHER      = "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Units of the top's cells
# ----------------------------------------------------------------------------
# Registers carry their unit in their names. Clock buffers and gates are the
# clock tree. Other logic joins the unit of the nearest register it feeds, or
# failing that the nearest register that feeds it.
def register_unit(name):
    name = plain(name)
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return OTHER


def top_units(netlist, macro_outputs, clocks):
    nets, ports, instances, _ = netlist
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "port":
                continue
            master = instances[instance]
            output = pin.split("[")[0] in macro_outputs if master in macro_outputs.masters else pin in OUTPUTS
            (drivers if output else loads)[net].append((instance, pin))
            (outputs_of if output else inputs_of)[instance].append(net)

    units = {}

    # Clock tree from the clock ports
    pending = [net for net in clocks if net in nets]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            master = instances[instance]
            if CLOCK_PASS.match(master) or (GATE.match(master) and pin == "CLK"):
                units[instance] = CLOCK_TREE
                for out in outputs_of[instance]:
                    if out not in seen:
                        seen.add(out)
                        pending.append(out)

    # Registers, and the unit that each clock gate serves
    for instance, master in instances.items():
        if SEQUENTIAL.match(master):
            units[instance] = register_unit(instance)
    gate_unit = {}
    for instance, master in instances.items():
        if GATE.match(master):
            served = collections.Counter()
            pending = list(outputs_of[instance])
            visited = set(pending)
            while pending:
                net = pending.pop()
                for load, _ in loads[net]:
                    if SEQUENTIAL.match(instances[load]):
                        served[units[load]] += 1
                    elif units.get(load) == CLOCK_TREE:
                        for out in outputs_of[load]:
                            if out not in visited:
                                visited.add(out)
                                pending.append(out)
            gate_unit[instance] = served.most_common(1)[0][0] if served else OTHER

    def sink_unit(instance):
        master = instances[instance]
        if SEQUENTIAL.match(master):
            return units[instance]
        if GATE.match(master):
            return gate_unit[instance]
        return None

    # Nearest register fed, breadth first from every register input at once
    labels = {}
    frontier = collections.deque()
    for net, pins in loads.items():
        for instance, _ in pins:
            unit = sink_unit(instance)
            if unit and net not in labels:
                labels[net] = unit
                frontier.append(net)
    while frontier:
        net = frontier.popleft()
        for instance, _ in drivers[net]:
            if instance in units or sink_unit(instance) or instances[instance] in macro_outputs.masters:
                continue
            units[instance] = labels[net]
            for source in inputs_of[instance]:
                if source not in labels:
                    labels[source] = labels[net]
                    frontier.append(source)

    # Nearest register that feeds the rest, which drive only slice and port pins
    labels = {}
    frontier = collections.deque()
    for net, pins in drivers.items():
        for instance, _ in pins:
            if SEQUENTIAL.match(instances[instance]) and net not in labels:
                labels[net] = units[instance]
                frontier.append(net)
    while frontier:
        net = frontier.popleft()
        for instance, _ in loads[net]:
            if instance in units or sink_unit(instance) or instances[instance] in macro_outputs.masters:
                continue
            units[instance] = labels[net]
            for out in outputs_of[instance]:
                if out not in labels:
                    labels[out] = labels[net]
                    frontier.append(out)

    return {plain(instance): units.get(instance, OTHER) for instance, master in instances.items()
            if master not in macro_outputs.masters}


class MacroPins(set):
    """Output pins of the hardened blocks that the top instantiates."""
    def __init__(self, pins, masters):
        super().__init__(pins)
        self.masters = set(masters)


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------
def analyze(setting, label, folder, name):
    script = os.path.join(folder, f"{name}.tcl")
    macros = f"[get_cells -filter \"ref_name == {setting['macro']}\"]"
    with open(script, "w") as out:
        for library in setting["liberty"]:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {setting['netlist']}\n")
        out.write(f"link_design {setting['design']}\n")
        out.write(f"read_sdc {setting['sdc']}\n")
        out.write(f"read_spef {setting['spef']}\n")
        out.write(f"read_vcd -scope {setting['scope']} {setting['activity']}\n")
        out.write("puts \"ANNOTATION\"\n")
        out.write("report_activity_annotation\n")
        out.write("puts \"DESIGN\"\n")
        out.write("report_power -digits 9\n")
        out.write("puts \"MACROS\"\n")
        out.write(f"report_power -digits 9 -instances {macros}\n")
        if setting.get("instances"):
            out.write("puts \"INSTANCES\"\n")
            out.write("report_power -digits 9 -instances [get_cells *]\n")
        out.write("puts \"DONE\"\n")
    result = subprocess.run(shlex.split(setting["analyzer"]) + [script], capture_output=True, text=True)
    log = os.path.join(folder, f"{name}.log")
    text = result.stdout + result.stderr
    open(log, "w").write(text)
    if result.returncode != 0 or "DONE\n" not in result.stdout:
        fail(f"{label}: power analysis failed, see {log}")

    # A cell without a model links as a black box and counts no power, and a
    # dump cut wrongly shows as another clock period.
    problem = re.search(r"^.*(not found|black box|clock clk_core vcd period).*$", text, re.M)
    if problem:
        fail(f"{label}: {problem.group(0).strip()}, see {log}")

    annotation, _, rest = result.stdout.partition("ANNOTATION\n")[2].partition("DESIGN\n")
    design, _, rest = rest.partition("MACROS\n")
    macros, _, rest = rest.partition("INSTANCES\n" if setting.get("instances") else "DONE\n")
    counts = collections.Counter()
    for origin, count in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M):
        counts[origin] += int(count)
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", design, re.M)
        if match:
            groups[group] = [float(value) * 1e3 for value in match.groups()]
    macro_rows = ROW.findall(macros)
    total_pins = sum(counts.values())
    if set(groups) != set(GROUPS) or not total_pins or len(macro_rows) != setting["macros"]:
        fail(f"{label}: no power, macro or annotation figures in {log}")

    figure = {
        "groups":        groups,
        "macro":         [sum(float(row[column]) for row in macro_rows) * 1e3 for column in range(4)],
        "annotated_pct": 100.0 * (counts["vcd"] + counts["saif"]) / total_pins,
        "pins":          total_pins,
    }
    if setting.get("instances"):
        figure["instances"] = {plain(row[4]): float(row[3]) * 1e3 for row in ROW.findall(rest.partition("DONE\n")[0])}
    return figure


def main():
    parser = argparse.ArgumentParser(description="Workload power of the whole block from gate-level activity")
    parser.add_argument("--activity", required=True, help="folder of the gate-level activity and its record")
    parser.add_argument("--analyzer", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--slice-liberty", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top-design", default="argus_sf")
    parser.add_argument("--slice-design", default="sf_slice")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/power/block")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--quarter-limit", type=float, default=35.0)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    arguments = parser.parse_args()

    analyzer = shlex.split(arguments.analyzer)[0]
    if not shutil.which(analyzer):
        fail(f"missing {analyzer}")
    record_path = os.path.join(arguments.activity, "activity.json")
    for path in [record_path, arguments.top_netlist, arguments.top_spef, arguments.top_sdc,
                 arguments.slice_netlist, arguments.slice_spef, arguments.slice_sdc,
                 arguments.slice_liberty] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    record = json.load(open(record_path))
    folders = {workload: os.path.join(arguments.out, workload) for workload in WORKLOADS}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)

    # Layout copies
    # The routed levels can be rebuilt during the run, so every run reads one
    # copy, and the activity must come from the same netlists.
    copies = os.path.join(arguments.out, "layout")
    os.makedirs(copies, exist_ok=True)
    layout = {}
    for name, path in (("top.v", arguments.top_netlist), ("top.spef", arguments.top_spef),
                       ("slice.v", arguments.slice_netlist), ("slice.spef", arguments.slice_spef)):
        layout[name] = os.path.join(copies, name)
        shutil.copyfile(path, layout[name])
        print(f"{name:10} {sha256(layout[name])}  {path}")
    simulated = sorted(record.get("netlists", {}).values())
    if simulated != sorted([sha256(layout["top.v"]), sha256(layout["slice.v"])]):
        fail(f"{record_path}: the activity was simulated on other netlists than these")

    # Activity files
    activity = {}
    for workload in WORKLOADS:
        item = record.get("workloads", {}).get(workload)
        path = os.path.join(arguments.activity, item["file"]) if item else ""
        if not item or not os.path.isfile(path) or os.path.getsize(path) != item["bytes"]:
            fail(f"{arguments.activity}: no complete activity of {workload}")
        activity[workload] = path
        print(f"{workload:10} window {item['from_ns']} to {item['to_ns']} ns, {path}")

    # Slice instances of the top
    top = read_netlist(layout["top.v"])
    slice_netlist = read_netlist(layout["slice.v"])
    slices = sorted(name for name, master in top[2].items() if master == arguments.slice_design)
    if not slices:
        fail(f"{arguments.top_netlist}: no instance of {arguments.slice_design}")
    slice_srams = sum(1 for master in slice_netlist[2].values() if master == arguments.sram)
    if any(master == arguments.sram for master in top[2].values()):
        fail(f"{arguments.top_netlist}: SRAMs outside the slices")
    print(f"{len(slices)} slices: {' '.join(slices)}, {slice_srams} SRAMs each")
    slice_outputs = MacroPins({port.split("[")[0] for port, kind in slice_netlist[1].items() if kind == "output"},
                              [arguments.slice_design])
    units = top_units(top, slice_outputs, ("clk_core", "clk_cfg"))

    # Power runs
    # The top links the slice's view only to close its nets; each slice is
    # run on its own netlist with its own activity.
    scope = record["scope"]
    top_setting = {"analyzer": arguments.analyzer, "netlist": layout["top.v"], "spef": layout["top.spef"],
                   "sdc": arguments.top_sdc, "design": arguments.top_design,
                   "liberty": arguments.liberty + [arguments.slice_liberty], "macro": arguments.slice_design,
                   "macros": len(slices), "instances": True}
    slice_setting = {"analyzer": arguments.analyzer, "netlist": layout["slice.v"], "spef": layout["slice.spef"],
                     "sdc": arguments.slice_sdc, "design": arguments.slice_design, "liberty": arguments.liberty,
                     "macro": arguments.sram, "macros": slice_srams}
    levels = ["top"] + slices

    def run(task):
        workload, level = task
        setting = dict(top_setting if level == "top" else slice_setting)
        setting["scope"] = scope if level == "top" else f"{scope}/{level}"
        setting["activity"] = activity[workload]
        figure = analyze(setting, f"{workload} {level}", folders[workload], level)

        # Figures on a thinly annotated level would mean little, so the run stops
        if figure["annotated_pct"] < arguments.min_annotated:
            fail(f"{workload} {level}: {figure['annotated_pct']:.1f} % of {figure['pins']} pins annotated, "
                 f"below {arguments.min_annotated} %")
        return figure

    tasks = [(workload, level) for workload in WORKLOADS for level in levels]
    # A failed run drops the queued ones rather than waiting on them
    pool = concurrent.futures.ThreadPoolExecutor(arguments.jobs)
    try:
        results = dict(zip(tasks, pool.map(run, tasks)))
    finally:
        pool.shutdown(cancel_futures=True)

    # Annotation, the lowest slice of each workload
    print()
    print(f"{'workload':10} {'top pins':>9} {'annotated':>10} {'slice pins':>11} {'annotated':>10}")
    lowest = 100.0
    for workload in WORKLOADS:
        top_figure = results[(workload, "top")]
        slice_figure = min((results[(workload, level)] for level in slices), key=lambda item: item["annotated_pct"])
        lowest = min(lowest, top_figure["annotated_pct"], slice_figure["annotated_pct"])
        print(f"{workload:10} {top_figure['pins']:9d} {top_figure['annotated_pct']:9.1f}% "
              f"{slice_figure['pins']:11d} {slice_figure['annotated_pct']:9.1f}%")

    # Block sums: standard cells apart from the SRAMs and the slice views
    figures = {}
    for workload in WORKLOADS:
        top_figure = results[(workload, "top")]
        slice_figures = [results[(workload, level)] for level in slices]

        def cells(figure):
            return [whole - part for whole, part in zip(figure["groups"]["Total"], figure["macro"])]
        top_cells = cells(top_figure)
        slice_cells = [sum(values) for values in zip(*(cells(figure) for figure in slice_figures))]
        figure = {
            "internal":  top_cells[0] + slice_cells[0],
            "switching": top_cells[1] + slice_cells[1],
            "leakage":   top_cells[2] + slice_cells[2],
            "top":       top_cells[3],
            "slices":    slice_cells[3],
            "clock":     top_figure["groups"]["Clock"][3] + sum(item["groups"]["Clock"][3] for item in slice_figures),
            "sram":      sum(item["macro"][3] for item in slice_figures),
        }
        figure["cells"] = figure["top"] + figure["slices"]
        figures[workload] = figure
    full = figures["full_load"]["cells"]
    if full <= 0:
        fail("no standard-cell power at full load")

    # The SRAM Liberty puts 2.0 - 0.05 mW of every-cycle access on the clock
    # pin and 0.05 mW on leakage, so the share of cycles with an access
    # follows from the SRAM power.
    print()
    print(f"{'workload':10} {'internal':>9} {'switching':>10} {'leakage':>8} {'cells mW':>9} {'of full':>8} "
          f"{'clock':>7} {'top':>7} {'slices':>7} {'SRAM mW':>8} {'access':>7}")
    for workload in WORKLOADS:
        figure = figures[workload]
        access = 100.0 * (figure["sram"] / (len(slices) * slice_srams) - 0.05) / 1.95
        print(f"{workload:10} {figure['internal']:9.3f} {figure['switching']:10.3f} {figure['leakage']:8.3f} "
              f"{figure['cells']:9.3f} {100.0 * figure['cells'] / full:7.1f}% "
              f"{figure['clock']:7.3f} {figure['top']:7.3f} {figure['slices']:7.3f} "
              f"{figure['sram']:8.3f} {access if abs(access) >= 0.05 else 0.0:6.1f}%")

    # Units
    # Each top instance's own power, summed by unit, must give the top's total
    names = [unit for unit, _ in UNITS] + [OTHER, CLOCK_TREE]
    table = {}
    for workload in WORKLOADS:
        sums = collections.Counter()
        instances = results[(workload, "top")]["instances"]
        for instance, unit in units.items():
            if instance not in instances:
                fail(f"{workload}: no power reported for top instance {instance}")
            sums[unit] += instances[instance]
        if abs(sum(sums.values()) - figures[workload]["top"]) > 0.01 * figures[workload]["top"] + 1e-3:
            fail(f"{workload}: the top's units sum to {sum(sums.values()):.3f} mW, its total is "
                 f"{figures[workload]['top']:.3f} mW")
        slice_clock = sum(results[(workload, level)]["groups"]["Clock"][3] for level in slices)
        sums["slice clock trees"] = slice_clock
        sums["slice logic"] = figures[workload]["slices"] - slice_clock
        sums["SRAMs"] = figures[workload]["sram"]
        table[workload] = sums
    print()
    print(f"{'unit':20} {'full_load':>10} {'idle':>8} {'quarter':>8} {'of idle':>8}")
    idle_total = sum(table["idle"].values())
    for unit in names + ["slice clock trees", "slice logic", "SRAMs"]:
        label = unit if unit.startswith(("slice", "SRAM")) else f"top {unit}"
        print(f"{label:20} {table['full_load'][unit]:10.3f} {table['idle'][unit]:8.3f} "
              f"{table['quarter'][unit]:8.3f} {100.0 * table['idle'][unit] / idle_total:7.1f}%")

    # Figures
    idle_pct = 100.0 * figures["idle"]["cells"] / full
    quarter_pct = 100.0 * figures["quarter"]["cells"] / full
    print()
    for workload in WORKLOADS:
        print(f"FIGURE {workload}_block_cell_power_mw {figures[workload]['cells']:.3f}")
        print(f"FIGURE {workload}_block_sram_power_mw {figures[workload]['sram']:.3f}")
    print(f"FIGURE block_idle_power_ratio_pct {idle_pct:.1f}")
    print(f"FIGURE block_quarter_power_ratio_pct {quarter_pct:.1f}")
    print(f"FIGURE block_annotated_pins_pct {lowest:.1f}")

    # Limits
    failed = False
    if idle_pct > arguments.idle_limit:
        print(f"FAIL idle power {idle_pct:.1f} % of full load, above {arguments.idle_limit} %")
        failed = True
    if quarter_pct > arguments.quarter_limit:
        print(f"FAIL quarter-rate power {quarter_pct:.1f} % of full load, above {arguments.quarter_limit} %")
        failed = True
    print("power_ratios_block: fail" if failed else "power_ratios_block: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
