#!/usr/bin/env python3
"""Timing model against the block's own figures."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

GROUPS = ["disp_*", "opnd_*", "ret_*", "wb_*", "cred_*", "fill_in*", "fill_out*",
          "apb_*", "scan_*", "test_mode", "rst_n", "presetn"]

# The worst figure of a group is its largest, but for the early
# clock-to-output and the early clock latency
WORSE_IS_LARGER = {"setup": True, "hold": True, "max": True, "min": False,
                   "latency_max": True, "latency_min": False}
CHECK_ORDER = ["async", "setup", "hold", "max", "min", "latency_max", "latency_min"]
CLOCKED_CHECKS = ("setup", "hold")


class ParseError(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for pattern in GROUPS:
        if pattern.endswith("*") and base.startswith(pattern[:-1]) or base == pattern:
            return pattern
    return None


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\[\]$\']+)|(\\\n)|([(){}:;,]))', re.S)


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("word", match.group(3))
        else:
            yield ("mark", match.group(5))


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ParseError("unexpected end of file")
        position += 1
        return stream[position - 1]

    def parse_body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("mark", "}"):
                return
            if kind != "word":
                raise ParseError(f"unexpected {value!r} in {group.kind}")
            mark = take()
            if mark == ("mark", ":"):
                parts = []
                while True:
                    item = take()
                    if item == ("mark", ";"):
                        break
                    parts.append(item[1])
                group.attributes[value] = " ".join(parts)
            elif mark == ("mark", "("):
                arguments = []
                while True:
                    item = take()
                    if item == ("mark", ")"):
                        break
                    if item != ("mark", ","):
                        arguments.append(item[1])
                follow = take()
                if follow == ("mark", "{"):
                    child = Group(value, arguments)
                    group.groups.append(child)
                    parse_body(child)
                elif follow == ("mark", ";"):
                    group.complex[value].append(arguments)
                else:
                    position -= 1
                    group.complex[value].append(arguments)
            else:
                raise ParseError(f"unexpected {mark[1]!r} after {value}")

    kind, value = take()
    if value != "library" or take() != ("mark", "("):
        raise ParseError("the file does not open with a library group")
    name = take()[1]
    if take() != ("mark", ")") or take() != ("mark", "{"):
        raise ParseError("the library group is not well formed")
    library = Group("library", [name])
    parse_body(library)
    if position != len(stream):
        raise ParseError("text follows the library group")
    return library


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    """A Liberty table with its axes named by the template's variables."""

    def __init__(self, group, templates):
        template = group.names[0] if group.names else "scalar"
        values = [numbers(row) for arguments in group.complex["values"] for row in arguments]
        if not values:
            raise ParseError(f"table {group.kind} has no values")
        self.variables = []
        self.indices = []
        if template != "scalar":
            if template not in templates:
                raise ParseError(f"unknown template {template}")
            variables, indices = templates[template]
            self.variables = list(variables)
            self.indices = [list(index) for index in indices]
        for axis in range(len(self.variables)):
            local = group.complex.get(f"index_{axis + 1}")
            if local:
                self.indices[axis] = numbers(local[0][0])
        self.values = values
        shape = [len(index) for index in self.indices]
        if len(shape) == 1 and [len(row) for row in values] != [shape[0]] and len(values) != shape[0]:
            raise ParseError(f"table {group.kind} does not fit its index")
        if len(shape) == 2 and (len(values) != shape[0] or any(len(row) != shape[1] for row in values)):
            raise ParseError(f"table {group.kind} does not fit its index")

    def lookup(self, **point):
        if not self.variables:
            return self.values[0][0]
        for variable in self.variables:
            if variable not in point:
                raise ParseError(f"no value for table variable {variable}")
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, point[self.variables[0]])
        first, second = self.variables
        column = [interpolate(self.indices[1], row, point[second]) for row in self.values]
        return interpolate(self.indices[0], column, point[first])


