#!/usr/bin/env python3
"""Wrapper, comparison and grade correction of the hand-off timing models."""

import argparse
import re
import sys

TOLERANCE = 2.0

# Arcs that a model gets wrong on the safe side when its value is larger
LARGER_IS_SAFE = {"setup", "hold", "max_delay", "combinational_max"}
TIMING_TYPES = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "max_delay": "rising_edge",
    "min_delay": "rising_edge",
    "combinational_max": "combinational",
    "combinational_min": "combinational",
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name, first, parent):
        self.kind = kind
        self.name = name
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []
        self.attributes = {}
        self.tables = {}


GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"\s*\}\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;\s*$")


def read_liberty(path):
    """Lines of the file and the tree of its groups; any other line fails."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    root = Group("root", "", -1, None)
    group = root
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            child = Group(match.group(1), match.group(2), number, group)
            group.children.append(child)
            group = child
            continue
        if CLOSE.match(line):
            if group is root:
                raise LibertyError(f"{path}:{number + 1}: unbalanced brace")
            group.last = number
            group = group.parent
            continue
        match = COMPLEX.match(line)
        if match:
            group.attributes[match.group(1)] = match.group(2)
            if match.group(1) == "values":
                group.parent.tables[group.kind] = (group, number)
            continue
        match = SIMPLE.match(line)
        if match:
            group.attributes[match.group(1)] = match.group(2).strip('"')
            continue
        raise LibertyError(f"{path}:{number + 1}: unparsed line: {line.strip()}")
    if group is not root:
        raise LibertyError(f"{path}: {group.kind} {group.name} is not closed")
    return lines, root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def model_cell(root):
    cells = [group for group in walk(root) if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, one expected")
    return cells[0]


def values_of(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def interpolate(axis, values, point):
    """A one-dimensional table at one point, extrapolated linearly as OpenSTA does."""
    if len(axis) == 1:
        return values[0]
    index = max(1, min(len(axis) - 1, sum(1 for value in axis if value < point)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def cell_derates(path):
    """Late and early data cell derates of the grade's global set_timing_derate lines."""
    derates = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_timing_derate\s+-(late|early)\s+-cell_delay\s+(-data\s+)?([\d.]+)\s*$", line)
            if match and (match.group(1) == "late" or match.group(2)):
                derates[match.group(1)] = float(match.group(3))
    if set(derates) != {"late", "early"}:
        raise LibertyError(f"{path}: no global late and early data cell derates")
    return derates


