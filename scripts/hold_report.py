#!/usr/bin/env python3
# ============================================================================
# hold_report.py
# Hold cells of the routed top, chained, grouped and timed
# ============================================================================

import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import shlex
import statistics
import subprocess
import sys
import textwrap

HOLD_NAMES = ["hold[0-9]+", "hold_.+", "shift_hold_.+"]
SHIFT_NAMES = ["shift_hold_.+"]
TIMING_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_report.tcl")


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
# Every master of the netlist must have a LEF macro, which gives its area and
# its pin directions
def read_lef(path, macros):
    text = read_text(path)
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise Failure(f"{path}: macro {name} has no SIZE")
        block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            if use and use.group(1).upper() in ("POWER", "GROUND"):
                continue
            if not direction:
                raise Failure(f"{path}: pin {pin} of {name} has no direction")
            pins[pin] = direction.group(1).lower()
        if name not in macros:
            macros[name] = {"area": float(size.group(1)) * float(size.group(2)), "block": block,
                            "pins": pins, "lef": path}


def read_sequential(liberty_paths):
    if not liberty_paths:
        raise Failure("no sequential Liberty file found")
    names = set()
    for path in liberty_paths:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M))
    if not names:
        raise Failure("no sequential cell read from " + " ".join(liberty_paths))
    return names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, macros):
        text = read_text(path)
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            raise Failure(f"{path}: no module {top}")
        end = re.search(r"^\s*endmodule\b", text[start.end():], re.M)
        if not end:
            raise Failure(f"{path}: module {top} has no endmodule, the netlist is cut short")
        body = text[start.end():start.end() + end.start()]
        body = body[body.index(";") + 1:]
        if re.search(r"^\s*assign\b", body, re.M):
            raise Failure(f"{path}: assign statements are not followed")

        self.ports = {}
        for kind, rest in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest.strip())
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                for name in rest.split(","):
                    self.ports[name.strip()] = kind
        if not self.ports:
            raise Failure(f"{path}: no port of {top}")

        statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                               re.M | re.S)
        connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for master, instance, pins in statement.findall(body):
            if master in ("input", "output", "inout", "wire"):
                continue
            if master not in macros:
                raise Failure(f"{path}: cell {master} of {clean(instance)} is in no LEF")
            instance = clean(instance)
            self.cells[instance] = master
            directions = macros[master]["pins"]
            for pin, net in connection.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, clean(net))]
                for pin_name, bit in pairs:
                    if not bit or re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", bit):
                        continue
                    direction = directions.get(pin_name)
                    if direction is None:
                        raise Failure(f"{path}: {instance} ({master}) has no pin {pin_name} in its LEF")
                    if direction == "output":
                        if bit in self.driver:
                            raise Failure(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (instance, pin_name)
                        self.outputs[instance].append(bit)
                    else:
                        self.loads[bit].append((instance, pin_name))
                        self.inputs[instance].append((pin_name, bit))
        if not self.cells:
            raise Failure(f"{path}: no cell instance in {top}")
        starts = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body, re.M)
        if len(starts) != len(self.cells):
            raise Failure(f"{path}: read {len(self.cells)} of {len(starts)} cell instances")

        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def full_match(patterns):
    compiled = [re.compile(pattern) for pattern in patterns]
    return lambda name: any(pattern.fullmatch(name) for pattern in compiled)


# ----------------------------------------------------------------------------
# Chains and groups
# ----------------------------------------------------------------------------
UNITS = (("g_req_queue", "request queues"), ("u_req_xbar", "request crossbar"),
         ("g_rsp_buffer", "response buffers"), ("g_rsp_queue", "response queues"),
         ("u_rsp_xbar", "response crossbar"), ("g_link", "link stages"),
         ("u_counters", "counters"), ("u_regs", "registers"))

GROUPS = ["request ports to queue D", "other port paths through logic"] + \
         [f"scan SI, {label}" for _, label in UNITS] + ["scan SI, other units"] + \
         ["slice outputs to response buffer D", "slice outputs to far link D",
          "response queues to rsp*_data", "shift, clk_cfg to synchronisers", "other"]
