#!/usr/bin/env python3
# ============================================================================
# power_ratios_block.py
# Idle and quarter-rate power of the whole block
# ============================================================================

import argparse
import concurrent.futures
import copy
import hashlib
import os
import shlex
import shutil
import sys

from power_ratios import analyze, fail, read_netlist, rename_dump, simulate


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-rate power of the whole block")
    parser.add_argument("--bench", required=True)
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
    parser.add_argument("--scope", default="argus_sf_tb/dut")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-ns", default="0.714")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/power/block")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--quarter-limit", type=float, default=35.0)
    parser.add_argument("--min-annotated", type=float, default=50.0)
    arguments = parser.parse_args()

    bench = shlex.split(arguments.bench)[0]
    if not shutil.which(bench):
        fail(f"missing {bench}")
    for path in [arguments.top_netlist, arguments.top_spef, arguments.top_sdc, arguments.slice_netlist,
                 arguments.slice_spef, arguments.slice_sdc, arguments.slice_liberty] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    workloads = ("full_load", "idle", "quarter")
    folders = {workload: os.path.join(arguments.out, workload) for workload in workloads}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)

    # Layout copies
    # The routed levels can be rebuilt during the run, so every workload
    # reads one copy of each netlist and its parasitics.
    copies = os.path.join(arguments.out, "layout")
    os.makedirs(copies, exist_ok=True)
    layout = {}
    for name, path in (("top.v", arguments.top_netlist), ("top.spef", arguments.top_spef),
                       ("slice.v", arguments.slice_netlist), ("slice.spef", arguments.slice_spef)):
        layout[name] = os.path.join(copies, name)
        shutil.copyfile(path, layout[name])
        print(f"{name:10} {sha256(layout[name])}  {path}")

    # Workloads, with the whole block in the dump
    traced = copy.copy(arguments)
    traced.bench = f"{arguments.bench} +dump_block"
    with concurrent.futures.ThreadPoolExecutor(len(workloads)) as pool:
        windows = dict(zip(workloads, pool.map(lambda workload: simulate(traced, workload, folders[workload]),
                                               workloads)))

    # Slice instances of the top
    top = read_netlist(layout["top.v"])
    slice_netlist = read_netlist(layout["slice.v"])
    slices = sorted(name for name, master in top[2].items() if master == arguments.slice_design)
    if not slices:
        fail(f"{arguments.top_netlist}: no instance of {arguments.slice_design}")
    slice_srams = sum(1 for master in slice_netlist[2].values() if master == arguments.sram)
    top_srams = sum(1 for master in top[2].values() if master == arguments.sram)
    if top_srams:
        fail(f"{arguments.top_netlist}: {top_srams} SRAMs outside the slices")
    print(f"{len(slices)} slices: {' '.join(slices)}, {slice_srams} SRAMs each")

    # Renamed dumps, one a level
    levels = ["top"] + slices
    pins = {}
    for workload in workloads:
        from_ns, to_ns = windows[workload]
        jobs = [(arguments.scope, top, os.path.join(folders[workload], "top.vcd"))]
        jobs += [(f"{arguments.scope}/{name}", slice_netlist, os.path.join(folders[workload], f"{name}.vcd"))
                 for name in slices]
        counts = rename_dump(os.path.join(folders[workload], "raw.vcd"), jobs, from_ns, to_ns)
        pins.update(((workload, level), count) for level, count in zip(levels, counts))
        print(f"{workload:10} window {from_ns} to {to_ns} ns, {counts[0]} top pins and "
              f"{sum(counts[1:])} slice pins from the simulation")

    # Power runs
    # The top links the slice's view only to close its nets; the view's own
    # power is reported apart and left out, since each slice is run itself.
    top_run = copy.copy(arguments)
    top_run.netlist, top_run.spef, top_run.sdc = layout["top.v"], layout["top.spef"], arguments.top_sdc
    top_run.liberty = arguments.liberty + [arguments.slice_liberty]
    top_run.design, top_run.sram = arguments.top_design, arguments.slice_design
    slice_run = copy.copy(arguments)
    slice_run.netlist, slice_run.spef, slice_run.sdc = layout["slice.v"], layout["slice.spef"], arguments.slice_sdc
    slice_run.design = arguments.slice_design

    def run(task):
        workload, level = task
        if level == "top":
            setting, macros = top_run, len(slices)
        else:
            setting, macros = copy.copy(slice_run), slice_srams
            setting.scope = f"{arguments.scope}/{level}"
        folder = folders[workload]
        return analyze(setting, f"{workload} {level}", folder, os.path.join(folder, f"{level}.vcd"),
                       macros, pins[task], level)

    tasks = [(workload, level) for workload in workloads for level in levels]
    # A failed run drops the queued ones rather than waiting on them
    pool = concurrent.futures.ThreadPoolExecutor(arguments.jobs)
    try:
        results = dict(zip(tasks, pool.map(run, tasks)))
    finally:
        pool.shutdown(cancel_futures=True)

    # Block sums, without the SRAMs
    figures = {}
    for workload in workloads:
        top_figure = results[(workload, "top")]
        slice_figures = [results[(workload, level)] for level in slices]
        figure = {
            "top_mw":    top_figure["total_mw"] - top_figure["sram_mw"],
            "slices_mw": sum(item["total_mw"] - item["sram_mw"] for item in slice_figures),
            "sram_mw":   sum(item["sram_mw"] for item in slice_figures),
            "top_pct":   top_figure["annotated_pct"],
            "slice_pct": min(item["annotated_pct"] for item in slice_figures),
        }
        figure["cells_mw"] = figure["top_mw"] + figure["slices_mw"]
        figures[workload] = figure

    print(f"{'workload':10} {'top mW':>10} {'slices mW':>10} {'SRAM mW':>10} {'cells mW':>10} "
          f"{'annotated top':>14} {'slices':>7}")
    for workload in workloads:
        figure = figures[workload]
        print(f"{workload:10} {figure['top_mw']:10.3f} {figure['slices_mw']:10.3f} {figure['sram_mw']:10.3f} "
              f"{figure['cells_mw']:10.3f} {figure['top_pct']:13.1f}% {figure['slice_pct']:6.1f}%")

    # Figures
    full = figures["full_load"]["cells_mw"]
    if full <= 0:
        fail("no standard-cell power at full load")
    idle_pct = 100.0 * figures["idle"]["cells_mw"] / full
    quarter_pct = 100.0 * figures["quarter"]["cells_mw"] / full
    annotated_pct = min(min(figure["top_pct"], figure["slice_pct"]) for figure in figures.values())
    for workload in workloads:
        print(f"FIGURE {workload}_block_cell_power_mw {figures[workload]['cells_mw']:.3f}")
    print(f"FIGURE block_idle_power_ratio_pct {idle_pct:.1f}")
    print(f"FIGURE block_quarter_power_ratio_pct {quarter_pct:.1f}")
    print(f"FIGURE block_annotated_pins_pct {annotated_pct:.1f}")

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
    print("power_ratios_block: fail" if failed else "power_ratios_block: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
