#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque

SRAM_CELL = re.compile(r"^RM_IHPSG13_")
TOLERANCE = 0.001
KINDS = ["flops", "clock tree", "clock gates", "combinational", "signal buffers", "SRAMs", "other", "partitions"]
SINKS = ("flops", "clock gates", "SRAMs", "partitions")
UNIT_COLUMNS = {"flops": "flops", "clock gates": "clock gates", "combinational": "logic",
                "signal buffers": "logic", "SRAMs": "SRAMs", "other": "other"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Only pin directions, pin functions and the cell's sequential groups are read.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def kind(self):
        if SRAM_CELL.match(self.name):
            return "SRAMs"
        if self.clock_gate:
            return "clock gates"
        if self.sequential:
            return "flops"
        outputs = self.outputs()
        if not outputs:
            return "other"
        functions = [self.functions.get(pin, "").replace(" ", "") for pin in outputs]
        if all(function in ("0", "1") for function in functions):
            return "other"
        inputs = self.inputs()
        if len(outputs) == 1 and len(inputs) == 1:
            function = re.sub(r"[()]", "", functions[0])
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "combinational"


def read_liberty(path, cells):
    text = read_text(path)
    stack = []
    statement = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token not in ("{", "}", ";"):
            statement.append(token)
            continue
        if token == "}":
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            statement = []
            continue
        if token == "{":
            group = statement[0] if statement else ""
            name = statement[2].strip('"') if len(statement) > 3 and statement[1] == "(" else ""
            entry = {}
            cell = stack[-1].get("cell") if stack else None
            if group == "cell":
                entry["cell"] = cells.setdefault(name, Cell(name))
            elif cell is not None:
                entry["cell"] = cell
                if group in ("ff", "latch", "statetable") and not cell.clock_gate:
                    cell.sequential = True
                if group in ("pin", "bus"):
                    entry["pin"] = name.split("[")[0]
                    outer = stack[-1].get("pin")
                    if outer and outer in cell.pins:
                        cell.pins.setdefault(entry["pin"], cell.pins[outer])
            stack.append(entry)
            statement = []
            continue
        if len(statement) >= 3 and statement[1] == ":" and stack:
            attribute, value = statement[0], statement[2].strip('"')
            entry = stack[-1]
            cell = entry.get("cell")
            pin = entry.get("pin")
            if cell is not None and pin is None and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
                cell.sequential = False
            elif cell is not None and pin is not None:
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clock_pins.add(pin)
        statement = []
    if stack:
        raise InputError(f"{path}: unbalanced braces")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|"
                           r"[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while self.aliases.get(name, name) != name:
            name = self.aliases[name]
        return name


def read_netlist(path):
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected '{expected}', found '{token}' (token {position})")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(name):
        low, high = netlist.ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets += expression()
                if take() == "}":
                    return nets
        if "'" in token:
            return []
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            first = int(take())
            if tokens[position] == ":":
                take(":")
                second = int(take())
                take("]")
                step = 1 if first >= second else -1
                return [f"{name}[{index}]" for index in range(first, second - step, -step)]
            take("]")
            return [f"{name}[{first}]"]
        if name in netlist.ranges:
            return bits(name)
        return [name]

    def declaration(keyword):
        span = None
        if tokens[position] == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            span = (low, high)
        while True:
            name = name_of(take())
            if span:
                netlist.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
            if take() == ";":
                return

    while position < len(tokens):
        token = take()
        if token != "module":
            raise InputError(f"{path}: expected a module, found '{token}'")
        if netlist.module is not None:
            raise InputError(f"{path}: more than one module ({netlist.module} and {tokens[position]}); "
                             "only a flat netlist is read")
        netlist.module = name_of(take())
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                declaration(token)
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for one, other in zip(left, right):
                    netlist.aliases[netlist.net(one)] = netlist.net(other)
            else:
                cell = token
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = name_of(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                if instance in netlist.instances:
                    raise InputError(f"{path}: instance {instance} is declared twice")
                netlist.instances[instance] = (cell, pins)
    if netlist.module is None:
        raise InputError(f"{path}: no module")
    for name in list(netlist.ports):
        if name in netlist.ranges:
            direction = netlist.ports.pop(name)
            for bit in bits(name):
                netlist.ports[bit] = direction
    return netlist


def read_def_components(path):
    names = {}
    inside = False
    for line in read_text(path).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return names
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            names[words[1].replace("\\", "")] = words[2]
    raise InputError(f"{path}: no COMPONENTS section")


# POWER TABLE
def read_power(folder):
    table = f"{folder}/power/instances.tsv"
    rows = read_text(table).splitlines()
    try:
        report = json.loads(read_text(f"{folder}/report.json"))
    except ValueError as error:
        raise InputError(f"{folder}/report.json: {error}")
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{table}: unexpected header")
    power = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{table} line {number}: unparsed: {row}")
        if fields[0] in power:
            raise InputError(f"{table} line {number}: instance {fields[0]} listed twice")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise InputError(f"{table} line {number}: total is not the sum of its parts: {row}")
        power[fields[0]] = (fields[1], values)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{folder}/report.json: no power_mw figure")
    return power, report


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, nets in pins.items():
                if library is not None:
                    direction = library.pins.get(pin)
                    if direction is None:
                        raise InputError(f"pin {pin} of {name} is not a pin of {cell}")
                else:
                    direction = "input"
                for net in nets:
                    net = netlist.net(net)
                    if direction == "output":
                        self.outputs[name].append(net)
                    elif direction in ("input", "inout"):
                        self.loads[net].append((name, pin))

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell in self.blocks:
            return "partitions"
        return self.cells[cell].kind()

    def clock_pins(self, instance):
        cell = self.cells.get(self.netlist.instances[instance][0])
        return cell.clock_pins if cell else set()

    def unit_of_register(self, instance):
        if self.kind(instance) == "partitions":
            return instance
        return unit_of_name(instance) or self.netlist.module


def unit_of_name(name):
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)\.", name)
    return match.group(1) if match else None


def trace_clock(design, clock):
    if design.netlist.ports.get(clock) != "input":
        raise InputError(f"clock port {clock} is not an input of {design.netlist.module}")
    tree = {}
    gates = {}
    sinks = Counter()
    flop_sinks = {}
    into_data = set()
    order = []
    queue = deque([(design.netlist.net(clock), clock)])
    seen = {queue[0][0]}
    while queue:
        net, owner = queue.popleft()
        for instance, pin in design.loads[net]:
            kind = design.kind(instance)
            cell = design.cells.get(design.netlist.instances[instance][0])
            if kind in ("buffer", "inverter"):
                tree[instance] = owner
                child = owner
            elif kind == "clock gates" and pin in cell.clock_pins:
                gates[instance] = owner
                child = instance
            elif kind == "partitions" or (kind in SINKS and pin in cell.clock_pins):
                sinks[owner] += 1
                if kind == "flops":
                    flop_sinks[instance] = owner
                continue
            elif kind != "other":
                into_data.add(instance)
                continue
            else:
                continue
            order.append(instance)
            for output in design.outputs[instance]:
                if output not in seen:
                    seen.add(output)
                    queue.append((output, child))

    # Buffers that feed no clock pin are signal buffers on a branch of the clock net
    clocked = set()
    for instance in reversed(order):
        if instance in gates or any(
                load in clocked or (design.kind(load) in SINKS and pin in design.clock_pins(load))
                for output in design.outputs[instance] for load, pin in design.loads[output]):
            clocked.add(instance)
    tree = {instance: owner for instance, owner in tree.items() if instance in clocked}
    return tree, gates, sinks, flop_sinks, into_data


def attribute(design, instance, clock_cells, units):
    unit = unit_of_name(instance)
    if unit:
        return unit, "name"
    for net in design.outputs[instance]:
        unit = unit_of_name(net)
        if unit in units:
            return unit, "net"

    # Forward through logic, level by level, to the first level with a register
    frontier = list(design.outputs[instance])
    seen = set(frontier)
    visited = {instance}
    ports = False
    while frontier:
        found = Counter()
        following = []
        for net in frontier:
            ports = ports or design.netlist.ports.get(net) == "output"
            for load, _ in design.loads[net]:
                if load in visited or load in clock_cells:
                    continue
                visited.add(load)
                kind = design.kind(load)
                if kind in SINKS:
                    found[design.unit_of_register(load)] += 1
                elif kind != "other":
                    for output in design.outputs[load]:
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
        if found:
            best = max(found.values())
            return min(unit for unit, count in found.items() if count == best), "trace"
        frontier = following
    return None, "ports" if ports else "no register"


# TABLES
def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(f"{text:{side}{width}}" for text, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{abs(watts) * 1000:.3f}" if abs(watts) < 5e-7 else f"{watts * 1000:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def register_group(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def check_instances(power, netlist, physical, cells, blocks):
    for instance, (cell, _) in netlist.instances.items():
        if cell not in cells and cell not in blocks:
            raise InputError(f"cell {cell} of {instance} is in no Liberty file and is not a given partition")
        if instance not in power:
            raise InputError(f"netlist instance {instance} ({cell}) has no row in the power table")
        if power[instance][0] != cell:
            raise InputError(f"{instance} is {power[instance][0]} in the power table and {cell} in the netlist")
        if cell in blocks and power[instance][1][3] != 0.0:
            raise InputError(f"partition {instance} has power of its own in the table, which would count twice")

    # Fill and other cells without outputs are left out of the netlist, so they are looked up in the DEF
    for instance, (cell, _) in power.items():
        if instance in netlist.instances:
            continue
        if physical.get(instance) != cell or cell not in cells or cells[cell].outputs():
            raise InputError(f"instance {instance} ({cell}) of the power table is missing from the netlist")


def analyse(args, cells, blocks):
    power, report = read_power(args.run)
    netlist = read_netlist(args.netlist)
    if report.get("top") not in (None, netlist.module):
        raise InputError(f"report.json is for {report.get('top')}, the netlist for {netlist.module}")
    physical = read_def_components(args.def_file) if args.def_file else {}
    check_instances(power, netlist, physical, cells, blocks)
    design = Design(netlist, cells, blocks)
    tree, gates, sinks, flop_sinks, into_data = trace_clock(design, args.clock)

    # Kinds and units
    units = {unit_of_name(name) for name in netlist.instances} - {None}
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    how_attributed = Counter()
    groups = defaultdict(lambda: [0, 0.0])
    for instance, (cell, values) in sorted(power.items()):
        if cell in blocks:
            values = [0.0, 0.0, 0.0, blocks[cell]]
        kind = design.kind(instance) if instance in netlist.instances else "other"
        if instance in tree:
            kind = "clock tree"
        elif kind == "buffer":
            kind = "signal buffers"
        elif kind == "inverter":
            kind = "combinational"
        row = by_kind[kind]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]

        if kind in ("clock tree", "partitions"):
            unit = kind
        elif kind in SINKS:
            unit = design.unit_of_register(instance)
        elif instance not in netlist.instances or not design.outputs[instance]:
            unit = unit_of_name(instance) or "no output"
        else:
            unit, how = attribute(design, instance, tree, units)
            how_attributed[how] += 1
            unit = unit or "unattributed"
        by_unit[unit][UNIT_COLUMNS.get(kind, kind)] += values[3]
        if kind == "flops":
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += values[3]

    total = sum(row[4] for row in by_kind.values())
    own = total - by_kind["partitions"][4] if "partitions" in by_kind else total
    figures = report["figures"]
    expected = figures["power_mw"] / 1000
    difference = (total - expected) / expected if expected else float("inf")
    tables = {}
    lines = [f"{netlist.module}: {args.run}", ""]

    # Kind table
    header = ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    rows = []

    def kind_row(name, parts, whole):
        return [name, parts[0]] + [milliwatts(value) for value in parts[1:]] + [share(parts[4], whole)]

    for kind in KINDS:
        if kind == "partitions" and kind in by_kind:
            own_parts = [sum(by_kind[name][index] for name in by_kind if name != kind) for index in range(5)]
            rows.append(kind_row("own logic", own_parts, own))
            rows.append(kind_row(f"partitions ({by_kind[kind][0]})", by_kind[kind], total))
        elif kind in by_kind:
            rows.append(kind_row(kind, by_kind[kind], own))
    rows.append(kind_row("sum", [sum(parts[index] for parts in by_kind.values()) for index in range(5)], total))
    tables["kind"] = (header, rows)
    lines += ["Power by kind", "", table(header, rows), ""]
    if "partitions" in by_kind:
        count, watts = by_kind["partitions"][0], by_kind["partitions"][4]
        lines.append(f"Shares above the own logic row are of the own logic. The partitions are taken at "
                     f"{count} x {milliwatts(watts / count)} mW, the power of their own run.")
    lines.append(f"Sum {milliwatts(total)} mW against the sign-off's power_mw {milliwatts(expected)} mW "
                 f"({100 * difference:+.4f}%).")
    named = [f"{name} {figures[name]:.3f}" for name in
             ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if name in figures]
    if named:
        lines.append(f"Sign-off groups (mW): {', '.join(named)}.")
    lines.append("")

    # Unit table
    columns = ["flops", "clock gates", "logic", "SRAMs", "other"]
    header = ["unit"] + [f"{column} mW" for column in columns] + ["total mW", "share"]
    rows = []

    def unit_row(name, parts, whole):
        watts = sum(parts.values())
        return [name] + [milliwatts(parts.get(column, 0.0)) for column in columns] + \
            [milliwatts(watts), share(watts, whole)]

    def added(names):
        parts = defaultdict(float)
        for unit in names:
            for column, watts in by_unit[unit].items():
                parts[column] += watts
        return parts

    ranked = sorted((unit for unit in by_unit if unit != "partitions"), key=lambda unit: -sum(by_unit[unit].values()))
    rows = [unit_row(unit, by_unit[unit], own) for unit in ranked]
    if "partitions" in by_unit:
        rows.append(unit_row("own logic", added(ranked), own))
        rows.append(unit_row("partitions", by_unit["partitions"], total))
    rows.append(unit_row("sum", added(by_unit), total))
    tables["unit"] = (header, rows)
    lines += ["Power by unit", "", table(header, rows), ""]
    lines.append(f"Logic cells and ties by instance name {how_attributed['name']}, by the net they drive "
                 f"{how_attributed['net']}, by a forward trace to registers {how_attributed['trace']}, and "
                 f"unattributed {how_attributed['ports'] + how_attributed['no register']} "
                 f"({how_attributed['ports']} reach only output ports, {how_attributed['no register']} no register "
                 "and no port).")
    if "partitions" in by_unit:
        lines.append("A partition's own row holds the top's cells whose first registers are in that partition.")
    if into_data:
        lines.append(f"The clock reaches {len(into_data)} cells at a pin that is not a clock pin, "
                     f"for example {sorted(into_data)[0]}.")
    lines.append("")

    # Clock tree
    by_cell = defaultdict(lambda: [0, 0.0])
    below = defaultdict(lambda: [0, 0.0])
    for instance, owner in tree.items():
        for entry in (by_cell[netlist.instances[instance][0]], below[owner]):
            entry[0] += 1
            entry[1] += power[instance][1][3]
    header = ["cell", "count", "mW"]
    rows = [[cell, count, milliwatts(watts)] for cell, (count, watts) in sorted(by_cell.items())]
    rows.append(["sum", len(tree), milliwatts(sum(watts for _, watts in by_cell.values()))])
    tables["clock tree cells"] = (header, rows)
    lines += ["Clock tree cells", "", table(header, rows), ""]
    flops_below = defaultdict(lambda: [0, 0.0])
    for flop, owner in flop_sinks.items():
        flops_below[owner][0] += 1
        flops_below[owner][1] += power[flop][1][3]
    header = ["driver", "gate uW", "sinks", "flops", "flops mW", "tree cells", "tree mW"]
    rows = []
    for driver in [args.clock] + sorted(gates):
        rows.append([driver if driver in gates else f"{driver} (root)",
                     f"{power[driver][1][3] * 1e6:.2f}" if driver in gates else "-", sinks[driver],
                     flops_below[driver][0], milliwatts(flops_below[driver][1]), below[driver][0],
                     milliwatts(below[driver][1])])
    tables["clock gates"] = (header, rows)
    lines += ["Clock gates and the tree below each", "", table(header, rows), ""]

    # Register groups
    header = ["register group", "bits", "mW", "uW per bit"]
    rows = [[name, count, milliwatts(watts), f"{watts * 1e6 / count:.2f}"]
            for name, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]]
    tables["register groups"] = (header, rows)
    lines += [f"Register groups, the {len(rows)} highest", "", table(header, rows), ""]

    mismatch = None
    if abs(difference) > TOLERANCE:
        mismatch = (f"the sum {milliwatts(total)} mW differs from the sign-off's power_mw "
                    f"{milliwatts(expected)} mW by {100 * difference:+.3f}%, more than {100 * TOLERANCE:.1f}%")
    return netlist.module, "\n".join(lines), tables, mismatch


def main():
    parser = argparse.ArgumentParser(description="Power of one level by kind of cell and by unit.")
    parser.add_argument("run", help="the sign-off folder of the level, with power/instances.tsv and report.json")
    parser.add_argument("netlist", help="the level's routed Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="the level's routed DEF, for cells that the netlist leaves out")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block and the sign-off folder of its own run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        blocks = {}
        for item in args.partition:
            cell, _, run = item.partition("=")
            if not run:
                raise InputError(f"--partition wants CELL=RUN, got {item}")
            try:
                blocks[cell] = json.loads(read_text(f"{run}/report.json"))["figures"]["power_mw"] / 1000
            except (ValueError, KeyError) as error:
                raise InputError(f"partition {cell}: {run}/report.json has no power_mw figure ({error})")
        module, text, tables, mismatch = analyse(args, cells, blocks)
    except InputError as error:
        sys.exit(f"power_by_unit: {error}")
    print(text)
    if mismatch:
        sys.exit(f"power_by_unit: {module}: {mismatch}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            for name, (header, rows) in tables.items():
                writer.writerow(["level", "table"] + header)
                for row in rows:
                    writer.writerow([module, name] + row)


main()
