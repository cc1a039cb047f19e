import argparse
import math
import re
import sys
from pathlib import Path


class MergeError(Exception):
    pass


# LIBERTY TEXT
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.items = []

    @property
    def name(self):
        return unquote(self.arguments[0]) if self.arguments else ""

    def groups(self, kind=None):
        return [item[1] for item in self.items if item[0] == "group" and (kind is None or item[1].kind == kind)]

    def simple(self, name):
        found = [item[2] for item in self.items if item[0] == "simple" and item[1] == name]
        return found[0] if found else None


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens(path):
    text = path.read_text()
    token = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    position = 0
    line = 1
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise MergeError(f"{path}:{line}: unparsed text '{text[position:position + 30]}'")
        word = match.group(0)
        if not (word.isspace() or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def parse(path):
    if not path.is_file():
        raise MergeError(f"no Liberty file at {path}")
    words = list(tokens(path))
    index = 0

    def peek():
        if index >= len(words):
            raise MergeError(f"{path}: ends inside a group")
        return words[index][0]

    def take(expected=None):
        nonlocal index
        word, line = words[index] if index < len(words) else (None, "end")
        if word is None or (expected is not None and word != expected):
            raise MergeError(f"{path}:{line}: '{expected}' expected, found '{word}'")
        index += 1
        return word

    def statements(group):
        while index < len(words) and peek() != "}":
            if peek().startswith("/*"):
                group.items.append(("comment", take()))
                continue
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                take(";")
                group.items.append(("simple", name, value))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                arguments.append(take())
                if peek() == ",":
                    take(",")
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.items.append(("group", child))
            else:
                take(";")
                group.items.append(("complex", name, arguments))

    top = Group("file", [])
    statements(top)
    libraries = top.groups("library")
    if index != len(words) or len(libraries) != 1:
        raise MergeError(f"{path}: not one library group")
    return libraries[0]


def write(group, depth, lines):
    pad = "  " * depth
    lines.append(f"{pad}{group.kind} ({', '.join(group.arguments)}) {{")
    for item in group.items:
        if item[0] == "comment":
            lines.append(f"{pad}  {item[1]}")
        elif item[0] == "simple":
            lines.append(f"{pad}  {item[1]} : {item[2]};")
        elif item[0] == "complex" and item[1] == "values" and len(item[2]) > 1:
            lines.append(f"{pad}  values({item[2][0]}, \\")
            lines.extend(f"{pad}    {row}, \\" for row in item[2][1:-1])
            lines.append(f"{pad}    {item[2][-1]});")
        elif item[0] == "complex":
            lines.append(f"{pad}  {item[1]}({', '.join(item[2])});")
        else:
            write(item[1], depth + 1, lines)
    lines.append(f"{pad}}}")


def same(first, second):
    if first.kind != second.kind or first.arguments != second.arguments or len(first.items) != len(second.items):
        return False
    for one, other in zip(first.items, second.items):
        if one[0] != other[0]:
            return False
        if one[0] == "group":
            if not same(one[1], other[1]):
                return False
        elif one[0] != "comment" and one[1:] != other[1:]:
            return False
    return True


def numbers(text, where):
    try:
        return [float(value) for value in unquote(text).replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise MergeError(f"{where}: unparsed numbers {text}")


# TABLES
class Table:
    """A table with its variables and axes, as the timer reads it."""

    def __init__(self, group, templates, where):
        self.template = group.arguments[0] if group.arguments else "scalar"
        if self.template == "scalar":
            self.variables = []
        elif self.template in templates:
            template = templates[self.template]
            self.variables = [template.simple(f"variable_{number}") for number in (1, 2, 3)
                              if template.simple(f"variable_{number}") is not None]
        else:
            raise MergeError(f"{where}: no template {self.template}")
        if len(self.variables) > 2:
            raise MergeError(f"{where}: a table of three variables can't be merged")
        self.axes = []
        for number in range(1, len(self.variables) + 1):
            found = [item[2] for item in group.items if item[0] == "complex" and item[1] == f"index_{number}"]
            if not found:
                found = [item[2] for item in templates[self.template].items
                         if item[0] == "complex" and item[1] == f"index_{number}"]
            if len(found) != 1 or len(found[0]) != 1:
                raise MergeError(f"{where}: no single index_{number}")
            axis = numbers(found[0][0], where)
            if not axis or any(second <= first for first, second in zip(axis, axis[1:])):
                raise MergeError(f"{where}: index_{number} does not rise")
            self.axes.append(axis)
        rows = [item[2] for item in group.items if item[0] == "complex" and item[1] == "values"]
        if len(rows) != 1:
            raise MergeError(f"{where}: no single values")
        self.rows = [numbers(row, where) for row in rows[0]]
        shape = [len(axis) for axis in self.axes]
        if len(self.axes) == 2:
            expected = [shape[1]] * shape[0]
        else:
            expected = [shape[0] if shape else 1]
        if [len(row) for row in self.rows] != expected:
            raise MergeError(f"{where}: values do not fill the {' by '.join(map(str, shape)) or 'scalar'} table")

    def at(self, point):
        # Linear between index points and beyond the outer ones, on each axis
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return along(self.axes[0], self.rows[0], point[0])
        column = [along(self.axes[1], row, point[1]) for row in self.rows]
        return along(self.axes[0], column, point[0])

    def points(self):
        if not self.axes:
            return [()]
        if len(self.axes) == 1:
            return [(x,) for x in self.axes[0]]
        return [(x, y) for x in self.axes[0] for y in self.axes[1]]


def along(axis, values, x):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - low) / (high - low)


def union(axes):
    merged = []
    for value in sorted(value for axis in axes for value in axis):
        if not merged or value - merged[-1] > 1e-9:
            merged.append(value)
    return merged


def number_text(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def merged_table(group, tables, worse, guard, templates, where):
    """The table of GROUP (its kind and template) holding the worse of TABLES.

    The grid is the union of the tables' index points. Between two points
    every table is then bilinear in the same cell, so the merged table is at
    least as bad as each of them everywhere inside the grid. Beyond it no
    such bound holds, but the grid spans zero slew and the pin's own load up
    to the pins' slew and load limits. Values are rounded outwards to a
    femtosecond, and GUARD is added in the worse direction.
    """
    variables = tables[0].variables
    for table in tables[1:]:
        if table.variables != variables:
            raise MergeError(f"{where}: tables of variables {variables} and {table.variables} can't be merged")
    axes = [union([table.axes[number] for table in tables]) for number in range(len(variables))]
    out = Group(group.kind, list(group.arguments))
    regridded = axes != Table(group, templates, where).axes
    if regridded:
        for number, axis in enumerate(axes, 1):
            out.items.append(("complex", f"index_{number}", ['"' + ",".join(f"{x:.10g}" for x in axis) + '"']))

    if not axes:
        grid = [[()]]
    elif len(axes) == 1:
        grid = [[(x,) for x in axes[0]]]
    else:
        grid = [[(x, y) for y in axes[1]] for x in axes[0]]
    sign = 1 if worse is max else -1
    rows = []
    for row in grid:
        values = [sign * math.ceil((sign * worse(table.at(point) for table in tables) + guard) * 1e6 - 1e-6) / 1e6
                  for point in row]
        rows.append('"' + ",".join(number_text(value) for value in values) + '"')
    out.items.append(("complex", "values", rows))

    # Every input table's own points against the result
    result = Table(out, templates, where)
    for table in tables:
        for point in table.points():
            if sign * (result.at(point) - table.at(point)) < -1e-9:
                raise MergeError(f"{where}: the merged table is better than an input at {point}")
    return out, regridded


# Timing types whose every table is a check or a requirement, and so is worse
# when larger
CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$|^min_pulse_width$|^minimum_period$")
DELAY_TYPES = re.compile(r"^(combinational|combinational_rise|combinational_fall|rising_edge|falling_edge|"
                         r"three_state_enable|three_state_disable|preset|clear)$")
CLOCK_TREE_TYPES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
TABLE_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}

# Every delay and check table is moved this far in its worse direction. A
# written arc can be optimistic against flat timing on the very parasitics it
# was written from: the top's writes time the partition by its model, which
# gives the earliest scan_out[11] fall at the slow corner 1.2 ps later than
# the partition's netlist does (Run 029: Liberty models against the
# sign-off). Once the partition's clock pin fed its tree's root buffer with
# no port buffer between, the top's slow scan_in[7] setup came out 4 ps under
# flat timing and scan_out[7]'s earliest fall 3 ps over it before this guard
# (Run 033: clock ports without buffers), so it is 5 ps.
GUARD_NS = 0.005

# Pin attributes: larger is worse, smaller is worse, and ranges that widen
LARGER = {"capacitance", "rise_capacitance", "fall_capacitance"}
SMALLER = {"max_transition", "max_capacitance", "max_fanout"}
RANGES = {"rise_capacitance_range", "fall_capacitance_range"}


# MERGE
class Merge:
    def __init__(self, views, signoff):
        self.views = views
        self.signoff = signoff
        self.tables = 0
        self.regridded = 0
        self.worse_in_signoff = 0
        self.templates = [{}, {}]

    def library(self):
        first, second = parse(self.views), parse(self.signoff)
        if first.arguments != second.arguments:
            raise MergeError(f"libraries {first.name} and {second.name}")
        self.templates = [{group.name: group for group in library.groups("lu_table_template")}
                          for library in (first, second)]
        out = Group(first.kind, first.arguments)
        self.pair_items(first, second, out, "library", self.library_group)
        return out

    def pair_items(self, first, second, out, where, merge_group):
        # Simple and complex attributes must agree unless merge_group's
        # level names a rule for them; groups are paired by kind and name.
        def attributes(group):
            found = {}
            for item in group.items:
                if item[0] in ("simple", "complex"):
                    found.setdefault((item[0], item[1]), []).append(item)
            return found

        def grouped(group):
            found = {}
            for child in group.groups():
                if child.kind in ("lu_table_template", "timing"):
                    continue
                key = (child.kind, tuple(child.arguments))
                if key in found:
                    raise MergeError(f"{where}: two groups {child.kind}({', '.join(child.arguments)})")
                found[key] = child
            return found

        first_attributes, second_attributes = attributes(first), attributes(second)
        if set(first_attributes) != set(second_attributes):
            differ = set(first_attributes) ^ set(second_attributes)
            raise MergeError(f"{where}: attributes {', '.join(sorted(name for _, name in differ))} in one file only")
        first_groups, second_groups = grouped(first), grouped(second)
        if set(first_groups) != set(second_groups):
            differ = set(first_groups) ^ set(second_groups)
            raise MergeError(f"{where}: groups {', '.join(f'{kind}({name})' for kind, name in sorted(differ))} "
                             f"in one file only")
        used = {}
        for item in first.items:
            if item[0] == "comment":
                out.items.append(item)
            elif item[0] in ("simple", "complex"):
                key = (item[0], item[1])
                count = used.get(key, 0)
                used[key] = count + 1
                other = second_attributes[key][count]
                out.items.append(self.attribute(item, other, where))
            elif item[1].kind == "lu_table_template":
                out.items.append(item)
            elif item[1].kind == "timing":
                continue
            else:
                child = item[1]
                merged = merge_group(child, second_groups[(child.kind, tuple(child.arguments))],
                                     f"{where}/{child.kind}({child.name})")
                out.items.append(("group", merged))

    def attribute(self, item, other, where):
        name = item[1]
        if item == other:
            return item
        if item[0] == "simple" and name in LARGER | SMALLER:
            first, second = float(item[2]), float(other[2])
            pick_first = (first >= second) if name in LARGER else (first <= second)
            return item if pick_first else other
        if item[0] == "complex" and name in RANGES and len(item[2]) == 2 and len(other[2]) == 2:
            low = min(item[2][0], other[2][0], key=float)
            high = max(item[2][1], other[2][1], key=float)
            return ("complex", name, [low, high])
        raise MergeError(f"{where}: {name} differs ({item[2]} and {other[2]}) and has no rule")

    def library_group(self, first, second, where):
        if first.kind == "cell":
            return self.pin_group(first, second, where)
        if not same(first, second):
            raise MergeError(f"{where} differs between the files")
        return first

    def pin_group(self, first, second, where):
        if first.kind == "pg_pin":
            if not same(first, second):
                raise MergeError(f"{where} differs between the files")
            return first
        if first.kind not in ("cell", "bus", "pin"):
            raise MergeError(f"{where}: a {first.kind} group can't be merged")
        out = Group(first.kind, first.arguments)
        self.pair_items(first, second, out, where, self.pin_group)
        if first.kind == "pin":
            out.items.extend(("group", timing) for timing in self.timings(first, second, where))
        elif first.groups("timing") or second.groups("timing"):
            raise MergeError(f"{where} carries timing of its own")
        return out

    def timings(self, first, second, where):
        def keyed(pin, source):
            found = {}
            for timing in pin.groups("timing"):
                timing_type = timing.simple("timing_type") or "combinational"
                key = (timing.simple("related_pin"), timing_type, timing.simple("timing_sense"),
                       timing.simple("sdf_cond"), timing.simple("when"))
                if key in found:
                    raise MergeError(f"{where}: two {timing_type} arcs from {key[0]} in {source}")
                found[key] = timing
            return found

        first_arcs, second_arcs = keyed(first, self.views), keyed(second, self.signoff)
        if set(first_arcs) != set(second_arcs):
            differ = sorted(set(first_arcs) ^ set(second_arcs), key=str)
            raise MergeError(f"{where}: arcs in one file only: " +
                             "; ".join(f"{kind} from {related}" for related, kind, *_ in differ))

        # Early and late twins of each delay arc, and the checks on their own
        roles = {}
        twins = {}
        for key, timing in first_arcs.items():
            related, timing_type, sense, condition, when = key
            if CHECK_TYPES.match(timing_type):
                roles[key] = "check"
            elif DELAY_TYPES.match(timing_type):
                roles[key] = "early" if condition is not None else "late"
                twins.setdefault((related, timing_type, sense, when), {})[roles[key]] = key
            elif timing_type in CLOCK_TREE_TYPES:
                roles[key] = CLOCK_TREE_TYPES[timing_type]
                twins.setdefault((related, "clock_tree_path", sense, when), {})[roles[key]] = key
            else:
                raise MergeError(f"{where}: a {timing_type} arc can't be merged")
        twin_of = {}
        for twin, members in twins.items():
            if set(members) != {"early", "late"}:
                raise MergeError(f"{where}: the {twin[1]} arc from {twin[0]} has no "
                                 f"{'early' if 'late' in members else 'late'} twin")
            twin_of[members["early"]] = members["late"]
            twin_of[members["late"]] = members["early"]

        merged = []
        for key, timing in first_arcs.items():
            out = Group("timing", timing.arguments)
            arc = f"{where}/timing({key[1]} from {key[0]}{', early' if roles[key] == 'early' else ''})"
            sources = [(timing, second_arcs[key])]
            if key in twin_of:
                sources.append((first_arcs[twin_of[key]], second_arcs[twin_of[key]]))
            kinds = [{group.kind for group in source.groups()} for pair in sources for source in pair]
            if any(kind != kinds[0] for kind in kinds) or not kinds[0] <= TABLE_KINDS:
                raise MergeError(f"{arc}: tables {sorted(kinds[0])} differ between twins or files, "
                                 f"or can't be merged")
            for item in timing.items:
                if item[0] != "group":
                    if item not in second_arcs[key].items:
                        raise MergeError(f"{arc}: {item[1]} differs between the files")
                    out.items.append(item)
                    continue
                table_kind = item[1].kind
                tables = []
                for pair in sources:
                    for source, templates, path in zip(pair, self.templates, (self.views, self.signoff)):
                        found = source.groups(table_kind)
                        if len(found) != 1:
                            raise MergeError(f"{arc}: no single {table_kind} in {path}")
                        tables.append(Table(found[0], templates, f"{arc}/{table_kind} in {path.name}"))
                worse = min if roles[key] == "early" else max
                guard = 0 if table_kind.endswith("transition") else GUARD_NS
                table, regridded = merged_table(item[1], tables, worse, guard, self.templates[0],
                                                f"{arc}/{table_kind}")
                self.tables += 1
                self.regridded += regridded
                first_table, second_table = tables[0], tables[1]
                if any(worse(second_table.at(point), first_table.at(point)) != first_table.at(point)
                       for point in first_table.points()):
                    self.worse_in_signoff += 1
                out.items.append(("group", table))
            merged.append(out)
        return merged


def main():
    parser = argparse.ArgumentParser(description="Worse of two timing models of one level and corner")
    parser.add_argument("--views", type=Path, required=True, help="model written on the views' extraction")
    parser.add_argument("--signoff", type=Path, required=True, help="model written on the sign-off's extraction")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    merge = Merge(arguments.views, arguments.signoff)
    try:
        library = merge.library()
    except MergeError as error:
        sys.exit(f"liberty merge: {error}")
    lines = [f"/* Generated by flow/liberty_merge.py from {arguments.views.name} and {arguments.signoff.name}, "
             f"the level's models on the views' own extraction and on the sign-off's. Each table holds the "
             f"worse of the two and of the early and late twins of a delay arc, and each delay and check table "
             f"is moved {GUARD_NS * 1000:g} ps further in its worse direction. */"]
    write(library, 0, lines)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"liberty merge: {arguments.out}, {merge.tables} tables, {merge.regridded} on a merged grid, "
          f"{merge.worse_in_signoff} worse on the sign-off's extraction somewhere")


if __name__ == "__main__":
    main()