# Wrapper
def write_wrapper(args):
    lines, root = read_liberty(args.liberty)
    cell = model_cell(root)
    types = {}
    for group in walk(root):
        if group.kind == "type":
            types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    ports = []
    for group in cell.children:
        if group.kind == "bus":
            bus_type = group.attributes.get("bus_type", group.name)
            if bus_type not in types:
                raise LibertyError(f"bus {group.name} has no type")
            directions = {pin.attributes.get("direction") for pin in group.children if pin.kind == "pin"}
            if len(directions) != 1:
                raise LibertyError(f"bus {group.name} has pins of directions {directions}")
            high, low = types[bus_type]
            ports.append((group.name, directions.pop(), f"[{high}:{low}] "))
        elif group.kind == "pin" and group.name not in ("VDD", "VSS"):
            ports.append((group.name, group.attributes.get("direction"), ""))
    if not ports:
        raise LibertyError(f"{args.liberty}: cell {cell.name} has no ports")
    with open(args.output, "w") as stream:
        stream.write(f"module {cell.name}_check ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, width in ports:
            stream.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
        stream.write(f"  {cell.name} model (\n    {connections}\n  );\nendmodule\n")


# Tables of the timing session
def read_table(path):
    """{(port, arc, clock, edge): value} and {port: direction}."""
    arcs = {}
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) == 3 and fields[1] in ("input", "output"):
                    ports[fields[2]] = fields[1]
                continue
            if len(fields) != 5 or fields[1] not in TIMING_TYPES or fields[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
            key = tuple(fields[:4])
            value = float(fields[4])
            if key in arcs:
                # Paths to one output edge may come from either input edge
                if not key[1].startswith("combinational"):
                    raise LibertyError(f"{path}:{number}: {' '.join(key)} timed twice")
                value = max(value, arcs[key]) if key[1] in LARGER_IS_SAFE else min(value, arcs[key])
            arcs[key] = value
    if not arcs:
        raise LibertyError(f"{path}: no arcs")
    return arcs, ports


def optimism(arc, netlist, model):
    """How far the model's value lies on the unsafe side of the netlist's."""
    return netlist - model if arc in LARGER_IS_SAFE else model - netlist


# Comparison
def compare(args):
    netlist, netlist_ports = read_table(args.netlist)
    model, model_ports = read_table(args.model)
    failures = []
    rows = []
    for key in sorted(set(netlist) | set(model)):
        port, arc, clock, edge = key
        if key not in model:
            rows.append((key, netlist[key], None, None, "FAIL no model arc"))
            failures.append(f"{' '.join(key)} has no model arc")
        elif key not in netlist:
            rows.append((key, None, model[key], None, "FAIL no netlist path"))
            failures.append(f"{' '.join(key)} has no netlist path")
        else:
            gap = optimism(arc, netlist[key], model[key])
            verdict = "FAIL" if gap > TOLERANCE else "ok"
            rows.append((key, netlist[key], model[key], gap, verdict))

    # Every port has paths, unless the mode holds it constant
    timed = {key[0].split(">")[0] for key in netlist} | {key[0].split(">")[-1] for key in netlist}
    modelled = {key[0].split(">")[0] for key in model} | {key[0].split(">")[-1] for key in model}
    if set(netlist_ports) != set(model_ports):
        failures.append("ports differ: " + " ".join(sorted(set(netlist_ports) ^ set(model_ports))))
    for port in sorted(netlist_ports):
        if port in args.held:
            continue
        if port not in timed:
            failures.append(f"{port}: no path found in the netlist")
        if port not in modelled:
            failures.append(f"{port}: no arc found in the model")

    with open(args.output, "w") as stream:
        stream.write(f"# {args.title}\n")
        stream.write("# optimism is how far the model lies on the unsafe side of the graded netlist,"
                     f" and more than {TOLERANCE:.0f} ps fails\n")
        stream.write(f"{'port':32} {'arc':17} {'clock':8} {'edge':5} {'netlist_ps':>10} {'model_ps':>10}"
                     f" {'optimism_ps':>11}  verdict\n")
        order = sorted(rows, key=lambda row: -row[3] if row[3] is not None else float("-inf"))
        for key, netlist_value, model_value, gap, verdict in order:
            port, arc, clock, edge = key
            stream.write(f"{port:32} {arc:17} {clock:8} {edge:5} {shown(netlist_value):>10}"
                         f" {shown(model_value):>10} {shown(gap):>11}  {verdict}\n")
        stream.write("\n# worst optimism by arc\n")
        for arc in TIMING_TYPES:
            gaps = [(row[3], row[0][0], row[0][3]) for row in rows if row[0][1] == arc and row[3] is not None]
            if gaps:
                gap, port, edge = max(gaps)
                stream.write(f"# {arc:17} {gap:8.1f} ps at {port} {edge}, {len(gaps)} arcs\n")
        for failure in failures:
            stream.write(f"# FAIL {failure}\n")

    optimistic = [row for row in rows if row[3] is not None and row[3] > TOLERANCE]
    worst = max((row for row in rows if row[3] is not None), key=lambda row: row[3], default=None)
    summary = f"{len(rows)} arcs, {len(optimistic)} optimistic by more than {TOLERANCE:.0f} ps"
    if worst:
        summary += f", worst {worst[3]:.1f} ps at {' '.join(worst[0])}"
    if failures:
        summary += f", {len(failures)} not compared ({failures[0]})"
    passed = not optimistic and not failures
    print(f"{'PASS' if passed else 'FAIL'} model_check {args.title}: {summary}, table in {args.output}")
    if args.measure:
        return 1 if failures else 0
    return 0 if passed else 1


def shown(value):
    return "-" if value is None else f"{value:.1f}"


# Correction
def correct(args):
    lines, root = read_liberty(args.liberty)
    netlist, _ = read_table(args.netlist)
    model, _ = read_table(args.model)
    if set(netlist) != set(model):
        missing = sorted(set(netlist) ^ set(model))
        raise LibertyError(f"netlist and model arcs differ, first {' '.join(missing[0])}")
    cell = model_cell(root)
    derates = cell_derates(args.grade)
    supplies = {pin.name for pin in cell.children if pin.kind == "pin"} & {"VDD", "VSS"}
    if len(supplies) != 2:
        raise LibertyError(f"{args.liberty}: VDD and VSS pins are needed for the arc conditions")

    groups = {}
    for pin in walk(cell):
        if pin.kind != "pin":
            continue
        for timing in pin.children:
            # The clock tree path arcs give the receiver's tree its insertion
            # delay and time no path, so they are left as written.
            if timing.kind == "timing" and "clock_tree_path" not in timing.attributes.get("timing_type", ""):
                key = (pin.name, timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                if key in groups:
                    raise LibertyError(f"two {key[2]} arcs from {key[1]} to {key[0]}")
                groups[key] = timing

    replaced = {}
    appended = {}
    shifts = {}
    for key, value in netlist.items():
        port, arc, clock, edge = key
        if arc in ("combinational_max", "combinational_min"):
            source, port = port.split(">")
        else:
            source = clock
        shifts.setdefault((port, source, TIMING_TYPES[arc], arc in ("min_delay", "combinational_min")), {})[edge] = \
            value - model[key]
    used = set()
    for (port, source, timing_type, minimum), edges in shifts.items():
        timing = groups.get((port, source, timing_type))
        if timing is None:
            raise LibertyError(f"no {timing_type} arc from {source} to {port}")
        used.add((port, source, timing_type))
        if timing_type in ("setup_rising", "hold_rising"):
            table_names = {"rise": "rise_constraint", "fall": "fall_constraint"}
        else:
            table_names = {"rise": "cell_rise", "fall": "cell_fall"}
        edits = {}
        for edge, shift in edges.items():
            if table_names[edge] not in timing.tables:
                raise LibertyError(f"{timing_type} arc from {source} to {port} has no {table_names[edge]}")
            table, number = timing.tables[table_names[edge]]
            values = values_of(table.attributes["values"])
            shifted = [value + shift for value in values]

            # Load slope of a delay table
            # The shift is exact at the check's load only. The driver's own
            # delay grows with the load by the cell derate in the graded
            # netlist, so the table's slope is scaled by it about that load.
            if "index_1" in table.attributes and "cell_" in table_names[edge]:
                axis = values_of(table.attributes["index_1"])
                at_load = interpolate(axis, values, args.load)
                scale = derates["early" if minimum else "late"] - 1.0
                shifted = [value + scale * (raw - at_load) for value, raw in zip(shifted, values)]
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            edits[number] = indent + 'values("' + ",".join(f"{value:.5f}" for value in shifted) + '");'
        if minimum:
            # A Liberty arc holds one value, so the early delay goes into a
            # second arc between the same pins, and the receiver takes the
            # smaller of the two for hold and the larger for setup. OpenSTA
            # maps arcs with the same pins, role and condition onto the first
            # one's tables, so each of the two gets a condition of its own,
            # true whenever the block is powered.
            type_line = [number for number in range(timing.first, timing.last + 1)
                         if re.match(r"\s*timing_type\s*:", lines[number])][0]
            indent = lines[type_line][:len(lines[type_line]) - len(lines[type_line].lstrip())]
            if "when" in timing.attributes:
                raise LibertyError(f"{timing_type} arc from {source} to {port} already has a condition")
            appended.setdefault(type_line, []).append(f'{indent}when : "VDD";')
            copy = [edits.get(number, lines[number]) for number in range(timing.first, timing.last + 1)]
            copy.insert(type_line - timing.first + 1, f'{indent}when : "!VSS";')
            appended.setdefault(timing.last, []).extend(copy)
        else:
            replaced.update(edits)
    unmeasured = sorted(set(groups) - used)
    if unmeasured:
        raise LibertyError(f"{len(unmeasured)} model arcs were not measured, first {unmeasured[0]}")

    comment = [number for number, line in enumerate(lines) if re.match(r"\s*comment\s*:", line)]
    if len(comment) != 1 or comment[0] > cell.first:
        raise LibertyError(f"{args.liberty}: no library comment to hold the note")
    line = lines[comment[0]]
    indent = line[:len(line) - len(line.lstrip())]
    origin = re.match(r'\s*comment\s*:\s*"(.*?)(?: The arcs .*)?";\s*$', line)
    if not origin:
        raise LibertyError(f"{args.liberty}: unparsed comment {line.strip()}")
    replaced[comment[0]] = f'{indent}comment : "{(origin.group(1) + " " + args.note).strip()}";'

    output = []
    for number, line in enumerate(lines):
        output.append(replaced.get(number, line))
        output.extend(appended.get(number, []))
    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    largest = max(shifts.items(), key=lambda item: max(abs(shift) for shift in item[1].values()))
    print(f"PASS model_correct {args.output}: {len(netlist)} arc values shifted, largest"
          f" {max(largest[1].values(), key=abs):+.1f} ps on {largest[0][2]} {largest[0][1]} to {largest[0][0]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("liberty")
    wrapper.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("netlist")
    check.add_argument("model")
    check.add_argument("output")
    check.add_argument("--title", required=True)
    check.add_argument("--held", nargs="*", default=[])
    check.add_argument("--measure", action="store_true",
                       help="fail only when the comparison can't be made, for the raw model")
    fix = commands.add_parser("correct")
    fix.add_argument("liberty")
    fix.add_argument("netlist")
    fix.add_argument("model")
    fix.add_argument("output")
    fix.add_argument("--note", required=True)
    fix.add_argument("--grade", required=True, help="the SDC that sets the grade's derates")
    fix.add_argument("--load", type=float, required=True, help="output load of the check, fF")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
            return 0
        return compare(args) if args.command == "compare" else correct(args)
    except (LibertyError, OSError, ValueError, KeyError) as error:
        print(f"FAIL model_{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
