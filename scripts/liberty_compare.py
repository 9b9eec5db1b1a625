#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py
# Timing arcs of two block views, arc by arc
# ============================================================================

import argparse
import bisect
import gzip
import itertools
import math
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
KINDS = ("clock to output", "output transition", "setup at inputs", "hold at inputs", "clock pin latency", "other")
TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAP_LIMIT_PCT = 1.0
PLURALS = {
    "ambiguous arc": "ambiguous arcs",
    "unreadable table": "unreadable tables",
    "arc without tables": "arcs without tables",
    "arc in one view only": "arcs in one view only",
    "table in one view only": "tables in one view only",
    "table that does not compare": "tables that do not compare",
    "pin in one view only": "pins in one view only",
    "pin without capacitance": "pins without capacitance",
}
AXIS_NAMES = {
    "input_net_transition": "slew",
    "total_output_net_capacitance": "load",
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "data slew",
}

TOKEN = re.compile(r"""
    (?P<blank>[ \t\r\f\v]+|\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<unclosed>/\*|")
  | (?P<mark>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\]|\\(?![ \t]*\r?\n))+)
""", re.X | re.S)
BUS_RANGE = re.compile(r"^(.*)\[\s*(\d+)\s*:\s*(\d+)\s*\]$")
UNIT = re.compile(r"^\s*([0-9.]+)\s*([a-zA-Z]+)\s*$")


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as file:
            return file.read()
    except OSError as error:
        raise Failure(f"{path}: cannot read ({error.strerror or error})")


def tokenize(text, path):
    tokens = []
    line = 1
    fresh = False
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise Failure(f"{path}:{line}: unreadable character {text[position]!r}")
        kind, piece = match.lastgroup, match.group()
        if kind == "unclosed":
            what = "comment" if piece == "/*" else "string"
            raise Failure(f"{path}:{line}: {what} opened here is never closed")
        if kind == "string":
            tokens.append(("string", re.sub(r"\\\r?\n", "", piece[1:-1]), line, fresh))
            fresh = False
        elif kind == "mark":
            tokens.append((piece, piece, line, fresh))
            fresh = False
        elif kind == "word":
            tokens.append(("word", piece, line, fresh))
            fresh = False
        elif kind == "newline" or (kind == "comment" and "\n" in piece):
            fresh = True
        line += piece.count("\n")
        position = match.end()
    return tokens


def parse(tokens, path):
    top = Group("file", [], 0)
    stack = [top]
    count = len(tokens)
    i = 0
    while i < count:
        kind, name, line, _ = tokens[i]
        group = stack[-1]
        if kind == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{line}: closing brace outside any group")
            stack.pop()
            i += 1
            continue
        if kind == ";":
            i += 1
            continue
        if kind != "word":
            raise Failure(f"{path}:{line}: expected a name, found {name!r}")
        if i + 1 >= count:
            raise Failure(f"{path}:{line}: file ends after {name}")
        follow = tokens[i + 1][0]

        # Simple attribute
        if follow == ":":
            i += 2
            words = []
            # A missing semicolon ends the value at the end of the line
            while i < count and tokens[i][0] not in (";", "}") and not (words and tokens[i][3]):
                words.append(tokens[i][1])
                i += 1
            if not words:
                raise Failure(f"{path}:{line}: attribute {name} has no value")
            if i < count and tokens[i][0] == ";":
                i += 1
            group.simple[name] = " ".join(words)
            continue

        if follow != "(":
            raise Failure(f"{path}:{line}: expected ':' or '(' after {name}")

        # Arguments
        i += 2
        args, current = [], []
        while True:
            if i >= count:
                raise Failure(f"{path}: file ends inside the arguments of {name} from line {line}")
            token = tokens[i]
            if token[0] == ")":
                break
            if token[0] in ("(", "{", "}", ";"):
                raise Failure(f"{path}:{token[2]}: unexpected {token[1]!r} in the arguments of {name}")
            if token[0] == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(token[1])
            i += 1
        if current or args:
            args.append(" ".join(current))
        i += 1

        # Group or complex attribute
        if i < count and tokens[i][0] == "{":
            child = Group(name, args, line)
            group.groups.append(child)
            stack.append(child)
            i += 1
        else:
            group.complex.setdefault(name, []).append(args)
            if i < count and tokens[i][0] == ";":
                i += 1
    if len(stack) > 1:
        inner = stack[-1]
        raise Failure(f"{path}: file ends inside the {inner.kind} group opened on line {inner.line}")
    return top


