#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

from layout_levels import (KIT_CORNERS, LEVELS, PARTITION, PARTITION_INSTANCES, TOP, CheckFailed, Flow,
                           add_flow_arguments)

CORNERS = ["slow", "typ", "fast"]

# A model may be pessimistic by any amount but optimistic by no more than
# the report's resolution: the flat values come from reports of four
# digits in ns, which resolve a picosecond.
TOLERANCE_NS = 0.001

# Exceptions on ports, by how the model treats them. The model honours a
# hold false path from a port (it writes no hold arc) and leaves out a
# maximum delay from a port (its arc is a single-cycle check), so the flat
# session drops the latter as well. Any other exception that names a port
# is not known to the comparison.
EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\b")
KEPT_PORT_EXCEPTION = re.compile(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s[^\]]*\]\s*$")
DROPPED_PORT_EXCEPTION = re.compile(r"^\s*set_max_delay\s+(-ignore_clock_latency\s+)?[\d.]+\s+-from\s+\[get_ports\s[^\]]*\]\s*$")

# Each kind of arc and the sign that makes its difference a pessimism: a
# larger setup or hold requirement and a larger latest output delay are
# pessimistic, and so is a smaller earliest output delay.
KINDS = {"setup": 1, "hold": 1, "max": 1, "min": -1}
CHECK_TYPES = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = path.read_text()
    token = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    position = 0
    line = 1
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise CheckFailed(f"{path}:{line}: unparsed text '{text[position:position + 30]}'")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def parse_liberty(path):
    if not path.is_file():
        raise CheckFailed(f"no Liberty model at {path}")
    tokens = list(liberty_tokens(path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckFailed(f"{path}: ends inside a group")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise CheckFailed(f"{path}:{line}: '{expected}' expected, found '{word}'")
        index += 1
        return word

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(group):
        while index < len(tokens) and tokens[index][0] != "}":
            name = take()
            if tokens[index][0] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = unquote(value)
                continue
            take("(")
            arguments = []
            while tokens[index][0] != ")":
                arguments.append(unquote(take()))
                if tokens[index][0] == ",":
                    take(",")
            take(")")
            if tokens[index][0] == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [])
    statements(top)
    if index != len(tokens) or len(top.find("library")) != 1:
        raise CheckFailed(f"{path}: not one library group")
    return top.find("library")[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckFailed(f"{path}: unparsed numbers '{text}'")


def along(axis, values, point):
    # Linear between index points and beyond the outer ones
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (point - low) / (high - low)


def own_capacitance(pin, table, kind):
    # The pin's capacitance for the table's edge: the top of its range for
    # the latest delays and the bottom for the earliest, as the timer takes it
    edge = "rise" if "rise" in table.kind else "fall"
    found = pin.attributes.get(f"{edge}_capacitance_range")
    if found and len(found[0]) == 2:
        low, high = (float(value) for value in found[0])
        return low if kind == "min" else high
    return float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")))


def first_entry(table, templates, pin, path, kind=None):
    # The table at zero slew on every transition index and at the pin's own
    # capacitance on the load index
    where = f"{path}: pin {pin.arguments[0]}, table {table.kind}"
    if "values" not in table.attributes:
        raise CheckFailed(f"{where} has no values")
    rows = [numbers(row, path) for row in table.attributes["values"][0]]
    name = table.arguments[0] if table.arguments else "scalar"
    if name == "scalar":
        return rows[0][0]
    if name not in templates:
        raise CheckFailed(f"{where} names no known template {name}")
    template = templates[name]
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index_values = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if not index_values:
            raise CheckFailed(f"{where} has no index_{number}")
        index = numbers(index_values[0][0], path)
        if variable.endswith("transition"):
            if index[0] != 0:
                raise CheckFailed(f"{where}: index_{number} ({variable}) starts at {index[0]}, not at zero slew")
            point = 0.0
        elif variable == "total_output_net_capacitance":
            point = own_capacitance(pin, table, kind)
            if index[0] > point + 0.0005:
                raise CheckFailed(f"{where}: index_{number} starts at {index[0]} pF, beyond the pin's {point} pF")
        else:
            raise CheckFailed(f"{where}: unknown table variable {variable}")
        axes.append((index, point))
    if len(axes) == 1 and len(rows) == 1 and len(rows[0]) == len(axes[0][0]):
        return along(axes[0][0], rows[0], axes[0][1])
    if len(axes) == 2 and len(rows) == len(axes[0][0]) and all(len(row) == len(axes[1][0]) for row in rows):
        return along(axes[0][0], [along(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])
    raise CheckFailed(f"{where}: values do not fill a table of {len(axes)} indices")


def model_arcs(path, cell_name):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.find("timing"):
                raise CheckFailed(f"{path}: bus {group.arguments[0]} carries timing of its own")
            pins += group.find("pin")
    arcs = {}
    ports = {}
    clock_arcs = []
    for pin in pins:
        name = pin.arguments[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckFailed(f"{path}: pin {name} has direction {direction}")
        ports[name] = direction
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if timing_type in CLOCK_PIN_TYPES:
                clock_arcs.append((name, timing_type))
                continue
            if direction == "input" and timing_type in CHECK_TYPES:
                kind = CHECK_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif direction == "output" and timing_type in ("rising_edge", "combinational"):
                kind = "min" if "sdf_cond" in timing.attributes else "max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise CheckFailed(f"{path}: pin {name} has a {timing_type} arc that is not compared")
            if not related:
                raise CheckFailed(f"{path}: pin {name} has a {timing_type} arc without a related pin")
            # A check may hold one edge alone, such as a reset's release
            if not any(timing.find(table_kind) for table_kind in tables.values()):
                raise CheckFailed(f"{path}: pin {name} {timing_type} has no table")
            for edge, table_kind in tables.items():
                found = timing.find(table_kind)
                if not found and kind in ("setup", "hold"):
                    continue
                if len(found) != 1:
                    raise CheckFailed(f"{path}: pin {name} {timing_type} has no single {table_kind}")
                key = (name, kind, related, edge)
                if key in arcs:
                    raise CheckFailed(f"{path}: pin {name} has two {kind} arcs from {related}")
                arcs[key] = first_entry(found[0], templates, pin, path, kind)
    return ports, arcs, clock_arcs


# CONSTRAINTS
def statements(text):
    # Lines joined where a statement goes on, by a backslash or an open brace
    joined = []
    current = ""
    for line in text.splitlines():
        current = f"{current} {line.rstrip()}" if current else line.rstrip()
        if current.endswith("\\"):
            current = current[:-1]
            continue
        if current.count("{") + current.count("[") > current.count("}") + current.count("]"):
            continue
        joined.append(current)
        current = ""
    if current:
        raise CheckFailed(f"constraints end inside a statement: {current[:60]}")
    return joined


def model_constraints(sdc, out):
    if not sdc.is_file():
        raise CheckFailed(f"no constraints at {sdc}")
    kept = []
    dropped = []
    for statement in statements(sdc.read_text()):
        if re.match(r"^\s*set_driving_cell\b", statement):
            continue
        if EXCEPTION.match(statement) and "get_ports" in statement:
            if DROPPED_PORT_EXCEPTION.match(statement):
                dropped.append(statement.strip())
                continue
            if not KEPT_PORT_EXCEPTION.match(statement):
                raise CheckFailed(f"an exception on ports that the comparison does not know: {statement.strip()}")
        kept.append(statement)
    copy = out / sdc.name.replace(".sdc", ".model.sdc")
    copy.write_text("\n".join(kept) + "\n")
    return copy, dropped


# FLAT TIMING
def flat_inputs(folder, ports, clock_ports):
    # Each pass keeps the paths that its own clock captures
    arcs = {}
    for port in ports:
        for clock_port in clock_ports:
            for edge in ("rise", "fall"):
                for side in ("max", "min"):
                    arcs_of_report(folder / f"{port.replace('[', '_').replace(']', '_')}.{clock_port}.{edge}.{side}.json",
                                   port, clock_port, edge, side, arcs)
    return arcs


def arcs_of_report(report, port, clock_port, edge, side, arcs):
    if not report.is_file():
        raise CheckFailed(f"no report of {port} at {report}")
    # The router's notes may come first
    lines = report.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith("{")), None)
    if start is None or any(not line.startswith(("[INFO", "[WARNING")) for line in lines[:start]):
        raise CheckFailed(f"{report}: no report, or a line before it that is no note")
    try:
        checks = json.loads("\n".join(lines[start:]))["checks"]
    except (ValueError, KeyError) as error:
        raise CheckFailed(f"{report}: unparsed ({error})")
    for check in checks:
        source = check.get("source_path") or []
        clock_path = check.get("target_clock_path") or []
        if check.get("type") != "check" or not source or not clock_path:
            raise CheckFailed(f"{report}: a path to {check.get('endpoint')} that is no clocked check")
        if source[0]["pin"] != port:
            raise CheckFailed(f"{report}: a path that starts at {source[0]['pin']}")
        if clock_path[0]["pin"] != clock_port:
            continue
        # The report gives a hold check's library time with its sign turned
        data = (check["data_arrival_time"] - source[0]["arrival"]) * 1e9
        clock = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e9
        margin = check["margin"] * 1e9
        if side == "max":
            kind, value = "setup", data - clock + margin
        else:
            kind, value = "hold", clock - margin - data
        key = (port, kind, clock_port, edge)
        arcs[key] = max(arcs.get(key, -1e9), value)


def run_corner(flow, level, sources, corner, sdc, folder, liberty):
    # Flat timing of the level, the top with the partition's netlist in each
    # of its instances, against the level's model
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.json"):
        old.unlink()
    own = sources[level]
    netlists = [sources[PARTITION]["netlist"]] + ([own["netlist"]] if level == TOP else [])
    environment = flow.plain_environment(
        FLAT_LEFS=" ".join([flow.tech["TECH_LEF"], flow.tech["SC_LEF"]] + flow.tech["MACRO_LEFS"].split()),
        FLAT_LIBS=" ".join(flow.libraries(corner)), FLAT_TOP=level, FLAT_NETLISTS=" ".join(map(str, netlists)),
        FLAT_INSTANCES=" ".join(PARTITION_INSTANCES) if level == TOP else "",
        FLAT_BLOCK_SPEF=sources[PARTITION]["spef"][corner] if level == TOP else "",
        FLAT_TOP_SPEF=own["spef"][corner], COMPARE_SDC=sdc, COMPARE_OUT=folder)
    log = folder.parent / f"{corner}.log"
    started = time.time()
    output = flow.run("scripts/liberty_compare.tcl", log, environment)
    seconds = time.time() - started

    lines = [line for line in output.splitlines() if line.startswith("compare ")]
    if "compare done" not in lines:
        raise CheckFailed(f"the {level} session at {corner} did not finish, see {log}")
    ports = {}
    outputs = {}
    for line in lines:
        words = line.split()
        if words[1] == "port" and len(words) == 4:
            ports[words[2]] = words[3]
        elif words[1] == "output" and len(words) == 6:
            if words[5] != "none":
                outputs[(words[2], words[4], words[3])] = float(words[5])
        elif line != "compare done":
            raise CheckFailed(f"unparsed line of the {level} session at {corner}: {line}")
    inputs = flat_inputs(folder, [name for name, kind in ports.items() if kind == "input"],
                         [name for name, kind in ports.items() if kind == "clock"])

    model_ports, arcs, clock_arcs = model_arcs(liberty, level)
    where = f"{level} at {corner}"
    misses = []
    for name in sorted(set(ports) | set(model_ports)):
        if name not in model_ports:
            misses.append(f"{where}: port {name} is not in the model")
        elif name not in ports:
            misses.append(f"{where}: the model has a pin {name} that the design lacks")
        elif (model_ports[name] == "output") != (ports[name] == "output"):
            misses.append(f"{where}: port {name} is an {ports[name]} but the model's pin is an {model_ports[name]}")

    # Pairs of model and flat values by port, kind, clock and edge
    rows = []
    flat = dict(inputs)
    for (name, kind, edge), value in outputs.items():
        clocks = {arc[2] for arc in arcs if arc[0] == name and arc[1] == kind}
        if len(clocks) > 1:
            raise CheckFailed(f"{where}: {name} has {kind} arcs from {', '.join(sorted(clocks))}, "
                              f"which one arrival can't split")
        flat[(name, kind, clocks.pop() if clocks else "a clock the model does not name", edge)] = value
    for key in sorted(set(arcs) | set(flat)):
        if key not in flat:
            misses.append(f"{where}: {key[0]} has a {key[1]} arc from {key[2]} ({key[3]}) that the flat design lacks")
        elif key not in arcs:
            misses.append(f"{where}: {key[0]} has a {key[1]} path from {key[2]} ({key[3]}) that the model lacks")
        else:
            rows.append((*key, arcs[key], flat[key]))
    silent = [name for name, kind in ports.items()
              if kind != "clock" and name in model_ports and not any(row[0] == name for row in rows)]
    return rows, misses, clock_arcs, silent, seconds


def level_sources(flow, source, levels):
    # The netlist and per-corner parasitics of each level's final layout, and
    # at the top of the partition's too: the hand-off views, which the views'
    # model was written from, or the sign-off's own
    found = {}
    for level in [level for level in LEVELS if level in levels or (TOP in levels and level == PARTITION)]:
        database = flow.stage_path(level, "final")
        if not database.is_file():
            raise CheckFailed(f"{level} has no final layout at {database}")
        if source == "views":
            folder = flow.folder(level)
            netlist = folder / f"{level}.v"
            spef = {corner: folder / f"{level}_{corner}.spef" for corner in CORNERS}
            origin = "hand-off netlist and per-corner extraction"
            remedy = "make views writes it"
        else:
            folder = flow.build / "signoff" / level
            netlist = folder / "layout" / "final.v"
            spef = {corner: folder / "parasitics" / f"{KIT_CORNERS[corner]}.spef" for corner in CORNERS}
            origin = "sign-off's netlist and extraction"
            remedy = "a sign-off run of the final layout writes it"
        for path in [netlist, *spef.values()]:
            if not path.is_file() or path.stat().st_mtime < database.stat().st_mtime:
                raise CheckFailed(f"{path} is missing or older than {database}; {remedy}")
        found[level] = {"netlist": netlist, "spef": spef, "origin": origin}
    return found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def report(source, level, corner, rows):
    # One line per port group and clock: for each kind the least and the
    # largest pessimism over the group's bits
    misses = []
    groups = {}
    for name, kind, clock, edge, model, flat in rows:
        groups.setdefault((port_group(name), clock), []).append((name, kind, edge, model, flat))
    for (group, clock), members in sorted(groups.items()):
        bits = len({member[0] for member in members})
        fields = []
        for kind, sign in KINDS.items():
            found = [(sign * (model - flat), name, edge, model, flat)
                     for name, member_kind, edge, model, flat in members if member_kind == kind]
            if not found:
                fields.append(f"{kind} {'-':>13s}")
                continue
            least, most = min(found)[0], max(found)[0]
            fields.append(f"{kind} {least:+6.3f} {most:+6.3f}")
            optimistic = [member for member in found if member[0] < -TOLERANCE_NS]
            if optimistic:
                pessimism, name, edge, model, flat = min(optimistic)
                misses.append(f"{source} {level} {corner}: {group} {kind} from {clock}, {len(optimistic)} arcs "
                              f"optimistic, the worst {name} ({edge}) by {-pessimism * 1000:.0f} ps "
                              f"(model {model:.3f} ns, flat {flat:.3f} ns)")
        print(f"  {source:7s} {level:13s} {corner:4s} {group:14s} {bits:3d} {clock:9s} " + "  ".join(fields))
    return misses


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--out", type=Path, default=Path("build/checks/liberty_compare"))
    parser.add_argument("--constraints", default="constraints/{level}.func.sdc",
                        help="the constraints that the models were written from, with {level} for the level")
    parser.add_argument("--liberty", help="the models, with {level} and {corner} "
                                           "(default each level's final layout folder)")
    parser.add_argument("--sources", nargs="+", choices=["signoff", "views"], default=["signoff", "views"],
                        help="parasitics of the flat sessions: the sign-off's extraction, or the views' own "
                             "per-corner extraction")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    results = []
    try:
        flow = Flow(arguments)
        for source in arguments.sources:
            sources = level_sources(flow, source, arguments.levels)
            for level in arguments.levels:
                out = arguments.out / source / level
                out.mkdir(parents=True, exist_ok=True)
                sdc, dropped = model_constraints(Path(arguments.constraints.replace("{level}", level)), out)
                for corner in arguments.corners:
                    liberty = (Path(arguments.liberty.replace("{level}", level).replace("{corner}", corner))
                               if arguments.liberty else flow.folder(level) / f"{level}_{corner}.lib")
                    if not liberty.is_file():
                        raise CheckFailed(f"no model at {liberty}")
                    results.append((source, level, corner, liberty, sources, dropped,
                                    *run_corner(flow, level, sources, corner, sdc, out / corner, liberty)))
    except CheckFailed as error:
        sys.exit(f"liberty-compare: {error}")

    print("the models against flat timing of their level, the top's with the partition's netlist at "
          f"{', '.join(PARTITION_INSTANCES)}")
    shown = set()
    for source, level, corner, liberty, sources, dropped, *_ in results:
        if (source, level) in shown:
            continue
        shown.add((source, level))
        print(f"  {source:7s} {level:13s} {sources[level]['origin']}, {sources[level]['netlist']}")
        for statement in dropped:
            print(f"  {source:7s} {level:13s} left out by the model and so by the flat session: {statement}")
    print(f"  values in ns at zero slew and no external load; for each kind the least and the largest pessimism "
          f"over the group's bits, the model less flat timing, and flat timing less the model for min; "
          f"optimism beyond {TOLERANCE_NS * 1000:.0f} ps fails")
    print(f"  {'source':7s} {'level':13s} {'corner':4s} {'group':14s} {'bits':>3s} {'clock':9s}")
    misses = []
    for source, level, corner, liberty, sources, dropped, rows, corner_misses, clock_arcs, silent, seconds in results:
        misses += corner_misses
        misses += report(source, level, corner, rows)
    for source, level, corner, liberty, sources, dropped, rows, corner_misses, clock_arcs, silent, seconds in results:
        print(f"  {source} {level} {corner}: {liberty}, {len(rows)} arcs compared in {seconds:.0f} s; "
              f"no arcs in either at {', '.join(silent) if silent else 'no port'}; "
              f"not compared: {', '.join(sorted({f'{pin} {kind}' for pin, kind in clock_arcs}))}")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"liberty-compare: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
