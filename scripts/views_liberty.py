#!/usr/bin/env python3
"""Late and early Liberty views of the block from its nominal view and the arcs measured in OpenSTA, and the
comparison of a view's arcs with the routed netlist's."""

import argparse
import collections
import math
import re
import sys

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "max_clock_tree_path": "tree_max",
    "min_clock_tree_path": "tree_min",
}
TABLES = {
    "rise_constraint": ("rise", "check"),
    "fall_constraint": ("fall", "check"),
    "cell_rise": ("rise", "delay"),
    "cell_fall": ("fall", "delay"),
    "rise_transition": ("rise", "slew"),
    "fall_transition": ("fall", "slew"),
}
# Direction of the safe side of each kind of figure
SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1, "slew_late": 1, "slew_early": -1, "tree_max": 1, "tree_min": -1}
INTERFACES = ("hdr_in", "hdr_out", "meta_out", "cfg", "scan")
RESETS = ("core_rst_n", "cfg_rst_n")
LIMIT = 0.5


class Table:
    def __init__(self, port, kind, related, transition, role, values_line, index):
        self.port = port
        self.kind = kind
        self.related = related
        self.transition = transition
        self.role = role
        self.values_line = values_line
        self.index = index
        self.values = []
        self.capacitance = 0.0


def numbers(text, where):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        sys.exit(f"ERROR {where}: unparsed numbers '{text}'")


def read_liberty(path):
    """Lines of the file and its timing tables. Anything in a timing group that is not one of the tables
    above, or a table that is not on one line, stops the script."""
    lines = open(path).read().split("\n")
    tables = []
    stack = []
    pin = None
    timing = None
    table = None
    library = None
    cells = []
    capacitance = {}
    for number, line in enumerate(lines):
        where = f"{path}:{number + 1}"
        stripped = line.strip()
        group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", stripped)
        if group:
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(name)
            if name == "library":
                library = argument
            elif name == "cell":
                cells.append(argument)
            elif name == "pin":
                pin = argument
            elif name == "timing":
                if pin is None:
                    sys.exit(f"ERROR {where}: timing group outside a pin")
                timing = {"pin": pin, "attributes": {}, "tables": [], "line": number}
            elif timing is not None:
                if name not in TABLES:
                    sys.exit(f"ERROR {where}: unexpected group {name} in a timing group")
                table = {"name": name, "template": argument, "index": None, "values": None}
            continue
        if stripped == "}":
            if not stack:
                sys.exit(f"ERROR {where}: unbalanced braces")
            name = stack.pop()
            if name == "pin":
                pin = None
            elif name == "timing":
                tables.extend(close_timing(timing, path))
                timing = None
            elif timing is not None and name in TABLES:
                if table["values"] is None:
                    sys.exit(f"ERROR {where}: {table['name']} without values")
                timing["tables"].append(table)
                table = None
            continue
        if table is not None:
            found = re.match(r'^(index_1|values)\("([^"]*)"\);$', stripped)
            if not found:
                sys.exit(f"ERROR {where}: unparsed line in {table['name']}: {stripped}")
            if found.group(1) == "index_1":
                table["index"] = numbers(found.group(2), where)
            else:
                table["values"] = (number, numbers(found.group(2), where))
            continue
        if timing is None and pin is not None and stack[-1] == "pin":
            found = re.match(r"^capacitance\s*:\s*([-0-9.eE+]+)\s*;$", stripped)
            if found:
                capacitance[pin] = float(found.group(1))
        if timing is not None and stripped:
            found = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', stripped)
            if not found:
                sys.exit(f"ERROR {where}: unparsed line in a timing group: {stripped}")
            timing["attributes"][found.group(1)] = found.group(2).strip()
    if stack:
        sys.exit(f"ERROR {path}: {len(stack)} groups left open")
    if library is None or cells != ["issue_unit"]:
        sys.exit(f"ERROR {path}: expected library with the one cell issue_unit, found {cells}")
    for table in tables:
        if table.role == "delay" and table.port not in capacitance and not table.kind.startswith("tree"):
            sys.exit(f"ERROR {path}: output {table.port} has no capacitance")
        table.capacitance = capacitance.get(table.port, 0.0)
    return lines, tables, library


