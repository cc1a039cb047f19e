#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

from layout_levels import LEVELS, ROUTED_STAGES, CheckFailed, Flow, add_flow_arguments, liberty_units

# TARGETS
LAYER_TOLERANCE = 0.10
DELAY_TOLERANCE = 0.10
MIN_DELAY_LENGTH_UM = 100.0

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FIT_LAYERS = ["Metal1"] + SIGNAL_LAYERS
MIN_FIT_LENGTH_UM = 20.0           # shorter nets are mostly pin access and vias
MIN_LAYER_SHARE = 0.02             # of the fitted wire, for a layer to be judged
SPEF_UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_rc(path):
    # Per-layer values of the estimates, in the session's units per micron,
    # and the resistance of each via layer
    layers = {}
    vias = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-corner" in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        try:
            if "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
        except (KeyError, ValueError):
            raise CheckFailed(f"{path}: unparsed line '{line}'")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    if missing:
        raise CheckFailed(f"{path} sets no values for {', '.join(missing)}")
    return layers, vias


def read_spef(path):
    # Total wire resistance (ohm) and capacitance (fF) of each net
    ohm, femtofarad = 1.0, 1.0
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*R_UNIT", "*C_UNIT"):
                if len(words) != 3 or words[2].upper() not in SPEF_UNITS:
                    raise CheckFailed(f"{path}: unparsed line '{line.strip()}'")
                if key == "*R_UNIT":
                    ohm = float(words[1]) * SPEF_UNITS[words[2].upper()]
                else:
                    femtofarad = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [0.0, float(words[2]) * femtofarad]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "res" and net is not None:
                if len(words) != 4:
                    raise CheckFailed(f"{path}: unparsed line '{line.strip()}'")
                nets[net][0] += float(words[3]) * ohm
    if not nets:
        raise CheckFailed(f"{path} holds no nets")
    return nets


def read_wires(path):
    # Length by layer and via count of each routed net, with a column for
    # every layer of the report
    wires = {}
    header = None
    layers = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if header is None:
            if len(words) < 3 or words[1] != "net":
                raise CheckFailed(f"{path}: unparsed line '{line}' before the column names")
            header = words[1:]
            layers = [name[:-len("_wl")] for name in header if name.endswith("_wl") and name != "total_wl"]
            missing = [name for name in ["net", "total_wl", "#vias"] + [f"{layer}_wl" for layer in FIT_LAYERS]
                       if name not in header]
            if missing:
                raise CheckFailed(f"{path} has no column {', '.join(missing)}")
            continue
        if len(words) != len(header) + 1:
            raise CheckFailed(f"{path}: unparsed line '{line}'")
        row = dict(zip(header, words[1:]))
        try:
            wires[row["net"].replace("\\", "")] = {
                "length": float(row["total_wl"]), "vias": float(row["#vias"]),
                "layers": {layer: float(row[f"{layer}_wl"]) for layer in layers}}
        except ValueError:
            raise CheckFailed(f"{path}: unparsed line '{line}'")
    if not wires:
        raise CheckFailed(f"{path} holds no routed nets")
    return wires, layers


def least_squares(rows, targets):
    # Solves the normal equations of a small weighted fit by elimination
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise CheckFailed("the routed nets do not separate the layers")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for index in range(size):
            if index != column:
                factor = matrix[index][column] / matrix[column][column]
                matrix[index] = [a - factor * b for a, b in zip(matrix[index], matrix[column])]
                vector[index] -= factor * vector[column]
    return [vector[index] / matrix[index][index] for index in range(size)]