def interpolate(index, values, x):
    """Linear between breakpoints and beyond the ends, as timers read tables."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_model(path, cell_name):
    with open(path) as stream:
        library = parse_liberty(stream.read())
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in template.attributes]
        indices = [numbers(template.complex[f"index_{axis + 1}"][0][0]) for axis in range(len(variables))]
        templates[template.names[0]] = (variables, indices)
    cells = [cell for cell in library.find("cell") if cell.names[0] == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{path} holds {len(cells)} cells named {cell_name}")

    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.names[0]] = child
            if child.kind in ("bus", "bundle", "pin"):
                collect(child)
    collect(cells[0])

    # Keep the arcs as (pin, clock, check) -> {edge: table}, and the pin
    # capacitances
    arcs = {}
    capacitance = {}
    ignored = {"min_pulse_width", "minimum_period"}
    for name, pin in pins.items():
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", name)
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            if kind in ignored:
                continue
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                edges = {"rise": tables.get("rise_constraint"), "fall": tables.get("fall_constraint")}
            elif kind == "rising_edge":
                # The writer puts the early figures in the groups with an
                # sdf_cond, as the comment at the top of its file says
                check = "min" if "sdf_cond" in timing.attributes else "max"
                edges = {"rise": tables.get("cell_rise"), "fall": tables.get("cell_fall")}
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                check = "latency_" + kind.split("_")[0]
                edges = {"rise": tables.get("cell_rise"), "fall": tables.get("cell_fall")}
            else:
                raise ParseError(f"pin {name}: timing type {kind} is not compared")
            key = (name, clock, check)
            if key in arcs:
                raise ParseError(f"pin {name}: two {kind} arcs from {clock}")
            arcs[key] = {edge: table for edge, table in edges.items() if table is not None}
            if not arcs[key]:
                raise ParseError(f"pin {name}: {kind} arc from {clock} has no table")
    # A model without early groups carries one figure for both
    for (name, clock, check), tables in list(arcs.items()):
        if check == "max" and (name, clock, "min") not in arcs:
            arcs[(name, clock, "min")] = tables
    return arcs, capacitance


# Block figures

def read_block(path):
    """Rows of the block's figures as the timing script writes them."""
    rows = []
    clock_slews = {}
    ports = {}
    asynchronous = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    clock_slews[fields[1]] = float(fields[2])
                elif fields[0] == "port" and len(fields) == 3 and fields[2] in ("input", "output"):
                    ports[fields[1]] = fields[2]
                elif fields[0] == "async" and len(fields) == 5:
                    asynchronous[fields[1]] = {"clock": fields[2], "bound": float(fields[3]),
                                               "slack": float(fields[4])}
                elif fields[0] in ("input", "output", "latency") and len(fields) == 9:
                    kind, port, clock, check, edge, value, slew, load, route = fields
                    rows.append({"kind": kind, "port": port, "clock": clock, "check": check, "edge": edge,
                                 "value": float(value), "slew": float(slew), "load": float(load),
                                 "path": route})
                else:
                    raise ValueError
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not rows or not clock_slews or not ports:
        raise ParseError(f"{path} holds no figures")
    return rows, clock_slews, ports, asynchronous


def model_figure(table, row, clock_slew, pin_capacitance):
    # The parent counts the model pin's own capacitance into the load of an
    # output net, as it does for any driver
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": row["slew"],
             "input_net_transition": clock_slew,
             "total_output_net_capacitance": row["load"] + pin_capacitance}
    return table.lookup(**{variable: point[variable] for variable in table.variables if variable in point})


