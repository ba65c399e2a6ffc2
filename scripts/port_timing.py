#!/usr/bin/env python3
# Port timing of the block's Liberty models, written into the integration notes

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

BEGIN = ".. port-timing: begin"
END = ".. port-timing: end"

CORNERS = ["slow", "typical", "fast"]
REQUIRED_CORNERS = {"slow", "fast"}

# Port groups
# A group marked optional may have no arcs in the model: the test controls are held at 0 by case
# analysis in the functional constraints, so the model writer can drop their paths.
INPUT_GROUPS = [
    ("pixel stream", ["pix_*"], "synchronous"),
    ("source window stream", ["tile_valid", "tile_data[[]*"], "synchronous"),
    ("record input stream", ["rec_in_valid", "rec_in_data[[]*"], "synchronous"),
    ("record output ready", ["rec_out_ready"], "synchronous"),
    ("register port", ["cfg_req", "cfg_we", "cfg_addr[[]*", "cfg_wdata[[]*"], "synchronous"),
    ("resets", ["rst_n", "cfg_rst_n"], "asynchronous"),
    ("test controls", ["scan_en", "test_mode"], "optional"),
    ("scan inputs", ["scan_in[[]*"], "optional"),
]
OUTPUT_GROUPS = [
    ("source window ready", ["tile_ready"]),
    ("record input ready", ["rec_in_ready"]),
    ("record output stream", ["rec_out_valid", "rec_out_data[[]*"]),
    ("register port", ["cfg_ack", "cfg_rdata[[]*", "cfg_irq"]),
    ("scan outputs", ["scan_out[[]*"]),
]
CLOCK_PINS = ["clk", "cfg_clk"]
SUPPLY_PINS = ["VDD", "VSS"]

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_TYPES = {"rising_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class PortTimingError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name, where):
        if name not in self.attributes:
            raise PortTimingError(f"{where}: {self.kind}({self.args}) at line {self.line} has no {name}")
        return self.attributes[name]


# Liberty reader
# OpenSTA writes one statement a line and leaves the semicolon off some attributes (area), so the
# reader works line by line rather than by tokens.
def read_liberty(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise PortTimingError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")

    root = Group("file", str(path), 0)
    stack = [root]
    for number, raw in enumerate(text.split("\n"), start=1):
        line = raw.strip()
        if not line:
            continue
        opening = re.fullmatch(r'(\w+)\s*\((.*)\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', line)
        complex_ = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;?', line)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip().strip('"'), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise PortTimingError(f"{path}:{number}: closing brace without a group")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise PortTimingError(f"{path}:{number}: cannot parse: {line}")
    if len(stack) != 1:
        raise PortTimingError(f"{path}: group {stack[-1].kind}({stack[-1].args}) from line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    values = []
    for item in text.replace('"', "").split(","):
        try:
            values.append(float(item))
        except ValueError:
            raise PortTimingError(f"{where}: not a number: {item.strip()!r}")
    if not values:
        raise PortTimingError(f"{where}: no values")
    return values


def unit_scale(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise PortTimingError(f"{where}: unit {text!r} is not one of {', '.join(units)}")
    return float(match.group(1)) * units[match.group(2)]


# Lookup of a one-dimensional table, linear between its points and beyond its ends
def lookup(table, templates, load, where):
    values = numbers(table.attribute("values", where), where)
    if len(values) == 1:
        return values[0]
    index = table.attributes.get("index_1")
    if index is None:
        template = templates.get(table.args)
        if template is None or "index_1" not in template.attributes:
            raise PortTimingError(f"{where}: table {table.kind} has no index_1 and no template {table.args}")
        index = template.attributes["index_1"]
    points = numbers(index, where)
    if len(points) != len(values):
        raise PortTimingError(f"{where}: {len(points)} index points for {len(values)} values")
    for i in range(len(points) - 1):
        if load <= points[i + 1] or i == len(points) - 2:
            share = (load - points[i]) / (points[i + 1] - points[i])
            return values[i] + share * (values[i + 1] - values[i])


# One corner's model: per pin its direction, capacitance and arcs
def read_model(path, cell_name, loads):
    root = read_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise PortTimingError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    time_scale = unit_scale(library.attribute("time_unit", path), {"ns": 1.0, "ps": 1e-3}, path)
    if "capacitive_load_unit" not in library.attributes:
        raise PortTimingError(f"{path}: library has no capacitive_load_unit")
    value, unit = [item.strip() for item in library.attributes["capacitive_load_unit"].split(",")]
    cap_scale = unit_scale(value + unit, {"pF": 1000.0, "fF": 1.0}, path)
    templates = {template.args: template for template in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == cell_name]
    if len(cells) != 1:
        raise PortTimingError(f"{path}: no cell {cell_name}")
    cell = cells[0]

    pins = cell.find("pin")
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if not members:
            raise PortTimingError(f"{path}: bus {bus.args} has no pins")
        pins.extend(members)
    if not pins:
        raise PortTimingError(f"{path}: cell {cell_name} has no pins")

    model = {
        "corner": f"{float(library.attribute('nom_voltage', path)):.2f} V, "
                  f"{float(library.attribute('nom_temperature', path)):g} C",
        "pins": {},
    }
    for pin in pins:
        where = f"{path}: pin {pin.args}"
        direction = pin.attribute("direction", where)
        if direction not in ("input", "output", "inout"):
            raise PortTimingError(f"{where}: direction {direction!r}")
        entry = {
            "direction": direction,
            "clock": pin.attributes.get("clock") == "true",
            "capacitance": numbers(pin.attribute("capacitance", where), where)[0] * cap_scale,
            "arcs": [],
        }
        for timing in pin.find("timing"):
            kind = timing.attribute("timing_type", where)
            if kind in CHECK_TYPES:
                tables = [t for t in timing.children if t.kind in ("rise_constraint", "fall_constraint")]
            elif kind in OUTPUT_TYPES:
                tables = [t for t in timing.children if t.kind in ("cell_rise", "cell_fall")]
            elif kind in TREE_TYPES:
                tables = [t for t in timing.children if t.kind in ("cell_rise", "cell_fall")]
            else:
                raise PortTimingError(f"{where}: unexpected arc type {kind}")
            if not tables:
                raise PortTimingError(f"{where}: {kind} arc has no tables")
            load = loads.get(pin.args, 0.0) if kind in OUTPUT_TYPES else 0.0
            if kind in OUTPUT_TYPES and pin.args not in loads:
                raise PortTimingError(f"{where}: the constraints give this output no load")
            delays = [lookup(table, templates, load / cap_scale, where) * time_scale for table in tables]
            related = timing.attributes.get("related_pin", "") if kind in TREE_TYPES else \
                timing.attribute("related_pin", where)
            entry["arcs"].append((kind, related, delays))
        model["pins"][pin.args] = entry
    return model


# Port budgets and loads of the functional constraints written with the views
def read_constraints(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise PortTimingError(f"cannot read {path}: {error.strerror}")
    text = text.replace("\\\n", " ")
    budgets = {}
    loads = {}
    for number, line in enumerate(text.split("\n"), start=1):
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay", "set_load"):
            continue
        ports = []
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            ports.extend(group.strip("{}").split())
        if not ports:
            raise PortTimingError(f"{path}:{number}: no port in: {line.strip()}")
        if words[0] == "set_load":
            value = re.search(r"\s(-?[0-9.]+)\s", line)
            if not value:
                raise PortTimingError(f"{path}:{number}: no load value in: {line.strip()}")
            for port in ports:
                loads[port] = float(value.group(1)) * 1000.0
            continue
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))", line)
        try:
            value = float(words[1])
        except ValueError:
            raise PortTimingError(f"{path}:{number}: no delay value in: {line.strip()}")
        if not clock:
            raise PortTimingError(f"{path}:{number}: no clock in: {line.strip()}")
        clock_name = clock.group(1) or clock.group(2)
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        direction = "input" if words[0] == "set_input_delay" else "output"
        for port in ports:
            for side in sides:
                budgets.setdefault((port, clock_name, direction), {})[side] = value
    if not budgets:
        raise PortTimingError(f"{path}: no port delays")
    return budgets, loads


def member(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Port names of a row, with bus bits folded into ranges
def port_list(names):
    buses = {}
    scalars = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            scalars.append(name)
    parts = [f"``{name}``" for name in sorted(scalars)]
    for bus in sorted(buses):
        bits = sorted(buses[bus])
        ranges = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        parts.append(", ".join(f"``{bus}[{item}]``" for item in reversed(ranges)))
    return ", ".join(parts)


def figures(values):
    return " / ".join("--" if value is None else f"{value:.3f}" for value in values)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def budget_text(budgets, names, clock, direction):
    found = [budgets.get((name, clock, direction)) for name in names]
    if any(entry is None or "max" not in entry for entry in found):
        return None
    low = min(entry["max"] for entry in found)
    high = max(entry["max"] for entry in found)
    return exact(low) if low == high else f"{exact(low)} to {exact(high)}"


def exact(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def build_section(models, corners, budgets, loads, run):
    reference = models[corners[0]]["pins"]
    names = sorted(reference)
    for corner in corners[1:]:
        if sorted(models[corner]["pins"]) != names:
            raise PortTimingError(f"the {corners[0]} and {corner} models have different pins")

    for name in names:
        homes = [label for label, patterns, _ in INPUT_GROUPS if member(name, patterns)]
        homes += [label for label, patterns in OUTPUT_GROUPS if member(name, patterns)]
        homes += [name] if name in CLOCK_PINS + SUPPLY_PINS else []
        if len(homes) != 1:
            raise PortTimingError(f"port {name} belongs to {len(homes)} groups, expected one")

    clocks = [name for name in CLOCK_PINS if name in reference]
    if clocks != CLOCK_PINS:
        raise PortTimingError(f"clock pins missing from the model: {', '.join(set(CLOCK_PINS) - set(clocks))}")
    for clock in clocks:
        if not reference[clock]["clock"]:
            raise PortTimingError(f"pin {clock} is not a clock in the model")

    def arcs(corner, pin, kinds, clock):
        return [value for kind, related, delays in models[corner]["pins"][pin]["arcs"]
                if kind in kinds and related == clock for value in delays]

    # Inputs
    input_rows = []
    for label, patterns, timing in INPUT_GROUPS:
        members = [name for name in names if member(name, patterns)]
        if not members:
            raise PortTimingError(f"no port of the {label} ({', '.join(patterns)}) in the model")
        for name in members:
            if reference[name]["direction"] != "input":
                raise PortTimingError(f"port {name} of the {label} is not an input")
        covered = set()
        for clock in clocks:
            pins_on_clock = [name for name in members
                             if any(arcs(corner, name, CHECK_TYPES, clock) for corner in corners)]
            if not pins_on_clock:
                continue
            covered.update(pins_on_clock)
            setups = []
            holds = []
            for corner in corners:
                for name in pins_on_clock:
                    if timing == "optional":
                        continue
                    if not arcs(corner, name, {"setup_rising"}, clock):
                        raise PortTimingError(f"{corner}: port {name} has no setup arc to {clock}")
                    if timing == "synchronous" and not arcs(corner, name, {"hold_rising"}, clock):
                        raise PortTimingError(f"{corner}: port {name} has no hold arc to {clock}")
                setup = [v for name in pins_on_clock for v in arcs(corner, name, {"setup_rising"}, clock)]
                hold = [v for name in pins_on_clock for v in arcs(corner, name, {"hold_rising"}, clock)]
                setups.append(max(setup) if setup else None)
                holds.append(max(hold) if hold else None)
            budget = budget_text(budgets, pins_on_clock, clock, "input")
            if timing == "asynchronous":
                budget = "none, asynchronous"
            elif budget is None:
                if timing == "synchronous":
                    raise PortTimingError(f"the constraints give {port_list(pins_on_clock)} no input delay on {clock}")
                budget = f"none on ``{clock}``"
            input_rows.append([port_list(pins_on_clock), f"``{clock}``", budget, figures(setups), figures(holds)])
        if timing != "optional" and covered != set(members):
            raise PortTimingError(f"inputs without a setup arc: {', '.join(sorted(set(members) - covered))}")
        if timing == "optional" and not covered:
            input_rows.append([port_list(members), "", "", "no arc in the model", "no arc in the model"])

    # Outputs
    output_rows = []
    for label, patterns in OUTPUT_GROUPS:
        members = [name for name in names if member(name, patterns)]
        if not members:
            raise PortTimingError(f"no port of the {label} ({', '.join(patterns)}) in the model")
        for name in members:
            if reference[name]["direction"] != "output":
                raise PortTimingError(f"port {name} of the {label} is not an output")
        for clock in clocks:
            by_corner = [[v for name in members for v in arcs(corner, name, OUTPUT_TYPES, clock)] for corner in corners]
            if not any(by_corner):
                continue
            pins_on_clock = [name for name in members if arcs(corners[0], name, OUTPUT_TYPES, clock)]
            for corner in corners:
                for name in pins_on_clock:
                    if not arcs(corner, name, OUTPUT_TYPES, clock):
                        raise PortTimingError(f"{corner}: port {name} has no clock-to-output arc from {clock}")
            budget = budget_text(budgets, pins_on_clock, clock, "output")
            if budget is None:
                raise PortTimingError(f"the constraints give {port_list(pins_on_clock)} no output delay on {clock}")
            output_rows.append([port_list(pins_on_clock), f"``{clock}``", budget,
                                figures([min(values) for values in by_corner]),
                                figures([max(values) for values in by_corner])])
        covered = {name for name in members for corner in corners[:1] for clock in clocks
                   if arcs(corner, name, OUTPUT_TYPES, clock)}
        if covered != set(members):
            raise PortTimingError(f"outputs without a clock-to-output arc: {', '.join(sorted(set(members) - covered))}")

    # Clock pins
    clock_rows = []
    missing_tree = []
    for clock in clocks:
        caps = [models[corner]["pins"][clock]["capacitance"] for corner in corners]
        early = []
        late = []
        for corner in corners:
            arcs_here = models[corner]["pins"][clock]["arcs"]
            low = [v for kind, _, delays in arcs_here if kind == "min_clock_tree_path" for v in delays]
            high = [v for kind, _, delays in arcs_here if kind == "max_clock_tree_path" for v in delays]
            early.append(min(low) if low else None)
            late.append(max(high) if high else None)
        if None in early or None in late:
            missing_tree.append(clock)
        clock_rows.append([f"``{clock}``", " / ".join(f"{cap:.1f}" for cap in caps), figures(early), figures(late)])

    mins = {entry.get("min") for entry in budgets.values()}
    corner_names = " / ".join(corners)
    described = [f"{corner} ({models[corner]['corner']})" for corner in corners]
    described = ", ".join(described[:-1]) + " and " + described[-1]
    lines = [
        BEGIN,
        "",
        f"The figures below are read from the Liberty models of {run}, at the corners {described}. "
        f"Each cell gives the {corner_names} figures in ns. Setup and hold are the worst pin of the "
        "row, and clock to output is read at the load that the block's constraints put on the pin "
        f"({', '.join(sorted({f'{load:g} fF' for load in loads.values()}))}). The budgets are the maximum "
        "port delays of the functional constraints written with these views.",
        "",
    ]
    if mins == {0.0}:
        lines[-2] += " Every minimum port delay there is 0 ns."
    if any("--" in cell for row in input_rows + output_rows + clock_rows for cell in row):
        lines[-2] += " A figure that the model does not give is marked --."
    lines[-2] = textwrap.fill(lines[-2], width=100, break_long_words=False, break_on_hyphens=False)
    lines += list_table(["Inputs", "Clock", "Budget, ns", f"Setup ({corner_names})", f"Hold ({corner_names})"],
                        input_rows, [34, 10, 16, 20, 20])
    lines += [""]
    lines += list_table(["Outputs", "Clock", "Budget, ns", f"Clock to output, fastest pin ({corner_names})",
                         f"Clock to output, slowest pin ({corner_names})"], output_rows, [34, 10, 16, 20, 20])
    lines += [""]
    lines += list_table(["Clock pin", f"Capacitance, fF ({corner_names})",
                         f"Insertion delay, earliest sink ({corner_names})",
                         f"Insertion delay, latest sink ({corner_names})"], clock_rows, [16, 24, 30, 30])
    lines += [""]
    if missing_tree:
        lines += [textwrap.fill(f"The models give no insertion delay for "
                                f"{', '.join(f'``{c}``' for c in missing_tree)} at one corner or more, marked --.",
                                width=100), ""]
    lines += [END]
    return lines


def write_section(doc, lines):
    try:
        text = doc.read_text()
    except OSError as error:
        raise PortTimingError(f"cannot read {doc}: {error.strerror}")
    current = text.split("\n")
    begins = [i for i, line in enumerate(current) if line.strip() == BEGIN]
    ends = [i for i, line in enumerate(current) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise PortTimingError(f"{doc} needs one line '{BEGIN}' followed by one line '{END}'")
    updated = current[:begins[0]] + lines + current[ends[0] + 1:]
    doc.write_text("\n".join(updated))


def main():
    parser = argparse.ArgumentParser(description="Write the port timing of the Liberty views into the integration notes.")
    parser.add_argument("views", nargs="?", default="build/rse/views", help="folder of the built views")
    parser.add_argument("--run", required=True, help="the run the views come from, as the notes name it")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--cell", default="rse")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        parser.error("--run must name the run the views come from")

    views = Path(arguments.views)
    try:
        if not views.is_dir():
            raise PortTimingError(f"no views folder {views}")
        budgets, loads = read_constraints(views / f"{arguments.cell}_func.sdc")
        corners = []
        models = {}
        for corner in CORNERS:
            path = views / f"{arguments.cell}_{corner}.lib"
            if not path.exists():
                if corner in REQUIRED_CORNERS:
                    raise PortTimingError(f"missing {path}")
                print(f"port timing: no {path}, {corner} left out")
                continue
            models[corner] = read_model(path, arguments.cell, loads)
            corners.append(corner)
        lines = build_section(models, corners, budgets, loads, arguments.run.strip())
        write_section(Path(arguments.doc), lines)
    except PortTimingError as error:
        print(f"port timing: {error}", file=sys.stderr)
        return 1
    print(f"port timing: {arguments.doc} updated from {views} ({', '.join(corners)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