def read_unit(text, scales, what, path):
    match = UNIT.match(text)
    if not match or match.group(2).lower() not in scales:
        raise Failure(f"{path}: cannot read {what} {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def numbers(text, what, where):
    values = []
    for field in text.split(","):
        field = field.strip()
        try:
            value = float(field)
        except ValueError:
            raise Failure(f"{where}: {what} holds {field!r}, not a number")
        if not math.isfinite(value):
            raise Failure(f"{where}: {what} holds {field!r}")
        values.append(value)
    return values


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def read_table(group, templates, time_scale, path):
    where = f"{path}:{group.line}"
    template_name = group.args[0] if group.args else "scalar"
    axes = []
    if template_name != "scalar":
        template = templates.get(template_name)
        if template is None:
            raise Failure(f"{where}: {group.kind} names template {template_name}, which the library lacks")
        for n in (1, 2, 3):
            variable = template.simple.get(f"variable_{n}")
            if variable is None:
                break
            given = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
            if not given:
                raise Failure(f"{where}: {group.kind} has no index_{n}")
            index = numbers(",".join(given[-1]), f"index_{n}", where)
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise Failure(f"{where}: index_{n} of {group.kind} does not rise")
            axes.append((variable, index))
        if not axes:
            raise Failure(f"{where}: template {template_name} has no variable_1")
        if len(axes) == 3:
            raise Failure(f"{where}: {group.kind} has three variables, which this comparison does not handle")

    given = group.complex.get("values") or []
    if len(given) != 1:
        raise Failure(f"{where}: {group.kind} has {len(given)} values attributes")
    rows = [numbers(row, "values", where) for row in given[0]]
    shape = tuple(len(index) for _, index in axes)
    if len(axes) == 2:
        fits = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
    else:
        fits = sum(len(row) for row in rows) == (shape[0] if axes else 1)
    if not fits:
        found = " ".join(str(len(row)) for row in rows)
        expected = " by ".join(str(size) for size in shape) or "one value"
        raise Failure(f"{where}: {group.kind} rows hold {found} values, its indices call for {expected}")
    values = [value * time_scale for row in rows for value in row]
    return {"axes": axes, "shape": shape, "values": values, "line": group.line}


def transpose(table):
    rows, columns = table["shape"]
    values = [table["values"][i * columns + j] for j in range(columns) for i in range(rows)]
    return {"axes": table["axes"][::-1], "shape": (columns, rows), "values": values, "line": table["line"]}


def same_index(first, second):
    return len(first) == len(second) and all(
        abs(a - b) <= 1e-9 * max(1.0, abs(a), abs(b)) for a, b in zip(first, second))


def evaluate(table, point):
    # Points beyond the end of an index extend the end segment's slope, as
    # the timer does
    corners = []
    outside = False
    for (_, index), x in zip(table["axes"], point):
        if len(index) == 1:
            corners.append(((0, 1.0),))
            continue
        k = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        t = (x - index[k]) / (index[k + 1] - index[k])
        outside |= t < -1e-9 or t > 1 + 1e-9
        corners.append(((k, 1.0 - t), (k + 1, t)))
    value = 0.0
    for corner in itertools.product(*corners):
        weight, offset = 1.0, 0
        for (position, share), size in zip(corner, table["shape"]):
            weight *= share
            offset = offset * size + position
        value += weight * table["values"][offset]
    return value, outside


def compare_tables(old, new):
    old_variables = [variable for variable, _ in old["axes"]]
    new_variables = [variable for variable, _ in new["axes"]]
    if sorted(old_variables) != sorted(new_variables):
        raise Failure(f"variables ({', '.join(old_variables) or 'scalar'}) against "
                      f"({', '.join(new_variables) or 'scalar'})")
    if old_variables != new_variables:
        new = transpose(new)
    aligned = all(same_index(a, b) for (_, a), (_, b) in zip(old["axes"], new["axes"]))

    result = {"interpolated": not aligned, "extrapolated": False}
    points = itertools.product(*(range(size) for size in old["shape"]))
    for offset, coords in enumerate(points):
        before = old["values"][offset]
        if aligned:
            after = new["values"][offset]
        else:
            point = tuple(index[c] for (_, index), c in zip(old["axes"], coords))
            after, outside = evaluate(new, point)
            result["extrapolated"] |= outside
        change = after - before
        if offset == 0:
            result["first"] = change
        if offset == 0 or abs(change) > abs(result["change"]):
            result.update(change=change, old=before, new=after, coords=coords)
    result["point"] = ", ".join(
        f"{AXIS_NAMES.get(variable, variable)} {index[c]:g}"
        for (variable, index), c in zip(old["axes"], result["coords"])) or "scalar"
    return result


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def pin_names(group):
    names = []
    for arg in group.args:
        match = BUS_RANGE.match(arg.strip())
        if match:
            base, start, stop = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if stop >= start else -1
            names += [f"{base}[{bit}]" for bit in range(start, stop + step, step)]
        else:
            names.append(arg.strip())
    return names


def bus_bits(group, types):
    if group.kind == "bundle":
        return [name.strip() for args in group.complex.get("members", []) for name in args] or None
    bounds = types.get(group.simple.get("bus_type"))
    if bounds is None:
        return None
    start, stop = bounds
    step = 1 if stop >= start else -1
    return [f"{group.args[0]}[{bit}]" for bit in range(start, stop + step, step)]


def read_pins(cell, types, path):
    pins = {}

    def add(name, attributes, timings, line):
        if name in pins:
            raise Failure(f"{path}:{line}: pin {name} is given twice")
        pins[name] = {"attributes": attributes, "timings": timings, "line": line}

    for group in cell.groups:
        if group.kind == "pin":
            for name in pin_names(group):
                add(name, dict(group.simple), [(timing, 1) for timing in group.children("timing")], group.line)
        elif group.kind in ("bus", "bundle"):
            # What a bus group holds itself applies to each of its bits, and
            # a bit's own pin group overrides it
            members = {}
            for child in group.children("pin"):
                for name in pin_names(child):
                    if name in members:
                        raise Failure(f"{path}:{child.line}: pin {name} is given twice")
                    members[name] = child
            shared = {key: value for key, value in group.simple.items() if key != "bus_type"}
            shared_timings = [(timing, 0) for timing in group.children("timing")]
            bits = bus_bits(group, types)
            if bits is None:
                if shared_timings or not members:
                    raise Failure(f"{path}:{group.line}: the bits of {group.kind} "
                                  f"{' '.join(group.args)} are unknown")
                bits = []
            for name in bits + [name for name in members if name not in bits]:
                child = members.get(name)
                attributes = dict(shared)
                timings = list(shared_timings)
                if child is not None:
                    attributes.update(child.simple)
                    timings += [(timing, 1) for timing in child.children("timing")]
                add(name, attributes, timings, (child or group).line)
    return pins


def arc_key(pin, timing):
    related = timing.simple.get("related_pin", timing.simple.get("related_bus_pins", ""))
    return (pin, " ".join(related.split()), timing.simple.get("timing_type", "combinational"),
            timing.simple.get("timing_sense", ""), "sdf_cond" in timing.simple)


def read_arcs(pins, templates, time_scale, path, problems):
    arcs = {}
    for pin_name, pin in pins.items():
        chosen = {}
        for timing, level in pin["timings"]:
            key = arc_key(pin_name, timing)
            if key in chosen and chosen[key][1] == level:
                problems.append(("ambiguous arc", f"{path}:{timing.line}: {arc_name(key)} is given "
                                                  f"again, first on line {chosen[key][0].line}"))
                continue
            chosen[key] = (timing, level)
        for key, (timing, _) in chosen.items():
            tables, broken = {}, set()
            for group in timing.groups:
                if group.kind not in TABLES:
                    continue
                if group.kind in tables or group.kind in broken:
                    problems.append(("unreadable table", f"{path}:{group.line}: second {group.kind} "
                                                         f"in {arc_name(key)}"))
                    continue
                try:
                    tables[group.kind] = read_table(group, templates, time_scale, path)
                except Failure as error:
                    problems.append(("unreadable table", str(error)))
                    broken.add(group.kind)
            if not tables and not broken:
                problems.append(("arc without tables", f"{path}:{timing.line}: {arc_name(key)} has no table"))
            arcs[key] = {"key": key, "line": timing.line, "tables": tables, "broken": broken}
    return arcs


def read_view(path):
    top = parse(tokenize(read_text(path), path), path)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups where one is expected")
    library = libraries[0]

    # Units
    if "time_unit" not in library.simple:
        raise Failure(f"{path}: no time_unit")
    time_unit = library.simple["time_unit"]
    time_scale = read_unit(time_unit, TIME_SCALE, "time_unit", path)
    load_args = library.complex.get("capacitive_load_unit")
    if not load_args or len(load_args[-1]) != 2:
        raise Failure(f"{path}: no capacitive_load_unit")
    cap_unit = "".join(load_args[-1])
    cap_scale = read_unit(cap_unit, CAP_SCALE, "capacitive_load_unit", path)

    # Cell and bus types
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells where one block is expected")
    cell = cells[0]
    types = {}
    for group in library.children("type") + cell.children("type"):
        try:
            types[group.args[0]] = (int(group.simple["bit_from"]), int(group.simple["bit_to"]))
        except (IndexError, KeyError, ValueError):
            raise Failure(f"{path}:{group.line}: bus type without readable bit_from and bit_to")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}

    problems = []
    pins = read_pins(cell, types, path)
    arcs = read_arcs(pins, templates, time_scale, path, problems)
    return {"path": path, "cell": " ".join(cell.args), "time_unit": time_unit, "time_scale": time_scale,
            "cap_unit": cap_unit, "cap_scale": cap_scale, "pins": pins, "arcs": arcs, "problems": problems}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def kind_of(timing_type, table=""):
    if timing_type in ("rising_edge", "falling_edge"):
        return "output transition" if table.endswith("_transition") else "clock to output"
    if timing_type.startswith("setup_"):
        return "setup at inputs"
    if timing_type.startswith("hold_"):
        return "hold at inputs"
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return "clock pin latency"
    return "other"