def layer_fit(wires, extracted, clock_nets, layers):
    # Resistance and capacitance per micron of each layer, fitted over the
    # nets to their extracted totals, with one resistance for every via
    nets = [name for name, wire in wires.items() if wire["length"] >= MIN_FIT_LENGTH_UM
            and name not in clock_nets and name in extracted]
    if len(nets) < 100:
        raise CheckFailed(f"only {len(nets)} routed signal nets of {MIN_FIT_LENGTH_UM} um or more to fit")
    totals = {layer: sum(wires[name]["layers"][layer] for name in nets) for layer in layers}
    share = {layer: total / sum(totals.values()) for layer, total in totals.items()}

    # Wire outside the fitted layers would be charged to them, and a signal
    # layer without any wire leaves its estimate unchecked.
    stray = [layer for layer in layers if layer not in FIT_LAYERS and totals[layer] > 0]
    if stray:
        raise CheckFailed("signal nets have wire on " + ", ".join(f"{layer} ({totals[layer]:.1f} um)" for layer in stray)
                          + f", outside {FIT_LAYERS[0]} to {FIT_LAYERS[-1]}")
    empty = [layer for layer in SIGNAL_LAYERS if totals[layer] == 0]
    if empty:
        raise CheckFailed(f"no signal wire on {', '.join(empty)} in the routed wire report")

    fitted = [layer for layer in FIT_LAYERS if share[layer] >= MIN_LAYER_SHARE]
    rows = []
    resistances = []
    capacitances = []
    for name in nets:
        wire = wires[name]
        weight = 1.0 / wire["length"]
        rows.append([wire["layers"][layer] * weight for layer in fitted] + [wire["vias"] * weight])
        resistances.append(extracted[name][0] * weight)
        capacitances.append(extracted[name][1] * weight)
    resistance = least_squares(rows, resistances)
    capacitance = least_squares([row[:-1] for row in rows], capacitances)
    fit = {layer: (resistance[position], capacitance[position]) for position, layer in enumerate(fitted)}
    return fit, resistance[-1], len(nets), share


def delay_ratios(folder, wires, clock_nets, annotated):
    # Ratios of the nets that the placement estimate annotates, and the long
    # nets that it leaves without parasitics, which must all be constant
    def read(path):
        delays = {}
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 3:
                raise CheckFailed(f"{path}: unparsed line '{line}'")
            net = words[0].replace("\\", "")
            delays[net] = max(delays.get(net, 0.0), float(words[2]))
        return delays

    estimated = read(folder / "estimated.delays")
    extracted = read(folder / "extracted.delays")
    constant_nets = set((folder / "constant_nets.txt").read_text().replace("\\", "").split())
    ratios = []
    left_out = []
    for net, delay in extracted.items():
        if net in clock_nets or wires.get(net, {}).get("length", 0.0) <= MIN_DELAY_LENGTH_UM:
            continue
        if net not in annotated:
            left_out.append(net)
            continue
        if delay <= 0 or net not in estimated:
            raise CheckFailed(f"net {net} has no estimated or no extracted wire delay")
        ratios.append(estimated[net] / delay)
    varying = [net for net in left_out if net not in constant_nets]
    if varying:
        raise CheckFailed(f"{len(varying)} signal nets over {MIN_DELAY_LENGTH_UM} um have no estimated parasitics "
                          f"but are not constant, such as {varying[0]}")
    if not ratios:
        raise CheckFailed(f"no annotated signal net over {MIN_DELAY_LENGTH_UM} um has a wire delay")
    return ratios, left_out