def close_timing(timing, path):
    where = f"{path}:{timing['line'] + 1}"
    timing_type = timing["attributes"].get("timing_type")
    if timing_type not in KINDS:
        sys.exit(f"ERROR {where}: timing_type {timing_type} of {timing['pin']} is not handled")
    kind = KINDS[timing_type]
    related = timing["attributes"].get("related_pin", timing["pin"] if kind.startswith("tree") else None)
    if related is None:
        sys.exit(f"ERROR {where}: {timing['pin']} {timing_type} without related_pin")
    found = []
    for table in timing["tables"]:
        transition, role = TABLES[table["name"]]
        if (kind in ("setup", "hold")) != (role == "check"):
            sys.exit(f"ERROR {where}: {table['name']} in a {timing_type} arc")
        line, values = table["values"]
        if table["template"] == "scalar":
            if len(values) != 1 or table["index"] is not None:
                sys.exit(f"ERROR {where}: scalar {table['name']} with {len(values)} values")
        elif table["index"] is None or len(table["index"]) != len(values):
            sys.exit(f"ERROR {where}: {table['name']} index and values differ in length")
        entry = Table(timing["pin"], kind, related, transition, role, line, table["index"])
        entry.values = values
        found.append(entry)
    return found


def read_measurements(path):
    """{(kind, port, transition, load): value} with value None for no constrained path, the clocks and SRAM
    marks of the ports, and the operating load."""
    values = {}
    clocks = {}
    sram = set()
    operating = None
    for number, line in enumerate(open(path)):
        if line.startswith("# operating load "):
            operating = float(line.split()[3])
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"ERROR {path}:{number + 1}: expected 7 fields: {line.strip()}")
        kind, port, clock, transition, load, value, mark = fields
        key = (kind, port, transition, load)
        if key in values:
            sys.exit(f"ERROR {path}:{number + 1}: {key} measured twice")
        try:
            values[key] = None if value == "-" else float(value)
        except ValueError:
            sys.exit(f"ERROR {path}:{number + 1}: unparsed value {value}")
        clocks[port] = clock
        if mark == "1":
            sram.add(port)
    if not values or operating is None:
        sys.exit(f"ERROR {path}: no measurements or no operating load")
    return values, clocks, sram, operating


def load_key(load):
    return f"{load:g}"


def interpolate(index, values, load):
    """Linear, and extrapolated from the end segments as OpenSTA does."""
    if index is None:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


# Measured kinds of each view. A late view carries the late clock-to-output and slew, an early view the
# early ones, and both carry the same checks and clock tree arcs.
ROLES = {
    "nominal": ("setup", "hold", "late", "early", "slew_late", "slew_early", "tree_max", "tree_min"),
    "late": ("setup", "hold", "late", "slew_late", "tree_max", "tree_min"),
    "early": ("setup", "hold", "early", "slew_early", "tree_max", "tree_min"),
}


def table_kinds(table):
    if table.kind == "output":
        return ("late", "early") if table.role == "delay" else ("slew_late", "slew_early")
    return (table.kind,)


def arc_points(tables, role):
    """{(kind, port, transition): table} of the kinds that a view of this role carries."""
    points = {}
    for table in tables:
        for kind in table_kinds(table):
            if kind not in ROLES[role]:
                continue
            key = (kind, table.port, table.transition)
            if key in points:
                sys.exit(f"ERROR {table.port}: two {kind} {table.transition} tables")
            points[key] = table
    return points


def optimism(kind, view, netlist):
    """How far the view's figure lies on the unsafe side of the netlist's. Checks and clock-to-output are
    measured as slacks, where a larger slack is the unsafe side, and slews as values."""
    if kind.startswith("slew_"):
        return SIGN[kind] * (netlist - view)
    return view - netlist


def rounded(value, sign):
    """Round to 0.01 ps towards the safe side."""
    if sign > 0:
        return math.ceil(value * 100 - 1e-6) / 100
    return math.floor(value * 100 + 1e-6) / 100


def lookup_offset(table):
    """The view looks an output table up at the port's load plus the pin's own capacitance, and a check at
    the input transition."""
    return table.capacitance if table.role in ("delay", "slew") else 0.0


def fit(table, index, old, grid, differences, sign):
    """The table shifted by the measured differences, interpolated at the index. A measured point that falls
    between two index points, where the table is interpolated, and is still short of the netlist there, raises
    both ends of that segment."""
    offset = lookup_offset(table)
    new = [value + sign * interpolate(grid, differences, point - offset) for point, value in zip(index, old)]
    raise_by = [0.0] * len(new)
    for point, difference in zip(grid, differences):
        lookup = point + offset
        if lookup > index[-1] * (1 + 1e-6):
            continue
        wanted = interpolate(index, old, lookup) + sign * difference
        short = sign * (wanted - interpolate(index, new, lookup))
        if short > 0:
            position = 0
            while position < len(index) - 2 and lookup > index[position + 1]:
                position += 1
            for end in (position, position + 1):
                raise_by[end] = max(raise_by[end], short)
    return [rounded(value + sign * extra, sign) for value, extra in zip(new, raise_by)]