SHIFT_GROUPS = [group for group in GROUPS if group.startswith("scan SI") or group.startswith("shift")]
SHIFT_ONLY = ["shift, clk_cfg to synchronisers"]


def unit(instance):
    for prefix, label in UNITS:
        if instance.startswith(prefix):
            return label
    return "other units"


class Chains:
    def __init__(self, netlist, is_hold, is_shift, sequential, macros):
        self.netlist = netlist
        self.is_hold = lambda instance: instance != "PORT" and is_hold(instance)
        self.is_endpoint = lambda instance: instance == "PORT" or netlist.cells[instance] in sequential \
            or macros[netlist.cells[instance]]["block"]

        self.holds = sorted(name for name in netlist.cells if self.is_hold(name))
        if not self.holds:
            raise Failure("no hold cell matches the name patterns")
        for name in self.holds:
            master = netlist.cells[name]
            if len(netlist.inputs[name]) != 1 or len(netlist.outputs[name]) != 1:
                raise Failure(f"hold cell {name} ({master}) has {len(netlist.inputs[name])} inputs and "
                              f"{len(netlist.outputs[name])} outputs connected, not one each")
            if self.is_endpoint(name):
                raise Failure(f"hold cell {name} is a sequential cell ({master})")
            net = netlist.outputs[name][0]
            if not netlist.loads.get(net):
                raise Failure(f"hold cell {name} drives nothing (net {net})")
            if netlist.inputs[name][0][1] not in netlist.driver:
                raise Failure(f"hold cell {name} has an undriven input (net {netlist.inputs[name][0][1]})")

        self.records = []
        for head in self.holds:
            source = netlist.driver[netlist.inputs[head][0][1]]
            if self.is_hold(source[0]):
                continue
            members, direct = self.tree(head)
            ends = set()
            for instance, pin in direct:
                if self.is_endpoint(instance):
                    ends.add((instance, pin))
                else:
                    for net in netlist.outputs[instance]:
                        ends |= self.forward(net)
            if not ends:
                raise Failure(f"the chain from {head} ends nowhere: no register, slice or port behind it")
            record = {"head": head, "cells": members, "shift": any(is_shift(name) for name in members),
                      "source": self.origin(netlist.inputs[head][0][1]), "ends": sorted(ends)}
            record["group"] = self.group(record)
            self.records.append(record)

        covered = collections.Counter(name for record in self.records for name in record["cells"])
        if set(covered) != set(self.holds) or max(covered.values()) > 1:
            missing = sorted(set(self.holds) - set(covered))
            raise Failure(f"chains cover {len(covered)} of {len(self.holds)} hold cells"
                          + (f", {missing[0]} in none (a loop of hold cells)" if missing else ", some twice"))

    def tree(self, head):
        members, direct, stack = [], [], [head]
        while stack:
            cell = stack.pop()
            members.append(cell)
            for instance, pin in self.netlist.loads[self.netlist.outputs[cell][0]]:
                if self.is_hold(instance):
                    stack.append(instance)
                else:
                    direct.append((instance, pin))
        return members, direct

    def origin(self, net):
        # Back through single-input cells to a register, a slice pin or a port
        for _ in range(64):
            instance, pin = self.netlist.driver.get(net, (None, None))
            if instance is None:
                raise Failure(f"net {net} has no driver")
            if self.is_endpoint(instance):
                return instance, pin
            sources = self.netlist.inputs[instance]
            if len(sources) != 1:
                return instance, "logic"
            net = sources[0][1]
        return instance, "deep"

    def forward(self, net):
        # Through every combinational cell to the capturing pins
        found, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if self.is_endpoint(instance):
                    found.add((instance, pin))
                else:
                    stack.extend(self.netlist.outputs[instance])
        return found

    def reaches_port(self, net):
        # Back through every combinational cell, stopping at registers
        seen, stack = set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, _ = self.netlist.driver.get(net, (None, None))
            if instance == "PORT":
                return True
            if instance is None or self.is_endpoint(instance):
                continue
            stack.extend(bit for _, bit in self.netlist.inputs[instance])
        return False

    def group(self, record):
        source, source_pin = record["source"]
        ends = record["ends"]
        if record["shift"]:
            if all(pin == "D" and re.search(r"sync\.stage_", instance) for instance, pin in ends):
                return "shift, clk_cfg to synchronisers"
            return "other"
        if source == "PORT" and source_pin.startswith("req"):
            return "request ports to queue D"
        if source.startswith("u_slice_") and self.netlist.cells[source] == "sf_slice":
            if all(pin == "D" and unit(instance) == "response buffers" for instance, pin in ends):
                return "slice outputs to response buffer D"
            if all(pin in ("D", "ENA") and unit(instance) == "link stages" for instance, pin in ends):
                return "slice outputs to far link D"
            return "other"
        if any(pin == "SI" for _, pin in ends) and all(pin in ("SI", "D") for _, pin in ends):
            return "scan SI, " + unit([instance for instance, pin in ends if pin == "SI"][0])
        if all(instance == "PORT" and re.fullmatch(r"rsp\d+_data\[\d+\]", pin) for instance, pin in ends):
            return "response queues to rsp*_data"
        if self.reaches_port(self.netlist.inputs[record["head"]][0][1]):
            return "other port paths through logic"
        return "other"


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def endpoint_name(instance, pin):
    return pin if instance == "PORT" else f"{instance}/{pin}"


