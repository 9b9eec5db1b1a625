#!/usr/bin/env python3
# ============================================================================
# netlist_share.py
# Gated-flop and SLVT shares of final netlists
# ============================================================================
"""Usage: netlist_share.py [--min-gated PCT] [--max-slvt PCT] NETLIST[:COPIES] ..."""

import re
import sys

FLOP     = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF|DFFASR)")
GATE     = re.compile(r"^ICG")
PASS     = re.compile(r"^(BUF|INV|CKINV|HB)")
SKIP     = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*)\)\s*;", re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\?[^()\s]*(?:\[\d+\])?)\s*\)")
OUTPUTS  = {"Y", "QN", "Q", "GCLK"}


def read(path):
    text = open(path).read()
    cells = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip() + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match.group(1), match.group(2), pins))
    if not cells:
        raise SystemExit(f"{path}: no cell instances read")
    return cells


def shares(path):
    cells = read(path)
    driver = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (master, pins)

    def gated(net):
        seen = 0
        while net in driver and seen < 64:
            master, pins = driver[net]
            if GATE.match(master):
                return True
            if not PASS.match(master):
                return False
            net = pins.get("A")
            seen += 1
        return False

    # Kit cells alone, because a slice counts in its own netlist, and without
    # taps, fillers and decaps, which are physical only
    counted = [cell for cell in cells if KIT_CELL.search(cell[0]) and not SKIP.match(cell[0])]
    flops = [cell for cell in counted if FLOP.match(cell[0])]
    behind = sum(1 for master, name, pins in flops if gated(pins.get("CLK")))
    slvt = sum(1 for master, name, pins in counted if master.endswith("_SL"))
    return len(counted), len(flops), behind, slvt


def main(arguments):
    min_gated = None
    max_slvt = None
    totals = [0, 0, 0, 0]
    while arguments and arguments[0].startswith("--"):
        option, value = arguments[0], float(arguments[1])
        if option == "--min-gated":
            min_gated = value
        elif option == "--max-slvt":
            max_slvt = value
        else:
            raise SystemExit(f"unknown option {option}")
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)

    print(f"{'netlist':48} {'copies':>6} {'cells':>8} {'flops':>7} {'gated':>7} {'slvt':>7}")
    for argument in arguments:
        path, _, copies = argument.rpartition(":")
        path, copies = (argument, 1) if not path else (path, int(copies))
        figures = shares(path)
        print(f"{path:48} {copies:6d} {figures[0]:8d} {figures[1]:7d} {figures[2]:7d} {figures[3]:7d}")
        totals = [total + copies * figure for total, figure in zip(totals, figures)]

    cells, flops, behind, slvt = totals
    gated_pct = 100.0 * behind / flops if flops else 0.0
    slvt_pct = 100.0 * slvt / cells
    print(f"FIGURE gated_flops_pct {gated_pct:.1f}")
    print(f"FIGURE slvt_cells_pct {slvt_pct:.1f}")

    failed = False
    if min_gated is not None and gated_pct < min_gated:
        print(f"FAIL gated flops {gated_pct:.1f} % below {min_gated} %")
        failed = True
    if max_slvt is not None and slvt_pct > max_slvt:
        print(f"FAIL SLVT cells {slvt_pct:.1f} % above {max_slvt} %")
        failed = True
    print("netlist_share: fail" if failed else "netlist_share: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