def arc_name(key):
    pin, related, timing_type, sense, early = key
    sense = f" {sense}" if sense else ""
    return f"{pin} from {related or '-'} {timing_type}{sense} {'early' if early else 'late'}"


def natural(name):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", name)]


def arc_order(key):
    return (natural(key[0]), key[1], key[2], key[3], not key[4])


def pair_arcs(old, new, problems):
    # Groups with an sdf_cond carry the early times in these views, so the
    # sdf_cond is part of the key and names the set
    for first, second, label in ((old, new, "old"), (new, old, "new")):
        for key in sorted(set(first["arcs"]) - set(second["arcs"]), key=arc_order):
            hint = ""
            twins = [other for other in second["arcs"]
                     if other[:3] == key[:3] and other[4] == key[4] and other not in first["arcs"]]
            if twins:
                hint = f", pairs with {arc_name(twins[0])} if timing_sense is ignored"
            problems.append(("arc in one view only",
                             f"only in the {label} view, line {first['arcs'][key]['line']}: {arc_name(key)}{hint}"))

    results = []
    for key in sorted(set(old["arcs"]) & set(new["arcs"]), key=arc_order):
        before, after = old["arcs"][key]["tables"], new["arcs"][key]["tables"]
        broken = old["arcs"][key]["broken"] | new["arcs"][key]["broken"]
        for table in TABLES:
            if (table in before) != (table in after) and table not in broken:
                label = "old" if table in before else "new"
                problems.append(("table in one view only", f"{table} of {arc_name(key)} only in the {label} view"))
        tables = {}
        for table in TABLES:
            if table in before and table in after:
                try:
                    tables[table] = compare_tables(before[table], after[table])
                except Failure as error:
                    problems.append(("table that does not compare", f"{table} of {arc_name(key)}: {error}"))
        if tables:
            worst = max(tables, key=lambda table: abs(tables[table]["change"]))
            results.append({"key": key, "kind": kind_of(key[2]), "tables": tables, "worst": worst,
                            "change": tables[worst]["change"]})
    return results


