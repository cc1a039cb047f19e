#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
SHOWN_DIFFERENCES = 10


class CompareFailed(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CompareFailed(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token, position))
        position = match.end()
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    # The file as nested groups, each with its simple and complex attributes
    text = read_view(path)
    words = tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def line(position):
        return text.count("\n", 0, position) + 1

    def expect(token):
        nonlocal index
        if index >= len(words) or words[index][0] != token:
            where = line(words[index][1]) if index < len(words) else "end"
            raise CompareFailed(f"{path}:{where}: '{token}' expected")
        index += 1

    while index < len(words):
        word, position = words[index]
        if word == "}":
            if len(stack) == 1:
                raise CompareFailed(f"{path}:{line(position)}: '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(words):
            raise CompareFailed(f"{path}:{line(position)}: statement cut short")
        following = words[index + 1][0]
        if following == ":":
            index += 2
            value = []
            while index < len(words) and words[index][0] != ";":
                value.append(unquote(words[index][0]))
                index += 1
            expect(";")
            stack[-1].attributes.append((word, " ".join(value)))
        elif following == "(":
            index += 2
            args = []
            while index < len(words) and words[index][0] != ")":
                if words[index][0] != ",":
                    args.append(unquote(words[index][0]))
                index += 1
            expect(")")
            if index < len(words) and words[index][0] == "{":
                index += 1
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(words) and words[index][0] == ";":
                    index += 1
                stack[-1].attributes.append((word, tuple(args)))
        else:
            raise CompareFailed(f"{path}:{line(position)}: unparsed statement at '{word}'")
    if len(stack) != 1:
        raise CompareFailed(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def numbers(values):
    # A table row or index as floats, so that only a change of value counts
    found = []
    for value in values:
        for item in value.split(","):
            item = item.strip()
            if item:
                try:
                    found.append(float(item))
                except ValueError:
                    found.append(item)
    return tuple(found)


def canonical(group, templates):
    # A timing group as comparable data: its attributes, and each table with
    # its template's variables and the indexes of its template where it gives
    # none of its own
    attributes = tuple(sorted((name, value if isinstance(value, str) else numbers(value))
                              for name, value in group.attributes))
    tables = []
    for table in group.groups:
        own = {name: numbers(value) for name, value in table.attributes if not isinstance(value, str)}
        template = templates.get(table.args[0] if table.args else "", {})
        indexes = tuple(own.get(name, template.get(name, ())) for name in ("index_1", "index_2", "index_3"))
        variables = tuple(template.get(name, "") for name in ("variable_1", "variable_2", "variable_3"))
        other = tuple(sorted((name, value) for name, value in table.attributes if isinstance(value, str)))
        tables.append((table.kind, indexes, own.get("values", ()), other + (("variables", variables),)))
    return attributes, tuple(sorted(tables, key=repr))


def port_arcs(path, top):
    # Timing groups of each pin of the cell, and of each bus as a whole
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CompareFailed(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {group.args[0]: {name: value if isinstance(value, str) else numbers(value)
                                 for name, value in group.attributes}
                 for group in library.groups if group.kind.endswith("_template") and group.args}
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [top]]
    if len(cells) != 1:
        raise CompareFailed(f"{path}: no single cell {top}")
    arcs = {}

    def add(pin):
        name = pin.args[0] if pin.args else ""
        if name in arcs:
            raise CompareFailed(f"{path}: pin {name} stands twice")
        arcs[name] = sorted((canonical(group, templates) for group in pin.groups if group.kind == "timing"), key=repr)

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group)
        elif group.kind == "bus":
            add(group)
            for pin in group.groups:
                if pin.kind == "pin":
                    add(pin)
    if not arcs:
        raise CompareFailed(f"{path}: cell {top} has no pins")
    return arcs


def arc_name(arc):
    attributes = dict(arc[0])
    return f"{attributes.get('timing_type', 'combinational')} from {attributes.get('related_pin', '?')}"


def table_change(before, after):
    # The tables of two timing groups with the same attributes that differ,
    # and the largest change of a value between them
    names = []
    largest = 0.0
    for old, new in zip(before[1], after[1]):
        if old == new:
            continue
        names.append(new[0])
        if old[1] == new[1] and len(old[2]) == len(new[2]):
            largest = max([largest] + [abs(x - y) for x, y in zip(old[2], new[2])
                                       if isinstance(x, float) and isinstance(y, float)])
    if len(before[1]) != len(after[1]) or not names:
        return "its tables differ"
    verb = "differs" if len(names) == 1 else "differ"
    return f"{', '.join(names)} {verb}" + (f", values by up to {largest:.6g}" if largest else " in their indexes")


def arc_differences(release, eco):
    # One line for each port whose timing groups differ
    lines = []
    for pin in sorted(set(release) | set(eco)):
        if pin not in eco:
            lines.append(f"{pin}: in the release only")
            continue
        if pin not in release:
            lines.append(f"{pin}: new")
            continue
        gone = [arc for arc in release[pin] if arc not in eco[pin]]
        new = [arc for arc in eco[pin] if arc not in release[pin]]
        details = []
        for arc in gone:
            twins = [other for other in new if other[0] == arc[0]]
            if len(twins) == 1:
                details.append(f"{arc_name(arc)}, {table_change(arc, twins[0])}")
                new.remove(twins[0])
            else:
                details.append(f"{arc_name(arc)} changed or gone")
        details += [f"{arc_name(arc)} new" for arc in new]
        if details:
            lines.append(f"{pin}: " + "; ".join(details))
    return lines


def without_values(arcs):
    # Each port's timing groups with their tables' kinds and index variables,
    # and without the tables' values and index points: the model writer
    # takes index points from the layout, such as a pin's own load, the slew
    # at the registers and the pins' slew limits, so that their number and
    # values move with it.
    return {pin: sorted((attributes, tuple((kind, other) for kind, indexes, values, other in tables))
                        for attributes, tables in groups)
            for pin, groups in arcs.items()}


def index_moves(release, now):
    # Ports whose index points differ in number, ports whose points differ in
    # value, and the largest move of a point that keeps its place on an axis
    # of the same length
    largest = (0.0, "")
    counts, values = set(), set()
    for pin in release:
        for old, new in zip(release[pin], now.get(pin, [])):
            for old_table, new_table in zip(old[1], new[1]):
                for old_axis, new_axis in zip(old_table[1], new_table[1]):
                    if len(old_axis) != len(new_axis):
                        counts.add(pin)
                        continue
                    for x, y in zip(old_axis, new_axis):
                        if isinstance(x, float) and isinstance(y, float) and x != y:
                            values.add(pin)
                            if abs(x - y) > largest[0]:
                                largest = (abs(x - y), f"{pin} {arc_name(new)} {new_table[0]}")
    return largest, len(counts), len(values)


def table_value(indexes, values, point):
    # A table's value at a point, bilinear between its index points; a point
    # outside the table's span gives None
    axes = [axis for axis in indexes if axis]
    if not axes:
        return values[0] if values else None
    position = []
    for axis, x in zip(axes, point):
        if x < axis[0] - 1e-12 or x > axis[-1] + 1e-12:
            return None
        low = max(0, min(len(axis) - 2, next((n for n in range(len(axis) - 1) if x <= axis[n + 1]), len(axis) - 2)))
        span = axis[low + 1] - axis[low] if len(axis) > 1 else 1.0
        position.append((low, (x - axis[low]) / span if len(axis) > 1 and span else 0.0))
    width = len(axes[1]) if len(axes) > 1 else 1

    def at(row, column):
        return values[row * width + column]

    if len(axes) == 1:
        (low, t), = position
        if len(axes[0]) == 1:
            return at(0, 0)
        return values[low] * (1 - t) + values[low + 1] * t
    (row, u), (column, v) = position
    rows = [row, row + 1] if len(axes[0]) > 1 else [row, row]
    columns = [column, column + 1] if len(axes[1]) > 1 else [column, column]
    return (at(rows[0], columns[0]) * (1 - u) * (1 - v) + at(rows[1], columns[0]) * u * (1 - v)
            + at(rows[0], columns[1]) * (1 - u) * v + at(rows[1], columns[1]) * u * v)


def value_moves(release, now):
    # The largest change of a table value over the ports, with both tables
    # read at the release's index points that lie in the new table's span
    largest = (0.0, "")
    for pin in release:
        for old, new in zip(release[pin], now.get(pin, [])):
            for old_table, new_table in zip(old[1], new[1]):
                old_axes = [axis for axis in old_table[1] if axis]
                if any(not isinstance(x, float) for axis in old_axes for x in axis) \
                        or any(not isinstance(x, float) for x in old_table[2] + new_table[2]):
                    continue
                if len(old_axes) == 0:
                    points = [()]
                elif len(old_axes) == 1:
                    points = [(x,) for x in old_axes[0]]
                else:
                    points = [(x, y) for x in old_axes[0] for y in old_axes[1]]
                for point in points:
                    before = table_value(old_table[1], old_table[2], point)
                    after = table_value(new_table[1], new_table[2], point)
                    if before is not None and after is not None and abs(after - before) > largest[0]:
                        largest = (abs(after - before), f"{pin} {arc_name(new)}")
    return largest


def read_view(path):
    # A view as text, from a plain file or one compressed with gzip
    path = Path(path)
    if not path.is_file():
        raise CompareFailed(f"no view at {path}")
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode(errors="replace")
    return path.read_text(errors="replace")


def view_path(folder, name):
    # The view of that name in a folder, plain or compressed
    for path in (folder / name, folder / f"{name}.gz"):
        if path.is_file():
            return path
    raise CompareFailed(f"no view {name} in {folder}")


LEF_OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
LEF_PIN = ("DIRECTION", "USE", "SHAPE")


def parse_lef(path, top):
    # The macro's outline statements, and each pin's kind, shapes and antenna
    # figures; the obstructions as lines
    lines = [line.strip() for line in read_view(path).splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    try:
        first = lines.index(f"MACRO {top}")
        last = lines.index(f"END {top}", first)
    except ValueError:
        raise CompareFailed(f"{path}: no macro {top}")
    outline, pins, obstructions = [], {}, []
    index = first + 1
    while index < last:
        line = lines[index]
        word = line.split()[0]
        if word == "PIN":
            name = line.split()[1]
            if name in pins:
                raise CompareFailed(f"{path}: pin {name} stands twice")
            kind, shapes, antenna = [], [], []
            index += 1
            while lines[index] != f"END {name}":
                inner = lines[index]
                key = inner.split()[0]
                if key in LEF_PIN:
                    kind.append(inner)
                elif key.startswith("ANTENNA"):
                    antenna.append(inner)
                elif key in ("PORT", "END", "LAYER", "RECT", "POLYGON", "VIA", "CLASS"):
                    shapes.append(inner)
                else:
                    raise CompareFailed(f"{path}: unparsed line in pin {name}: {inner}")
                index += 1
                if index >= last:
                    raise CompareFailed(f"{path}: pin {name} is not closed")
            pins[name] = (tuple(kind), tuple(shapes), tuple(antenna))
        elif word == "OBS":
            index += 1
            while lines[index] != "END":
                obstructions.append(lines[index])
                index += 1
        elif word in LEF_OUTLINE:
            outline.append(line)
        else:
            raise CompareFailed(f"{path}: unparsed line in macro {top}: {line}")
        index += 1
    if not pins:
        raise CompareFailed(f"{path}: macro {top} has no pins")
    return outline, pins, obstructions


def compare_lef(reference, views, top, misses):
    old_outline, old_pins, old_obstructions = parse_lef(reference, top)
    new_outline, new_pins, new_obstructions = parse_lef(views, top)
    print(f"  LEF: {len(new_pins)} pins, outline {' '.join(line.rstrip(' ;') for line in new_outline if line.startswith('SIZE'))}")
    if old_outline != new_outline:
        misses.append("the LEF outline differs from the release's")
        print(f"    outline: release {old_outline}, now {new_outline}")
    gone = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    moved = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin][:2] != new_pins[pin][:2])
    antenna = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin][2] != new_pins[pin][2])
    for label, names in (("pins gone", gone), ("pins added", added), ("pins with another direction, use or shape", moved)):
        print(f"    {len(names)} {label}" + (f": {', '.join(names[:SHOWN_DIFFERENCES])}" if names else ""))
        if names:
            misses.append(f"{len(names)} {label} in the LEF")
    print(f"    {len(antenna)} pins with other antenna figures (reported, may move)")
    print(f"    obstructions: {'same' if old_obstructions == new_obstructions else 'changed'} "
          f"({len(old_obstructions)} lines in the release, {len(new_obstructions)} now; reported, may move)")


