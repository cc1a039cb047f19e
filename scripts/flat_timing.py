#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_levels import (KIT_CORNERS, LEVELS, PARTITION, PARTITION_INSTANCES, ROUTED_STAGES, TOP, TREE_STAGES,
                           CheckFailed, Flow, add_flow_arguments)

MODES = ["func", "shift"]
CHECKS = [("setup", "max", "slow"), ("hold", "min", "fast")]
RESULT = re.compile(r"^flat slack: wns (\S+) tns (\S+) failing (\d+) crossing (\d+) unannotated (\d+)$", re.M)
PORTS = re.compile(r"^flat ports: (\S+) inputs (\S+) outputs (\S+) clock (\S+)$", re.M)

# The partition's port budgets, as the specification (Port budgets) derives
# them: an input arrives at most 2.2 ns after the mean clock at the
# partition's registers, and an output leaves 2.2 ns before the next edge for
# the top's side.
PORT_BUDGET_NS = 2.2


def newer(path, than):
    return path.is_file() and path.stat().st_mtime >= than.stat().st_mtime


def level_source(flow, level, out, source):
    stage = flow.latest(level)
    database = flow.stage_path(level, stage)
    found = {"stage": stage, "tree": stage in TREE_STAGES}

    # Sign-off's own netlist and extraction of the final layout
    signoff = flow.build / "signoff" / level
    signoff_spef = {role: signoff / "parasitics" / f"{KIT_CORNERS[role]}.spef" for role in ("slow", "fast")}
    if source in ("auto", "signoff") and stage == "final" and newer(signoff / "layout" / "final.v", database) \
            and all(newer(path, database) for path in signoff_spef.values()):
        return found | {"netlist": signoff / "layout" / "final.v", "spef": signoff_spef,
                        "origin": "sign-off extraction", "extracted": True}
    if source == "signoff":
        raise CheckFailed(f"{level} has no sign-off netlist and extraction of its final layout under {signoff}")

    # The flow's extraction of the stage, with the netlist written from the same database
    flow_spef = {role: flow.stage_path(level, stage, f".{role}.spef") for role in ("slow", "fast")}
    netlist = out / f"{level}.{stage}.v"
    if source in ("auto", "flow") and all(newer(path, database) for path in flow_spef.values()):
        flow.run("scripts/level_views.tcl", out / f"{level}.views.log",
                 flow.environment(level, stage, VIEW_NETLIST=netlist))
        return found | {"netlist": netlist, "spef": flow_spef, "origin": f"flow extraction at {stage}", "extracted": True}
    if source == "flow" or (source == "auto" and stage in ROUTED_STAGES):
        raise CheckFailed(f"{level} is routed to {stage} but has no extraction there ({flow_spef['slow'].name}, "
                          f"{flow_spef['fast'].name}), so its timing would rest on estimates")

    # Placement estimate of the latest database, the same for both corners
    spef = out / f"{level}.{stage}.estimated.spef"
    flow.run("scripts/level_views.tcl", out / f"{level}.views.log",
             flow.environment(level, stage, VIEW_NETLIST=netlist, VIEW_SPEF=spef))
    return found | {"netlist": netlist, "spef": {"slow": spef, "fast": spef},
                    "origin": f"placement estimate at {stage}", "extracted": False}


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of the top's SDC files")
    parser.add_argument("--source", choices=["auto", "signoff", "flow", "estimate"], default="auto",
                        help="parasitics: sign-off's or the flow's extraction, or a placement estimate")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    try:
        flow = Flow(arguments)
        sources = {level: level_source(flow, level, arguments.out, arguments.source) for level in LEVELS}
        tree = all(source["tree"] for source in sources.values())
        results = []
        port_rows = []
        for mode in MODES:
            sdc = arguments.constraints / f"{TOP}.{mode}.sdc"
            if not sdc.is_file():
                raise CheckFailed(f"no constraints at {sdc}")
            for check, side, corner in CHECKS:
                report = arguments.out / f"{mode}_{check}_{corner}.rpt"
                environment = flow.plain_environment(
                    FLAT_LEFS=" ".join([flow.tech["TECH_LEF"], flow.tech["SC_LEF"]] + flow.tech["MACRO_LEFS"].split()),
                    FLAT_LIBS=" ".join(flow.libraries(corner)), FLAT_TOP=TOP,
                    FLAT_BLOCK_NETLIST=sources[PARTITION]["netlist"], FLAT_TOP_NETLIST=sources[TOP]["netlist"],
                    FLAT_INSTANCES=" ".join(PARTITION_INSTANCES), FLAT_BLOCK_SPEF=sources[PARTITION]["spef"][corner],
                    FLAT_TOP_SPEF=sources[TOP]["spef"][corner], FLAT_SDC=sdc, FLAT_TREE=int(tree), FLAT_SIDE=side,
                    FLAT_REPORT=report)
                output = flow.run("scripts/flat_timing.tcl", arguments.out / f"{mode}_{check}_{corner}.log", environment)
                found = RESULT.findall(output)
                if len(found) != 1:
                    raise CheckFailed(f"no slack line in the {mode} {check} run, see {report.with_suffix('.log')}")
                wns, tns, failing, crossing, unannotated = found[0]
                ports = PORTS.findall(output)
                if sorted(port[0] for port in ports) != sorted(PARTITION_INSTANCES):
                    raise CheckFailed(f"no port lines for every partition in the {mode} {check} run, "
                                      f"see {report.with_suffix('.log')}")
                if check == "setup":
                    port_rows.extend((mode, *port) for port in ports)
                missing = Path(f"{report}.unannotated").read_text().split()
                if len(missing) != int(unannotated):
                    raise CheckFailed(f"the list of drivers without parasitics disagrees with the {mode} {check} run")
                results.append((mode, check, corner, float(wns), float(tns), int(failing), int(crossing),
                                missing, report))
    except CheckFailed as error:
        sys.exit(f"flat-timing: {error}")

    extracted = all(source["extracted"] for source in sources.values())
    signoff_grade = extracted and all(source["stage"] == "final" for source in sources.values())
    print(f"flat timing of {TOP} with {PARTITION} at {', '.join(PARTITION_INSTANCES)}")
    for level, source in sources.items():
        print(f"  {level:14s} {source['origin']}, {source['netlist']}")
    print(f"  clocks {'propagated through the built trees' if tree else 'ideal, since a level has no clock tree yet'}")
    if not signoff_grade:
        estimated = [level for level, source in sources.items() if not source["extracted"]]
        unfinished = [level for level, source in sources.items() if source["stage"] != "final"]
        reason = (f"the parasitics of {' and '.join(estimated)} are estimated from the placement" if estimated
                  else f"{' and '.join(unfinished)} is not at its final layout")
        print(f"  ESTIMATE: {reason}, so this is not a sign-off result")
    print(f"  {'mode':6s} {'check':6s} {'corner':6s} {'WNS ns':>8s} {'TNS ns':>9s} {'failing':>8s} {'across':>7s} "
          f"{'no RC':>6s}")
    misses = []
    estimated_gaps = 0
    for mode, check, corner, wns, tns, failing, crossing, missing, report in results:
        print(f"  {mode:6s} {check:6s} {corner:6s} {wns:8.3f} {tns:9.3f} {failing:8d} {crossing:7d} {len(missing):6d}")
        if wns < 0:
            misses.append(f"{mode} {check} at {corner}: WNS {wns:.3f} ns over {failing} endpoints, see {report}")
        # An extracted level must annotate every loaded driver; an estimate leaves out some short nets
        for level in LEVELS:
            inside = [pin for pin in missing if pin.startswith(tuple(f"{name}/" for name in PARTITION_INSTANCES))]
            own = inside if level == PARTITION else [pin for pin in missing if pin not in inside]
            if own and sources[level]["extracted"]:
                misses.append(f"{mode} {check}: {len(own)} loaded drivers of {level} without parasitics, "
                              f"first {own[0]}, see {report}.unannotated")
            elif own:
                estimated_gaps = max(estimated_gaps, len(own))
    print(f"  partition ports at {CHECKS[0][2]}, in ns against the mean clock at the partition's registers "
          f"(budget {PORT_BUDGET_NS} each side)")
    print(f"  {'mode':6s} {'partition':14s} {'input arrival':>14s} {'output side':>12s} {'clock':>7s}")
    for mode, instance, inputs, outputs, clock in port_rows:
        print(f"  {mode:6s} {instance:14s} {float(inputs):14.3f} {float(outputs):12.3f} {float(clock):7.3f}")
        if mode == "func" and (float(inputs) > PORT_BUDGET_NS or float(outputs) > PORT_BUDGET_NS):
            misses.append(f"{instance}'s ports take {float(inputs):.3f} ns in and {float(outputs):.3f} ns out, "
                          f"beyond the budget of {PORT_BUDGET_NS} ns")
    if estimated_gaps:
        print(f"  note: {estimated_gaps} loaded drivers have no estimated parasitics and are timed without wire")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"flat-timing: {'FAIL' if misses else 'PASS'}" + ("" if signoff_grade else " (estimate)"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
