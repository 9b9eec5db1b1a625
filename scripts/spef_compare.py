#!/usr/bin/env python3
# ============================================================================
# spef_compare.py
# Net parasitics of two SPEF files side by side
# ============================================================================

import argparse
import fnmatch
import sys
from collections import defaultdict

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def scale(line, units):
    value, unit = line.split()[1:3]
    return float(value) * units[unit.upper()]


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    with open(path) as file:
        lines = enumerate(file, 1)
        for number, line in lines:
            if line.startswith("*C_UNIT"):
                cap_scale = scale(line, CAP_UNITS)
            elif line.startswith("*R_UNIT"):
                res_scale = scale(line, RES_UNITS)
            elif line.startswith("*NAME_MAP"):
                break
        if cap_scale is None or res_scale is None:
            raise ValueError(f"{path}: no *C_UNIT or *R_UNIT ahead of the name map")

        def expand(token):
            head, colon, tail = token.partition(":")
            return names.get(head, head).replace("\\", "") + colon + tail

        net = None
        section = None
        mapping = True
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if mapping and key[1:].isdigit():
                names[key] = fields[1]
                continue
            mapping = False
            if key == "*D_NET":
                name = expand(fields[1])
                net = nets[name] = {
                    "total": float(fields[2]) * cap_scale, "ground": 0.0, "coupling": 0.0,
                    "res": 0.0, "segments": 0, "driver": None, "loads": [],
                    "edges": defaultdict(list), "caps": defaultdict(float),
                }
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif net is None:
                continue
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = expand(fields[1])
                if (key, fields[2]) in (("*I", "O"), ("*P", "I")):
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
            elif section == "*CAP" and len(fields) == 3:
                value = float(fields[2]) * cap_scale
                net["ground"] += value
                net["caps"][expand(fields[1])] += value
            elif section == "*CAP" and len(fields) == 4:
                value = float(fields[3]) * cap_scale
                near, far = expand(fields[1]), expand(fields[2])
                if not own_node(net, name, near):
                    near = far
                net["coupling"] += value
                net["caps"][near] += value
            elif section == "*RES" and len(fields) == 4:
                first, second = expand(fields[1]), expand(fields[2])
                value = float(fields[3]) * res_scale
                net["res"] += value
                net["segments"] += 1
                net["edges"][first].append((second, value))
                net["edges"][second].append((first, value))
            else:
                raise ValueError(f"{path}: cannot read line {number}: {line.strip()}")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def own_node(net, name, node):
    return node.partition(":")[0] == name or node == net["driver"] or node in net["loads"]


def elmore(net):
    # Couplings count as grounded, as the timer reads them
    if net["driver"] is None:
        return {}
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, value in net["edges"][node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = defaultdict(float, net["caps"])
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node] * 1e-3
    return {load: delay.get(load) for load in net["loads"]}


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of two SPEF files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--net", action="append", default=[], help="net name or pattern")
    parser.add_argument("--loads", action="store_true", help="Elmore delay to each load")
    parser.add_argument("--summary", action="store_true", help="totals only")
    args = parser.parse_args()

    try:
        first = read_spef(args.first)
        second = read_spef(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL spef_compare: {error}")
        return 1
    common = set(first) & set(second)
    print(f"nets {len(first)} and {len(second)}, {len(set(first) - common)} only in the first, "
          f"{len(set(second) - common)} only in the second")

    patterns = args.net or ["*"]
    matched = sorted(name for name in common if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if not matched:
        print("FAIL spef_compare: no net matches " + " ".join(patterns))
        return 1

    # Net table
    if not args.summary:
        print(f"{'net':28s} {'C fF':>15s} {'ground fF':>15s} {'coupling fF':>15s} {'R ohm':>17s} {'resistors':>9s}")
    sums = defaultdict(float)
    for name in matched:
        a, b = first[name], second[name]
        for key in ("total", "ground", "coupling", "res"):
            sums[key, 0] += a[key]
            sums[key, 1] += b[key]
        if args.summary:
            continue
        print(f"{name:28s} {a['total']:7.2f} {b['total']:7.2f} {a['ground']:7.2f} {b['ground']:7.2f} "
              f"{a['coupling']:7.2f} {b['coupling']:7.2f} {a['res']:8.1f} {b['res']:8.1f} {a['segments']:4d} {b['segments']:4d}")
        if args.loads:
            delay_a, delay_b = elmore(a), elmore(b)
            for load in sorted(set(delay_a) | set(delay_b)):
                print(f"    Elmore to {load:28s} {text(delay_a.get(load)):>7s} {text(delay_b.get(load)):>7s} ps")

    print(f"{len(matched)} nets, C {sums['total', 0]:.1f} and {sums['total', 1]:.1f} fF "
          f"(ground {sums['ground', 0]:.1f} and {sums['ground', 1]:.1f}, "
          f"coupling {sums['coupling', 0]:.1f} and {sums['coupling', 1]:.1f}), "
          f"R {sums['res', 0]:.0f} and {sums['res', 1]:.0f} ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