def run_session(options, name, mode, corner, spef, groups, endpoints, out_dir):
    table = os.path.join(out_dir, f"paths_{name}.tsv")
    log = os.path.join(out_dir, f"{name}.log")
    if os.path.exists(table):
        os.remove(table)
    rows = [(group, pin) for group in groups for pin in sorted(endpoints[group])]
    if not rows:
        return {}
    endpoint_file = os.path.join(out_dir, f"endpoints_{name}.tsv")
    with open(endpoint_file, "w") as file:
        file.writelines(f"{group}\t{pin}\n" for group, pin in rows)
    environment = dict(os.environ, MODE=mode, CORNER=corner, NETLIST=options.netlist, SPEF=spef,
                       SLICE_VIEWS=options.slice_views, SRAM_LIB=options.sram_lib, ENDPOINTS=endpoint_file,
                       HOLD_CELLS=os.path.join(out_dir, "hold_cells.txt"), OUT=table)
    command = shlex.split(options.sta) + [TIMING_SCRIPT]
    print(f"hold_report: {name}, {len(rows)} endpoints, log {log}", flush=True)
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"session {name} ran past {options.timeout} s (log {log})")
        except OSError as error:
            raise Failure(f"session {name} did not start: {error}")
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    if status != 0 or failures or not os.path.isfile(table):
        detail = (failures or lines or ["no output"])[-1].replace("FAIL hold_report: ", "")
        raise Failure(f"session {name} failed, exit {status}: {detail} (log {log})")

    paths = {}
    with open(table) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["group", "endpoint", "startpoint", "slack", "cells", "delay"]:
            raise Failure(f"{table}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                group, pin, start, slack, cells, delay = fields
                paths[(group, pin)] = {"start": start, "slack": float(slack), "cells": int(cells),
                                       "delay": float(delay)}
            except ValueError:
                raise Failure(f"{table} line {number}: cannot read '{line.strip()}'")
    missing = [row for row in rows if row not in paths]
    if missing:
        raise Failure(f"session {name} timed {len(paths)} of {len(rows)} endpoints, none for {missing[0][1]}")
    return paths


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(headings, rows, aligns):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()
    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def wrap(text):
    return textwrap.wrap(text, 78)


def signed(value):
    return f"{value:+.1f}"


def summary(paths, keys, side):
    # A hold cell's delay is taken off the hold slack and added to the setup slack
    sign = -1.0 if side == "min" else 1.0
    slack = [paths[key]["slack"] for key in keys]
    delay = [paths[key]["delay"] for key in keys]
    bare = [paths[key]["slack"] + sign * paths[key]["delay"] for key in keys]
    worst = min(keys, key=lambda key: paths[key]["slack"] + sign * paths[key]["delay"])
    return {"count": len(keys), "mean": statistics.fmean(slack), "worst": min(slack),
            "delay": statistics.fmean(delay), "bare_mean": statistics.fmean(bare), "bare_worst": min(bare),
            "negative": sum(1 for value in bare if value < 0), "worst_key": worst}


def write_report(options, chains, netlist, macros, sessions, out_dir):
    lines = []

    def section(title):
        lines.extend(["", title, "=" * len(title), ""])

    lines.append("Hold cells of the routed top")
    lines.append("============================")
    lines.append("")
    inputs = [("netlist", options.netlist), ("parasitics, SS", options.spef_slow),
              ("parasitics, FF", options.spef_fast), ("slice views", options.slice_views),
              ("slice abstract", options.slice_lef or os.path.join(options.slice_views, "sf_slice.lef")),
              ("SRAM view", options.sram_lib), ("cell LEFs", options.lef_dir)]
    digest = hashlib.sha256(open(options.netlist, "rb").read()).hexdigest()
    inputs += [("netlist SHA-256", digest), ("hold cell names", " ".join(options.hold_names)),
               ("shift-mode names", " ".join(options.shift_names))]
    lines.append("The report was made from the inputs below.")
    lines.append("")
    lines.extend(table(["Input", "Path or value"], [list(row) for row in inputs], "ll"))

    # Count
    holds = chains.holds
    area = sum(macros[netlist.cells[name]]["area"] for name in holds)
    standard = [name for name in netlist.cells if not macros[netlist.cells[name]]["block"]
                and not re.match(r"(TAPCELL|FILLER|DECAP)", netlist.cells[name])]
    standard_area = sum(macros[netlist.cells[name]]["area"] for name in standard)
    section("1 Count")
    lines.extend(wrap(
        f"The top holds {len(holds):,} hold cells of {len(standard):,} standard cells, {area:.1f} um2 of "
        f"{standard_area:,.1f} um2 ({100 * area / standard_area:.1f} %). They are listed below by name and by "
        f"cell type, with the area of each type's LEF macro."))
    lines.append("")
    by_pattern = collections.Counter()
    for name in holds:
        by_pattern[next(pattern for pattern in options.hold_names if re.fullmatch(pattern, name))] += 1
    rows = [[pattern, f"{count:,}"] for pattern, count in by_pattern.items()]
    lines.extend(table(["Name pattern", "Cells"], rows, "lr"))
    lines.append("")
    by_type = collections.Counter(netlist.cells[name] for name in holds)
    rows = [[master, f"{count:,}", f"{macros[master]['area']:.4f}", f"{count * macros[master]['area']:.1f}"]
            for master, count in by_type.most_common()]
    rows.append(["total", f"{len(holds):,}", "", f"{area:.1f}"])
    lines.extend(table(["Cell type", "Cells", "Area, um2", "Total, um2"], rows, "lrrr"))

    # Chains
    drive_hold = sum(1 for name in holds
                     if any(chains.is_hold(instance) for instance, _ in netlist.loads[netlist.outputs[name][0]]))
    section("2 Chains")
    lines.extend(wrap(
        f"A chain starts at a hold cell driven by any other cell and takes every hold cell behind it, so it "
        f"can fan out to several pins. The {len(holds):,} hold cells form {len(chains.records):,} chains, and "
        f"{drive_hold:,} of them drive another hold cell. Each chain is grouped by its source, found back through "
        f"single-input cells, and by the pins that capture it, found forward through any logic. A port path "
        f"through logic has an input port in the fan-in of its first cell, and the group \"other\" holds "
        f"every chain that no rule takes. The groups are listed below."))
    lines.append("")
    rows = []
    endpoints = collections.defaultdict(set)
    for record in chains.records:
        for instance, pin in record["ends"]:
            endpoints[record["group"]].add(endpoint_name(instance, pin))
    for group in GROUPS:
        members = [record for record in chains.records if record["group"] == group]
        if not members and group.startswith("scan SI, other"):
            continue
        cells = sum(len(record["cells"]) for record in members)
        group_area = sum(macros[netlist.cells[name]]["area"] for record in members for name in record["cells"])
        rows.append([group, f"{len(members):,}", f"{cells:,}", f"{100 * cells / len(holds):.1f} %",
                     f"{group_area:.1f}", f"{len(endpoints[group]):,}"])
    rows.append(["total", f"{len(chains.records):,}", f"{len(holds):,}", "100 %", f"{area:.1f}",
                 f"{sum(len(pins) for pins in endpoints.values()):,}"])
    lines.extend(table(["Group", "Chains", "Cells", "Share", "Area, um2", "Endpoints"], rows, "lrrrrr"))

    # Timing
    titles = {"func_fast_min": "3 Hold at FF, function mode", "shift_fast_min": "4 Hold at FF, shift mode",
              "func_slow_max": "5 Setup at SS, function mode"}
    worst_lines = []
    for name, side in (("func_fast_min", "min"), ("shift_fast_min", "min"), ("func_slow_max", "max")):
        paths = sessions[name]
        section(titles[name])
        lines.extend(wrap(
            f"Each endpoint's worst {'hold' if side == 'min' else 'setup'} path was timed in one session "
            f"({name}). The cell delay is the summed arc, input pin to output pin, of the hold cells on that "
            f"path, and the bare slack is the slack {'less' if side == 'min' else 'plus'} that delay, an estimate "
            f"that keeps every other cell and wire. The figures are listed below (ps)."))
        lines.append("")
        if not paths:
            lines.append("No chain ends in the groups of this session.")
            continue
        rows = []
        for group in GROUPS:
            keys = [key for key in paths if key[0] == group]
            if not keys:
                continue
            figures = summary(paths, keys, side)
            rows.append([group, f"{figures['count']:,}", signed(figures["mean"]), signed(figures["worst"]),
                         f"{figures['delay']:.1f}", signed(figures["bare_mean"]), signed(figures["bare_worst"]),
                         f"{figures['negative']:,}"])
            worst = paths[figures["worst_key"]]
            worst_lines.append((name, group, figures["worst_key"][1], worst, figures["bare_worst"]))
        everything = summary(paths, list(paths), side)
        rows.append(["all", f"{everything['count']:,}", signed(everything["mean"]), signed(everything["worst"]),
                     f"{everything['delay']:.1f}", signed(everything["bare_mean"]),
                     signed(everything["bare_worst"]), f"{everything['negative']:,}"])
        lines.extend(table(["Group", "Endpoints", "Slack, mean", "Worst", "Cell delay", "Bare, mean",
                            "Bare, worst", "Bare < 0"], rows, "lrrrrrrr"))

    section("6 Worst endpoints without the hold cells")
    lines.append("The endpoint of each group with the least bare slack is listed below for each session (ps).")
    lines.append("")
    rows = [[name, group, pin, path["start"], str(path["cells"]), signed(path["slack"]), f"{path['delay']:.1f}",
             signed(bare)] for name, group, pin, path, bare in worst_lines]
    lines.extend(table(["Session", "Group", "Endpoint", "Startpoint", "Cells", "Slack", "Delay", "Bare"],
                       rows, "llllrrrr"))

    report = os.path.join(out_dir, "hold_report.txt")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(os.path.join(out_dir, "chains.tsv"), "w") as file:
        file.write("group\thead\tcells\tsource\tendpoints\n")
        for record in chains.records:
            file.write("\t".join([record["group"], record["head"], str(len(record["cells"])),
                                  endpoint_name(*record["source"]),
                                  " ".join(endpoint_name(*end) for end in record["ends"])]) + "\n")

    # Summary
    hold = summary(sessions["func_fast_min"], list(sessions["func_fast_min"]), "min")
    setup = summary(sessions["func_slow_max"], list(sessions["func_slow_max"]), "max")
    other = sum(1 for record in chains.records if record["group"] == "other")
    print(f"FIGURE hold_cells {len(holds)}")
    print(f"FIGURE hold_cell_area_um2 {area:.1f}")
    print(f"FIGURE hold_chains {len(chains.records)}")
    print(f"FIGURE hold_chains_other {other}")
    print(f"FIGURE hold_endpoints {sum(len(pins) for pins in endpoints.values())}")
    print(f"FIGURE hold_func_ff_worst_ps {hold['worst']:.1f}")
    print(f"FIGURE hold_func_ff_bare_worst_ps {hold['bare_worst']:.1f}")
    print(f"FIGURE hold_func_ff_bare_negative {hold['negative']}")
    if sessions["shift_fast_min"]:
        shift = summary(sessions["shift_fast_min"], list(sessions["shift_fast_min"]), "min")
        print(f"FIGURE hold_shift_ff_worst_ps {shift['worst']:.1f}")
        print(f"FIGURE hold_shift_ff_bare_negative {shift['negative']}")
    else:
        print("FIGURE hold_shift_ff_worst_ps none")
        print("FIGURE hold_shift_ff_bare_negative none")
    print(f"FIGURE setup_func_ss_worst_ps {setup['worst']:.1f}")
    print(f"FIGURE setup_func_ss_cell_delay_mean_ps {setup['delay']:.1f}")
    return report


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold cells of the routed top, chained, grouped and timed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--slice-lef", help="default: sf_slice.lef in the slice views' folder")
    parser.add_argument("--sram-lib", required=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib/NLDM"))
    parser.add_argument("--hold-names", nargs="+", default=HOLD_NAMES)
    parser.add_argument("--shift-names", nargs="+", default=SHIFT_NAMES)
    parser.add_argument("--sta", default="sta -no_splash -threads 4 -exit")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--top", default="argus_sf")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        for path in (options.netlist, options.spef_slow, options.spef_fast, options.sram_lib):
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        for corner in ("slow", "fast"):
            path = os.path.join(options.slice_views, f"sf_slice_{corner}.lib")
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        os.makedirs(options.out, exist_ok=True)

        macros = {}
        lefs = sorted(glob.glob(os.path.join(options.lef_dir, "*.lef")))
        if not lefs:
            raise Failure(f"no LEF in {options.lef_dir}")
        for path in lefs + [options.slice_lef or os.path.join(options.slice_views, "sf_slice.lef")]:
            read_lef(path, macros)
        sequential = read_sequential(sorted(glob.glob(os.path.join(options.liberty_dir,
                                                                   "asap7sc7p5t_SEQ_*_FF_nldm_*.lib*"))))

        netlist = Netlist(options.netlist, options.top, macros)
        chains = Chains(netlist, full_match(options.hold_names), full_match(options.shift_names),
                        sequential, macros)
        with open(os.path.join(options.out, "hold_cells.txt"), "w") as file:
            file.writelines(f"{name}\n" for name in chains.holds)
        print(f"hold_report: {len(chains.holds)} hold cells in {len(chains.records)} chains")

        endpoints = collections.defaultdict(set)
        for record in chains.records:
            for instance, pin in record["ends"]:
                endpoints[record["group"]].add(endpoint_name(instance, pin))

        function_groups = [group for group in GROUPS if group not in SHIFT_ONLY]
        sessions = {
            "func_fast_min": run_session(options, "func_fast_min", "func", "fast", options.spef_fast,
                                         function_groups, endpoints, options.out),
            "shift_fast_min": run_session(options, "shift_fast_min", "shift", "fast", options.spef_fast,
                                          SHIFT_GROUPS, endpoints, options.out),
            "func_slow_max": run_session(options, "func_slow_max", "func", "slow", options.spef_slow,
                                         GROUPS, endpoints, options.out),
        }
        # Shift mode times only the scan and synchroniser groups, which a
        # layout may lack
        for name in ("func_fast_min", "func_slow_max"):
            if not sessions[name]:
                raise Failure(f"session {name} had no endpoint to time")
        report = write_report(options, chains, netlist, macros, sessions, options.out)
    except Failure as error:
        print(f"FAIL hold_report: {error}")
        return 1
    print(f"hold_report: pass, every hold cell chained and every endpoint timed, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