def correct(arguments):
    lines, tables, library = read_liberty(arguments.nominal)
    netlist = read_measurements(arguments.netlist)[0]
    view = read_measurements(arguments.view)[0]
    slews = sorted(float(slew) for slew in arguments.slew_index.split())
    if len(slews) < 2:
        sys.exit("ERROR the input transition index needs two points at least")
    for role, output in (("late", arguments.late), ("early", arguments.early)):
        edited = list(lines)
        points = arc_points(tables, role)
        for (kind, port, transition), table in points.items():
            sign = SIGN[kind]
            if kind.startswith("tree"):
                measured = netlist.get((kind, port, transition, "-"))
                if measured is None:
                    sys.exit(f"ERROR {arguments.netlist}: no {kind} {transition} for {port}")
                new = [rounded(measured, sign)]
                index = None
            else:
                grid, differences = [], []
                for point in sorted({float(key[3]) for key in netlist if key[:3] == (kind, port, transition)}):
                    key = (kind, port, transition, load_key(point))
                    if netlist.get(key) is None or view.get(key) is None:
                        sys.exit(f"ERROR {kind} {port} {transition} at {point:g}: not measured on the netlist "
                                 "and the view")
                    grid.append(point)
                    differences.append(optimism(kind, view[key], netlist[key]))
                if len(grid) < 2:
                    sys.exit(f"ERROR {kind} {port} {transition}: measured at {len(grid)} points")
                if table.index is None:
                    # A check becomes a table over the input transition.
                    index = slews
                    new = fit(table, index, [table.values[0]] * len(index), grid, differences, sign)
                else:
                    index = None
                    new = fit(table, table.index, table.values, grid, differences, sign)
            text = ",".join(f"{value:.5f}" for value in new)
            line = lines[table.values_line]
            if index is not None:
                header = table.values_line - 1
                if "(scalar)" not in lines[header]:
                    sys.exit(f"ERROR {arguments.nominal}:{header + 1}: expected a scalar table")
                edited[header] = lines[header].replace("(scalar)", "(input_transition)")
                indent = line[:len(line) - len(line.lstrip())]
                line = f'{indent}index_1("{", ".join(f"{slew:.5f}" for slew in index)}");\n{line}'
            edited[table.values_line] = re.sub(r'values\("[^"]*"\)', f'values("{text}")', line)
        name = f"{library}_{role}"
        template = None
        for number, line in enumerate(edited):
            if line.startswith("library ("):
                edited[number] = f"library ({name}) {{"
            elif line.strip().startswith("comment ") and number < 5:
                edited[number] = (f'  comment : "{role} view of {library}, written by scripts/views_liberty.py from '
                                  'the nominal view and the routed netlist with its derates";')
            elif line.startswith("  lu_table_template(") and template is None:
                template = number
        if template is None:
            sys.exit(f"ERROR {arguments.nominal}: no lu_table_template")
        edited[template] = ("  lu_table_template(input_transition) {\n    variable_1 : constrained_pin_transition;\n"
                            f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");\n  }}\n'
                            + edited[template])
        with open(output, "w") as stream:
            stream.write("\n".join(edited))
        print(f"{output}: {len(points)} tables of {library} moved to the {role} figures of the netlist")


def where(kind, point):
    if point == "-":
        return ""
    if kind in ("setup", "hold"):
        return f" at {point} ps input transition"
    return f" at {point} fF"


def interface(port):
    if port in RESETS:
        return "reset"
    for name in INTERFACES:
        if port.startswith(name + "_"):
            return name
    return port


