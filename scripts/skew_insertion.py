#!/usr/bin/env python3
import argparse
import statistics
import sys
import textwrap
from pathlib import Path

from layout_levels import LEVELS, CheckFailed, Flow, add_flow_arguments

CORNERS = ["slow", "fast"]

# LIMITS
# Register spread of each clock and the slow corner's mean insertion delay,
# in ns, as derived in the specification's clocking section. Between the
# levels, no partition register may be clocked more than the port budgets'
# 0.5 ns from a top register.
SKEW_LIMITS = {("cem_partition", "core_clk"): 0.15, ("tektite_cem", "core_clk"): 0.40,
               ("tektite_cem", "axi_clk"): 0.29, ("tektite_cem", "conv_clk"): 0.20}
INSERTION_LIMITS = {("cem_partition", "core_clk"): 1.6, ("tektite_cem", "core_clk"): 2.3}
LEVEL_GAP_LIMIT = 0.5


def measure(flow, level, stage, corner, out, saved):
    # Nominal arrival of each clock pin, midway between early and late, so the
    # timing derates drop out
    report = out / f"{level}.{stage}.{corner}.arrivals"
    if saved:
        report = saved / report.name
        if not report.is_file():
            raise CheckFailed(f"no saved arrivals at {report}")
        return parse_arrivals(report)
    more = {"SKEW_REPORT": report}
    if stage != "7_cts":
        spef = flow.stage_path(level, stage, f".{corner}.spef")
        if not spef.is_file() or spef.stat().st_mtime < flow.stage_path(level, stage).stat().st_mtime:
            raise CheckFailed(f"{level} has no extraction of its {stage} database at {spef}")
        more["SKEW_SPEF"] = spef
    if report.exists():
        report.unlink()
    flow.run("scripts/skew_insertion.tcl", out / f"{level}.{stage}.{corner}.log",
             flow.environment(level, stage, corner, **more))
    if not report.is_file():
        raise CheckFailed(f"no arrivals written for {level} {stage} {corner}")
    return parse_arrivals(report)


def parse_arrivals(report):
    clocks = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[1] not in ("register", "macro"):
            raise CheckFailed(f"{report}: unparsed line '{line}'")
        clock, kind, pin = words[:3]
        arrival = (float(words[3]) + float(words[4])) / 2
        clocks.setdefault(clock, {"register": [], "macro": [], "pins": {}})[kind].append(arrival)
        clocks[clock]["pins"][pin] = arrival
    if not clocks:
        raise CheckFailed(f"{report}: no clock reaches a register")
    return clocks