def compare_pins(old, new, problems):
    for first, second, label in ((old, new, "old"), (new, old, "new")):
        for name in sorted(set(first["pins"]) - set(second["pins"]), key=natural):
            problems.append(("pin in one view only", f"pin {name} only in the {label} view"))

    compared, differing = 0, []
    for name in sorted(set(old["pins"]) & set(new["pins"]), key=natural):
        before, after = old["pins"][name]["attributes"], new["pins"][name]["attributes"]
        shared = [attribute for attribute in CAPACITANCES if attribute in before and attribute in after]
        if not shared:
            problems.append(("pin without capacitance", f"pin {name} lacks a capacitance in one view or both"))
            continue
        changes = {}
        for attribute in shared:
            try:
                value_old = float(before[attribute]) * old["cap_scale"]
                value_new = float(after[attribute]) * new["cap_scale"]
            except ValueError:
                problems.append(("pin without capacitance", f"pin {name} has an unreadable {attribute}"))
                break
            if value_old == value_new:
                percent = 0.0
            elif value_old == 0:
                percent = math.inf
            else:
                percent = 100.0 * (value_new - value_old) / value_old
            changes[attribute] = (value_old, value_new, percent)
        else:
            compared += 1
            if any(abs(percent) > CAP_LIMIT_PCT for _, _, percent in changes.values()):
                differing.append((name, changes))
    return compared, differing


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def columns(rows, right=()):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  " + "  ".join(cell.rjust(width) if i in right else cell.ljust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
            for row in rows]