def compare(arguments):
    netlist, clocks, sram, operating = read_measurements(arguments.netlist)
    measured_loads = sorted({float(key[3]) for key in netlist if key[0] == "late"})
    measured_slews = sorted({float(key[3]) for key in netlist if key[0] == "setup"})
    rows = collections.OrderedDict()
    failures = []
    errors = []
    no_arc = set()
    beyond = collections.Counter()
    for name, role, liberty, measured in arguments.view:
        if role not in ROLES:
            sys.exit(f"ERROR view {name}: role {role} is not one of {', '.join(ROLES)}")
        bound = role != "nominal"
        _, tables, _ = read_liberty(liberty)
        view, view_clocks, _, _ = read_measurements(measured)
        points = arc_points(tables, role)

        # Every port of the netlist, and no other, in the view
        ports = {port for (_, port, _) in points} | {key[1] for key in view}
        for port in sorted(set(clocks) - ports):
            errors.append(f"{name}: port {port} of the netlist has no arc in the view")
        for port in sorted(ports - set(clocks)):
            errors.append(f"{name}: port {port} of the view is not measured on the netlist")
        for port, clock in view_clocks.items():
            if clocks.get(port) not in (None, clock):
                errors.append(f"{name}: {port} on {clock} in the view, {clocks[port]} on the netlist")

        # Checks, clock-to-output and slew against the netlist
        compared = set()
        for (kind, port, transition, load), value in netlist.items():
            if kind not in ROLES[role] or kind.startswith("tree"):
                continue
            table = points.get((kind, port, transition))
            if load != "-" and table is not None and table.index is not None:
                if float(load) + lookup_offset(table) > table.index[-1] * (1 + 1e-6):
                    beyond[name] += 1
                    continue
            view_value = view.get((kind, port, transition, load), "missing")
            if value is None and view_value is None and table is None:
                no_arc.add((port, kind))
                continue
            if value is None or view_value is None or view_value == "missing" or table is None:
                errors.append(f"{name}: {kind} {port} {transition}{where(kind, load)}: "
                              f"netlist {'no path' if value is None else 'timed'}, view "
                              f"{'no table' if table is None else 'no path' if view_value is None else view_value}")
                continue
            compared.add((kind, port, transition))
            difference = optimism(kind, view_value, value)
            library_value = interpolate(table.index, table.values,
                                        float(load) + lookup_offset(table) if load != "-" else 0)
            at_operating_point = load == "0" if kind in ("setup", "hold") else float(load) == operating
            record(rows, name, kind, port, transition, load, difference, library_value, sram, at_operating_point)
            if bound and difference > LIMIT:
                failures.append(f"{name}: {port} {kind} {transition}{where(kind, load)} "
                                f"is optimistic by {difference:.2f} ps (view {library_value:.2f} ps)")
        for key in points:
            if key not in compared and not key[0].startswith("tree"):
                errors.append(f"{name}: {key[0]} {key[1]} {key[2]} has a table and no netlist figure")
        for port in sorted(set(clocks) - {key[1] for key in compared} - {key[1] for key in points
                                                                         if key[0].startswith("tree")}):
            errors.append(f"{name}: no arc of {port} compared")

        # Clock tree arcs against the insertion delays of the netlist
        for (kind, port, transition), table in points.items():
            if not kind.startswith("tree"):
                continue
            value = netlist.get((kind, port, transition, "-"))
            if value is None:
                errors.append(f"{name}: no netlist {kind} {transition} for {port}")
                continue
            difference = SIGN[kind] * (value - table.values[0])
            record(rows, name, kind, port, transition, "-", difference, table.values[0], sram, True)
            if bound and difference > LIMIT:
                failures.append(f"{name}: {port} {kind} {transition} is optimistic by {difference:.2f} ps")

    report = open(arguments.report, "w")
    report.write(f"Liberty views against the routed netlist with its derates, corner {arguments.corner}\n")
    report.write("Optimism is how far a view's check, clock-to-output, output slew or clock insertion lies on the "
                 "unsafe side of the netlist's (ps, worst arc).\nPessimism is the same on the safe side. Arcs are "
                 "counted per port, rise and fall, and input transition or output load.\n")
    report.write(f"Input transitions {', '.join(f'{slew:g}' for slew in measured_slews)} ps, output loads "
                 f"{', '.join(f'{load:g}' for load in measured_loads)} fF, operating point {operating:g} fF "
                 "and no input transition.\n")
    report.write("The aim is a pessimism of at most 2 ps or 1% of the view's figure, whichever is larger.\n")
    report.write("An asterisk marks a row with a port whose path reaches an SRAM, whose Liberty is typical only "
                 "(an estimate).\n\n")
    report.write("The column \"at op.\" is the worst optimism at the operating point alone.\n\n")
    report.write(f"{'view':<16} {'interface':<10} {'arc':<10} {'arcs':>5} {'at op.':>8} {'optimism':>9} "
                 f"{'pessimism':>10} {'over aim':>8}  worst arc\n")
    for (name, group, kind), row in rows.items():
        mark = "*" if row["sram"] else ""
        report.write(f"{name:<16} {group + mark:<10} {kind:<10} {row['count']:>5} {row['operating']:>8.2f} "
                     f"{row['optimism']:>9.2f} {row['pessimism']:>10.2f} {row['over_aim']:>8}  {row['worst']}\n")
    report.write("\nLoads beyond a table's last index, not compared:\n")
    for name, count in beyond.items():
        report.write(f"  {name}: {count} points\n")
    report.write("\nNo constrained path in the netlist and no table in the view:\n")
    for port, kind in sorted(no_arc):
        report.write(f"  {port} {kind}\n")
    report.write(f"\nPorts held by case analysis and not compared: {' '.join(arguments.case_ports)}\n")
    for line in errors:
        report.write(f"ERROR {line}\n")
    for line in failures:
        report.write(f"FAIL {line}\n")
    bound_views = [name for name, role, _, _ in arguments.view if role != "nominal"]
    report.write(f"{'FAIL' if errors or failures else 'PASS'} {len(failures)} arcs optimistic by more than {LIMIT} ps "
                 f"in {', '.join(bound_views) or 'no late or early view'}, {len(errors)} errors\n")
    report.close()
    print(open(arguments.report).read(), end="")
    if errors or failures:
        sys.exit(1)