def judge(measured, misses):
    # Limits apply at each level's last stage. Between the levels, the top's
    # partition clock pins are joined to the partition's own arrivals.
    for (level, stage, corner), clocks in measured.items():
        for (limit_level, clock), limit in SKEW_LIMITS.items():
            if limit_level != level:
                continue
            if clock not in clocks or not clocks[clock]["register"]:
                misses.append(f"{level} {stage} {corner}: {clock} reaches no register")
                continue
            registers = clocks[clock]["register"]
            spread = max(registers) - min(registers)
            if spread > limit:
                misses.append(f"{level} {stage} {corner}: {clock} spread {spread:.3f} ns over the limit of {limit} ns")
        for (limit_level, clock), limit in INSERTION_LIMITS.items():
            if limit_level == level and corner == "slow" and clock in clocks:
                mean = statistics.mean(clocks[clock]["register"])
                if mean > limit:
                    misses.append(f"{level} {stage} {corner}: {clock} insertion {mean:.3f} ns over the limit of {limit} ns")
    gaps = []
    for (level, stage, corner), clocks in measured.items():
        inside = [clocks for (name, _, other), clocks in measured.items() if name == LEVELS[0] and other == corner]
        if level != LEVELS[1] or len(inside) != 1:
            continue
        inner = inside[0]["core_clk"]["register"]
        top = clocks["core_clk"]["register"]
        pins = {pin: arrival for pin, arrival in clocks["core_clk"]["pins"].items() if pin.endswith("/core_clk")}
        if not pins:
            misses.append(f"{level} {stage} {corner}: no partition clock pin among the core_clk sinks")
            continue
        for pin, arrival in sorted(pins.items()):
            gap = max(arrival + max(inner) - min(top), max(top) - arrival - min(inner))
            gaps.append((stage, corner, pin.split("/")[0], arrival, gap))
            if gap > LEVEL_GAP_LIMIT:
                misses.append(f"{stage} {corner}: registers of {pin.split('/')[0]} and of the top are clocked up to "
                              f"{gap:.3f} ns apart, over the limit of {LEVEL_GAP_LIMIT} ns")
    if not gaps:
        misses.append("no gap between the levels could be judged")
    return gaps


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--out", type=Path, default=Path("build/checks/skew_insertion"))
    parser.add_argument("--table", type=Path, help="also write the figures as a table for the run records")
    parser.add_argument("--saved", type=Path, help="judge the arrivals saved in this folder instead of timing anew")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    try:
        flow = Flow(arguments)
    except CheckFailed as error:
        sys.exit(f"skew-insertion: {error}")
    rows = []
    errors = []
    measured = {}
    for level in LEVELS:
        try:
            if "7_cts" not in flow.stages(level):
                raise CheckFailed(f"{level} has no clock tree of the current run ({flow.stage_path(level, '7_cts')})")
            for stage in ["7_cts"] + flow.stages(level, ["final"]):
                for corner in CORNERS:
                    clocks = measure(flow, level, stage, corner, arguments.out, arguments.saved)
                    measured[(level, stage, corner)] = clocks
                    for clock, kinds in sorted(clocks.items()):
                        registers, macros = kinds["register"], kinds["macro"]
                        if not registers:
                            continue
                        rows.append([level, stage, corner, clock, str(len(registers)),
                                     f"{min(registers):.3f}", f"{statistics.mean(registers):.3f}",
                                     f"{max(registers):.3f}", f"{max(registers) - min(registers):.3f}",
                                     f"{min(macros):.3f} to {max(macros):.3f}" if macros else "-"])
        except CheckFailed as error:
            errors.append(str(error))

    header = ["level", "stage", "corner", "clock", "registers", "min ns", "mean ns", "max ns", "skew ns", "macro pins ns"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print("clock insertion delay and skew at the registers' clock pins, nominal (midway between early and late)")
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if arguments.table:
        rule = "  ".join("=" * width for width in widths)
        lines = ["Clock trees", "===========", "",
                 ".. Generated by scripts/skew_insertion.py from the layout databases; do not edit.", ""]
        lines += textwrap.wrap("Insertion delay and skew of each clock at its registers, after the clock tree "
                               "(estimated wires) and at the final layout (extracted wires). Each arrival is taken "
                               "midway between the early and late arrival, so the timing derates drop out. Macro "
                               "clock pins are listed apart, and the partition's pins at the top do not include its "
                               "own tree.", 79)
        lines += ["", rule, "  ".join(cell.capitalize().ljust(width) for cell, width in zip(header, widths)).rstrip(),
                  rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        arguments.table.write_text("\n".join(lines + [rule, ""]))
    last = {level: max((stage for (name, stage, corner) in measured if name == level), key=["7_cts", "final"].index)
            for level in LEVELS if any(name == level for name, _, _ in measured)}
    judged = {key: clocks for key, clocks in measured.items() if last.get(key[0]) == key[1]}
    gaps = judge(judged, errors)
    print(f"between the levels (limit {LEVEL_GAP_LIMIT} ns): partition clock pin arrival and the widest gap "
          "between a partition register and a top register")
    for stage, corner, instance, arrival, gap in gaps:
        print(f"  {stage:6s} {corner:5s} {instance:14s} pin {arrival:.3f} ns  gap {gap:.3f} ns")
    print(f"limits at each level's last stage: spread {', '.join(f'{l} {c} {v}' for (l, c), v in SKEW_LIMITS.items())} ns; "
          f"slow insertion {', '.join(f'{l} {c} {v}' for (l, c), v in INSERTION_LIMITS.items())} ns")
    for error in errors:
        print(f"FAIL {error}")
    print(f"skew-insertion: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
