#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from flat_timing import MODES, level_source
from layout_levels import LEVELS, PARTITION, PARTITION_INSTANCES, TOP, CheckFailed, Flow, add_flow_arguments
from liberty_compare import model_arcs, parse_liberty, statements

CORNERS = ["slow", "fast"]
CHECK_CORNER = "slow"

# The reset ports' bound as the block's constraints give it
RESET_BOUND = re.compile(r"^\s*set_max_delay\s+-ignore_clock_latency\s+([\d.]+)\s+-from\s+\[get_ports\s+\{([^}]*)\}\]\s*$")

# Times below this (ns) count as equal, the last digit that the timer reports
EPSILON_NS = 1e-5

# The wrapper's slack on a reset pin may differ from the value the lines were
# derived for by the rounding of the written value to 1 ps.
CHECK_TOLERANCE_NS = 0.0015


def chip_clock_name(name):
    return f"cem_{name}"


# FLAT SESSION
def mode_constraints(sdc, out, mode):
    # The mode's constraints without the driving cells, so that the ports
    # take the zero slew set in the session. The reset ports' bound, where
    # the mode gives one, is returned by port.
    if not sdc.is_file():
        raise CheckFailed(f"no constraints at {sdc}")
    kept = []
    bounds = {}
    for statement in statements(sdc.read_text()):
        if re.match(r"^\s*set_driving_cell\b", statement):
            continue
        match = RESET_BOUND.match(statement)
        if match:
            for port in match.group(2).split():
                bounds[port] = float(match.group(1))
        kept.append(statement)
    copy = out / f"{TOP}.{mode}.flat.sdc"
    copy.write_text("\n".join(kept) + "\n")
    return copy, bounds


def run_session(flow, sources, mode, corner, sdc, reset_ports, bounds, out):
    environment = flow.plain_environment(
        FLAT_LEFS=" ".join([flow.tech["TECH_LEF"], flow.tech["SC_LEF"]] + flow.tech["MACRO_LEFS"].split()),
        FLAT_LIBS=" ".join(flow.libraries(corner)), FLAT_TOP=TOP,
        FLAT_BLOCK_NETLIST=sources[PARTITION]["netlist"], FLAT_TOP_NETLIST=sources[TOP]["netlist"],
        FLAT_INSTANCES=" ".join(PARTITION_INSTANCES), FLAT_BLOCK_SPEF=sources[PARTITION]["spef"][corner],
        FLAT_TOP_SPEF=sources[TOP]["spef"][corner], CHIP_SDC=sdc, CHIP_RESETS=" ".join(reset_ports))
    log = out / f"{mode}.{corner}.log"
    output = flow.run("scripts/chip_constraints.tcl", log, environment)

    lines = [line for line in output.splitlines() if line.startswith("chip ")]
    if "chip done" not in lines:
        raise CheckFailed(f"the {mode} session at {corner} did not finish, see {log}")
    clocks = {}
    outputs = set()
    paths = {}
    resets = {}
    earliest = {}
    holds = set()
    for line in lines:
        words = line.split()
        if words[1] == "clock" and len(words) == 8:
            name, period, rise, fall, generated, sources_text = words[2:]
            clocks[name] = {"period": float(period), "rise": float(rise), "fall": float(fall),
                            "generated": generated == "1", "sources": sources_text.split(",")}
        elif words[1] == "output" and len(words) == 3:
            outputs.add(words[2])
        elif words[1] == "path" and len(words) == 6:
            port, direction, inside, outside = words[2:]
            paths.setdefault(port, {"direction": direction, "pairs": set()})["pairs"].add((inside, outside))
        elif words[1] in ("reset", "reset_min") and len(words) == 5 and words[4] == "none":
            if words[1] == "reset" or words[2] not in bounds:
                raise CheckFailed(f"{mode} at {corner}: no {'hold ' if words[1] == 'reset_min' else ''}path from "
                                  f"{words[2]} ({words[3]}), see {log}")
        elif words[1] == "reset" and len(words) == 11:
            port, edge, endpoint, is_bound, arrival, slack, required, margin, _ = words[2:]
            if port in bounds:
                # An asynchronous port: every worst path is timed by the mode's bound
                if is_bound != "1" or abs(float(required) + float(margin) - bounds[port]) > EPSILON_NS * 2:
                    raise CheckFailed(f"{mode} at {corner}: the worst path from {port} ({edge}) to {endpoint} is not "
                                      f"timed by the bound of {bounds[port]} ns, see {log}")
                latest = float(arrival) + float(slack)
            else:
                # A port timed like data: its latest switching is its own input delay
                if is_bound == "1":
                    raise CheckFailed(f"{mode} at {corner}: a path from {port} ({edge}) to {endpoint} carries a "
                                      f"bound that the mode does not give it, see {log}")
                latest = float(arrival)
            if (port, edge) not in resets or latest < resets[(port, edge)]["latest"]:
                resets[(port, edge)] = {"latest": latest, "endpoint": endpoint}
        elif words[1] == "reset_min" and len(words) == 7:
            port, edge, endpoint, arrival, _ = words[2:]
            if port in bounds:
                raise CheckFailed(f"{mode} at {corner}: {port} ({edge}) keeps a hold path to {endpoint}, "
                                  f"although the mode bounds it as asynchronous, see {log}")
            earliest[(port, edge)] = max(earliest.get((port, edge), float(arrival)), float(arrival))
            holds.add((port, edge))
        elif line != "chip done":
            raise CheckFailed(f"unparsed line of the {mode} session at {corner}: {line}")
    for port in reset_ports:
        for edge in ("rise", "fall"):
            if (port, edge) not in resets:
                raise CheckFailed(f"{mode} at {corner}: no path from {port} ({edge}), see {log}")
            if port not in bounds:
                if (port, edge) not in holds:
                    raise CheckFailed(f"{mode} at {corner}: no hold path from {port} ({edge}), see {log}")
                resets[(port, edge)]["earliest"] = earliest[(port, edge)]
    for clock in clocks.values():
        clock["output"] = [source for source in clock["sources"] if source in outputs]
    return clocks, paths, resets