def summarize(pairs, check, tolerance):
    """Worst block figure with its model figure, and the largest difference."""
    larger = WORSE_IS_LARGER[check]
    worst_row, worst_model = max(pairs, key=lambda pair: pair[0]["value"] if larger else -pair[0]["value"])
    far_row, far_model = max(pairs, key=lambda pair: abs(pair[1] - pair[0]["value"]))
    notes = []
    through = {row["port"] for row, _ in pairs if row["path"] == "macro"}
    if worst_row["path"] == "macro":
        notes.append("estimate: a macro is on the worst path")
    elif through:
        notes.append(f"{len(through)} ports with a macro on the path, estimates")
    if worst_row["path"] == "bound":
        notes.append("bounded in the block by set_max_delay")
    return {"block": f"{worst_row['value']:.2f}", "model": f"{worst_model:.2f}",
            "diff": f"{worst_model - worst_row['value']:.2f}",
            "largest": f"{far_model - far_row['value']:.2f}",
            "at": f"{far_row['port']} {far_row['edge']}",
            "failed": abs(far_model - far_row["value"]) > tolerance,
            "distance": abs(far_model - far_row["value"]), "notes": notes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("figures")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    try:
        arcs, capacitance = read_model(arguments.model, arguments.cell)
        rows, clock_slews, ports, asynchronous = read_block(arguments.figures)
        unknown = sorted(port for port in set(ports) | {key[0] for key in arcs if not key[2].startswith("latency")}
                         if group_of(port) is None)
        if unknown:
            raise ParseError(f"ports in no group: {', '.join(unknown[:5])}")
    except (OSError, ValueError, ParseError) as error:
        print(f"cannot compare: {error}")
        return 2
    print(f"model {arguments.model}: {len(arcs)} arcs on {len({key[0] for key in arcs})} pins")

    # Compare each port and edge, and gather by group, clock and check
    compared = defaultdict(list)
    missing = defaultdict(set)
    extra = defaultdict(set)
    used = set()
    for row in rows:
        latency = row["kind"] == "latency"
        key = (row["port"], row["port"] if latency else row["clock"], row["check"])
        where = (row["port"] if latency else group_of(row["port"]), row["clock"], row["check"])
        tables = arcs.get(key)
        if tables is None or row["edge"] not in tables:
            missing[where].add(row["port"])
            continue
        used.add(key)
        pin_capacitance = capacitance.get(row["port"], 0.0) if row["kind"] == "output" else 0.0
        try:
            model = model_figure(tables[row["edge"]], row, clock_slews[row["clock"]], pin_capacitance)
        except (KeyError, ParseError) as error:
            print(f"cannot compare: {row['port']} {row['check']}: {error}")
            return 2
        compared[where].append((row, model))
    clocked = defaultdict(set)
    for key in set(arcs) - used:
        port, clock, check = key
        if port in asynchronous and check in CLOCKED_CHECKS:
            clocked[port].add(check)
            continue
        extra[(port if check.startswith("latency") else group_of(port), clock, check)].add(port)

    # An asynchronous input must have no setup or hold arc, since the SoC
    # would time it as a clocked input. Its bound stays a figure for the
    # SoC's reset tree.
    async_groups = defaultdict(list)
    for port, figure in asynchronous.items():
        async_groups[(group_of(port), figure["clock"], "async")].append(port)

    # Make one line for each group, clock and check, and one for each group
    # that has no figure on either side
    lines = []
    for where in set(compared) | set(missing) | set(extra):
        line = {"where": where, "ports": len({row["port"] for row, _ in compared[where]} | missing[where]),
                "block": "-", "model": "-", "diff": "-", "largest": "-", "at": "",
                "failed": False, "distance": 0.0, "notes": []}
        if compared[where]:
            line.update(summarize(compared[where], where[2], arguments.tolerance))
        if missing[where]:
            line["failed"] = True
            line["notes"].append(f"{len(missing[where])} ports without a model arc "
                                 f"({', '.join(sorted(missing[where])[:3])})")
        if extra[where]:
            line["failed"] = True
            line["notes"].append(f"{len(extra[where])} model arcs without a block path "
                                 f"({', '.join(sorted(extra[where])[:3])})")
        lines.append(line)
    for where, members in async_groups.items():
        bound = max(asynchronous[port]["bound"] for port in members)
        slack = min(asynchronous[port]["slack"] for port in members)
        arcs_found = sorted(port for port in members if clocked[port])
        absent = sorted(port for port in members if port not in capacitance)
        notes = [f"asynchronous, bounded at {bound:.1f} ps to its synchronizer with {slack:.1f} ps slack"]
        if absent:
            notes.append(f"{len(absent)} ports without a pin capacitance in the model ({', '.join(absent[:3])})")
        if arcs_found:
            checks = sorted({check for port in arcs_found for check in clocked[port]})
            notes.append(f"{len(arcs_found)} ports with a clocked {' and '.join(checks)} arc in the model "
                         f"({', '.join(arcs_found[:3])}), which must have none")
        else:
            notes.append("no clocked arc in the model")
        lines.append({"where": where, "ports": len(members), "block": "-", "model": "-",
                      "diff": "-", "largest": "-", "at": "", "failed": bool(arcs_found or absent), "distance": 0.0,
                      "notes": notes})
    timed = {line["where"][0] for line in lines}
    for name in sorted({group_of(port) for port in ports} - timed):
        count = sum(1 for port in ports if group_of(port) == name)
        lines.append({"where": (name, "-", "-"), "ports": count, "block": "-", "model": "-", "diff": "-",
                      "largest": "-", "at": "", "failed": False, "distance": 0.0,
                      "notes": ["no path in the block and no arc in the model"]})

    # Print them by group, clock and check
    order = {name: index for index, name in enumerate(GROUPS)}
    checks = {check: index for index, check in enumerate(CHECK_ORDER)}
    lines.sort(key=lambda line: (order.get(line["where"][0], len(order)), line["where"][0], line["where"][1],
                                 checks.get(line["where"][2], -1)))
    print(f"{'group':<10} {'clock':<5} {'check':<11} {'ports':>5} {'block ps':>9} {'model ps':>9} "
          f"{'diff ps':>8} {'largest':>8}  {'at':<22} verdict")
    for line in lines:
        name, clock, check = line["where"]
        verdict = "FAIL" if line["failed"] else "pass"
        notes = f"  {'; '.join(line['notes'])}" if line["notes"] else ""
        print(f"{name:<10} {clock:<5} {check:<11} {line['ports']:>5} {line['block']:>9} {line['model']:>9} "
              f"{line['diff']:>8} {line['largest']:>8}  {line['at']:<22} {verdict}{notes}")

    failures = sum(1 for line in lines if line["failed"])
    summary = (f"{len(lines)} rows, {sum(len(pairs) for pairs in compared.values())} figures, "
               f"{len(asynchronous)} asynchronous inputs, "
               f"largest difference {max(line['distance'] for line in lines):.2f} ps "
               f"against {arguments.tolerance:.2f} ps")
    if failures:
        print(f"FAIL: {failures} of {summary}")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