def record(rows, name, kind, port, transition, load, difference, value, sram, at_operating_point):
    row = rows.setdefault((name, interface(port), kind),
                          {"count": 0, "optimism": -math.inf, "operating": -math.inf, "pessimism": 0.0, "worst": "",
                           "over_aim": 0, "sram": False})
    row["count"] += 1
    if at_operating_point:
        row["operating"] = max(row["operating"], difference)
    row["sram"] |= port in sram
    if difference > row["optimism"]:
        row["optimism"] = difference
        row["worst"] = f"{port} {transition}{where(kind, load)}, view {value:.1f} ps"
    row["pessimism"] = max(row["pessimism"], -difference)
    if -difference > max(2.0, 0.01 * abs(value)):
        row["over_aim"] += 1


def fault(arguments):
    """A copy of a view with one arc's table lowered, or with one pin left out."""
    lines, tables, _ = read_liberty(arguments.liberty)
    if arguments.drop:
        starts = [number for number, line in enumerate(lines) if line.strip() == f'pin("{arguments.drop}") {{']
        if len(starts) != 1:
            sys.exit(f"ERROR {arguments.liberty}: {len(starts)} pins {arguments.drop}")
        depth = 0
        for end in range(starts[0], len(lines)):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
        del lines[starts[0]:end + 1]
    else:
        chosen = [table for table in tables if table.port == arguments.port and table.transition == arguments.transition
                  and table.role != "slew" and arguments.kind in table_kinds(table)]
        if len(chosen) != 1:
            sys.exit(f"ERROR {arguments.liberty}: {len(chosen)} {arguments.kind} tables for {arguments.port}")
        table = chosen[0]
        text = ",".join(f"{value - arguments.lower:.5f}" for value in table.values)
        lines[table.values_line] = re.sub(r'values\("[^"]*"\)', f'values("{text}")', lines[table.values_line])
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))


def loads(arguments):
    _, tables, _ = read_liberty(arguments.liberty)
    indexes = {load for table in tables if table.index is not None for load in table.index}
    if not indexes:
        sys.exit(f"ERROR {arguments.liberty}: no load index")
    print(" ".join(f"{load:g}" for load in sorted(indexes)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("loads")
    command.add_argument("liberty")
    command = commands.add_parser("correct")
    command.add_argument("--nominal", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--view", required=True)
    command.add_argument("--late", required=True)
    command.add_argument("--early", required=True)
    command.add_argument("--slew-index", required=True, help="input transitions (ps) of the check tables")
    command = commands.add_parser("compare")
    command.add_argument("--corner", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--view", action="append", nargs=4, required=True,
                         metavar=("NAME", "ROLE", "LIBERTY", "MEASUREMENTS"),
                         help="a late or early view must not be optimistic, a nominal one is only reported")
    command.add_argument("--case-ports", nargs="*", default=[])
    command.add_argument("--report", required=True)
    command = commands.add_parser("fault")
    command.add_argument("liberty")
    command.add_argument("output")
    command.add_argument("--port")
    command.add_argument("--kind", choices=["setup", "hold", "late", "early"])
    command.add_argument("--transition", choices=["rise", "fall"])
    command.add_argument("--lower", type=float, help="ps taken off every entry of the table")
    command.add_argument("--drop", help="a pin to leave out")
    arguments = parser.parse_args()
    {"loads": loads, "correct": correct, "compare": compare, "fault": fault}[arguments.command](arguments)


if __name__ == "__main__":
    main()