# CLOCK EDGES
def port_clock(clocks, port):
    found = [name for name, clock in clocks.items() if not clock["generated"] and clock["sources"] == [port]]
    if len(found) != 1:
        raise CheckFailed(f"no single clock defined on port {port}")
    return found[0]


def whole(value, what):
    count = round(value)
    if abs(value - count) > EPSILON_NS * 10:
        raise CheckFailed(f"{what}: {value:.6f} is no whole number")
    return count


def source_edges(clock, master, name):
    # Edge numbers of the master at the clock's rise, fall and next rise
    period = master["period"]
    rise = whole((clock["rise"] - master["rise"]) / period, f"{name}'s rise against its master's rises")
    fall = whole((clock["fall"] - master["fall"]) / period, f"{name}'s fall against its master's falls")
    following = whole((clock["rise"] + clock["period"] - master["rise"]) / period, f"{name}'s period")
    if min(rise, fall) < 0 or not rise <= fall < following:
        raise CheckFailed(f"{name}'s edges do not follow its master's in order")
    return [2 * rise + 1, 2 * fall + 2, 2 * following + 1]


def separation(launch, capture):
    # The least time from a rising edge of one clock to a later rising edge
    # of the other, over their common period, in whole picoseconds
    periods = [round(launch["period"] * 1000), round(capture["period"] * 1000)]
    rises = [round(launch["rise"] * 1000), round(capture["rise"] * 1000)]
    common = math.lcm(*periods)
    least = None
    for start in range(rises[0], rises[0] + common, periods[0]):
        steps = (start - rises[1]) // periods[1] + 1
        gap = rises[1] + steps * periods[1] - start
        least = gap if least is None else min(least, gap)
    return least / 1000


