#!/usr/bin/env python3
"""Wrapper, comparison and grade fit of the hand-off timing models."""

import argparse
import re
import sys

TOLERANCE = 2.0

# Output transitions are compared and shown but not judged, because the
# limit is on the arcs' timing
TRANSITIONS = {"max_slew", "min_slew", "combinational_max_slew", "combinational_min_slew"}

# Arcs that a model gets wrong on the safe side when its value is larger
LARGER_IS_SAFE = {"setup", "hold", "max_delay", "combinational_max", "max_slew", "combinational_max_slew"}
TIMING_TYPES = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "max_delay": "rising_edge",
    "min_delay": "rising_edge",
    "combinational_max": "combinational",
    "combinational_min": "combinational",
    "max_slew": "rising_edge",
    "min_slew": "rising_edge",
    "combinational_max_slew": "combinational",
    "combinational_min_slew": "combinational",
}

# Table axes of each timing type, as fields of a point (clock ps, data ps, load fF)
AXES = {
    "setup_rising": (0, 1),
    "hold_rising": (0, 1),
    "rising_edge": (0, 2),
    "combinational": (1, 2),
}
VARIABLES = {
    "setup_rising": ("related_pin_transition", "constrained_pin_transition"),
    "hold_rising": ("related_pin_transition", "constrained_pin_transition"),
    "rising_edge": ("input_net_transition", "total_output_net_capacitance"),
    "combinational": ("input_net_transition", "total_output_net_capacitance"),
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


# Parasitics of the output nets
def write_port_spef(args):
    """The SPEF's header and the nets of its output ports, with only the names that they use."""
    header = []
    names = {}
    nets = []
    with open(args.spef) as stream:
        section = "header"
        block = None
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
            if line.startswith("*D_NET"):
                section = "nets"
                block = [line]
                drives_port = False
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = line
                continue
            if section == "nets":
                if block is None:
                    continue
                block.append(line)
                if re.match(r"\*P\s+\S+\s+O\b", line):
                    drives_port = True
                if line.startswith("*END"):
                    if drives_port:
                        nets.append(block)
                    block = None
                continue
            header.append(line)
    if not nets:
        raise LibertyError(f"{args.spef}: no net of an output port")
    used = set()
    for block in nets:
        for line in block:
            used.update(re.findall(r"\*\d+", line))
    with open(args.output, "w") as stream:
        stream.writelines(header[:next(i for i, line in enumerate(header) if line.startswith("*PORTS"))])
        stream.write("*NAME_MAP\n")
        stream.writelines(names[name] for name in sorted(used, key=lambda name: int(name[1:])) if name in names)
        stream.write("\n")
        for block in nets:
            stream.writelines(block)
            stream.write("\n")
    print(f"PASS model_port_spef {args.output}: {len(nets)} output nets of {args.spef}")


# Tables of the timing session
def point_of(text):
    """A point written as clock_ps/data_ps/load_fF."""
    fields = text.split("/")
    if len(fields) != 3:
        raise LibertyError(f"point {text}, expected clock_ps/data_ps/load_fF")
    return tuple(float(field) for field in fields)


def point_name(point):
    return "/".join(f"{value:g}" for value in point)


def read_table(path):
    """{(port, arc, clock, edge): {point: value}} and {port: direction}."""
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
            if len(fields) != 8 or fields[1] not in TIMING_TYPES or fields[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
            key = tuple(fields[:4])
            point = tuple(float(field) for field in fields[4:7])
            value = float(fields[7])
            values = arcs.setdefault(key, {})
            if point in values:
                # Paths to one output edge may come from either input edge
                if not key[1].startswith("combinational"):
                    raise LibertyError(f"{path}:{number}: {' '.join(key)} timed twice at {point_name(point)}")
                value = max(value, values[point]) if key[1] in LARGER_IS_SAFE else min(value, values[point])
            values[point] = value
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
    points = [point_of(text) for text in args.points]
    failures = []
    missing = {point: [] for point in points}
    rows = []
    for point in points:
        measured = {side: {key: values[point] for key, values in table.items() if point in values}
                    for side, table in (("netlist", netlist), ("model", model))}
        for side, values in measured.items():
            if not values:
                missing[point].append(f"{point_name(point)} was not timed on the {side}")
        if not measured["netlist"] or not measured["model"]:
            continue
        for key in sorted(set(measured["netlist"]) | set(measured["model"])):
            netlist_value = measured["netlist"].get(key)
            model_value = measured["model"].get(key)
            if model_value is None or netlist_value is None:
                side = "model arc" if model_value is None else "netlist path"
                rows.append((point, key, netlist_value, model_value, None, f"FAIL no {side}"))
                missing[point].append(f"{' '.join(key)} has no {side} at {point_name(point)}")
                continue
            gap = optimism(key[1], netlist_value, model_value)
            verdict = "ok" if gap <= TOLERANCE else "shown" if key[1] in TRANSITIONS else "FAIL"
            rows.append((point, key, netlist_value, model_value, gap, verdict))

    for point in points:
        failures.extend(missing[point])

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

    # Worst optimism per point and arc
    summaries = []
    for point in points:
        compared = [row for row in rows if row[0] == point and row[4] is not None]
        worst = {}
        for row in compared:
            arc = row[1][1]
            if arc not in worst or row[4] > worst[arc][4]:
                worst[arc] = row
        over = sum(1 for row in compared if row[5] == "FAIL")
        summaries.append((point, compared, worst, over, missing[point]))

    with open(args.output, "w") as stream:
        stream.write(f"# {args.title}\n")
        stream.write("# optimism is how far the model lies on the unsafe side of the graded netlist,"
                     f" and more than {TOLERANCE:.0f} ps fails; points are clock transition (ps),"
                     " data transition (ps) and output load (fF)\n")
        stream.write(f"{'port':32} {'arc':22} {'clock':8} {'edge':5} {'point':>10} {'netlist_ps':>10}"
                     f" {'model_ps':>10} {'optimism_ps':>11}  verdict\n")
        order = sorted(rows, key=lambda row: -row[4] if row[4] is not None else float("-inf"))
        for point, key, netlist_value, model_value, gap, verdict in order:
            port, arc, clock, edge = key
            stream.write(f"{port:32} {arc:22} {clock:8} {edge:5} {point_name(point):>10} {shown(netlist_value):>10}"
                         f" {shown(model_value):>10} {shown(gap):>11}  {verdict}\n")
        stream.write("\n# worst optimism by point and arc\n")
        for point, compared, worst, over, lost in summaries:
            for arc in TIMING_TYPES:
                if arc in worst:
                    row = worst[arc]
                    count = sum(1 for other in compared if other[1][1] == arc)
                    stream.write(f"# {point_name(point):>10} {arc:22} {row[4]:8.1f} ps at {row[1][0]} {row[1][3]},"
                                 f" {count} arcs\n")
        for failure in failures:
            stream.write(f"# FAIL {failure}\n")

    for point, compared, worst, over, lost in summaries:
        figures = ", ".join(f"{arc} {worst[arc][4]:.1f}" for arc in TIMING_TYPES if arc in worst)
        judged = sum(1 for row in compared if row[1][1] not in TRANSITIONS)
        verdict = "PASS" if compared and not over and not lost else "FAIL"
        line = f"{verdict} model_check {args.title} at {point_name(point)}: {judged} arcs, {over} over"
        line += f" {TOLERANCE:.0f} ps, worst {figures + ' ps' if figures else 'none'}"
        if lost:
            line += f", {len(lost)} not compared ({lost[0]})"
        print(line)
    optimistic = [row for row in rows if row[5] == "FAIL"]
    judged = [row for row in rows if row[1][1] not in TRANSITIONS]
    worst = max((row for row in judged if row[4] is not None), key=lambda row: row[4], default=None)
    summary = f"{len(points)} points, {len(judged)} arcs, {len(optimistic)} optimistic by more than {TOLERANCE:.0f} ps"
    if worst:
        summary += f", worst {worst[4]:.1f} ps at {' '.join(worst[1])} {point_name(worst[0])}"
    transitions = [row for row in rows if row[1][1] in TRANSITIONS and row[4] is not None]
    if transitions:
        slowest = max(transitions, key=lambda row: row[4])
        summary += f", output transitions {slowest[4]:.1f} ps at worst ({' '.join(slowest[1][:2])} {point_name(slowest[0])})"
    if failures:
        summary += f", {len(failures)} not compared ({failures[0]})"
    passed = bool(judged) and not optimistic and not failures
    print(f"{'PASS' if passed else 'FAIL'} model_check {args.title}: {summary}, table in {args.output}")
    if args.measure:
        return 1 if failures or not judged else 0
    return 0 if passed else 1


def shown(value):
    return "-" if value is None else f"{value:.1f}"


# Fit
def table_grid(values, axes, larger_is_safe, what):
    """Index values and rows of a two-dimensional table from the measured points."""
    cells = {}
    for point, value in values.items():
        cell = (point[axes[0]], point[axes[1]])
        if cell in cells:
            value = max(value, cells[cell]) if larger_is_safe else min(value, cells[cell])
        cells[cell] = value
    first = sorted({cell[0] for cell in cells})
    second = sorted({cell[1] for cell in cells})
    if len(first) < 2 or len(second) < 2:
        raise LibertyError(f"{what}: fewer than two fit values on an axis")

    # Cells off the measured cross
    # The fit points form a cross through one anchor, a full row and a full
    # column. Every other cell takes the change along the row and the change
    # along the column as adding up, which the check's points test.
    missing = [(x, y) for x in first for y in second if (x, y) not in cells]
    if missing:
        rows = [x for x in first if all((x, y) in cells for y in second)]
        columns = [y for y in second if all((x, y) in cells for x in first)]
        if not rows or not columns:
            raise LibertyError(f"{what}: no fit point at {missing[0][0]:g}, {missing[0][1]:g} and no full cross")
        row, column = rows[0], columns[0]
        for x, y in missing:
            cells[(x, y)] = cells[(x, column)] + cells[(row, y)] - cells[(row, column)]
    return first, second, [[cells[(x, y)] for y in second] for x in first]


def pin_capacitance(pin):
    for group in (pin, pin.parent):
        if "capacitance" in group.attributes:
            return float(group.attributes["capacitance"])
    return 0.0


def axis_text(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def fit(args):
    lines, root = read_liberty(args.liberty)
    netlist, _ = read_table(args.netlist)
    points = {point_of(text) for text in args.points}
    cell = model_cell(root)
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

    # Netlist values at the fit points, by model arc
    measured = {}
    for (port, arc, clock, edge), values in netlist.items():
        values = {point: value for point, value in values.items() if point in points}
        if not values:
            continue
        source = clock
        if arc.startswith("combinational"):
            source, port = port.split(">")
        measured.setdefault((port, source, TIMING_TYPES[arc]), {})[(arc, edge)] = values
    fitted = set(measured)
    unknown = sorted(fitted - set(groups))
    if unknown:
        raise LibertyError(f"no {unknown[0][2]} arc from {unknown[0][1]} to {unknown[0][0]} in the model")
    unmeasured = sorted(set(groups) - fitted)
    if unmeasured:
        raise LibertyError(f"{len(unmeasured)} model arcs were not measured, first {unmeasured[0]}")

    # Tables of each arc
    # A delay arc holds one value per table, so the early delay goes into a
    # second arc between the same pins, and the receiver takes the smaller
    # of the two for hold and the larger for setup. OpenSTA maps arcs with
    # the same pins, role and condition onto the first one's tables, so each
    # of the two gets a condition of its own, true whenever the block is
    # powered.
    templates = {}
    replaced = {}
    appended = {}
    tables = 0
    for key, timing in groups.items():
        port, source, timing_type = key
        arcs = measured[key]
        if timing_type in ("setup_rising", "hold_rising"):
            arc = timing_type.split("_")[0]
            sides = [(None, {"rise_constraint": (arc, "rise"), "fall_constraint": (arc, "fall")})]
        else:
            sides = []
            for extreme in ("max", "min"):
                if timing_type == "combinational":
                    delay, slew = f"combinational_{extreme}", f"combinational_{extreme}_slew"
                else:
                    delay, slew = f"{extreme}_delay", f"{extreme}_slew"
                sides.append(("VDD" if extreme == "max" else "!VSS",
                              {"cell_rise": (delay, "rise"), "cell_fall": (delay, "fall"),
                               "rise_transition": (slew, "rise"), "fall_transition": (slew, "fall")}))
        if "when" in timing.attributes and timing_type not in ("setup_rising", "hold_rising"):
            raise LibertyError(f"{timing_type} arc from {source} to {port} already has a condition")
        type_line = [number for number in range(timing.first, timing.last + 1)
                     if re.match(r"\s*timing_type\s*:", lines[number])][0]
        indent = lines[type_line][:len(lines[type_line]) - len(lines[type_line].lstrip())]
        copies = []
        for condition, names in sides:
            edits = {}
            for name, (arc, edge) in names.items():
                if name not in timing.tables:
                    continue
                table, _ = timing.tables[name]
                if (arc, edge) not in arcs:
                    raise LibertyError(f"{timing_type} arc from {source} to {port}: {arc} {edge} not measured")
                first, second, rows = table_grid(arcs[(arc, edge)], AXES[timing_type], arc in LARGER_IS_SAFE,
                                                 f"{arc} {edge} from {source} to {port}")
                template = templates.setdefault((VARIABLES[timing_type], tuple(first), tuple(second)),
                                                f"rxeq_fit_{len(templates) + 1}")

                # A reader adds the output pin's own capacitance to the load
                # that it looks up, so the load index of a delay table is
                # moved up by it to keep each value at its measured load.
                if timing_type in ("rising_edge", "combinational"):
                    second = [load + pin_capacitance(timing.parent) for load in second]
                table_indent = lines[table.first][:len(lines[table.first]) - len(lines[table.first].lstrip())]
                inner = table_indent + "  "
                values = ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
                edits[table.first] = [f"{table_indent}{name}({template}) {{",
                                      f"{inner}index_1({axis_text(first)});",
                                      f"{inner}index_2({axis_text(second)});",
                                      f"{inner}values({values});",
                                      f"{table_indent}}}"]
                for number in range(table.first + 1, table.last + 1):
                    edits[number] = []
                tables += 1
            copy = []
            for number in range(timing.first, timing.last + 1):
                copy.extend(edits.get(number, [lines[number]]))
                if number == type_line and condition:
                    copy.append(f'{indent}when : "{condition}";')
            copies.append(copy)
        replaced[timing.first] = [line for copy in copies for line in copy]
        for number in range(timing.first + 1, timing.last + 1):
            replaced[number] = []

    # Templates after the library's own
    library_templates = [group for group in root.children[0].children if group.kind == "lu_table_template"]
    if not library_templates:
        raise LibertyError(f"{args.liberty}: no lu_table_template to place the fit's templates after")
    after = library_templates[-1].last
    for (variables, first, second), name in templates.items():
        appended.setdefault(after, []).extend([
            f"  lu_table_template({name}) {{",
            f"    variable_1 : {variables[0]};",
            f"    variable_2 : {variables[1]};",
            f"    index_1({axis_text(first)});",
            f"    index_2({axis_text(second)});",
            "  }"])

    comment = [number for number, line in enumerate(lines) if re.match(r"\s*comment\s*:", line)]
    if len(comment) != 1 or comment[0] > cell.first:
        raise LibertyError(f"{args.liberty}: no library comment to hold the note")
    line = lines[comment[0]]
    indent = line[:len(line) - len(line.lstrip())]
    origin = re.match(r'\s*comment\s*:\s*"(.*?)(?: The arcs .*)?";\s*$', line)
    if not origin:
        raise LibertyError(f"{args.liberty}: unparsed comment {line.strip()}")
    replaced[comment[0]] = [f'{indent}comment : "{(origin.group(1) + " " + args.note).strip()}";']

    output = []
    for number, line in enumerate(lines):
        output.extend(replaced.get(number, [line]))
        output.extend(appended.get(number, []))
    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"PASS model_fit {args.output}: {tables} tables of {len(groups)} arcs on {len(points)} fit points,"
          f" {len(templates)} templates")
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
    check.add_argument("--points", nargs="+", required=True, help="points as clock_ps/data_ps/load_fF")
    fix = commands.add_parser("fit")
    fix.add_argument("liberty")
    fix.add_argument("netlist")
    fix.add_argument("output")
    fix.add_argument("--points", nargs="+", required=True, help="fit points as clock_ps/data_ps/load_fF")
    fix.add_argument("--note", required=True)
    spef = commands.add_parser("port-spef")
    spef.add_argument("spef")
    spef.add_argument("output")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
            return 0
        if args.command == "port-spef":
            write_port_spef(args)
            return 0
        return compare(args) if args.command == "compare" else fit(args)
    except (LibertyError, OSError, ValueError, KeyError) as error:
        print(f"FAIL model_{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
