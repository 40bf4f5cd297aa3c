#!/usr/bin/env python3
"""Moves a block timing model's clock-to-output tables by the derates timed in its session."""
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


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != COLUMNS:
            sys.exit(f"derate_model: {path} starts with {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            try:
                port, clock, figure, edge, plain, derated = words
                shifts[(port, clock, figure, edge)] = float(derated) - float(plain)
            except ValueError:
                sys.exit(f"derate_model: {path} line {number} is not read: {line.rstrip()}")
    if not shifts:
        sys.exit(f"derate_model: {path} holds no figures")
    return shifts


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Model:
    def __init__(self, shifts):
        self.shifts = shifts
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

        moved = []
        shift = None
        in_values = False
        tables = 0
        for line in lines[1:]:
            header = re.match(r"\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{", line)
            if header:
                table = header.group(1)
                shift = None
                if table in TABLE_EDGES:
                    key = (pin, related.group(1), figure, TABLE_EDGES[table])
                    if key in self.shifts:
                        shift = self.shifts[key]
                        self.used[key] = self.used.get(key, 0) + 1
                        tables += 1
                    else:
                        self.problems.append(f"{pin}: no figure for {kind} from {key[1]} ({figure}, {key[3]})")
                elif table not in KEPT_TABLES:
                    self.problems.append(f"{pin}: table {table} in a {kind} group is not handled")
            if re.match(r"\s*values\s*\(", line):
                in_values = True
            if in_values and shift is not None:
                try:
                    line = re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
                        number_text(float(value) + shift) for value in found.group(1).split(",")) + '"', line)
                except ValueError:
                    self.problems.append(f"{pin}: values not read: {line.strip()}")
            if in_values and ");" in line:
                in_values = False
            moved.append(line)
        if not tables:
            self.problems.append(f"{pin}: {kind} group from {related.group(1)} has no delay or constraint table")
        self.groups += 1
        return lines[:1] + moved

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

    shifts = read_shifts(options.figures)
    with open(options.model) as handle:
        lines = handle.readlines()
    model = Model(shifts)
    result = model.move(lines)

    # Every figure that flat timing found must have moved an arc of the model, and the reverse
    unused = sorted(key for key in shifts if key[2] in MOVED_FIGURES and key not in model.used)
    for port, clock, figure, edge in unused:
        model.problems.append(f"{port}: flat timing has {figure} ({edge}) from {clock}, the model has no such arc")
    if model.problems:
        for problem in model.problems[:40]:
            print(f"derate_model: {problem}", file=sys.stderr)
        sys.exit(f"derate_model: {options.model}: {len(model.problems)} problem(s), nothing written")

    with open(options.output, "w") as handle:
        handle.writelines(result)
    ranges = {}
    for (port, clock, figure, edge), shift in shifts.items():
        if figure in MOVED_FIGURES:
            ranges.setdefault(figure, []).append(shift)
    spans = ", ".join(f"{figure} {min(values):+.3f} to {max(values):+.3f}"
                      for figure, values in sorted(ranges.items()))
    print(f"derate_model: {options.output}: {model.groups} timing groups moved by the derates (ns: {spans})")


if __name__ == "__main__":
    main()
