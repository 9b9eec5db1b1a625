#!/usr/bin/env python3
# ============================================================================
# ir_budget.py
# Static IR of both levels against the block's budget
# ============================================================================

import argparse
import json
import os
import re
import sys

NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


class Failure(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    text = open(path).read()
    figures = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                       ("worst_v", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*{NUMBER}", text, re.M)
        if not match:
            raise Failure(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


# ----------------------------------------------------------------------------
# One level's sign-off result
# ----------------------------------------------------------------------------
# The drop comes from the report, with more digits than the log, and must
# agree with the log of the same run. The power run must be the full-load
# workload, since the budget is stated at full-load power.
def read_level(folder, rails):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        report = json.load(open(path))
        checks = report["checks"]
        ir_items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
        power_items = {item["name"]: item["text"] for item in checks["power"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no ir or power result ({error.__class__.__name__} {error})")

    total = re.match(rf"{NUMBER} mW on the run (\S+?),? mode (\S+?), corner (\S+)", power_items.get("total", ""))
    if not total:
        raise Failure(f"{path}: unreadable power total '{power_items.get('total')}'")
    workload = total.group(2)
    if "full_load" not in workload:
        raise Failure(f"{path}: the power run is {workload}, not the full-load workload")

    level = {"name": report.get("top", os.path.basename(folder)), "power_mw": float(total.group(1)),
             "workload": workload, "corner": total.group(4), "rails": {}}
    for rail in rails:
        text = ir_items.get(f"drop/{rail}")
        match = re.match(rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (.*)$", text or "")
        if not match:
            raise Failure(f"{path}: unreadable drop of {rail}: '{text}'")
        log = read_log(os.path.join(folder, "ir", f"{rail}.log"))
        percent = float(match.group(1))
        if abs(percent - log["percent"]) > 0.01:
            raise Failure(f"{path}: {rail} drop {percent} % against {log['percent']} % in its log")
        level["rails"][rail] = {"percent": percent, "limit": float(match.group(2)), "mv": float(match.group(3)),
                                "place": match.group(4).strip(), "supply_v": log["supply_v"]}
    return level


def main():
    parser = argparse.ArgumentParser(description="Static IR of both levels against the block's budget")
    parser.add_argument("levels", nargs="+", help="sign-off output folder of each level")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power over full load at which the limit holds")
    parser.add_argument("--limit", type=float, default=3.0, help="drop of both levels together, % of supply")
    arguments = parser.parse_args()

    try:
        levels = [read_level(folder, arguments.rails) for folder in arguments.levels]
    except Failure as failure:
        print(f"ir_budget: FAIL: {failure}")
        return 1

    for level in levels:
        places = ", ".join(f"{rail} at {level['rails'][rail]['place']}" for rail in arguments.rails)
        print(f"{level['name']:10} {level['power_mw']:7.2f} mW on {level['workload']} at {level['corner']}; "
              f"worst {places}")
    print()

    names = [level["name"] for level in levels]
    width = 10 * len(names)
    print(f"{'':5} {'at full load':^{width}}   {f'at {arguments.scale} x full load':^{width + 8}}")
    print(f"{'rail':5} " + "".join(f"{name:>10}" for name in names) + "   "
          + "".join(f"{name:>10}" for name in names) + f"{'both':>8} {'limit':>6}  result")
    failed = False
    for rail in arguments.rails:
        drops = [level["rails"][rail]["percent"] for level in levels]
        scaled = [arguments.scale * drop for drop in drops]
        result = "pass" if sum(scaled) <= arguments.limit else "FAIL"
        failed |= result == "FAIL"
        print(f"{rail:5} " + "".join(f"{drop:9.3f}%" for drop in drops) + "   "
              + "".join(f"{drop:9.3f}%" for drop in scaled)
              + f"{sum(scaled):7.3f}% {arguments.limit:5.1f}%  {result}")
    print()
    for rail in arguments.rails:
        scaled = arguments.scale * sum(level["rails"][rail]["percent"] for level in levels)
        print(f"FIGURE ir_budget_{rail}_pct {scaled:.3f}")
    print("ir_budget: fail" if failed else "ir_budget: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
