#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tkinter
from pathlib import Path

# TARGETS
START_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
OUTLINE_TOLERANCE_UM = 0.005
MAX_CHANNEL_UM = 40.0
KEEPOUT_SHARE = 0.25
MIN_CORRIDOR_UM = 135.0
ASPECT_RANGE = (1.4, 1.6)
PARTITION_ORIENTS = ["MX", "R0", "MX", "R0"]
CAPTURE_ORIENT = "R90"
SRAM_ORDER = ["u_state_x", "u_coef", "u_state_y"]
SIGNAL_LAYERS = ("Metal1", "Metal5")
CHAINS = {
    "cem_partition": {"core_clk": 4},
    "tektite_cem": {"core_clk": 3, "conv_clk": 1},
}

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, level, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {detail}")
        if not passed:
            self.failures += 1


# LEF
def read_lef(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:] == [site]:
                site = None
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and name is None:
                layers.append(layer)
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros, layers, sites


# DEF
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [entry.strip() for entry in match.group(3).split(";") if entry.strip()]
    return sections


def read_def(path, macros):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"dbu": dbu, "die": die, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "stripes": []}
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        x, y = int(x) / dbu, int(y) / dbu
        design["rows"].append((x, y, x + int(count) * int(step) / dbu, y, site))
    sections = def_sections(text)
    for entry in sections.get("COMPONENTS", []):
        name, master = entry.split()[1:3]
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        status, x, y, orient = match.groups() if match else (None, 0, 0, None)
        width, height = macros[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = None
        if status:
            box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        design["components"][name] = {"master": master, "status": status, "box": box,
                                      "orient": DEF_ORIENTS.get(orient)}
    for entry in sections.get("PINS", []):
        name = entry.split()[1]
        boxes = []
        placed = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        for (x, y, _), (layer, x1, y1, x2, y2) in zip(placed, layers):
            boxes.append((layer, (int(x) + int(x1)) / dbu, (int(y) + int(y1)) / dbu,
                          (int(x) + int(x2)) / dbu, (int(y) + int(y2)) / dbu))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name] = {"boxes": boxes, "direction": direction.group(1) if direction else ""}
    for entry in sections.get("NETS", []):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for entry in sections.get("BLOCKAGES", []):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            box = tuple(int(value) / dbu for value in match.groups()[3:])
            design["blockages"].append({"layer": match.group(2), "soft": bool(match.group(3)), "box": box})
    for entry in sections.get("SPECIALNETS", []):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            half = int(width) / dbu / 2
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            xs = sorted((int(x1) / dbu, int(x2) / dbu))
            ys = sorted((int(y1) / dbu, int(y2) / dbu))
            design["stripes"].append((layer, xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def core_box(design):
    rows = design["rows"]
    height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# SETTINGS
def read_settings(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")
    return interp


def setting(interp, name):
    return interp.getvar(name)


def setting_list(interp, name):
    return list(interp.splitlist(interp.getvar(name)))


# CONNECTIVITY
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    self.net_of[("PIN", pin)] = net
                    continue
                self.net_of[(inst, pin)] = net
                master = design["components"][inst]["master"]
                if macros[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def source(self, inst, pin, through=r"^sg13g2_(buf|inv)_\d+$"):
        # Driver of an input pin behind repeaters, and the inversions on the way
        inversions = 0
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, inversions
            driver = self.driver[net]
            if driver[0] == "PIN" or not re.match(through, self.master(driver[0])):
                return driver, inversions
            if "_inv_" in self.master(driver[0]):
                inversions += 1
            net = self.net_of.get((driver[0], "A"))
        return None, inversions

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            pins = self.macros[self.master(driver[0])]["pins"]
            follow = "CLK" if "CLK" in pins else "A"
            net = self.net_of.get((driver[0], follow))
        return None


# CHECKS
def check_scan(report, level, design, netlist, chains_file, interp, sdc):
    chains = json.loads(Path(chains_file).read_text())["chains"]
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf")}
    stitched = [cell for chain in chains for cell in chain["cells"]]
    report.check(level, "scan coverage", set(stitched) == scan_flops and len(stitched) == len(set(stitched)),
                 f"{len(set(stitched))} of {len(scan_flops)} scan flops on chains, {len(stitched) - len(set(stitched))} twice")
    plain = [name for name, component in design["components"].items()
             if re.match(r"^sg13g2_(df|dl[hl])", component["master"])]
    report.check(level, "scan flops", not plain, f"{len(plain)} sequential cells without scan")

    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(chain)
    expected = CHAINS[level]
    report.check(level, "chains per clock", {clock: len(items) for clock, items in by_clock.items()} == expected,
                 ", ".join(f"{clock} {len(items)}" for clock, items in sorted(by_clock.items())))
    for clock, items in sorted(by_clock.items()):
        lengths = [len(chain["cells"]) for chain in items]
        report.check(level, f"chain balance {clock}", max(lengths) - min(lengths) <= 1,
                     f"lengths {lengths}")
        wrong = [cell for chain in items for cell in chain["cells"] if netlist.clock_port(cell) != clock]
        report.check(level, f"chain clock {clock}", not wrong,
                     f"{len(wrong)} cells of other clocks" + (f", first {wrong[0]}" if wrong else ""))

    sync_patterns = setting_list(interp, "scan_sync_first_stages")
    for pattern in sync_patterns:
        matched = sum(1 for name in scan_flops if fnmatch.fnmatchcase(name, pattern))
        report.check(level, "synchronizer pattern", matched > 0, f"{pattern} matches {matched} flops")
    for chain in chains:
        last = chain["cells"][-1]
        report.check(level, f"chain end {chain['scan_out']}",
                     not any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_patterns), last)

    breaks = []
    for chain in chains:
        previous = ("PIN", chain["scan_in"])
        for cell in chain["cells"]:
            driver, inversions = netlist.source(cell, "SCD")
            if driver != (previous if previous[0] == "PIN" else (previous[1], "Q")) or inversions % 2:
                breaks.append(f"{cell} SCD from {driver}")
            previous = ("CELL", cell)
        out_net = netlist.net_of.get(("PIN", chain["scan_out"]))
        out_driver = netlist.driver.get(out_net)
        hops = 0
        while out_driver and out_driver[0] != "PIN" and REPEATER.match(netlist.master(out_driver[0])) and hops < 64:
            out_driver = netlist.driver.get(netlist.net_of.get((out_driver[0], "A")))
            hops += 1
        if out_driver != (chain["cells"][-1], "Q"):
            breaks.append(f"{chain['scan_out']} from {out_driver}")
    report.check(level, "chain connections", not breaks,
                 f"{len(breaks)} breaks" + (f", first {breaks[0]}" if breaks else ""))

    enable = setting(interp, "scan_enable")
    bad_enable = [cell for cell in scan_flops if netlist.source(cell, "SCE")[0] != ("PIN", enable)
                  or netlist.source(cell, "SCE")[1] % 2]
    report.check(level, "scan enable", not bad_enable,
                 f"{len(bad_enable)} flops not on {enable}" + (f", first {bad_enable[0]}" if bad_enable else ""))
    limit = re.search(r"set_max_fanout\s+(\d+)", Path(sdc).read_text())
    if limit is None:
        report.check(level, "scan enable tree", False, f"no set_max_fanout in {sdc}")
        return
    tree_nets = set()
    for cell in scan_flops:
        net = netlist.net_of.get((cell, "SCE"))
        while net and net not in tree_nets:
            tree_nets.add(net)
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "PIN":
                break
            net = netlist.net_of.get((driver[0], "A"))
    fanout = max(len(netlist.loads.get(net, [])) for net in tree_nets)
    report.check(level, "scan enable tree", fanout <= int(limit.group(1)),
                 f"{len(tree_nets)} nets, largest fanout {fanout}, limit {limit.group(1)}")


def check_layers(report, level, interp, layers):
    low, high = setting(interp, "min_routing_layer"), setting(interp, "max_routing_layer")
    allowed = layers[layers.index(SIGNAL_LAYERS[0]):layers.index(SIGNAL_LAYERS[1]) + 1]
    report.check(level, "signal layers", low in allowed and high in allowed and layers.index(low) <= layers.index(high),
                 f"{low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def check_placed(report, level, design):
    unplaced = [name for name, component in design["components"].items() if component["box"] is None]
    report.check(level, "placed", not unplaced, f"{len(unplaced)} unplaced cells")


def pin_edges(design, pin):
    die = design["die"]
    edges = set()
    for _, x1, y1, x2, y2 in design["pins"][pin]["boxes"]:
        if x1 <= die[0]:
            edges.add("west")
        if x2 >= die[2]:
            edges.add("east")
        if y1 <= die[1]:
            edges.add("south")
        if y2 >= die[3]:
            edges.add("north")
    return edges


def signal_pins(design):
    return [name for name in design["pins"] if name not in ("VDD", "VSS")]


def pinned_outline(report, level, interp):
    # Die and core boxes of the settings, None where the floorplan still
    # derives the outline from the cell area, or False where they can't be read
    names = ["die_area", "core_area"]
    given = [name for name in names if interp.eval(f"info exists {name}") == "1"]
    if not given:
        return None
    boxes = []
    for name in names:
        if name not in given:
            report.check(level, "pinned outline", False, f"{' and '.join(given)} set without {name}")
            return False
        try:
            box = [float(value) for value in setting_list(interp, name)]
        except ValueError:
            box = []
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            report.check(level, "pinned outline", False,
                         f"{name} must be four numbers x1 y1 x2 y2 in um, not '{setting(interp, name)}'")
            return False
        boxes.append(tuple(box))
    return boxes


def row_area(design, sites, blocked):
    # Area of the rows outside the blocked boxes, which a row loses over its
    # whole height where it overlaps one
    total = 0.0
    for x1, y, x2, _, site in design["rows"]:
        if site not in sites:
            raise KeyError(f"site {site} of the rows is in no LEF")
        height = sites[site][1]
        cuts = sorted((max(box[0], x1), min(box[2], x2)) for box in blocked
                      if box[1] < y + height and y < box[3] and box[0] < x2 and x1 < box[2])
        free = x2 - x1
        reach = x1
        for start, end in cuts:
            free -= max(0.0, end - max(start, reach))
            reach = max(reach, end)
        total += free * height
    return total


def check_partition(report, args, macros, layers, sites):
    level = "cem_partition"
    folder = Path(args.build) / "layout" / level
    interp = read_settings(Path(args.settings) / f"{level}.tcl")

    # The starting utilization counts every flop as its scan twin, as the
    # floorplan does, so it is read after the swap.
    start = read_def(folder / "2_scan_swap.def", macros)
    if not start["rows"]:
        report.check(level, "starting utilization", False, "the floorplan has no rows")
        return interp
    rows = core_box(start)
    pinned = pinned_outline(report, level, interp)
    if pinned:
        die, core = pinned
        drawn = start["die"]
        site_width, row_height = sites.get(start["rows"][0][4], (0.0, 0.0))
        report.check(level, "pinned outline",
                     all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(drawn, die))
                     and covers(core, rows) and rows[0] - core[0] < site_width and core[2] - rows[2] < site_width
                     and rows[1] - core[1] < row_height and core[3] - rows[3] < row_height,
                     f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um and core {core[2] - core[0]:.2f} x "
                     f"{core[3] - core[1]:.2f} um pinned; the floorplan has die {drawn[2] - drawn[0]:.2f} x "
                     f"{drawn[3] - drawn[1]:.2f} um and rows over {rows[2] - rows[0]:.2f} x {rows[3] - rows[1]:.2f} um")
    else:
        core = rows
    if pinned is None:
        print(f"NOTE {level} outline: the settings pin no die_area and core_area, so the core of the floorplan's rows "
              f"is measured")
        report.check(level, "utilization setting",
                     interp.eval("info exists core_utilization") == "1"
                     and float(setting(interp, "core_utilization")) == START_UTILIZATION_PCT,
                     "core_utilization " + (setting(interp, "core_utilization")
                                            if interp.eval("info exists core_utilization") == "1" else "not set"))

    blocks = [component for component in start["components"].values()
              if macros[component["master"]]["class"] == "BLOCK"]
    cells = [component for component in start["components"].values()
             if macros[component["master"]]["class"] != "BLOCK"]
    cell_area = sum(macros[cell["master"]]["size"][0] * macros[cell["master"]]["size"][1] for cell in cells)
    block_area = sum(area(block["box"]) if block["box"] else
                     macros[block["master"]]["size"][0] * macros[block["master"]]["size"][1] for block in blocks)
    utilization = 100.0 * (cell_area + block_area) / area(core)

    halo_x, halo_y = (float(value) for value in setting_list(interp, "sram_halo"))
    unplaced = [block for block in blocks if block["box"] is None]
    try:
        free = row_area(start, sites, [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                                       for box in (block["box"] for block in blocks if block["box"])])
    except KeyError as error:
        report.check(level, "starting utilization", False, str(error))
        return interp
    if unplaced or free <= 0:
        report.check(level, "starting utilization", False,
                     f"{len(unplaced)} SRAMs unplaced and {free:.0f} um2 of rows clear of the SRAMs")
        return interp
    report.check(level, "starting utilization", abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                 f"target {START_UTILIZATION_PCT}%; standard cells fill {100.0 * cell_area / free:.2f}% of the "
                 f"{free:.0f} um2 of rows clear of the SRAMs and their halos")

    design = read_def(folder / f"{args.stage}.def", macros)
    check_placed(report, level, design)
    sides = {pin: pin_edges(design, pin) for pin in signal_pins(design)}
    wrong = [pin for pin, edges in sides.items() if edges != {"west"}]
    report.check(level, "pin sides", not wrong and len(sides) > 0,
                 f"{len(sides) - len(wrong)} of {len(sides)} pins on the west edge" + (f", first off {wrong[0]}" if wrong else ""))

    srams = []
    for name in SRAM_ORDER:
        found = [inst for inst, component in design["components"].items()
                 if macros[component["master"]]["class"] == "BLOCK" and name + "." in inst + "."]
        report.check(level, f"SRAM {name}", len(found) == 1, f"{len(found)} instances")
        if len(found) == 1:
            srams.append(design["components"][found[0]])
    if len(srams) == len(SRAM_ORDER):
        orients = [sram["orient"] for sram in srams]
        report.check(level, "SRAM orientation", orients == [setting(interp, "sram_orient")] * 3 and orients == ["R0"] * 3,
                     f"{orients}; R0 puts the pins on the south edge")
        report.check(level, "SRAM row", all(abs(sram["box"][3] - core[3]) < 0.01 for sram in srams)
                     and [sram["box"][0] for sram in srams] == sorted(sram["box"][0] for sram in srams),
                     "along the core's north edge, " + ", ".join(SRAM_ORDER) + " from west to east")
        band_top = min(sram["box"][1] for sram in srams)
        high_pins = [pin for pin in sides if max(box[4] for box in design["pins"][pin]["boxes"]) > band_top]
        report.check(level, "pins beside the logic band", not high_pins, f"{len(high_pins)} pins beside the SRAMs")

    netlist = Netlist(design, macros)
    check_scan(report, level, design, netlist, folder / "scan_chains.json", interp, args.constraints / f"{level}.func.sdc")
    check_layers(report, level, interp, layers)
    return interp


def check_top(report, args, macros, layers, partition_settings):
    level = "tektite_cem"
    folder = Path(args.build) / "layout" / level
    interp = read_settings(Path(args.settings) / f"{level}.tcl")
    design = read_def(folder / f"{args.stage}.def", macros)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check_placed(report, level, design)
    report.check(level, "outline", ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f} times as wide as tall")

    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"}
    partitions = sorted((component["box"][1], name, component) for name, component in blocks.items()
                        if component["master"] == "cem_partition")
    report.check(level, "partitions", len(partitions) == len(PARTITION_ORIENTS),
                 ", ".join(name for _, name, _ in partitions))
    orients = [component["orient"] for _, _, component in partitions]
    report.check(level, "partition orientation", orients == PARTITION_ORIENTS,
                 f"{orients} from south to north")
    channels = [b[2]["box"][1] - a[2]["box"][3] for a, b in zip(partitions, partitions[1:])]
    report.check(level, "channels", all(0 < channel <= MAX_CHANNEL_UM for channel in channels),
                 f"{['%.2f' % channel for channel in channels]} um, at most {MAX_CHANNEL_UM}")
    column = min(component["box"][0] for _, _, component in partitions)
    report.check(level, "partition column", all(abs(component["box"][0] - column) < 0.001 for _, _, component in partitions),
                 f"west edges at {column:.2f} um")

    pitch = float(setting(interp, "strap_pitch"))
    strap_names = ["strap_pitch", "strap_offset", "strap_width"]
    report.check(level, "strap settings", all(setting(interp, name) == setting(partition_settings, name) for name in strap_names),
                 ", ".join(f"{name} {setting(interp, name)}/{setting(partition_settings, name)}" for name in strap_names))
    report.check(level, "partition origins", abs(column / pitch - round(column / pitch)) < 1e-6,
                 f"x {column:.2f} um on the {pitch} um strap pitch")

    side = KEEPOUT_SHARE * height
    keepout = (die[0], die[1], die[0] + side, die[1] + side)
    hard = [b for b in design["blockages"] if b["layer"] is None and not b["soft"] and covers(b["box"], keepout)]
    routed = {b["layer"] for b in design["blockages"] if b["layer"] and covers(b["box"], keepout)}
    report.check(level, "keep-out blockages", bool(hard) and set(layers) <= routed,
                 f"{side:.2f} um square, placement {'closed' if hard else 'open'}, "
                 f"metals closed: {len(routed & set(layers))} of {len(layers)}")
    inside = [name for name, component in design["components"].items()
              if component["box"] and overlaps(component["box"], keepout)]
    inside += [pin for pin in design["pins"] for box in design["pins"][pin]["boxes"] if overlaps(box[1:], keepout)]
    inside += [f"{stripe[0]} wire" for stripe in design["stripes"] if overlaps(stripe[1:], keepout)]
    inside += ["row" for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1.0), keepout)]
    report.check(level, "keep-out empty", not inside, f"{len(inside)} objects" + (f", first {inside[0]}" if inside else ""))

    corridor = (keepout[2], die[1], column, keepout[3])
    report.check(level, "corridor", corridor[2] - corridor[0] >= MIN_CORRIDOR_UM,
                 f"{corridor[2] - corridor[0]:.2f} um wide, at least {MIN_CORRIDOR_UM}")
    others = [name for name, component in design["components"].items()
              if component["box"] and overlaps(component["box"], corridor) and not REPEATER.match(component["master"])
              and component["master"] != "cem_partition"]
    report.check(level, "corridor cells", not others,
                 f"{len(others)} cells other than repeaters" + (f", first {others[0]}" if others else ""))

    capture = [component for name, component in blocks.items() if "u_capture" in name]
    report.check(level, "capture SRAMs", len(capture) == 2
                 and all(component["orient"] == CAPTURE_ORIENT and component["box"][2] <= column
                         and component["box"][1] >= keepout[3] for component in capture),
                 f"{[component['orient'] for component in capture]} in the column above the keep-out")

    expected = interface_edges(args.interface)
    wrong = []
    for pin in signal_pins(design):
        base = pin.split("[")[0]
        edges = pin_edges(design, pin)
        if base not in expected or edges != {expected[base]}:
            wrong.append(f"{pin} on {sorted(edges)}")
        elif expected[base] == "west" and min(box[2] for box in design["pins"][pin]["boxes"]) < keepout[3]:
            wrong.append(f"{pin} beside the keep-out")
        elif expected[base] == "north" and max(box[3] for box in design["pins"][pin]["boxes"]) > column:
            wrong.append(f"{pin} over a partition")
    report.check(level, "pin sides", not wrong,
                 f"{len(signal_pins(design)) - len(wrong)} of {len(signal_pins(design))} pins where the interface puts them"
                 + (f", first {wrong[0]}" if wrong else ""))

    netlist = Netlist(design, macros)
    check_scan(report, level, design, netlist, folder / "scan_chains.json", interp, args.constraints / f"{level}.func.sdc")
    check_layers(report, level, interp, layers)


def interface_edges(path):
    # Edge of each top port, from the Top ports table of the interface document
    text = Path(path).read_text()
    table = text.split("Top ports", 1)[1].split("\nStreams", 1)[0]
    edges = {}
    for row in re.split(r"\n   \* - ", table)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        if len(cells) >= 5:
            for port in re.findall(r"``(\w+)``", cells[0]):
                edges[port] = cells[4]
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--stage", default="6_place")
    parser.add_argument("--levels", nargs="+", default=["cem_partition", "tektite_cem"])
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    args = parser.parse_args()

    macros, layers, sites = read_lef(args.lef)
    report = Report()
    partition_settings = read_settings(Path(args.settings) / "cem_partition.tcl")
    if "cem_partition" in args.levels:
        check_partition(report, args, macros, layers, sites)
    if "tektite_cem" in args.levels:
        check_top(report, args, macros, layers, partition_settings)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
