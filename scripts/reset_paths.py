#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from flat_timing import MODES, level_source
from layout_levels import LEVELS, PARTITION, PARTITION_INSTANCES, TOP, CheckFailed, Flow, add_flow_arguments
from liberty_compare import statements

CORNER = "slow"
RESET_PORTS = ["core_rst_n", "conv_rst_n", "axi_rst_n"]
LINE = re.compile(r"^resets end (\S+) (max|min) (rise|fall) (bounded|check|output|other) (\S+) "
                  r"(port|clock_gate|memory|register|antenna|gate) ([01]) (\S+) (\S+) (\S+)$")
EXCEPTION = re.compile(r"^\s*(set_max_delay|set_false_path|set_multicycle_path|set_min_delay)\b")

# In func each reset reaches the two flops of its reset synchronizer and the
# first flop of its level synchronizer, and nothing else that is timed.
SYNCHRONIZER_PINS = r"^u_{domain}_(reset_sync\.(meta|released)\S*/RESET_B|hold_sync\.meta\S*/D)$"


def domain(port):
    return port.removesuffix("_rst_n")


def without_reset_exceptions(sdc, out):
    # The mode's constraints less every exception that names a reset port
    kept = []
    dropped = []
    for statement in statements(sdc.read_text()):
        if EXCEPTION.match(statement) and "get_ports" in statement and any(port in statement for port in RESET_PORTS):
            dropped.append(statement.strip())
        else:
            kept.append(statement)
    copy = out / sdc.name.replace(".sdc", ".open.sdc")
    copy.write_text("\n".join(kept) + "\n")
    return copy, dropped


def run_session(flow, sources, sdc, clear_arcs, log):
    environment = flow.plain_environment(
        FLAT_LEFS=" ".join([flow.tech["TECH_LEF"], flow.tech["SC_LEF"]] + flow.tech["MACRO_LEFS"].split()),
        FLAT_LIBS=" ".join(flow.libraries(CORNER)), FLAT_TOP=TOP,
        FLAT_BLOCK_NETLIST=sources[PARTITION]["netlist"], FLAT_TOP_NETLIST=sources[TOP]["netlist"],
        FLAT_INSTANCES=" ".join(PARTITION_INSTANCES), FLAT_BLOCK_SPEF=sources[PARTITION]["spef"][CORNER],
        FLAT_TOP_SPEF=sources[TOP]["spef"][CORNER], RESET_SDC=sdc, RESET_PORTS=" ".join(RESET_PORTS),
        CLEAR_ARCS=int(clear_arcs))
    output = flow.run("scripts/reset_paths.tcl", log, environment)
    lines = [line for line in output.splitlines() if line.startswith("resets ")]
    if "resets done" not in lines:
        raise CheckFailed(f"the session did not finish, see {log}")
    ends = []
    for line in lines:
        match = LINE.match(line)
        if match:
            port, side, edge, kind, role, cell, held, clock, pin, slack = match.groups()
            ends.append({"port": port, "side": side, "edge": edge, "kind": kind, "role": role, "cell": cell,
                         "held": held == "1", "clock": clock, "pin": pin, "slack": float(slack)})
        elif line != "resets done":
            raise CheckFailed(f"unparsed line in {log}: {line}")
    return ends


