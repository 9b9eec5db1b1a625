#!/usr/bin/env python3
# ============================================================================
# delay_cells.py
# Kit delay cells against buffers for hold repair
# ============================================================================

import argparse
import glob
import gzip
import math
import os
import re
import sys

DELAY_CELLS  = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
BUFFERS      = ["BUFx2", "BUFx3", "BUFx4"]
FLAVOURS     = {"R": "RVT", "L": "LVT"}
LEF_FLAVOURS = ["R", "L", "SL"]
REFERENCE    = "BUFx2"
TARGETS_PS   = [10, 15, 20, 30, 40, 45, 60]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?|[(){}:;,]')


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def liberty_file(platform, flavour, corner):
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*")
    found = sorted(glob.glob(pattern))
    if not found:
        raise Failure(f"no Liberty file matches {pattern}")
    return found[0]


def cell_block(text, name, path):
    match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text, re.M)
    if not match:
        raise Failure(f"{path}: no cell {name}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise Failure(f"{path}: cell {name} is not closed")


def parse_groups(text, where):
    """Nested groups of a Liberty block as (kind, arguments, attributes, children)."""
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [item.strip('"') for item in tokens[position + 1:close] if item != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise Failure(f"{where}: unexpected '{tokens[position]}' after '{name}'")
        if kind != "cell":
            raise Failure(f"{where}: group {kind} is not closed")
        return (kind, arguments, attributes, children)

    try:
        return group("cell", [])
    except (ValueError, IndexError):
        raise Failure(f"{where}: unparsed Liberty text")


def numbers(values, where):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise Failure(f"{where}: unreadable numbers in a table")


def read_table(group, where):
    _, _, attributes, _ = group
    for key in ("index_1", "index_2", "values"):
        if key not in attributes:
            raise Failure(f"{where}: table {group[0]} has no {key}")
    slews = numbers(attributes["index_1"], where)
    loads = numbers(attributes["index_2"], where)
    values = numbers(attributes["values"], where)
    if len(values) != len(slews) * len(loads):
        raise Failure(f"{where}: table {group[0]} has {len(values)} values for "
                      f"{len(slews)} x {len(loads)} points")
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return (slews, loads, rows)


def read_cell(text, name, path):
    where = f"{path}: {name}"
    _, _, attributes, children = parse_groups(cell_block(text, name, path), where)
    if "area" not in attributes:
        raise Failure(f"{where}: no area")
    cell = {"area": float(attributes["area"]), "dont_use": attributes.get("dont_use", "false")}

    leakage = [group for group in children if group[0] == "leakage_power"
               and "when" not in group[2] and group[2].get("related_pg_pin") == "VDD"]
    if len(leakage) != 1:
        raise Failure(f"{where}: no single unconditional leakage to VDD")
    cell["leakage"] = float(leakage[0][2]["value"])

    pins = {group[1][0]: group for group in children if group[0] == "pin"}
    if set(pins) != {"A", "Y"}:
        raise Failure(f"{where}: pins {sorted(pins)}, not A and Y")
    input_attributes = pins["A"][2]
    if "capacitance" not in input_attributes:
        raise Failure(f"{where}: pin A has no capacitance")
    cell["input_cap"] = float(input_attributes["capacitance"])
    if pins["Y"][2].get("function") != "A":
        raise Failure(f"{where}: Y is not a buffer of A")

    arcs = [group for group in pins["Y"][3] if group[0] == "timing" and group[2].get("related_pin") == "A"]
    if len(arcs) != 1:
        raise Failure(f"{where}: no single timing arc from A to Y")
    tables = {group[0]: group for group in arcs[0][3]}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        if kind not in tables:
            raise Failure(f"{where}: no {kind} table")
        cell[kind] = read_table(tables[kind], where)
    return cell


def read_liberty(platform, corners):
    library = {}
    for flavour in FLAVOURS:
        for corner in corners:
            path = liberty_file(platform, flavour, corner)
            try:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as stream:
                    text = stream.read()
            except (OSError, EOFError, UnicodeDecodeError) as error:
                raise Failure(f"{path}: unreadable ({error})")
            for base in DELAY_CELLS + BUFFERS:
                name = f"{base}_ASAP7_75t_{flavour}"
                library[(name, corner)] = read_cell(text, name, path)
                library[(name, corner)]["file"] = os.path.basename(path)
    return library


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
# Bilinear in slew and load with linear extrapolation beyond the table edge,
# as the static timer does.
def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index


def lookup(table, slew, load):
    slews, loads, rows = table
    row = bracket(slews, slew)
    column = bracket(loads, load)
    x0, x1 = slews[row], slews[row + 1]
    y0, y1 = loads[column], loads[column + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    low = rows[row][column] + ty * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + ty * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + tx * (high - low)


def stage(cell, slew, load):
    return {edge: (lookup(cell[f"cell_{edge}"], slew, load), lookup(cell[f"{edge}_transition"], slew, load))
            for edge in ("rise", "fall")}


# A chain of one cell type: every stage drives the next one's input plus the
# wire, and the last drives the reference load. Each edge keeps its own slew,
# since a buffer does not invert. Hold counts the faster edge at FF and setup
# the slower one at SS.
def chain(cell, count, slew, wire_cap, end_load):
    totals = {}
    for edge in ("rise", "fall"):
        edge_slew, total = slew, 0.0
        for index in range(count):
            load = end_load if index == count - 1 else cell["input_cap"] + wire_cap
            delay, edge_slew = stage(cell, edge_slew, load)[edge]
            total += delay
        totals[edge] = total
    return totals


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def read_text(path, kind):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such {kind}")
    return open(path).read()


def parse_rects(lines, where):
    shapes, layer = {}, None
    for line in lines:
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            if layer is None:
                raise Failure(f"{where}: RECT before any LAYER")
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return shapes


def read_macro(text, name, path):
    match = re.search(r"^MACRO " + re.escape(name) + r"\n(.*?)^END " + re.escape(name) + r"\b", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        raise Failure(f"{path}: {name} has no SIZE")
    macro = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": {}, "obs": {}}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.M | re.S):
        macro["pins"][pin.group(1)] = parse_rects(pin.group(2).splitlines(), f"{path}: {name}/{pin.group(1)}")
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        macro["obs"] = parse_rects(obs.group(1).splitlines(), f"{path}: {name} OBS")
    for pin in ("A", "Y"):
        if "M1" not in macro["pins"].get(pin, {}):
            raise Failure(f"{path}: {name} has no M1 shape on pin {pin}")
    return macro


def read_grid(platform):
    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    text = read_text(tech, "technology LEF")
    via = re.search(r"^VIA VIA12\b.*?^\s*LAYER M1 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text, re.M | re.S)
    if not via:
        raise Failure(f"{tech}: no M1 enclosure of VIA12")
    enclosure = tuple(float(value) for value in via.groups())

    tracks_path = os.path.join(platform, "openRoad", "make_tracks.tcl")
    tracks = read_text(tracks_path, "track script")
    rows = sorted(float(value) for value in
                  re.findall(r"^make_tracks M2 .*-y_offset ([\d.]+) -y_pitch 0\.270", tracks, re.M))
    columns = re.search(r"^make_tracks M3 -x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks, re.M)
    if not rows or not columns:
        raise Failure(f"{tracks_path}: no M2 rows or M3 columns")
    return {"enclosure": enclosure, "m2_rows": rows,
            "m3_offset": float(columns.group(1)), "m3_pitch": float(columns.group(2))}


# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
def covered(box, rects):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for rect in rects for y in (rect[1], rect[3]) if y0 < y < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] - 1e-6 <= middle_x <= r[2] + 1e-6 and r[1] - 1e-6 <= middle_y <= r[3] + 1e-6
                       for r in rects):
                return False
    return True


def orient(rects, width, height, flip_x, flip_y):
    placed = []
    for x0, y0, x1, y1 in rects:
        if flip_x:
            x0, x1 = width - x1, width - x0
        if flip_y:
            y0, y1 = height - y1, height - y0
        placed.append((x0, y0, x1, y1))
    return placed


# A point is a V1 cut on an M2 track row whose M1 enclosure lies inside the
# pin. The 54 nm site is one and a half M3 pitches, so a pin centred on an M3
# column at one site falls half a pitch off it at the next, and flipping the
# cell can move it again. Placements count the two site parities and the four
# orientations.
def columns(grid, width, parity, site):
    shift = (parity * site) % grid["m3_pitch"]
    x = (grid["m3_offset"] - shift) % grid["m3_pitch"]
    found = []
    while x < width:
        found.append(x)
        x += grid["m3_pitch"]
    return found


def fits(rects, grid, x, y):
    ex0, ey0, ex1, ey1 = grid["enclosure"]
    return covered((x + ex0, y + ey0, x + ex1, y + ey1), rects)


def access(macro, grid, site):
    rects = macro["pins"]
    rows = {}
    for pin in ("A", "Y"):
        shapes = rects[pin]["M1"]
        centres = [(r[0] + r[2]) / 2 for r in shapes]
        rows[pin] = sum(1 for y in grid["m2_rows"] if any(fits(shapes, grid, x, y) for x in centres))
    on_grid = {"A": 0, "Y": 0, "both": 0}
    for flip_x in (False, True):
        for flip_y in (False, True):
            for parity in (0, 1):
                grid_columns = columns(grid, macro["width"], parity, site)
                hit = {}
                for pin in ("A", "Y"):
                    shapes = orient(rects[pin]["M1"], macro["width"], macro["height"], flip_x, flip_y)
                    hit[pin] = any(fits(shapes, grid, x, y) for y in grid["m2_rows"] for x in grid_columns)
                    on_grid[pin] += hit[pin]
                on_grid["both"] += hit["A"] and hit["Y"]
    return rows, on_grid


def spacing(rect, other):
    dx = max(other[0] - rect[2], rect[0] - other[2], 0.0)
    dy = max(other[1] - rect[3], rect[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def layout_figures(macro, grid, site):
    figures = {"sites": round(macro["width"] / site), "width": macro["width"]}
    obs_m1 = macro["obs"].get("M1", [])
    rows, on_grid = access(macro, grid, site)
    for pin in ("A", "Y"):
        rects = macro["pins"][pin]["M1"]
        figures[pin] = {
            "shapes": len(rects),
            "min_width": min(min(r[2] - r[0], r[3] - r[1]) for r in rects),
            "span_x": (min(r[0] for r in rects), max(r[2] for r in rects)),
            "span_y": (min(r[1] for r in rects), max(r[3] for r in rects)),
            "rows": rows[pin],
            "on_grid": on_grid[pin],
            "to_obs": min((spacing(r, o) for r in rects for o in obs_m1), default=float("inf")),
        }
    figures["both_on_grid"] = on_grid["both"]
    figures["obs_layers"] = sorted(macro["obs"])
    figures["obs_m1"] = len(obs_m1)
    return figures


def geometry(macro):
    return (macro["width"], macro["height"],
            {pin: sorted(layers.get("M1", [])) for pin, layers in macro["pins"].items()},
            sorted(macro["obs"].get("M1", [])))


def read_layouts(platform):
    grid = read_grid(platform)
    macros, site = {}, None
    for flavour in LEF_FLAVOURS:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        text = read_text(path, "cell LEF")
        found = re.search(r"^SITE asap7sc7p5t\s.*?SIZE\s+([\d.]+)\s+BY", text, re.M | re.S)
        if not found:
            raise Failure(f"{path}: no site asap7sc7p5t")
        site = float(found.group(1))
        for base in DELAY_CELLS + BUFFERS:
            macros[(base, flavour)] = read_macro(text, f"{base}_ASAP7_75t_{flavour}", path)
    return grid, site, macros


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def rule(title):
    return ["", title, "-" * len(title)]


def report(library, grid, site, macros, wire_um, wire_cap_per_um):
    wire_cap = wire_um * wire_cap_per_um
    lines = ["Generated by scripts/delay_cells.py from the kit's INVBUF Liberty and cell LEFs", ""]
    files = sorted({cell["file"] for cell in library.values()})
    lines += ["Liberty: " + ", ".join(files)]
    reference_load = {corner: library[(f"{REFERENCE}_ASAP7_75t_R", corner)]["input_cap"] + wire_cap
                      for corner in ("FF", "SS")}
    lines += [f"Wire: {wire_um:g} um at {wire_cap_per_um:g} fF/um = {wire_cap:.3f} fF",
              f"Reference load: {REFERENCE}_R input plus the wire, "
              f"{reference_load['FF']:.3f} fF at FF, {reference_load['SS']:.3f} fF at SS, and 3 fF",
              "Input slew: 10 and 20 ps at FF, 20 ps at SS. Delays in ps, area in um2, "
              "capacitance in fF, leakage in pW",
              "FF3f and SS3f drive 3 fF, and slew is the slower output slew at SS into 3 fF"]

    lines += rule("Single stage")
    header = (f"{'cell':<20} {'area':>6} {'cin':>6} {'FF10 r/f':>11} {'FF10':>6} {'FF20':>6} "
              f"{'SS20 r/f':>11} {'SS20':>6} {'FF3f':>6} {'SS3f':>6} {'slew':>5} {'ps/um2':>7} {'SS/FF':>6} "
              f"{'leakTT':>7} {'leakFF':>7} {'dont_use':>8}")
    lines.append(header)
    for flavour in FLAVOURS:
        for base in DELAY_CELLS + BUFFERS:
            name = f"{base}_ASAP7_75t_{flavour}"
            fast, slow, typical = library[(name, "FF")], library[(name, "SS")], library[(name, "TT")]
            ff10 = stage(fast, 10, reference_load["FF"])
            ff20 = stage(fast, 20, reference_load["FF"])
            ss20 = stage(slow, 20, reference_load["SS"])
            ff3 = stage(fast, 10, 3.0)
            ss3 = stage(slow, 20, 3.0)
            mean = {key: (value["rise"][0] + value["fall"][0]) / 2
                    for key, value in (("ff10", ff10), ("ff20", ff20), ("ss20", ss20), ("ff3", ff3), ("ss3", ss3))}
            ss3_slew = max(ss3["rise"][1], ss3["fall"][1])
            lines.append(
                f"{name:<20} {fast['area']:6.4f} {fast['input_cap']:6.3f} "
                f"{ff10['rise'][0]:5.1f}/{ff10['fall'][0]:<5.1f} {mean['ff10']:6.1f} {mean['ff20']:6.1f} "
                f"{ss20['rise'][0]:5.1f}/{ss20['fall'][0]:<5.1f} {mean['ss20']:6.1f} {mean['ff3']:6.1f} "
                f"{mean['ss3']:6.1f} {ss3_slew:5.1f} {mean['ff10'] / fast['area']:7.0f} {mean['ss20'] / mean['ff10']:6.2f} "
                f"{typical['leakage']:7.1f} {fast['leakage']:7.1f} {fast['dont_use']:>8}")

    # Self-loaded delay per area, the figure by which the resizer's hold
    # repair ranks its buffers
    lines += rule("Self-loaded delay per area at FF (10 ps slew, own input as load)")
    lines.append(f"{'cell':<20} {'min r/f':>8} {'ps/um2':>7}")
    for flavour in FLAVOURS:
        for base in DELAY_CELLS + BUFFERS:
            name = f"{base}_ASAP7_75t_{flavour}"
            fast = library[(name, "FF")]
            self_loaded = stage(fast, 10, fast["input_cap"])
            fastest = min(self_loaded["rise"][0], self_loaded["fall"][0])
            lines.append(f"{name:<20} {fastest:8.1f} {fastest / fast['area']:7.0f}")

    lines += rule("Chains for a delay at FF (faster edge at FF, slower edge at SS)")
    lines.append(f"{'cell':<20} {'target':>6} {'cells':>5} {'area':>7} {'FF':>6} {'SS':>6} {'SS/FF':>6} {'SS-FF':>6}")
    for flavour in FLAVOURS:
        for base in DELAY_CELLS + BUFFERS:
            name = f"{base}_ASAP7_75t_{flavour}"
            fast, slow = library[(name, "FF")], library[(name, "SS")]
            for target in TARGETS_PS:
                for count in range(1, 41):
                    fast_delay = min(chain(fast, count, 10, wire_cap, reference_load["FF"]).values())
                    if fast_delay >= target:
                        break
                else:
                    raise Failure(f"{name} reaches no {target} ps in 40 stages")
                slow_delay = max(chain(slow, count, 20, wire_cap, reference_load["SS"]).values())
                lines.append(f"{name:<20} {target:6d} {count:5d} {count * fast['area']:7.4f} {fast_delay:6.1f} "
                             f"{slow_delay:6.1f} {slow_delay / fast_delay:6.2f} {slow_delay - fast_delay:6.1f}")

    lines += rule("Layout (M1 pins, V1 landings on M2 rows, M3 columns over 8 placements)")
    lines.append(f"Grid: M2 rows at {', '.join(f'{y:.3f}' for y in grid['m2_rows'])} um in the row, "
                 f"M3 columns every {grid['m3_pitch']:.3f} um from {grid['m3_offset']:.3f}, site {site:.3f} um")
    lines.append(f"{'cell':<12} {'sites':>5} {'pin':>3} {'shapes':>6} {'width':>6} {'x span':>13} "
                 f"{'y span':>13} {'rows':>4} {'on M3':>5} {'both':>4} {'to OBS':>7} {'OBS M1':>6}  OBS layers")
    for base in DELAY_CELLS + BUFFERS:
        figures = layout_figures(macros[(base, "R")], grid, site)
        for pin in ("A", "Y"):
            item = figures[pin]
            lines.append(
                f"{base:<12} {figures['sites']:5d} {pin:>3} {item['shapes']:6d} {item['min_width']:6.3f} "
                f"{item['span_x'][0]:6.3f}-{item['span_x'][1]:<6.3f} {item['span_y'][0]:6.3f}-{item['span_y'][1]:<6.3f} "
                f"{item['rows']:4d} {item['on_grid']:3d}/8 {figures['both_on_grid']:2d}/8 {item['to_obs']:7.3f} "
                f"{figures['obs_m1']:6d}  {' '.join(figures['obs_layers'])}")
    for base in DELAY_CELLS + BUFFERS:
        shapes = {flavour: geometry(macros[(base, flavour)]) for flavour in LEF_FLAVOURS}
        same = all(shapes[flavour] == shapes["R"] for flavour in LEF_FLAVOURS)
        lines.append(f"{base}: M1 pins, M1 OBS and size {'equal' if same else 'DIFFER'} in R, L and SL")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Delay, area and pin access of the kit's delay cells and buffers")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--wire-um", type=float, default=2.0)
    # Signal wire capacitance of the platform's RC setting
    parser.add_argument("--wire-cap", type=float, default=0.173323, help="fF/um")
    parser.add_argument("--out", required=True, help="folder for delay_cells.txt")
    arguments = parser.parse_args()
    try:
        library = read_liberty(arguments.platform, ("FF", "SS", "TT"))
        grid, site, macros = read_layouts(arguments.platform)
        lines = report(library, grid, site, macros, arguments.wire_um, arguments.wire_cap)
    except Failure as failure:
        print(f"delay_cells: FAIL: {failure}")
        return 1
    except (ValueError, KeyError) as error:
        print(f"delay_cells: FAIL: unreadable value in the kit files ({error})")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "delay_cells.txt")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"delay_cells: pass, {len(DELAY_CELLS) + len(BUFFERS)} cells in {len(FLAVOURS)} flavours, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