def compare_arcs(reference, views, top, corner, misses):
    release = port_arcs(reference, top)
    now = port_arcs(views, top)
    groups = sum(len(arcs) for arcs in now.values())
    before, after = without_values(release), without_values(now)
    kinds = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
    lines = arc_differences(release, now)
    largest, where = value_moves(release, now) if not kinds else (0.0, "")
    print(f"  {corner} timing arcs: {len(now)} ports and buses, {groups} timing groups; "
          f"{len(kinds)} ports with other timing groups, related pins, senses, tables or table variables")
    for pin in kinds[:SHOWN_DIFFERENCES]:
        detail = [line for line in lines if line.startswith(f"{pin}:")]
        print(f"    {detail[0] if detail else pin}")
    if kinds:
        misses.append(f"{len(kinds)} ports have other kinds of timing arcs at {corner} than the release's")
    else:
        moved, counts, values = index_moves(release, now)
        print(f"    index points (reported, may move): {counts} ports with another number of points on an axis, "
              f"{values} with other values; the largest move of a point is {moved[0]:.6g} in the library's units "
              f"of time or capacitance ({moved[1]})")
        print(f"    {len(lines)} ports whose table values or index points moved; the largest value move is "
              f"{largest * 1000:.1f} ps ({where}) (reported, may move)")


def main():
    parser = argparse.ArgumentParser(description="The top's hand-off views against those of a release")
    parser.add_argument("command", choices=["compare"])
    parser.add_argument("--top", default="tektite_cem")
    parser.add_argument("--reference", type=Path, required=True, help="folder of the release's LEF and Liberty, plain or gzip")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    arguments = parser.parse_args()

    top = arguments.top
    misses = []
    print(f"hand-off views of {top} in {arguments.views} against the release's in {arguments.reference}")
    try:
        compare_lef(view_path(arguments.reference, f"{top}.lef"), view_path(arguments.views, f"{top}.lef"), top, misses)
        for corner in arguments.corners:
            name = f"{top}_{corner}.lib"
            compare_arcs(view_path(arguments.reference, name), view_path(arguments.views, name), top, corner, misses)
    except CompareFailed as error:
        sys.exit(f"views-compare: {error}")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"views-compare: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
