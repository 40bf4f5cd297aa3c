#!/usr/bin/env python3
"""Moves a block timing model's clock-to-output tables onto the derated figures timed in its session."""
import argparse
import re
import sys

# The model writer keeps the early clock-to-output in the groups with an sdf_cond and says so in
# the library's header. Without that note the groups cannot be told apart.
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
# The writer already derates the setup and hold checks of the inputs, as flat timing shows, so only
# the clock-to-output groups are moved. The checks are held to the derated figures by the view check.
KEPT_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path",
              "setup_rising", "hold_rising"}
MOVED_FIGURES = {"late", "early"}
TABLE_EDGES = {"cell_rise": "rise", "cell_fall": "fall"}
KEPT_TABLES = {"rise_transition", "fall_transition"}
COLUMNS = ["port", "clock", "figure", "edge", "plain", "derated"]
# The session timed each port with no input slew and this load on the outputs (pF), as the SDC gives
REFERENCE_SLEW = 0.0
REFERENCE_LOAD = 0.010


def read_figures(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != COLUMNS:
            sys.exit(f"derate_model: {path} starts with {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            try:
                port, clock, figure, edge, plain, derated = words
                figures[(port, clock, figure, edge)] = (float(plain), float(derated))
            except ValueError:
                sys.exit(f"derate_model: {path} line {number} is not read: {line.rstrip()}")
    if not figures:
        sys.exit(f"derate_model: {path} holds no figures")
    return figures


def read_templates(lines):
    """Variables and indices of each lu_table_template in the library header."""
    templates = {}
    name = None
    for line in lines:
        opened = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", line)
        if opened:
            name = opened.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_(\d)\s*:\s*(\w+)\s*;", line)
        index = re.match(r'\s*index_(\d)\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if variable:
            templates[name].setdefault(variable.group(1), {})["variable"] = variable.group(2)
        elif index:
            templates[name].setdefault(index.group(1), {})["index"] = [float(value) for value in index.group(2).split(",")]
        elif "}" in line:
            name = None
    return templates


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolated from the end segments as timers do."""
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and point > axis[low + 1]:
        low += 1
    span = axis[low + 1] - axis[low]
    return values[low] + (values[low + 1] - values[low]) * (point - axis[low]) / span


def table_value(template, rows, pin_load):
    """The table's delay at the reference slew, and the reference load beside the pin's own."""
    points = {"input_net_transition": REFERENCE_SLEW, "related_pin_transition": REFERENCE_SLEW,
              "total_output_net_capacitance": REFERENCE_LOAD + pin_load}
    first = template.get("1", {})
    second = template.get("2", {})
    if first.get("variable") not in points or "index" not in first:
        raise ValueError(f"first axis {first.get('variable')} is not handled")
    if not second:
        return interpolate(first["index"], [row[0] for row in rows], points[first["variable"]])
    if second.get("variable") not in points or "index" not in second:
        raise ValueError(f"second axis {second.get('variable')} is not handled")
    along = [interpolate(second["index"], row, points[second["variable"]]) for row in rows]
    return interpolate(first["index"], along, points[first["variable"]])


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Model:
    def __init__(self, figures, templates):
        self.figures = figures
        self.templates = templates
        self.shifts = {}
        self.capacitance = {}
        self.used = {}
        self.problems = []
        self.groups = 0

    def move_group(self, pin, lines):
        text = "".join(lines)
        kind = re.search(r"^\s*timing_type\s*:\s*(\w+)\s*;", text, re.M)
        related = re.search(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;', text, re.M)
        if not kind:
            self.problems.append(f"{pin}: timing group without timing_type")
            return lines
        kind = kind.group(1)
        if kind in KEPT_TYPES:
            return lines
        if kind == "rising_edge":
            figure = "early" if re.search(r"^\s*sdf_cond\s*:", text, re.M) else "late"
        else:
            self.problems.append(f"{pin}: timing_type {kind} is not handled")
            return lines
        if not related:
            self.problems.append(f"{pin}: {kind} group without related_pin")
            return lines

        # Each delay table is collected whole, so that its value at the session's slew and load
        # can be read before it is moved onto the derated figure
        moved = []
        table_lines = None
        key = None
        tables = 0
        for line in lines[1:]:
            header = re.match(r"\s*(\w+)\s*\(\s*([\w.]*)\s*\)\s*\{", line)
            if header and table_lines is None:
                table = header.group(1)
                if table in TABLE_EDGES:
                    key = (pin, related.group(1), figure, TABLE_EDGES[table])
                    if key in self.figures:
                        table_lines = [line]
                        self.used[key] = self.used.get(key, 0) + 1
                        tables += 1
                        if "}" in line:
                            self.problems.append(f"{pin}: table {table} on one line is not read")
                        continue
                    self.problems.append(f"{pin}: no figure for {kind} from {key[1]} ({figure}, {key[3]})")
                elif table not in KEPT_TABLES:
                    self.problems.append(f"{pin}: table {table} in a {kind} group is not handled")
            if table_lines is None:
                moved.append(line)
                continue
            table_lines.append(line)
            if "}" in line:
                moved.extend(self.move_table(pin, key, table_lines))
                table_lines = None
        if table_lines is not None:
            self.problems.append(f"{pin}: table not closed")
        if not tables:
            self.problems.append(f"{pin}: {kind} group from {related.group(1)} has no delay or constraint table")
        self.groups += 1
        return lines[:1] + moved

    def pin_load(self, edge):
        return self.capacitance.get(edge, self.capacitance.get("", 0.0))

    def move_table(self, pin, key, table_lines):
        template_name = re.match(r"\s*\w+\s*\(\s*([\w.]*)\s*\)", table_lines[0]).group(1)
        text = "".join(table_lines)
        values = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
        if template_name not in self.templates or not values:
            self.problems.append(f"{pin}: table with template {template_name} not read")
            return table_lines
        try:
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
            model_value = table_value(self.templates[template_name], rows, self.pin_load(key[3]))
        except (ValueError, ZeroDivisionError) as problem:
            self.problems.append(f"{pin}: table with template {template_name}: {problem}")
            return table_lines
        shift = self.figures[key][1] - model_value
        self.shifts[key] = shift
        result = []
        in_values = False
        for line in table_lines:
            if re.match(r"\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
                    number_text(float(value) + shift) for value in found.group(1).split(",")) + '"', line)
            if in_values and ");" in line:
                in_values = False
            result.append(line)
        return result

    def move(self, lines):
        if not any(EARLY_NOTE in line for line in lines[:20]):
            self.problems.append(f"the header has no note '{EARLY_NOTE}'")
        result = []
        pin = None
        group = None
        depth = 0
        for line in lines:
            if group is not None:
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth <= 0:
                    result.extend(self.move_group(pin, group))
                    group = None
                continue
            named = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if named:
                pin = named.group(1)
                self.capacitance = {}
            # The pin's own capacitance (its port wire) loads every arc besides the external load
            loaded = re.match(r"\s*(rise_|fall_|)capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
            if loaded:
                self.capacitance[loaded.group(1).rstrip("_")] = float(loaded.group(2))
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            result.append(line)
            if EARLY_NOTE in line:
                result.append(line[:len(line) - len(line.lstrip())]
                              + "/* Clock-to-output tables include the timing derates of the constraints. */\n")
        if group is not None:
            self.problems.append(f"{pin}: timing group not closed")
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model as written, without derates")
    parser.add_argument("figures", help="port figures of the session, with and without derates")
    parser.add_argument("output", help="Liberty model to write")
    options = parser.parse_args()

    figures = read_figures(options.figures)
    with open(options.model) as handle:
        lines = handle.readlines()
    model = Model(figures, read_templates(lines))
    result = model.move(lines)

    # Every figure that flat timing found must have moved an arc of the model, and the reverse
    unused = sorted(key for key in figures if key[2] in MOVED_FIGURES and key not in model.used)
    for port, clock, figure, edge in unused:
        model.problems.append(f"{port}: flat timing has {figure} ({edge}) from {clock}, the model has no such arc")
    if model.problems:
        for problem in model.problems[:40]:
            print(f"derate_model: {problem}", file=sys.stderr)
        sys.exit(f"derate_model: {options.model}: {len(model.problems)} problem(s), nothing written")

    with open(options.output, "w") as handle:
        handle.writelines(result)
    ranges = {}
    for (port, clock, figure, edge), shift in model.shifts.items():
        if figure in MOVED_FIGURES:
            ranges.setdefault(figure, []).append(shift)
    spans = ", ".join(f"{figure} {min(values):+.3f} to {max(values):+.3f}"
                      for figure, values in sorted(ranges.items()))
    print(f"derate_model: {options.output}: {model.groups} timing groups moved by the derates (ns: {spans})")


if __name__ == "__main__":
    main()
