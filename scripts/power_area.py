#!/usr/bin/env python3
"""Where a level's power and cell area go.

Reads the sign-off command's power table of a level (one row per instance:
internal, switching, leakage and total power on the sign-off's workload and
corner) and the level's routed DEF with the cells' LEF, and writes tables:
power by unit and by group, and cell area and count by role and by what put
the cells in. Synthesis flattens the logic and names most of it by number,
and the router names what it adds by its step, so each cell is given to a
unit and a cause by its name and by the netlist:

- a register, SRAM or named cell by the first part of its name;
- a logic cell, a synthesis buffer or a repair buffer by the units of the
  registers, SRAMs and ports that its output reaches through logic;
- a clock tree buffer or clock gate by the registers behind it, its power
  shared by their count;
- a buffer of a tree that the scan enable or a reset feeds by that tree.

The script checks that every row of the power table is read and that the
power table and the DEF hold the same instances, and fails otherwise.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.setrecursionlimit(20000)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SKIP_CELLS = re.compile(r"^sg13g2_(fill|decap)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
REGISTER = re.compile(r"^sg13g2_(sdfrbpq|sdfrbp|sdfbbp|dfrbp|dfrbpq|dllr|dlhq|dlhr)")
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "split", "wire", "max_cap", "remap", "gain")

TOP_UNITS = [
    ("u_drive_fifo", "drive FIFO"),
    ("u_probe_fifo", "probe FIFO"),
    ("u_drive_table", "drive table"),
    ("u_noise_", "noise generators"),
    ("u_probe_collector", "probe collector and vector sums"),
    ("u_capture", "capture buffers with their SRAMs"),
    ("u_regs", "AXI4-Lite register block"),
    ("u_axi_slave", "AXI4-Lite register block"),
    ("u_clock_divider", "clock divider"),
    ("u_sequencer", "slot sequencer and partition launch"),
    ("u_core_reset_sync", "reset and level synchronizers"),
    ("u_conv_reset_sync", "reset and level synchronizers"),
    ("u_axi_reset_sync", "reset and level synchronizers"),
    ("u_core_hold_sync", "reset and level synchronizers"),
    ("u_conv_hold_sync", "reset and level synchronizers"),
    ("u_axi_hold_sync", "reset and level synchronizers"),
    ("drive_", "drive port registers"),
    ("u_partition_", "partitions"),
]


class Failed(Exception):
    pass


def unit_of(name, level_units):
    for prefix, unit in level_units:
        if name.startswith(prefix):
            return unit
    return None


def partition_unit(name):
    # The partition's units are its instances' first names; its own port
    # registers have names without a dot.
    head = name.split(".")[0]
    if head.startswith("u_"):
        return head
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        raise Failed(f"{path}: no COMPONENTS or NETS section")
    cells = {match.group(1).replace("\\", ""): match.group(2)
             for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)}
    driver, loads = {}, collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif pin in OUTPUT_PINS and cells.get(inst, "").startswith("sg13g2"):
                driver[net] = inst
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
    return cells, driver, loads, outputs


def read_power(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failed(f"{path}: not a power table with the columns instance, cell, internal, switching, leakage, total")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failed(f"{path}:{number}: {len(fields)} fields")
        try:
            rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            raise Failed(f"{path}:{number}: unreadable power value")
    return rows


class Level:
    def __init__(self, name, def_path, power_path, lefs):
        self.name = name
        self.cells, self.driver, self.loads, self.outputs = read_def(def_path)
        self.power = read_power(power_path)
        self.sizes = lef_sizes(lefs)
        self.units = TOP_UNITS if name == "tektite_cem" else None
        placed = set(self.cells)
        powered = set(self.power)
        if placed != powered:
            only_def = sorted(placed - powered)[:5]
            only_power = sorted(powered - placed)[:5]
            raise Failed(f"{name}: the DEF and the power table hold other instances "
                         f"({len(placed - powered)} in the DEF alone, such as {only_def}; "
                         f"{len(powered - placed)} in the table alone, such as {only_power})")
        self.insts = sorted(placed)
        self.cause = {inst: self.cause_of(inst) for inst in self.insts}
        self.unit_memo = {}

    def named_unit(self, inst):
        if self.units is None:
            return partition_unit(inst)
        return unit_of(inst, self.units)

    def cause_of(self, inst):
        cell = self.cells[inst]
        leaf = inst.split(".")[-1]
        if SKIP_CELLS.match(cell):
            return "fill and decap"
        if cell.startswith("RM_"):
            return "SRAMs"
        if cell == "cem_partition":
            return "partitions"
        if "slgcp" in cell:
            return "clock gates"
        if leaf.startswith("clkbuf"):
            return "clock tree"
        if REGISTER.match(cell):
            return "registers"
        if "tie" in cell:
            return "constant nets (tie cells)"
        if "antenna" in cell:
            return "antenna repair"
        if leaf.startswith(("input", "output", "port_buffer")):
            return "port buffers"
        if leaf.startswith("hold"):
            return "hold repair"
        if leaf.startswith("eco_cell"):
            return "ECO cells"
        if leaf.startswith(REPAIR_PREFIXES):
            root = self.tree_root(inst)
            if root == "scan_en":
                return "scan enable tree"
            if root == "reset":
                return "reset trees"
            if root == "constant":
                return "constant nets (buffers)"
            return f"repair ({re.sub(r'[0-9]+', '', leaf)})"
        if BUFFER.match(cell):
            return "synthesis buffers and inverters"
        return "function logic"

    def tree_root(self, inst):
        # What feeds a chain of buffers: the scan enable port, a reset, or
        # something else
        source = self.source(self.input_net(inst))
        if source == ("PIN", "scan_en"):
            return "scan_en"
        if source and source[0] == "cell" and "tie" in self.cells.get(source[1], ""):
            return "constant"
        if source and (source[0] == "PIN" and source[1].endswith("_rst_n") or self.is_reset(source[1])):
            return "reset"
        return None

    def source(self, net, depth=0):
        # The port or the first cell that is no buffer before a net
        while net is not None and depth < 200:
            parent = self.driver.get(net)
            if parent is None:
                ports = [pin for load, pin in self.loads.get(net, []) if load == "PIN"]
                return ("PIN", ports[0]) if len(ports) == 1 else None
            if not BUFFER.match(self.cells.get(parent, "")):
                return ("cell", parent)
            net = self.input_net(parent)
            depth += 1
        return None

    def is_reset(self, inst):
        # A reset synchronizer's register, or the multiplexer that picks a
        # reset port or such a register in test mode
        if "reset_sync" in inst:
            return True
        if not self.cells.get(inst, "").startswith("sg13g2_mux2"):
            return False
        for net, loads in self.loads.items():
            if (inst, "A0") in loads or (inst, "A1") in loads:
                source = self.source(net)
                if source and (source[0] == "PIN" and source[1].endswith("_rst_n") or "reset_sync" in source[1]):
                    return True
        return False

    def input_net(self, inst):
        if not hasattr(self, "_inputs"):
            self._inputs = {}
            for net, loads in self.loads.items():
                for load, pin in loads:
                    if pin == "A":
                        self._inputs[load] = net
        return self._inputs.get(inst)

    def is_reset_mux(self, inst):
        # The reset multiplexer of a domain: test_mode selects the reset port.
        if not hasattr(self, "_reset_muxes"):
            self._reset_muxes = set()
            for net, loads in self.loads.items():
                if ("PIN", "test_mode") in loads:
                    for load, pin in loads:
                        if pin == "S" and load != "PIN":
                            self._reset_muxes.add(load)
        return inst in self._reset_muxes

    def forward_units(self, inst, busy=None):
        # Units of the named cells that the output of inst reaches through
        # unnamed cells, counted. Logic between registers has no loop; a cell
        # met again on the way is passed over.
        if inst in self.unit_memo:
            return self.unit_memo[inst]
        busy = busy if busy is not None else set()
        busy.add(inst)
        found = collections.Counter()
        for net in self.outputs.get(inst, []):
            for load, pin in self.loads.get(net, []):
                if load == "PIN":
                    found["ports"] += 1
                    continue
                unit = self.named_unit(load)
                if unit:
                    found[unit] += 1
                elif load not in busy:
                    found.update(self.forward_units(load, busy))
        busy.discard(inst)
        self.unit_memo[inst] = found
        return found

    def shares(self, inst):
        # The units that an instance's power and area go to, with their shares
        cause = self.cause[inst]
        unit = self.named_unit(inst)
        if unit and cause not in ("clock tree", "clock gates"):
            return {unit: 1.0}
        if cause in ("scan enable tree", "reset trees", "fill and decap", "constant nets (buffers)"):
            return {cause: 1.0}
        if cause in ("clock tree", "clock gates"):
            sinks = self.clock_sinks(inst)
        elif cause == "antenna repair":
            # A diode goes with the cell that drives its net.
            nets = [net for net, loads in self.loads.items() if (inst, "A") in loads]
            driver = self.driver.get(nets[0]) if len(nets) == 1 else None
            if driver:
                return self.shares(driver)
            # A net that a block or a port drives: the diode goes with it.
            for load, pin in self.loads.get(nets[0], []) if len(nets) == 1 else []:
                if load == "PIN":
                    return {"ports": 1.0}
                if self.cells.get(load) == "cem_partition" or self.cells.get(load, "").startswith("RM_"):
                    return {self.named_unit(load) or "unattributed": 1.0}
            return {"unattributed": 1.0}
        else:
            sinks = self.forward_units(inst)
        total = sum(sinks.values())
        if not total:
            return {"unattributed": 1.0}
        return {name: count / total for name, count in sinks.items()}

    def clock_sinks(self, inst):
        # Units of the registers and SRAMs that the clock from inst reaches
        found = collections.Counter()
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.outputs.get(current, []):
                for load, pin in self.loads.get(net, []):
                    if load == "PIN":
                        found["ports"] += 1
                        continue
                    cell = self.cells.get(load, "")
                    if BUFFER.match(cell) or "slgcp" in cell:
                        stack.append(load)
                    else:
                        found[self.named_unit(load) or "unattributed"] += 1
        return found

    def group_of(self, inst):
        cause = self.cause[inst]
        if cause in ("clock tree", "clock gates"):
            return "clock network (tree buffers and gates)"
        if cause == "registers":
            return "registers (with their clock pins)"
        if cause == "SRAMs":
            return "SRAMs"
        if cause == "partitions":
            return "partitions"
        if cause == "port buffers":
            return "port buffers"
        if cause == "function logic":
            return "combinational logic"
        if cause == "fill and decap":
            return "fill and decap"
        return "buffers, inverters and other cells"


def table(title, header, rows, out):
    out.append(f"{title}\n")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(line)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(line)
    out.append("")


def report(level, out):
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    causes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    totals = [0.0, 0.0, 0.0, 0.0]
    for inst in level.insts:
        cell, internal, switching, leakage, total = level.power[inst]
        area = level.sizes.get(cell)
        if area is None and not cell.startswith("RM_") and cell != "cem_partition":
            raise Failed(f"{level.name}: no LEF size for cell {cell} of {inst}")
        area = area or 0.0
        for index, value in enumerate((internal, switching, leakage, total)):
            totals[index] += value
        for unit, share in level.shares(inst).items():
            entry = units[unit]
            entry[0] += internal * share
            entry[1] += switching * share
            entry[2] += leakage * share
            entry[3] += total * share
            if not cell.startswith("RM_") and cell != "cem_partition" and level.cause[inst] != "fill and decap":
                entry[4] += area * share
                entry[5] += share
        group = groups[level.group_of(inst)]
        group[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            group[index] += value
        group[5] += area if not cell.startswith("RM_") and cell != "cem_partition" and level.cause[inst] != "fill and decap" else 0.0
        if cell != "cem_partition" and not cell.startswith("RM_") and level.cause[inst] != "fill and decap":
            cause = causes[level.cause[inst]]
            cause[0] += 1
            cause[1] += area
            cause[2] += total

    out.append(f"Level {level.name}: {len(level.insts)} instances, power {totals[3]:.3f} mW "
               f"(internal {totals[0]:.3f}, switching {totals[1]:.3f}, leakage {totals[2]:.4f})\n")
    # The table gives each instance's internal power whole, so a register's
    # clock pin is not told apart from the rest of it.
    out.append("The registers' internal power includes what their clock pins draw; the power table gives each "
               "instance's internal power whole, so the two are not told apart.\n")
    rows = [[unit, f"{entry[3]:.3f}", f"{entry[0]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.4f}",
             f"{entry[4]:.0f}", f"{entry[5]:.0f}"]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1][3])]
    table(f"Power and standard-cell area of {level.name} by unit", ["unit", "total mW", "internal", "switching",
          "leakage", "area um2", "cells"], rows, out)
    rows = [[group, entry[0], f"{entry[4]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.4f}",
             f"{entry[5]:.0f}"]
            for group, entry in sorted(groups.items(), key=lambda item: -item[1][4])]
    table(f"Power of {level.name} by group", ["group", "cells", "total mW", "internal", "switching", "leakage",
          "area um2"], rows, out)
    cells = sum(entry[0] for entry in causes.values())
    area = sum(entry[1] for entry in causes.values())
    rows = [[cause, entry[0], f"{entry[1]:.0f}", f"{entry[2]:.3f}"]
            for cause, entry in sorted(causes.items(), key=lambda item: -item[1][1])]
    rows.append(["all standard cells", cells, f"{area:.0f}", f"{sum(entry[2] for entry in causes.values()):.3f}"])
    table(f"Standard cells of {level.name} by role and cause", ["role or cause", "cells", "area um2", "power mW"],
          rows, out)
    return totals[3], cells, area


def figure(path, name):
    # A figure of a sign-off report
    try:
        return float(json.loads(Path(path).read_text())["figures"][name])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failed(f"no figure {name} in {path}: {error!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path, help="the sign-off command's power table of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--report", type=Path, help="the level's sign-off report, whose power figure the sum is held to")
    parser.add_argument("--block-report", action="append", default=[],
                        help="CELL=REPORT: a hardened block's own sign-off report, whose power the level's figure counts "
                             "for each instance of CELL")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    out = []
    try:
        level = Level(arguments.level, arguments.def_path, arguments.power, arguments.lef)
        power, cells, area = report(level, out)
        signoff = None
        if arguments.report:
            signoff = figure(arguments.report, "power_mw")
            for item in arguments.block_report:
                cell, _, path = item.partition("=")
                count = sum(1 for name in level.insts if level.cells[name] == cell)
                if not count:
                    raise Failed(f"no instance of {cell} in {arguments.def_path}")
                signoff -= count * figure(Path(path), "power_mw")
    except (Failed, OSError) as error:
        sys.exit(f"power-area: {error}")
    out.append(f"power-area {arguments.level}: {power:.3f} mW, {cells} standard cells, {area:.0f} um2")
    if signoff is not None:
        out.append(f"power-area {arguments.level}: the sign-off's figure for the level's own cells is {signoff:.3f} mW, "
                   f"the sum is {100 * (power - signoff) / signoff:+.2f}% from it")
    text = "\n".join(out) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