def allowed_in_func(end):
    # A synchronizer pin, or an input that the timer leaves because case
    # analysis holds its cell, such as a test mux that test_mode turns away
    synchronizer = re.match(SYNCHRONIZER_PINS.format(domain=domain(end["port"])), end["pin"])
    return bool(synchronizer) or (end["cell"] in ("gate", "antenna") and (end["held"] or end["cell"] == "antenna"))


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset_paths"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of the top's SDC files")
    parser.add_argument("--source", choices=["auto", "signoff", "flow"], default="auto",
                        help="parasitics: sign-off's or the flow's extraction of the final layouts")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    misses = []
    try:
        flow = Flow(arguments)
        sources = {level: level_source(flow, level, arguments.out, arguments.source) for level in LEVELS}
        for level, source in sources.items():
            if not source["extracted"] or source["stage"] != "final":
                raise CheckFailed(f"{level} has no extraction of its final layout ({source['origin']})")
        sessions = {}
        dropped = {}
        for mode in MODES:
            sdc = arguments.constraints / f"{TOP}.{mode}.sdc"
            if not sdc.is_file():
                raise CheckFailed(f"no constraints at {sdc}")
            open_sdc, dropped[mode] = without_reset_exceptions(sdc, arguments.out)
            sessions[(mode, "written")] = run_session(flow, sources, sdc, False, arguments.out / f"{mode}.written.log")
            sessions[(mode, "open")] = run_session(flow, sources, open_sdc, False, arguments.out / f"{mode}.open.log")
        sessions[("func", "clear")] = run_session(flow, sources, arguments.constraints / f"{TOP}.func.sdc", True,
                                                  arguments.out / "func.clear.log")
    except CheckFailed as error:
        sys.exit(f"reset-paths: {error}")

    print(f"endpoints of the reset ports of {TOP} with {PARTITION} at {', '.join(PARTITION_INSTANCES)}, "
          f"{CORNER} corner")
    for level, source in sources.items():
        print(f"  {level:14s} {source['origin']}, {source['netlist']}")
    for mode in MODES:
        print(f"  {mode}: {len(dropped[mode])} exceptions on reset ports")
        for statement in dropped[mode]:
            print(f"    {statement}")

    # What the exceptions cover: the endpoints that the constraints without
    # them time, and how the written constraints time the same ports
    print(f"  {'mode':5s} {'port':10s} {'constraints':11s} {'side':4s} {'timed as':9s} {'check':9s} "
          f"{'endpoints':>9s} {'worst ns':>9s}")
    for (mode, variant), ends in sessions.items():
        if variant == "clear":
            continue
        groups = Counter((end["port"], end["side"], end["kind"], end["role"]) for end in ends)
        worst = {}
        pins = {}
        for end in ends:
            key = (end["port"], end["side"], end["kind"], end["role"])
            worst[key] = min(worst.get(key, end["slack"]), end["slack"])
            pins.setdefault(key, set()).add(end["pin"])
        for key in sorted(groups):
            port, side, kind, role = key
            print(f"  {mode:5s} {port:10s} {variant:11s} {side:4s} {kind:9s} {role:9s} {len(pins[key]):9d} "
                  f"{worst[key]:9.3f}")
        for port in RESET_PORTS:
            if not any(end["port"] == port for end in ends):
                misses.append(f"{mode} ({variant}): no path from {port}")

    # Func: the bound times both edges to the synchronizers alone, and no
    # hold or removal check is left
    for end in sessions[("func", "written")]:
        if end["side"] == "min":
            misses.append(f"func: {end['port']} keeps a {end['role']} check at {end['pin']}")
        elif end["kind"] != "bounded":
            misses.append(f"func: {end['port']} ({end['edge']}) is timed as {end['kind']} at {end['pin']}")
        elif not allowed_in_func(end):
            misses.append(f"func: the bound on {end['port']} ({end['edge']}) covers {end['pin']}, which is no "
                          f"synchronizer flop")
    for port in RESET_PORTS:
        pattern = re.compile(SYNCHRONIZER_PINS.format(domain=domain(port)))
        reached = {end["pin"] for end in sessions[("func", "written")] if end["port"] == port and pattern.match(end["pin"])}
        if len(reached) != 3:
            misses.append(f"func: the bound on {port} reaches {len(reached)} synchronizer pins, not 3")
    for end in sessions[("func", "open")]:
        if not allowed_in_func(end):
            misses.append(f"func: without its exceptions {end['port']} reaches {end['pin']}, which is no "
                          f"synchronizer flop")

    # Shift: no exception, so every endpoint keeps its setup and hold side
    if dropped["shift"]:
        misses.append(f"shift: {len(dropped['shift'])} exceptions name reset ports")
    for end in sessions[("shift", "written")]:
        if end["kind"] != "check":
            misses.append(f"shift: {end['port']} ({end['side']}, {end['edge']}) is timed as {end['kind']} "
                          f"at {end['pin']}")
    for port in RESET_PORTS:
        for side in ("max", "min"):
            if not any(end["port"] == port and end["side"] == side for end in sessions[("shift", "written")]):
                misses.append(f"shift: no {side} path from {port}")

    # The asserting edge through the reset synchronizer's clear: where it
    # goes beyond the synchronizers, by the endpoint's cell and clock, for the
    # record. The timer does not follow it unless told.
    clear = [end for end in sessions[("func", "clear")] if end["side"] == "max" and end["edge"] == "fall"]
    print("  func, asserting edge through the clear-to-output arcs (not timed by default):")
    print(f"  {'port':10s} {'endpoint':20s} {'clock':12s} {'pins':>6s}")
    for port in RESET_PORTS:
        kinds = Counter()
        for end in clear:
            if end["port"] != port or allowed_in_func(end):
                continue
            what = {"register": "register data pins", "memory": "SRAM pins", "clock_gate": "clock gate enables",
                    "port": "output ports"}.get(end["cell"], "other pins")
            if end["cell"] == "register" and end["pin"].endswith("/SCD"):
                what = "scan data pins"
            kinds[(what, end["clock"])] += 1
        for what, clock in sorted(kinds):
            print(f"  {port:10s} {what:20s} {clock:12s} {kinds[(what, clock)]:6d}")

    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if len(misses) > 20:
        print(f"FAIL and {len(misses) - 20} more")
    print(f"reset-paths: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