def correlate(flow, level, arguments):
    misses = []
    rc_file = flow.rc_file(level)
    ohm, femtofarad = liberty_units(flow.libraries("slow")[0])
    layers, vias = read_rc(rc_file)
    estimate = {layer: (values[0] * ohm, values[1] * femtofarad) for layer, values in layers.items()}
    signal_vias = [vias[name] * ohm for name in ("Via1", "Via2", "Via3", "Via4") if name in vias]

    stage = flow.latest(level, ROUTED_STAGES)
    folder = arguments.out / level
    folder.mkdir(parents=True, exist_ok=True)
    outputs = ["wires.txt", "clock_nets.txt", "constant_nets.txt", "estimated.spef", "extracted.spef",
               "estimated.delays", "extracted.delays"]
    for name in outputs:
        if (folder / name).exists():
            (folder / name).unlink()
    output = flow.run("scripts/flow_correlation.tcl", folder / "correlation.log",
                      flow.environment(level, stage, CORRELATION_DIR=folder, RCX_RULES=arguments.rcx_rules,
                                       CORRELATION_MIN_LENGTH=MIN_DELAY_LENGTH_UM))
    if "flow correlation:" not in output:
        raise CheckFailed(f"the {level} session did not finish, see {folder / 'correlation.log'}")
    missing = [name for name in outputs if not (folder / name).is_file()]
    if missing:
        raise CheckFailed(f"the {level} session wrote no {', '.join(missing)} in {folder}")
    wires, layers = read_wires(folder / "wires.txt")
    clock_nets = set((folder / "clock_nets.txt").read_text().split())
    extracted = read_spef(folder / "extracted.spef")
    fit, via, count, shares = layer_fit(wires, extracted, clock_nets, layers)

    print(f"{level} at {stage}: {count} routed signal nets of {MIN_FIT_LENGTH_UM:.0f} um or more, "
          f"extraction with {Path(arguments.rcx_rules).name}, estimates of {rc_file}")
    print(f"  {'layer':7s} {'share':>6s} {'R est':>8s} {'R ext':>8s} {'dev':>7s} "
          f"{'C est':>8s} {'C ext':>8s} {'dev':>7s}   (ohm/um, fF/um)")
    for layer in SIGNAL_LAYERS:
        if layer not in fit:
            print(f"  {layer:7s} {shares[layer]:6.2%}  left out, below {MIN_LAYER_SHARE:.0%} of the wire")
            continue
        values = []
        for index, quantity in enumerate(("R", "C")):
            deviation = estimate[layer][index] / fit[layer][index] - 1
            values.append((estimate[layer][index], fit[layer][index], deviation))
            if abs(deviation) > LAYER_TOLERANCE:
                misses.append(f"{level} {layer} {quantity}: {estimate[layer][index]:.4g} before routing "
                              f"against {fit[layer][index]:.4g} extracted ({deviation:+.1%})")
        print(f"  {layer:7s} {shares[layer]:6.1%} " + " ".join(
            f"{before:8.4f} {after:8.4f} {deviation:+7.1%}" for before, after, deviation in values))
    note = "fitted" if "Metal1" in fit else f"left out, below {MIN_LAYER_SHARE:.0%} of the wire"
    print(f"  {'Metal1':7s} {shares['Metal1']:6.2%}  {note}, not judged since signals are routed on Metal2 to Metal5")
    before = f", {statistics.mean(signal_vias):.2f} before routing" if signal_vias else ""
    print(f"  via resistance {via:.2f} ohm fitted{before} (not judged)")

    ratios, left_out = delay_ratios(folder, wires, clock_nets, set(read_spef(folder / "estimated.spef")))
    median = statistics.median(ratios)
    quartiles = statistics.quantiles(ratios, n=4) if len(ratios) > 1 else [median] * 3
    print(f"  {len(left_out)} constant signal nets over {MIN_DELAY_LENGTH_UM:.0f} um left out, since the placement "
          f"estimate gives them no parasitics")
    print(f"  wire delay estimated over extracted, {len(ratios)} signal nets over {MIN_DELAY_LENGTH_UM:.0f} um: "
          f"median {median:.3f}, quartiles {quartiles[0]:.3f} and {quartiles[2]:.3f}")
    if abs(median - 1) > DELAY_TOLERANCE:
        misses.append(f"{level} wire delay: median estimated over extracted {median:.3f}, "
                      f"outside 1 +/- {DELAY_TOLERANCE}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    add_flow_arguments(parser)
    parser.add_argument("--rcx-rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--out", type=Path, default=Path("build/checks/flow_correlation"))
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    arguments = parser.parse_args()

    try:
        flow = Flow(arguments)
        if not Path(arguments.rcx_rules).is_file():
            raise CheckFailed(f"no extraction rules at {arguments.rcx_rules}")
    except CheckFailed as error:
        sys.exit(f"flow-correlation: {error}")

    # Each level is judged on its own, and one that can't be measured fails
    misses = []
    for level in arguments.levels:
        try:
            misses += correlate(flow, level, arguments)
        except CheckFailed as error:
            print(f"{level}: cannot be measured")
            misses.append(f"{level}: {error}")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"flow-correlation: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
