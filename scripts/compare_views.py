#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Liberty timing views of two releases compared
# ============================================================================

import argparse
import os
import re
import sys

DESIGN = "romblon_psf"
ALL_MODES = ["FUNC_HI", "FUNC_LO", "SHIFT", "CAPTURE"]
CORNERS = [("slow", "SS"), ("fast", "FF")]

CHECKS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "recovery_rising": "recovery",
    "recovery_falling": "recovery",
    "removal_rising": "removal",
    "removal_falling": "removal",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "combinational": "combinational",
    "combinational_rise": "combinational",
    "combinational_fall": "combinational",
}
LATENCY_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class CompareError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<continuation>\\[ \t]*\r?\n)
  | (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Token:
    __slots__ = ("kind", "text", "line", "first")

    def __init__(self, kind, text, line, first):
        self.kind = kind
        self.text = text
        self.line = line
        self.first = first


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def single(self, name, where):
        values = self.attributes.get(name, [])
        if len(values) > 1:
            raise CompareError(f"{where}: {name} given {len(values)} times in {self.kind} at line {self.line}")
        return values[0] if values else None

    def single_complex(self, name, where):
        values = self.complex.get(name, [])
        if len(values) > 1:
            raise CompareError(f"{where}: {name} given {len(values)} times in {self.kind} at line {self.line}")
        return values[0] if values else None


def tokenize(text, path):
    items = []
    line = 1
    first = True
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CompareError(f"{path}:{line}: unreadable text '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        position = match.end()
        if kind in ("space", "continuation", "newline", "comment"):
            breaks = value.count("\n")
            if breaks and kind != "continuation":
                first = True
            line += breaks
            continue
        items.append(Token(kind, value, line, first))
        first = False
    return items


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.items = tokenize(text, path)
        self.index = 0

    def fail(self, message, token=None):
        line = token.line if token else (self.items[-1].line if self.items else 1)
        raise CompareError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, what):
        token = self.peek()
        if token is None:
            self.fail(f"end of file where {what} was expected")
        self.index += 1
        return token

    def statements(self, group, closed):
        while True:
            token = self.peek()
            if token is None:
                if closed:
                    self.fail(f"end of file inside {group.kind} from line {group.line}")
                return
            if token.kind == "punct" and token.text == "}":
                if not closed:
                    self.fail("unmatched '}'", token)
                self.index += 1
                return
            self.statement(group)

    def statement(self, group):
        name = self.take("a name")
        if name.kind != "word":
            self.fail(f"'{name.text}' where a name was expected", name)
        token = self.take("':' or '('")
        if token.kind == "punct" and token.text == ":":
            value = self.take("a value")
            if value.kind not in ("word", "string"):
                self.fail(f"'{value.text}' where the value of {name.text} was expected", value)
            group.attributes.setdefault(name.text, []).append(value.text.strip('"'))
            self.end(name)
        elif token.kind == "punct" and token.text == "(":
            arguments = self.arguments(name)
            following = self.peek()
            if following is not None and following.kind == "punct" and following.text == "{":
                self.index += 1
                child = Group(name.text, arguments, name.line)
                self.statements(child, True)
                group.groups.append(child)
            else:
                group.complex.setdefault(name.text, []).append(arguments)
                self.end(name)
        else:
            self.fail(f"'{token.text}' after {name.text}", token)

    def arguments(self, name):
        arguments = []
        while True:
            token = self.take(f"the arguments of {name.text}")
            if token.kind == "punct" and token.text == ")" and not arguments:
                return arguments
            if token.kind not in ("word", "string"):
                self.fail(f"'{token.text}' in the arguments of {name.text}", token)
            arguments.append(token.text.strip('"'))
            token = self.take(f"',' or ')' in the arguments of {name.text}")
            if token.kind == "punct" and token.text == ")":
                return arguments
            if not (token.kind == "punct" and token.text == ","):
                self.fail(f"'{token.text}' in the arguments of {name.text}", token)

    # The models of write_timing_model end the area attribute with a line
    # break and no semicolon, so a line break is taken as the end of an
    # attribute. Two statements on one line still need the semicolon.
    def end(self, name):
        token = self.peek()
        if token is None or token.first or (token.kind == "punct" and token.text == "}"):
            return
        if token.kind == "punct" and token.text == ";":
            self.index += 1
            return
        self.fail(f"'{token.text}' after {name.text} where ';' was expected", token)


# ============================================================================
# Timing view
# ============================================================================

def numbers(text, where):
    values = []
    for item in text.split(","):
        try:
            value = float(item.strip())
        except ValueError:
            raise CompareError(f"{where}: '{item.strip()}' is not a number")
        if value != value or value in (float("inf"), float("-inf")):
            raise CompareError(f"{where}: '{item.strip()}' is not a finite number")
        values.append(value)
    return values


def read_table(group, templates, where):
    where = f"{where} {group.kind} at line {group.line}"
    if len(group.names) != 1:
        raise CompareError(f"{where}: no single template name")
    template = group.names[0]
    if template != "scalar" and template not in templates:
        raise CompareError(f"{where}: template {template} is not defined")

    indices = []
    for axis in (1, 2, 3):
        index = group.single_complex(f"index_{axis}", where)
        if index is None and template != "scalar":
            index = templates[template].single_complex(f"index_{axis}", where)
        if index is None:
            break
        if len(index) != 1:
            raise CompareError(f"{where}: index_{axis} is not one list")
        indices.append(tuple(numbers(index[0], where)))
    if len(indices) > 2:
        raise CompareError(f"{where}: tables of three axes are not read")

    values = group.single_complex("values", where)
    if values is None:
        raise CompareError(f"{where}: no values")
    rows = [numbers(row, where) for row in values]
    if not indices:
        shape = [1]
    elif len(indices) == 1:
        shape = [len(indices[0])]
    else:
        shape = [len(indices[1])] * len(indices[0])
    if [len(row) for row in rows] != shape:
        raise CompareError(f"{where}: values of {[len(row) for row in rows]} entries for an index of {shape}")
    return tuple(indices), rows


# Each table is taken at its largest entry, which is the one value of a
# scalar setup or hold table and the delay at the largest load of a
# clock-to-output table. The release 1.1 figures of the Romblon-PSF
# Integration Notes were taken this way. The smallest load gives 0.02 ps
# less on scan_out, enough to round its SS change to 2.4 ps, not 2.5 ps.
def representative(rows):
    return max(max(row) for row in rows)


def read_view(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    root = Group("file", [], 0)
    Reader(text, path).statements(root, False)

    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1:
        raise CompareError(f"{path}: {len(libraries)} library groups and {len(root.groups)} groups in all")
    library = libraries[0]
    time_unit = library.single("time_unit", path)
    if time_unit is None:
        raise CompareError(f"{path}: no time_unit")
    if time_unit not in TIME_UNITS:
        raise CompareError(f"{path}: time_unit {time_unit} is not read")
    load_unit = library.single_complex("capacitive_load_unit", path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            if len(group.names) != 1 or group.names[0] in templates:
                raise CompareError(f"{path}: template at line {group.line} unnamed or defined twice")
            templates[group.names[0]] = group

    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].names != [DESIGN]:
        raise CompareError(f"{path}: the library holds {[cell.names for cell in cells]}, not one cell {DESIGN}")

    view = {
        "time_unit": time_unit,
        "load_unit": ",".join(load_unit) if load_unit else None,
        "pins": {},
        "tables": {},
    }
    scale = TIME_UNITS[time_unit]

    def walk(group):
        for child in group.groups:
            if child.kind in ("pin", "bus", "bundle"):
                if not child.names:
                    raise CompareError(f"{path}:{child.line}: {child.kind} without a name")
                for name in child.names:
                    add_pin(child, name)
                    walk_pin(child, name)
            elif child.kind == "timing":
                raise CompareError(f"{path}:{child.line}: timing group outside a pin")
            else:
                walk(child)

    def walk_pin(group, pin):
        for child in group.groups:
            if child.kind == "timing":
                read_timing(child, pin)
            elif child.kind in ("pin", "bus", "bundle"):
                for name in child.names:
                    add_pin(child, name)
                    walk_pin(child, name)
            else:
                walk(child)

    def add_pin(group, name):
        if name in view["pins"]:
            raise CompareError(f"{path}:{group.line}: pin {name} defined twice")
        view["pins"][name] = group.single("direction", f"{path}: pin {name}") or ""

    def read_timing(group, pin):
        where = f"{path}: pin {pin}"
        timing_type = group.single("timing_type", where) or "combinational"
        if timing_type not in CHECKS and timing_type not in LATENCY_TYPES:
            raise CompareError(f"{where} timing at line {group.line}: timing_type {timing_type} is not read")
        related = group.single("related_pin", where) or ""
        if not related and timing_type not in LATENCY_TYPES:
            raise CompareError(f"{where} timing at line {group.line}: no related_pin")
        when = group.single("when", where) or ""
        for table in group.groups:
            if table.kind not in CONSTRAINT_TABLES + DELAY_TABLES + TRANSITION_TABLES:
                raise CompareError(f"{where} timing at line {group.line}: {table.kind} is not read")
            key = (pin, " ".join(related.split()), timing_type, when, table.kind)
            if key in view["tables"]:
                raise CompareError(f"{where}: two {timing_type} {table.kind} tables to {related or 'the pin'}")
            indices, rows = read_table(table, templates, where)
            rows = [[value * scale for value in row] for row in rows]
            view["tables"][key] = (indices, rows)

    walk(cells[0])
    if not view["tables"]:
        raise CompareError(f"{path}: no timing table")
    return view


# ============================================================================
# Comparison
# ============================================================================

def port_of(pin):
    match = re.fullmatch(r"(.+)\[\d+\]", pin)
    return match.group(1) if match else pin


def arc_name(key):
    pin, related, timing_type, when, table = key
    text = f"{pin} {timing_type} {table}"
    if related:
        text += f" to {related}"
    if when:
        text += f" when {when}"
    return text


def compare(old_dir, new_dir, modes, early, threshold, moved_ports=()):
    problems = []
    changed_clocks = {}
    suffixes = [""] + (["_early"] if early else [])
    names = [f"{DESIGN}_{mode}_{corner}{suffix}.lib"
             for mode in modes for corner, _ in CORNERS for suffix in suffixes]

    # View files of both folders
    pattern = re.compile(rf"{DESIGN}_\w+_(slow|fast)(_early)?\.lib")
    present = {}
    for folder in (old_dir, new_dir):
        if not os.path.isdir(folder):
            problems.append(f"{folder} is not a folder")
            present[folder] = set()
            continue
        present[folder] = {name for name in os.listdir(folder) if pattern.fullmatch(name)}
    missing = set()
    for folder, other in ((old_dir, new_dir), (new_dir, old_dir)):
        absent = sorted(present[other] - present[folder]) + [name for name in names if name not in present[folder]]
        for name in absent:
            if (folder, name) not in missing:
                missing.add((folder, name))
                problems.append(f"{os.path.join(folder, name)} is missing")

    views = {}
    for name in names:
        for folder in (old_dir, new_dir):
            path = os.path.join(folder, name)
            if name not in present[folder]:
                continue
            try:
                views[path] = read_view(path)
            except CompareError as error:
                problems.append(f"cannot parse {error}")

    rows = {}
    latency = []
    columns = [label + suffix.replace("_", " ") for suffix in suffixes for _, label in CORNERS]
    values = 0
    moved = 0
    largest = None
    for mode in modes:
        for corner, label in CORNERS:
            for suffix in suffixes:
                name = f"{DESIGN}_{mode}_{corner}{suffix}.lib"
                column = label + suffix.replace("_", " ")
                old = views.get(os.path.join(old_dir, name))
                new = views.get(os.path.join(new_dir, name))
                if old is None or new is None:
                    continue

                # Units and structure
                for unit, attribute in (("time_unit", "time_unit"), ("load_unit", "capacitive_load_unit")):
                    if old[unit] != new[unit]:
                        problems.append(f"{name}: {attribute} {old[unit]} in {old_dir}, {new[unit]} in {new_dir}")
                for pin in sorted(set(old["pins"]) - set(new["pins"])):
                    problems.append(f"{name}: pin {pin} only in {old_dir}")
                for pin in sorted(set(new["pins"]) - set(old["pins"])):
                    problems.append(f"{name}: pin {pin} only in {new_dir}")
                for pin in sorted(set(old["pins"]) & set(new["pins"])):
                    if old["pins"][pin] != new["pins"][pin]:
                        problems.append(f"{name}: pin {pin} is {old['pins'][pin] or 'without direction'} in {old_dir}, "
                                        f"{new['pins'][pin] or 'without direction'} in {new_dir}")
                old_only = set(old["tables"]) - set(new["tables"])
                new_only = set(new["tables"]) - set(old["tables"])

                # Arcs of the listed ports that changed their related clock
                # are paired by pin, type and table. Any arc left unpaired
                # is still a problem.
                for key in sorted(old_only):
                    pin, related, timing_type, when, table = key
                    if port_of(pin) not in moved_ports:
                        continue
                    partners = [other for other in new_only
                                if (other[0], other[2], other[3], other[4]) == (pin, timing_type, when, table)]
                    if len(partners) != 1:
                        continue
                    old_only.discard(key)
                    new_only.discard(partners[0])
                    entry = changed_clocks.setdefault(
                        (port_of(pin), CHECKS.get(timing_type, timing_type), related, partners[0][1]),
                        {"bits": set(), "views": set()})
                    entry["bits"].add(pin)
                    entry["views"].add(f"{mode} {column}")
                for key in sorted(old_only):
                    problems.append(f"{name}: arc {arc_name(key)} only in {old_dir}")
                for key in sorted(new_only):
                    problems.append(f"{name}: arc {arc_name(key)} only in {new_dir}")

                # Values
                for key in sorted(set(old["tables"]) & set(new["tables"])):
                    old_index, old_rows = old["tables"][key]
                    new_index, new_rows = new["tables"][key]
                    if old_index != new_index:
                        problems.append(f"{name}: arc {arc_name(key)} has other index values")
                        continue
                    pin, related, timing_type, when, table = key
                    if table in TRANSITION_TABLES:
                        continue
                    old_value = representative(old_rows)
                    new_value = representative(new_rows)
                    change = new_value - old_value
                    if timing_type in LATENCY_TYPES:
                        latency.append((mode, column, pin, timing_type, table, old_value, new_value))
                        continue
                    values += 1
                    if abs(change) > threshold:
                        moved += 1
                    row = rows.setdefault((port_of(pin), CHECKS[timing_type]), {"related": set(), "changes": {}})
                    row["related"].add(related)
                    best = row["changes"].get(column)
                    if best is None or abs(change) > abs(best):
                        row["changes"][column] = change
                    if largest is None or abs(change) > abs(largest[0]):
                        largest = (change, f"{arc_name(key)}, {mode} {column}")
    return problems, rows, latency, columns, values, moved, largest, changed_clocks


# ============================================================================
# Report
# ============================================================================

def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def print_table(headings, lines, labels=3):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *lines)]
    rule = "  ".join("-" * width for width in widths)
    print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
    print(rule)
    for line in lines:
        cells = [str(item).ljust(width) if index < labels else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description="Compare the Liberty timing views of two releases, NEW less OLD, in ps.")
    parser.add_argument("old_dir", metavar="OLD_DIR")
    parser.add_argument("new_dir", metavar="NEW_DIR")
    parser.add_argument("--threshold", type=float, default=0.5, help="ps, rows above it are listed (0.5)")
    parser.add_argument("--modes", default="FUNC_HI,FUNC_LO", help="comma-separated (FUNC_HI,FUNC_LO)")
    parser.add_argument("--early", action="store_true", help="compare the _early views as well")
    parser.add_argument("--moved", default="",
                        help="comma-separated ports whose arcs may change their related clock (scan_in,scan_out)")
    options = parser.parse_args()

    modes = [mode for mode in options.modes.split(",") if mode]
    unknown = [mode for mode in modes if mode not in ALL_MODES]
    if not modes or unknown or options.threshold < 0:
        print(f"COMPARE FAIL: modes must be taken from {','.join(ALL_MODES)} and the threshold must not be negative")
        return 1

    moved_ports = {port for port in options.moved.split(",") if port}
    problems, rows, latency, columns, values, moved, largest, changed_clocks = compare(
        options.old_dir, options.new_dir, modes, options.early, options.threshold, moved_ports)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"COMPARE FAIL: {count} in {options.new_dir} against {options.old_dir}")
        return 1
    if values == 0:
        print(f"COMPARE FAIL: no setup, hold or delay value compared in {options.new_dir} against {options.old_dir}")
        return 1

    print(f"Liberty views {options.new_dir} less {options.old_dir}, modes {' '.join(modes)}")
    print("Largest change over the bits of each port and the modes, rise and fall, in ps")
    print()

    # Port rows
    listed = []
    for (port, check), row in rows.items():
        changes = row["changes"]
        if max(abs(change) for change in changes.values()) > options.threshold:
            listed.append((port, check, row))
    listed.sort(key=lambda item: (-max(abs(change) for change in item[2]["changes"].values()), item[0], item[1]))
    lines = [[port, ", ".join(sorted(row["related"])), check]
             + [signed(row["changes"][column]) if column in row["changes"] else "-" for column in columns]
             for port, check, row in listed]
    if lines:
        print_table(["Port", "Related pin", "Check"] + [f"{column} (ps)" for column in columns], lines)
    else:
        print(f"No port moved by more than {options.threshold} ps.")

    # Arcs on another clock
    if changed_clocks:
        lines = []
        for (port, check, old_clock, new_clock), entry in sorted(changed_clocks.items()):
            bits = sorted(entry["bits"], key=lambda pin: [int(number) for number in re.findall(r"\d+", pin)])
            lines.append([", ".join(bits), check, old_clock, new_clock, len(entry["views"])])
        print()
        print(f"Arcs of {', '.join(sorted(moved_ports))} on another clock, not compared by value")
        print()
        print_table(["Pins", "Check", "Old clock", "New clock", "Views"], lines, 4)

    # Clock insertion delay
    if latency:
        paths = {}
        for mode, column, pin, timing_type, table, old_value, new_value in latency:
            edge = table.split("_")[1]
            paths.setdefault((mode, column, pin, edge), {})[timing_type.split("_")[0]] = (old_value, new_value)
        lines = []
        order = sorted(paths, key=lambda item: (modes.index(item[0]), columns.index(item[1]), item[2], item[3] != "rise"))
        for mode, column, pin, edge in order:
            path = paths[(mode, column, pin, edge)]
            line = [mode, column, pin, edge]
            for side in ("min", "max"):
                if side in path:
                    old_value, new_value = path[side]
                    line += [f"{old_value:.1f}", f"{new_value:.1f}", signed(new_value - old_value)]
                else:
                    line += ["-", "-", "-"]
            lines.append(line)
        print()
        print("Clock insertion delay at each clock pin (min and max clock tree path), in ps")
        print()
        print_table(["Mode", "Corner", "Clock", "Edge", "Min old", "Min new", "Change",
                     "Max old", "Max new", "Change"], lines, 4)

    # Summary
    print()
    print(f"Compared {values} setup, hold and delay values in {len(modes) * len(columns)} views, "
          f"{moved} of them moved by more than {options.threshold} ps, in {len(listed)} port rows. "
          f"Largest change {signed(largest[0])} ps ({largest[1]}). "
          f"Transition tables were compared for their index only.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
