#!/usr/bin/env python3
import argparse
import difflib
import filecmp
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
SHOWN_DIFFERENCES = 10
BEGIN_LIBRARY = 0x01
BEGIN_STRUCTURE = 0x05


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
    path = Path(path)
    if not path.is_file():
        raise CompareFailed(f"no Liberty file at {path}")
    text = path.read_text(errors="replace")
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
    # the indexes of its template where it gives none of its own
    attributes = tuple(sorted((name, value if isinstance(value, str) else numbers(value))
                              for name, value in group.attributes))
    tables = []
    for table in group.groups:
        own = {name: numbers(value) for name, value in table.attributes if not isinstance(value, str)}
        template = templates.get(table.args[0] if table.args else "", {})
        indexes = tuple(own.get(name, template.get(name, ())) for name in ("index_1", "index_2", "index_3"))
        other = tuple(sorted((name, value) for name, value in table.attributes if isinstance(value, str)))
        tables.append((table.kind, indexes, own.get("values", ()), other))
    return attributes, tuple(sorted(tables, key=repr))


def port_arcs(path, top):
    # Timing groups of each pin of the cell, and of each bus as a whole
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CompareFailed(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {group.args[0]: {name: numbers(value) for name, value in group.attributes if not isinstance(value, str)}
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
            lines.append(f"{pin}: in the ECO only")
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
    # Each port's timing groups with their tables' values left out
    return {pin: sorted((attributes, tuple((kind, indexes, other) for kind, indexes, values, other in tables))
                        for attributes, tables in groups)
            for pin, groups in arcs.items()}


def value_moves(release, eco):
    # The largest change of a table value over the ports
    largest = (0.0, "")
    for pin in release:
        for old, new in zip(release[pin], eco.get(pin, [])):
            for old_table, new_table in zip(old[1], new[1]):
                for x, y in zip(old_table[2], new_table[2]):
                    if isinstance(x, float) and isinstance(y, float) and abs(x - y) > largest[0]:
                        largest = (abs(x - y), f"{pin} {arc_name(new)}")
    return largest


def gds_without_dates(path):
    # The stream with the dates of the library and of each structure zeroed,
    # since the writer stamps them with the time it ran
    data = bytearray(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        if data[position + 2] in (BEGIN_LIBRARY, BEGIN_STRUCTURE):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return data


def same_view(release, eco):
    if release.suffix == ".gds":
        return gds_without_dates(release) == gds_without_dates(eco)
    return filecmp.cmp(release, eco, shallow=False)


def lef_difference(release, eco):
    before = release.read_text(errors="replace").splitlines()
    after = eco.read_text(errors="replace").splitlines()
    diff = list(difflib.unified_diff(before, after, str(release), str(eco), n=0, lineterm=""))
    return diff[2:2 + SHOWN_DIFFERENCES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tektite_cem")
    parser.add_argument("--release", type=Path, required=True, help="folder of the release's views of the top")
    parser.add_argument("--release-gds", type=Path, required=True)
    parser.add_argument("--eco", type=Path, required=True, help="folder of the ECO'd top's hand-off views")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    top = arguments.top
    names = [f"{top}.lef", f"{top}.v"] + [f"{top}_{corner}.lib" for corner in arguments.corners] \
        + [f"{top}_{corner}.spef" for corner in arguments.corners] + [f"{top}.{mode}.sdc" for mode in arguments.modes]
    pairs = [(arguments.release / name, arguments.eco / name) for name in names]
    pairs.append((arguments.release_gds, arguments.eco / f"{top}.gds"))

    misses = []
    print(f"hand-off views of {top}: the ECO's in {arguments.eco} against the release's in {arguments.release}")
    try:
        for release, eco in pairs:
            for path in (release, eco):
                if not path.is_file():
                    raise CompareFailed(f"no view at {path}")
        for release, eco in pairs:
            same = same_view(release, eco)
            print(f"  {eco.name:24s} {'same' if same else 'changed'}")
            if eco.suffix == ".lef" and not same:
                misses.append("the LEF differs from the release's")
                for line in lef_difference(release, eco):
                    print(f"    {line}")

        for corner in arguments.corners:
            release = port_arcs(arguments.release / f"{top}_{corner}.lib", top)
            eco = port_arcs(arguments.eco / f"{top}_{corner}.lib", top)
            lines = arc_differences(release, eco)
            groups = sum(len(arcs) for arcs in eco.values())
            print(f"  {corner} timing arcs: {len(eco)} ports and buses, {groups} timing groups, "
                  f"{len(lines)} ports with other arcs than the release's")
            for line in lines[:SHOWN_DIFFERENCES]:
                print(f"    {line}")
            if len(lines) > SHOWN_DIFFERENCES:
                print(f"    and {len(lines) - SHOWN_DIFFERENCES} more ports")
            if lines:
                # Whether the arcs differ only in their tables' values
                before, after = without_values(release), without_values(eco)
                kinds = [pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin)]
                largest, where = value_moves(release, eco)
                print(f"    {len(kinds)} ports with other timing groups or table indexes; the values move by up to "
                      f"{largest * 1000:.1f} ps ({where})")
            if lines:
                misses.append(f"{len(lines)} ports have other timing arcs at {corner} than the release's")
    except CompareFailed as error:
        sys.exit(f"eco-views-compare: {error}")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"eco-views-compare: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