# CHIP LINES
def mode_lines(mode, sessions, models, reset_ports, bounds):
    # Clocks and ports are read at the check corner, and the reset values at
    # every corner
    clocks, paths, _ = sessions[CHECK_CORNER]
    ports, arcs, _ = models[CHECK_CORNER]
    related = {}
    for pin, kind, clock_pin, edge in arcs:
        related.setdefault(pin, set()).add(clock_pin)

    lines = []
    notes = []

    # Clocks that the block drives out, as generated clocks of the model's
    # clock pin
    generated = {}
    for name, clock in sorted(clocks.items()):
        if not clock["output"]:
            continue
        if not clock["generated"] or len(clock["sources"]) != 1:
            raise CheckFailed(f"{mode}: clock {name} on an output port is no generated clock of one source")
        pin = clock["output"][0]
        if ports.get(pin) != "output":
            raise CheckFailed(f"{mode}: the clock output {pin} is no output pin of the model")
        if len(related.get(pin, ())) != 1:
            raise CheckFailed(f"{mode}: the model's {pin} has no single arc from a clock pin")
        source = next(iter(related[pin]))
        master = clocks[port_clock(clocks, source)]
        edges = source_edges(clock, master, name)
        generated[name] = {"pin": pin, "source": source, "chip": chip_clock_name(name)}
        lines.append(f"create_generated_clock -name {chip_clock_name(name)} -source [get_pins $cem/{source}] "
                     f"-edges {{{' '.join(str(edge) for edge in edges)}}} [get_pins $cem/{pin}]")
        notes.append(f"{pin}: {name} as edges {edges} of {source}")

    # Ports whose registers run on a slower clock than the one the model
    # relates them to
    groups = {}
    for port, found in sorted(paths.items()):
        inside = {pair[0] for pair in found["pairs"]}
        outside = {pair[1] for pair in found["pairs"]}
        if len(inside) != 1 or len(outside) != 1:
            raise CheckFailed(f"{mode}: {port} joins several clocks ({', '.join(sorted(inside | outside))})")
        inside = inside.pop()
        outside = outside.pop()
        # A forwarded clock timed as data is covered by its generated clock
        if clocks[inside]["sources"] == [port]:
            continue
        if port not in ports:
            raise CheckFailed(f"{mode}: port {port} is not in the model")
        if len(related.get(port, ())) != 1:
            if port not in related:
                raise CheckFailed(f"{mode}: {port} has paths in the design and no arc in the model")
            raise CheckFailed(f"{mode}: the model relates {port} to several clock pins")
        model_clock = port_clock(clocks, next(iter(related[port])))
        if found["direction"] == "input":
            real = separation(clocks[outside], clocks[inside])
            timed = separation(clocks[outside], clocks[model_clock])
        else:
            real = separation(clocks[inside], clocks[outside])
            timed = separation(clocks[model_clock], clocks[outside])
        cycles = 1 + whole((real - timed) / clocks[model_clock]["period"], f"{port}'s edges against {model_clock}")
        if cycles == 1:
            continue
        if cycles < 1 or outside not in generated:
            raise CheckFailed(f"{mode}: {port} needs {cycles} cycles of {model_clock}, but its external clock "
                              f"{outside} is no clock that the block drives out")
        groups.setdefault((found["direction"], outside, cycles), []).append(port)

    quiet = {port for port in ports if port not in related and port not in paths}
    checked = []
    for (direction, outside, cycles), members in sorted(groups.items()):
        variable = f"cem_{outside}_{direction}s"
        names = port_patterns(members, ports, quiet)
        checked.append({"variable": variable, "cycles": cycles,
                        "period": clocks[port_clock(clocks, next(iter(related[members[0]])))]["period"]})
        lines.append(f"set {variable} [get_pins [lmap pin {{{' '.join(names)}}} {{string cat $cem/ $pin}}]]")
        chip = generated[outside]["chip"]
        if direction == "input":
            lines.append(f"set_multicycle_path -setup -end {cycles} -from [get_clocks {chip}] -to ${variable}")
            lines.append(f"set_multicycle_path -hold -end {cycles - 1} -from [get_clocks {chip}] -to ${variable}")
        else:
            lines.append(f"set_multicycle_path -setup -start {cycles} -through ${variable} -to [get_clocks {chip}]")
            lines.append(f"set_multicycle_path -hold -start {cycles - 1} -through ${variable} -to [get_clocks {chip}]")
        notes.append(f"{len(members)} {direction} pins on {outside}: {cycles} cycles of the model's clock")

    # Reset pins. A port that the mode bounds as asynchronous has no timing
    # against the chip's clocks. One that the mode times like data gets the
    # latest switching of its input delay plus the model's setup value, at
    # the corner and edge that give the least, and its earliest switching less
    # any hold value of the model, at the corner and edge that give the most.
    resets = []
    for port in reset_ports:
        candidates = []
        earliest = []
        for corner, (_, _, found) in sessions.items():
            _, corner_arcs, _ = models[corner]
            clock_pins = {key[2] for key in corner_arcs if key[0] == port and key[1] == "setup"}
            if len(clock_pins) != 1:
                raise CheckFailed(f"{mode}: the {corner} model has no single setup arc on {port}")
            clock_pin = clock_pins.pop()
            for edge in ("rise", "fall"):
                setup = corner_arcs[(port, "setup", clock_pin, edge)]
                latest = found[(port, edge)]
                candidates.append((latest["latest"] + setup, corner, edge, latest["latest"], setup,
                                   latest["endpoint"], clock_pin))
                if port not in bounds:
                    hold = corner_arcs.get((port, "hold", clock_pin, edge), 0.0)
                    earliest.append((latest["earliest"] - hold, corner, edge, latest["earliest"], hold))
        reset = {"port": port, "clock_pin": candidates[0][6], "candidates": candidates}
        if port in bounds:
            lines.append(f"set_false_path -to [get_pins $cem/{port}]")
            reset |= {"bound": bounds[port]}
        else:
            value, corner, edge, latest, setup, endpoint, clock_pin = min(candidates)
            written = math.floor(value * 1000 + 1e-6) / 1000
            lines.append(f"set_max_delay {written:.3f} -to [get_pins $cem/{port}] ;# {corner} corner, {edge}")
            least, least_corner, least_edge, _, _ = max(earliest)
            least_written = math.ceil(least * 1000 - 1e-6) / 1000
            lines.append(f"set_min_delay {least_written:.3f} -to [get_pins $cem/{port}] ;# {least_corner} corner, "
                         f"{least_edge}")
            reset |= {"value": written, "corner": corner, "edge": edge, "latest": latest, "setup": setup,
                      "endpoint": endpoint, "least": least_written, "least_corner": least_corner,
                      "least_edge": least_edge, "earliest": earliest}
        resets.append(reset)
    return lines, notes, resets, generated, checked


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_patterns(members, ports, quiet):
    # Whole buses as NAME[*], where the bits left out have no arc and no path,
    # and other bits by name
    buses = {}
    for port in ports:
        match = re.match(r"^(\w+)\[\d+\]$", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    names = []
    taken = set()
    for port in sorted(members, key=natural):
        match = re.match(r"^(\w+)\[\d+\]$", port)
        if match and buses[match.group(1)] <= set(members) | quiet:
            if match.group(1) not in taken:
                names.append(f"{match.group(1)}[*]")
                taken.add(match.group(1))
        else:
            names.append(port)
    return names


def write_chip_sdc(path, target, by_mode):
    text = [f"# Generated by make {target} from the Liberty models and flat timing of {TOP}. Do not edit.",
            "# The chip sets cem to the block's instance path and cem_mode to func or shift.",
            "switch -exact -- $cem_mode {"]
    for mode, (lines, notes, resets, generated, checked) in by_mode.items():
        text.append(f"  {mode} {{")
        clock_lines = [line for line in lines if line.startswith("create_generated_clock")]
        pin_lines = [line for line in lines if line.startswith(("set cem_", "set_multicycle_path"))]
        false_lines = [line for line in lines if line.startswith("set_false_path")]
        delay_lines = [line for line in lines if line.startswith(("set_max_delay", "set_min_delay"))]
        if clock_lines:
            text.append("    # FORWARDED CLOCK")
            text += [f"    {line}" for line in clock_lines]
            text.append("")
        if pin_lines:
            text.append("    # PINS ON THE FORWARDED CLOCK")
            text.append("    # The model relates them to the undivided clock, so each setup is moved to the edge")
            text.append("    # where the block's registers launch or capture.")
            for line in pin_lines:
                if line.startswith("set cem_") and text[-1].startswith("    set_multicycle_path"):
                    text.append("")
                text.append(f"    {line}")
        else:
            text.append("    # The pins on the forwarded clock take single cycles of the model's clock.")
        text.append("")
        text.append("    # RESET PINS")
        if false_lines:
            text.append("    # Asynchronous: the block's synchronizers take either edge at any time, and the block")
            text.append("    # bounds its own paths from the pin. Each pin stays low for at least two cycles of")
            text.append("    # core_clk, or of conv_clk for conv_rst_n.")
            text += [f"    {line}" for line in false_lines]
        if delay_lines:
            text.append("    # Timed like the scan data: the latest switching of the block's input delay plus the")
            text.append("    # model's setup value, at the corner and edge that give the least, and the earliest")
            text.append("    # switching, at the corner and edge that give the most")
            text += [f"    {line}" for line in delay_lines]
        text.append("  }")
    text.append("  default {")
    text.append('    error "cem_mode must be func or shift, not $cem_mode"')
    text.append("  }")
    text.append("}")
    path.write_text("\n".join(text) + "\n")


# WRAPPER CHECK
def wrapper_netlist(liberty, path):
    # A module with the model's pins as ports, each wired to the same pin
    library = parse_liberty(liberty)
    cells = [cell for cell in library.find("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise CheckFailed(f"{liberty}: no cell {TOP}")
    widths = {group.arguments[0]: group for group in library.find("type")}
    declarations = []
    names = []
    for group in cells[0].groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.arguments[0]
        direction = group.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckFailed(f"{liberty}: {name} has direction {direction}")
        if group.kind == "bus":
            kind = widths.get(group.attributes.get("bus_type"))
            if kind is None:
                raise CheckFailed(f"{liberty}: bus {name} has no known type")
            declarations.append(f"  {direction} [{kind.attributes['bit_from']}:{kind.attributes['bit_to']}] {name};")
        else:
            declarations.append(f"  {direction} {name};")
        names.append(name)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path.write_text(f"module chip_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
                    f"\n  {TOP} u_cem (\n{connections}\n  );\nendmodule\n")


def run_wrapper(flow, mode, liberty, netlist, chip_sdc, sessions, resets, generated, groups_sdc, out, label):
    clocks = sessions[CHECK_CORNER][0]
    _, _, found = sessions[CHECK_CORNER]
    clock_periods = " ".join(f"{name} {clocks[port_clock(clocks, name)]['period']:.6f} "
                             f"{clocks[port_clock(clocks, name)]['fall']:.6f}"
                             for name in sorted({reset["clock_pin"] for reset in resets}
                                                | {item["source"] for item in generated.values()}))
    timed = [reset for reset in resets if "bound" not in reset]
    reset_drive = " ".join(f"{reset['port']} {reset['clock_pin']} {found[(reset['port'], 'rise')]['latest']:.6f} "
                           f"{found[(reset['port'], 'fall')]['latest']:.6f}" for reset in timed)
    reset_min_drive = " ".join(f"{reset['port']} {reset['clock_pin']} {found[(reset['port'], 'rise')]['earliest']:.6f} "
                               f"{found[(reset['port'], 'fall')]['earliest']:.6f}" for reset in timed)
    reset_async = " ".join(f"{reset['port']} {reset['clock_pin']}" for reset in resets if "bound" in reset)
    environment = flow.plain_environment(
        CHECK_LIBS=" ".join(flow.libraries(CHECK_CORNER) + [str(liberty)]), CHECK_NETLIST=netlist,
        CHECK_CHIP_SDC=chip_sdc, CHECK_MODE=mode, CHECK_CLOCKS=clock_periods, CHECK_RESETS=reset_drive,
        CHECK_RESETS_MIN=reset_min_drive, CHECK_RESETS_ASYNC=reset_async, CHECK_PIN_GROUPS=groups_sdc)
    log = out / f"check.{mode}.{label}.log"
    output = flow.run("scripts/chip_constraints_check.tcl", log, environment)
    lines = [line for line in output.splitlines() if line.startswith("check ")]
    if "check done" not in lines:
        raise CheckFailed(f"the wrapper check of {mode} did not finish, see {log}")
    results = {"reset": {}, "reset_min": {}, "async": {}, "pins": {}}
    for line in lines:
        words = line.split()
        if words[1] in ("reset", "reset_min") and len(words) == 5:
            results[words[1]][(words[2], words[3])] = float(words[4])
        elif words[1] == "async" and len(words) == 5 and words[4] in ("timed", "none"):
            results["async"][(words[2], words[3])] = words[4]
        elif words[1] == "pins" and len(words) == 6:
            results["pins"][(words[2], words[3])] = (float(words[4]), words[5])
        elif line != "check done":
            raise CheckFailed(f"unparsed line of the wrapper check of {mode}: {line}")
    return results


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--out", type=Path, default=Path("build/checks/chip_constraints"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of the top's SDC files")
    parser.add_argument("--liberty", help="the top's model, with {corner} for the corner (default in the folder "
                                           "of the top's final layout)")
    parser.add_argument("--source", choices=["auto", "signoff", "flow"], default="auto",
                        help="parasitics: sign-off's or the flow's extraction of the final layouts")
    parser.add_argument("--target", default="chip-constraints", help="the make target named in the file")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    chip_sdc = arguments.out / f"{TOP}.chip.sdc"
    chip_sdc.unlink(missing_ok=True)

    try:
        flow = Flow(arguments)
        sources = {level: level_source(flow, level, arguments.out, arguments.source) for level in LEVELS}
        for level, source in sources.items():
            if not source["extracted"] or source["stage"] != "final":
                raise CheckFailed(f"{level} has no extraction of its final layout ({source['origin']})")
        libraries = {}
        models = {}
        for corner in CORNERS:
            libraries[corner] = (Path(arguments.liberty.replace("{corner}", corner)) if arguments.liberty
                                 else flow.folder(TOP) / f"{TOP}_{corner}.lib")
            models[corner] = model_arcs(libraries[corner], TOP)
        # The reset ports are those that some mode bounds as asynchronous
        constraints = {mode: mode_constraints(arguments.constraints / f"{TOP}.{mode}.sdc", arguments.out, mode)
                       for mode in MODES}
        reset_ports = sorted({port for _, bounds in constraints.values() for port in bounds})
        if not reset_ports:
            raise CheckFailed("no mode bounds a reset port with set_max_delay -ignore_clock_latency "
                              "-from [get_ports ...]")
        by_mode = {}
        all_sessions = {}
        for mode, (sdc, bounds) in constraints.items():
            sessions = {corner: run_session(flow, sources, mode, corner, sdc, reset_ports, bounds, arguments.out)
                        for corner in CORNERS}
            all_sessions[mode] = sessions
            by_mode[mode] = mode_lines(mode, sessions, models, reset_ports, bounds)
        draft = arguments.out / f"{TOP}.chip.draft.sdc"
        write_chip_sdc(draft, arguments.target, by_mode)

        # The lines on a wrapper of the check corner's model, once as written
        # and once without the multicycle paths
        netlist = arguments.out / "chip_wrapper.v"
        wrapper_netlist(libraries[CHECK_CORNER], netlist)
        plain = arguments.out / f"{TOP}.chip.plain.sdc"
        plain.write_text("".join(line for line in draft.read_text().splitlines(keepends=True)
                                 if not line.lstrip().startswith("set_multicycle_path")))
        checks = {}
        for mode, (lines, notes, resets, generated, checked) in by_mode.items():
            variables = " ".join(line.split()[1] for line in lines if line.startswith("set cem_"))
            checks[mode] = {label: run_wrapper(flow, mode, libraries[CHECK_CORNER], netlist, path,
                                               all_sessions[mode], resets, generated, variables,
                                               arguments.out, label)
                            for label, path in (("written", draft), ("plain", plain))}
    except CheckFailed as error:
        sys.exit(f"chip-constraints: {error}")

    misses = []
    print(f"chip lines of {TOP} from its model ({', '.join(CORNERS)}) and flat timing with {PARTITION} "
          f"at {', '.join(PARTITION_INSTANCES)}")
    for level, source in sources.items():
        print(f"  {level:14s} {source['origin']}, {source['netlist']}")
    for mode, (lines, notes, resets, generated, checked) in by_mode.items():
        print(f"  {mode}:")
        for note in notes:
            print(f"    {note}")
        written = checks[mode]["written"]
        _, arcs, _ = models[CHECK_CORNER]
        found = all_sessions[mode][CHECK_CORNER][2]
        for reset in resets:
            port = reset["port"]
            if "bound" in reset:
                # Asynchronous: the pin leaves no timed path in the wrapper
                print(f"    {port:11s} asynchronous, bounded to {reset['bound']:g} ns inside the block, "
                      f"false path at the pin")
                for key in ("max_rise", "max_fall", "min_rise", "min_fall"):
                    state = written["async"].get((port, key))
                    print(f"      {port:11s} {key:8s} {state}")
                    if state != "none":
                        misses.append(f"{mode}: {port} ({key}) is {state or 'not reported'} in the wrapper, "
                                      f"although the lines make it asynchronous")
                continue

            print(f"    {'pin':11s} {'corner':6s} {'edge':4s} {'latest':>8s} {'setup':>7s} {'value':>8s}  endpoint")
            for total, corner, edge, latest, setup, endpoint, clock_pin in sorted(reset["candidates"]):
                print(f"    {port:11s} {corner:6s} {edge:4s} {latest:8.3f} {setup:7.3f} {total:8.3f}  {endpoint}")
            print(f"    {port:11s} {'corner':6s} {'edge':4s} {'earliest':>8s} {'hold':>7s} {'value':>8s}")
            for total, corner, edge, earliest, hold in sorted(reset["earliest"]):
                print(f"    {port:11s} {corner:6s} {edge:4s} {earliest:8.3f} {hold:7.3f} {total:8.3f}")
            print(f"    {port:11s} written {reset['value']:.3f} ns at most and {reset['least']:.3f} ns at least "
                  f"against {reset['clock_pin']}")

            # Each edge driven at its latest and at its earliest switching:
            # the slack is close to zero at the edge that sets the value
            print(f"    wrapper of the {CHECK_CORNER} model, each edge driven at its latest and its earliest "
                  f"switching (slack zero at the edge that sets the value)")
            for edge in ("rise", "fall"):
                hold = arcs.get((port, "hold", reset["clock_pin"], edge), 0.0)
                for check, expected in (
                        ("reset", reset["value"] - arcs[(port, "setup", reset["clock_pin"], edge)]
                         - found[(port, edge)]["latest"]),
                        ("reset_min", found[(port, edge)]["earliest"] - hold - reset["least"])):
                    slack = written[check].get((port, edge))
                    if slack is None:
                        misses.append(f"{mode}: no wrapper slack on {port} ({edge}, {check})")
                        continue
                    print(f"      {port:11s} {edge:4s} {'max' if check == 'reset' else 'min'} "
                          f"slack {slack:7.4f} expected {expected:7.4f}")
                    if abs(slack - expected) > CHECK_TOLERANCE_NS or expected > CHECK_TOLERANCE_NS:
                        misses.append(f"{mode}: {port} ({edge}, {check}) slack {slack:.4f} ns in the wrapper, "
                                      f"expected {expected:.4f} ns")
            for check, corner, edge in (("reset", reset["corner"], reset["edge"]),
                                        ("reset_min", reset["least_corner"], reset["least_edge"])):
                binding = written[check].get((port, edge))
                if corner == CHECK_CORNER and binding is not None and abs(binding) > CHECK_TOLERANCE_NS:
                    misses.append(f"{mode}: {port} is not at its {check} limit in the wrapper ({binding:.4f} ns)")

        # Forwarded-clock pins: the multicycle paths must move each setup by
        # the cycles they name and leave each hold where it was
        plain = checks[mode]["plain"]
        for group in checked:
            for check, shift in (("setup", (group["cycles"] - 1) * group["period"]), ("hold", 0.0)):
                key = (group["variable"], check)
                if key not in written["pins"] or key not in plain["pins"]:
                    misses.append(f"{mode}: no {check} slack on {group['variable']} in the wrapper")
                    continue
                slack, edges = written["pins"][key]
                before, before_edges = plain["pins"][key]
                print(f"      {group['variable']:24s} {check:5s} slack {slack:7.3f} ({edges}), "
                      f"without multicycles {before:7.3f} ({before_edges})")
                if abs(slack - before - shift) > CHECK_TOLERANCE_NS:
                    misses.append(f"{mode}: the multicycle paths on {group['variable']} move {check} by "
                                  f"{slack - before:.3f} ns, not {shift:.3f} ns")
    for miss in misses:
        print(f"FAIL {miss}")
    if not misses:
        draft.replace(chip_sdc)
        print(f"  wrote {chip_sdc}")
    print(f"chip-constraints: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