def signed(value):
    return f"{value:+.2f}"


def arc_cells(key):
    pin, related, timing_type, sense, early = key
    return [pin, related or "-", timing_type, sense or "-", "early" if early else "late"]


def table_note(result):
    if result["extrapolated"]:
        return "new interpolated onto old indices, some points extrapolated"
    if result["interpolated"]:
        return "new interpolated onto old indices"
    return ""


def plural(count, category):
    return f"{count} {category if count == 1 else PLURALS[category]}"


def run(options, say):
    old = read_view(options.old)
    new = read_view(options.new)
    for label, view in (("old", old), ("new", new)):
        say(f"{label}  {view['path']}  cell {view['cell']}, {len(view['arcs'])} arcs, {len(view['pins'])} pins, "
            f"time unit {view['time_unit']}, load unit {view['cap_unit']}")

    # Units and cell
    if old["time_scale"] != new["time_scale"] or old["cap_scale"] != new["cap_scale"]:
        raise Failure(f"units differ, time {old['time_unit']} against {new['time_unit']}, "
                      f"load {old['cap_unit']} against {new['cap_unit']}")
    if old["cell"] != new["cell"]:
        raise Failure(f"cell {old['cell']} against cell {new['cell']}")
    for view in (old, new):
        if not view["arcs"]:
            raise Failure(f"{view['path']}: no timing arc in cell {view['cell']}")

    problems = old["problems"] + new["problems"]
    results = pair_arcs(old, new, problems)
    compared_pins, differing = compare_pins(old, new, problems)
    if problems:
        say()
        say("Problems")
        for _, message in problems:
            say(f"  {message}")
        counts = {}
        for category, _ in problems:
            counts[category] = counts.get(category, 0) + 1
        raise Failure(", ".join(plural(count, category) for category, count in counts.items()))
    if not results:
        raise Failure("no arc pairs with a table in both views")

    # Every table
    say()
    say("Arcs, change new minus old in ps, at the point of largest change and at the first point")
    rows = [["pin", "related", "type", "sense", "set", "table", "change", "old", "new", "at", "first", "note"]]
    for result in results:
        for table, compared in result["tables"].items():
            rows.append(arc_cells(result["key"]) + [
                table, signed(compared["change"]), f"{compared['old']:.2f}", f"{compared['new']:.2f}",
                compared["point"], signed(compared["first"]), table_note(compared)])
    for line in columns(rows, right=(6, 7, 8, 10)):
        say(line)
    tables = sum(len(result["tables"]) for result in results)
    interpolated = sum(compared["interpolated"] for result in results for compared in result["tables"].values())
    extrapolated = sum(compared["extrapolated"] for result in results for compared in result["tables"].values())
    say(f"  {len(results)} arcs, {tables} tables, {interpolated} interpolated onto the old indices, "
        f"{extrapolated} of them extrapolated")

    # Pin capacitance
    say()
    say(f"Pin capacitance, {compared_pins} pins compared, those apart by more than {CAP_LIMIT_PCT:g} %")
    if differing:
        rows = [["pin", "old fF", "new fF", "change %", "rise %", "fall %"]]
        for name, changes in differing:
            value_old, value_new, _ = next(iter(changes.values()))
            percents = [f"{changes[attribute][2]:+.1f}" if attribute in changes else "-"
                        for attribute in CAPACITANCES]
            rows.append([name, f"{value_old:.4f}", f"{value_new:.4f}"] + percents)
        for line in columns(rows, right=(1, 2, 3, 4, 5)):
            say(line)
    else:
        say("  none")

    # Kinds
    say()
    say("Kinds, largest change and median of each arc's largest change, new minus old in ps")
    rows = [["kind", "arcs", "largest", "median", "pin", "related", "type", "sense", "set", "table"]]
    # Each arc counts once in every kind that its tables fall in, with its
    # largest change among those tables
    entries = []
    for result in results:
        for kind in KINDS:
            chosen = [table for table in result["tables"] if kind_of(result["key"][2], table) == kind]
            if chosen:
                worst = max(chosen, key=lambda table: abs(result["tables"][table]["change"]))
                entries.append(dict(result, kind=kind, worst=worst, change=result["tables"][worst]["change"]))
    grouped = {kind: [entry for entry in entries if entry["kind"] == kind] for kind in KINDS}
    for kind, members in grouped.items():
        if not members:
            rows.append([kind, "0", "-", "-", "", "", "", "", "", ""])
            continue
        worst = max(members, key=lambda result: abs(result["change"]))
        median = statistics.median(result["change"] for result in members)
        rows.append([kind, str(len(members)), signed(worst["change"]), signed(median)]
                    + arc_cells(worst["key"]) + [worst["worst"]])
    for line in columns(rows, right=(1, 2, 3)):
        say(line)

    for kind, members in grouped.items():
        if not members or not options.top:
            continue
        say()
        say(f"{kind}, {min(options.top, len(members))} largest of {len(members)}")
        ranked = sorted(members, key=lambda result: -abs(result["change"]))[:options.top]
        rows = [["pin", "related", "type", "sense", "set", "table", "change", "at", "first", "note"]]
        for result in ranked:
            compared = result["tables"][result["worst"]]
            rows.append(arc_cells(result["key"]) + [
                result["worst"], signed(compared["change"]), compared["point"], signed(compared["first"]),
                table_note(compared)])
        for line in columns(rows, right=(6, 8)):
            say(line)

    worst = max(results, key=lambda result: abs(result["change"]))
    say()
    say(f"PASS liberty_compare: {len(results)} arcs and {tables} tables paired, largest change "
        f"{signed(worst['change'])} ps ({arc_name(worst['key'])} {worst['worst']}), "
        f"{len(differing)} pin{'' if len(differing) == 1 else 's'} with capacitance apart by more than "
        f"{CAP_LIMIT_PCT:g} %")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two Liberty views of one block")
    parser.add_argument("old", help="view from the router's extraction")
    parser.add_argument("new", help="view from OpenROAD's extraction")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--top", type=int, default=10, help="arcs listed for each kind")
    options = parser.parse_args()
    if options.top < 0:
        parser.error("--top must not be negative")

    lines = []

    def say(line=""):
        lines.append(line)

    try:
        verdict = run(options, say)
    except Failure as error:
        lines.append(f"FAIL liberty_compare: {error}")
        verdict = 1
    print("\n".join(lines))

    if options.out:
        try:
            with open(options.out, "w") as file:
                file.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL liberty_compare: cannot write {options.out} ({error.strerror})")
            return 1
    return verdict


if __name__ == "__main__":
    sys.exit(main())
