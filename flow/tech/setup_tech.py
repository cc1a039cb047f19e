#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Cells barred at every stage, on top of the platform's own list
EXTRA_DONT_USE = [
    ("sg13g2_ebufn_*", "tri-state drivers, the design has no shared bus"),
    ("sg13g2_einvn_*", "tri-state drivers, the design has no shared bus"),
    ("sg13g2_dlh*", "the design has no latches"),
    ("sg13g2_dll*", "lockup latches are placed by name by the scan script"),
    ("sg13g2_sdf*", "scan flops come only from the scan swap after the floorplan"),
    ("sg13g2_sighold", "bus keeper"),
    ("sg13g2_antennanp", "antenna diodes are placed by the router's repair"),
    ("sg13g2_fill_*", "physical only"),
    ("sg13g2_decap_*", "physical only"),
]

# Cells that only hold repair may use
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_buf_2"]
HOLD_ONLY = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]

# Signal routing limits; Metal1 is left to pin access and TopMetal2 to the chip
SIGNAL_LAYERS = ("Metal2", "Metal5")
GRID_LAYERS = ("Metal5", "TopMetal1")
TRACK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
X_PITCH = 0.48
Y_PITCH = 0.42

# Estimation values before routing by level, in ohm/um and fF/um, fitted to
# the extraction of each routed level with the kit's rules (record "Run 009:
# estimation values per level"). They are the flow's own estimates, not rules
# of the kit, and replace the platform's correlation values. The top fills
# over 40% of its Metal4 and the partition 16%, so no one set fits both.
# Metal1 carries no signal wire to fit and takes the rules' resistance at its
# least width.
LEVELS = ["cem_partition", "tektite_cem"]
RECORD = "Run 009: estimation values per level"
FITTED_LAYERS = {
    "cem_partition": {
        "Metal1": (0.6875, None),
        "Metal2": (0.44, 0.150),
        "Metal3": (0.44, 0.162),
        "Metal4": (0.44, 0.135),
        "Metal5": (0.44, 0.149),
    },
    "tektite_cem": {
        "Metal1": (0.6875, None),
        "Metal2": (0.44, 0.158),
        "Metal3": (0.44, 0.177),
        "Metal4": (0.44, 0.181),
        "Metal5": (0.44, 0.125),
    },
}
# Placement estimates price a net by its Steiner length, so these values
# also carry the vias and the detours of the routed nets.
FITTED_WIRES = {
    "cem_partition": {"signal": (0.53, 0.150), "clock": (0.58, 0.140)},
    "tektite_cem": {"signal": (0.54, 0.180), "clock": (0.58, 0.140)},
}


def fail(message):
    sys.exit(f"setup_tech: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def liberty_cells(path):
    text = path.read_text()
    return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)


def platform_dont_use(config):
    text = config.read_text()
    match = re.search(r"DONT_USE_CELLS\s*\+?=\s*\\\n((?:.*\\\n)*.*)\n", text)
    if not match:
        fail(f"no DONT_USE_CELLS in {config}")
    return match.group(1).replace("\\", " ").split()


def expand(patterns, cells):
    names = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [cell for cell in cells if regex.match(cell)]
        if not found:
            fail(f"pattern {pattern} matches no cell of the library")
        names += [cell for cell in found if cell not in names]
    return names


def read_rc(path):
    layers = {}
    wires = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = {key: float(options[f"-{key}"]) for key in ("resistance", "capacitance")}
        elif words[0] == "set_layer_rc" and "-via" in options:
            layers[options["-via"]] = {"resistance": float(options["-resistance"])}
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = {key: float(options[f"-{key}"]) for key in ("resistance", "capacitance")}
        else:
            fail(f"unread line in {path}: {line}")
    if not all(f"Metal{index}" in layers for index in range(1, 6)) or set(wires) != {"signal", "clock"}:
        fail(f"{path} lacks a routing layer or a wire value")
    return layers, wires


def liberty_units(path):
    # Ohms and femtofarads in one resistance and capacitance unit of the Liberty
    text = path.read_text(errors="replace")[:20000]
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"?(\d*\.?\d*)\s*(kohm|ohm)"?', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(\d*\.?\d*)\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not resistance or not capacitance:
        fail(f"no resistance or capacitance unit in {path}")
    ohms = float(resistance.group(1) or 1) * (1000.0 if resistance.group(2) == "kohm" else 1.0)
    femtofarads = float(capacitance.group(1) or 1) * (1000.0 if capacitance.group(2).lower() == "pf" else 1.0)
    return ohms, femtofarads


def rc_scales(settings):
    # Each corner's capacitance scale over the nominal extraction, from the
    # level's settings
    found = re.search(r"^set rc_scale \{([^}]*)\}", settings.read_text(), re.M)
    if not found:
        fail(f"{settings} sets no rc_scale")
    words = found.group(1).split()
    scales = {corner: float(scale) for corner, scale in zip(words[::2], words[1::2])}
    if "slow" not in scales:
        fail(f"{settings} gives the slow corner no capacitance scale")
    return scales


def fitted(layers, wires, units, level):
    ohms, femtofarads = units
    layers = {name: dict(values) for name, values in layers.items()}
    wires = {kind: dict(values) for kind, values in wires.items()}
    for name, (resistance, capacitance) in FITTED_LAYERS[level].items():
        if name not in layers:
            fail(f"the platform sets no values for {name}")
        layers[name]["resistance"] = resistance / ohms
        if capacitance is not None:
            layers[name]["capacitance"] = capacitance / femtofarads
    for kind, (resistance, capacitance) in FITTED_WIRES[level].items():
        wires[kind] = {"resistance": resistance / ohms, "capacitance": capacitance / femtofarads}
    return layers, wires


def tighten(layers, wires):
    # The platform's Metal1 capacitance is a placeholder (1e-10), so take
    # Metal2's value, which sits farther from the substrate, as its floor.
    floor = layers["Metal2"]["capacitance"]
    layers["Metal1"]["capacitance"] = max(layers["Metal1"]["capacitance"], floor)
    # Clock nets are estimated with at least the signal capacitance to avoid
    # an optimistic tree before extraction.
    wires["clock"]["capacitance"] = max(wires["clock"]["capacitance"], wires["signal"]["capacitance"])
    wires["clock"]["resistance"] = max(wires["clock"]["resistance"], wires["signal"]["resistance"])
    return layers, wires


def copy(source, folder):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    shutil.copyfile(need(source), target)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit_sram = pdk / "libs.ref" / "sg13g2_sram"
    out = args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # RUN-TIME COPIES
    tech_lef = copy(platform / "lef" / "sg13g2_tech.lef", out / "lef")
    cell_lef = copy(platform / "lef" / "sg13g2_stdcell.lef", out / "lef")
    macro_lefs = [copy(kit_sram / "lef" / f"{macro}.lef", out / "lef") for macro in MACROS]
    libs = {}
    for corner, (cell_name, macro_name) in CORNERS.items():
        libs[corner] = [copy(platform / "lib" / f"sg13g2_stdcell_{cell_name}.lib", out / "lib")]
        libs[corner] += [copy(kit_sram / "lib" / f"{macro}_{macro_name}.lib", out / "lib") for macro in MACROS]
    for macro in MACROS:
        copy(kit_sram / "gds" / f"{macro}.gds", out / "gds")
        copy(kit_sram / "verilog" / f"{macro}.v", out / "verilog")
    copy(kit_sram / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", out / "verilog")
    copy(kit_sram / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", out / "verilog")

    # CELL LISTS
    cells = liberty_cells(libs["slow"][0])
    for corner in ("typ", "fast"):
        if set(liberty_cells(libs[corner][0])) != set(cells):
            fail(f"the {corner} Liberty has other cells than the slow one")
    stock = platform_dont_use(platform / "config.mk")
    dont_use = expand(stock + [pattern for pattern, _ in EXTRA_DONT_USE], cells)
    hold = expand(HOLD_CELLS, cells)
    hold_only = expand(HOLD_ONLY, cells)
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(hold) + "\n")
    (out / "synth_dont_use.txt").write_text("\n".join(dont_use + hold_only) + "\n")

    # LAYERS AND TRACKS
    with open(out / "layers.tcl", "w") as layers_file:
        layers_file.write(f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} "
                          f"-clock {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}\n")
    with open(out / "tracks.tcl", "w") as tracks_file:
        for layer in TRACK_LAYERS:
            tracks_file.write(f"make_tracks {layer} -x_offset 0.0 -x_pitch {X_PITCH} "
                              f"-y_offset 0.0 -y_pitch {Y_PITCH}\n")
        tracks_file.write("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n")

    # PARASITICS BEFORE ROUTING
    platform_layers, platform_wires = read_rc(need(platform / "setRC.tcl"))
    units = liberty_units(libs["slow"][0])
    (out / "rc").mkdir()
    for level in LEVELS:
        layers, wires = tighten(*fitted(platform_layers, platform_wires, units, level))
        scales = rc_scales(need(Path("flow/settings") / f"{level}.tcl"))
        lines = []
        for name, values in layers.items():
            if "capacitance" in values:
                lines.append((f"set_layer_rc -layer {name} -resistance {values['resistance']:.6g}", values["capacitance"]))
            else:
                lines.append((f"set_layer_rc -via {name} -resistance {values['resistance']:.6g}", None))
        for kind, values in wires.items():
            lines.append((f"set_wire_rc -{kind} -resistance {values['resistance']:.6g}", values["capacitance"]))

        def written(scale, corner=""):
            text = []
            for command, capacitance in lines:
                option = f" -corner {corner}" if corner else ""
                value = f" -capacitance {capacitance * scale:.6g}" if capacitance is not None else ""
                text.append(f"{command}{value}{option}\n")
            return text

        with open(out / "rc" / f"{level}.tcl", "w") as rc_file:
            rc_file.write(f"# Estimation values of {level}, generated by flow/tech/setup_tech.py from the fit\n"
                          f"# of record \"{RECORD}\" to nominal extraction. A session that times one corner\n"
                          f"# takes the slow corner's capacitance scale ({scales['slow']}); one that defines the\n"
                          f"# corners in estimate_corners takes each corner's own.\n")
            rc_file.writelines(written(scales["slow"]))
            rc_file.write("if {[info exists ::estimate_corners]} {\n")
            for corner, scale in scales.items():
                rc_file.write(f"  if {{[lsearch -exact $::estimate_corners {corner}] >= 0}} {{\n")
                rc_file.writelines(f"    {line}" for line in written(scale, corner))
                rc_file.write("  }\n")
            rc_file.write("}\n")

    # MAKE VARIABLES
    with open(out / "tech.mk", "w") as make_file:
        make_file.write(f"TECH_LEF := {tech_lef}\n")
        make_file.write(f"SC_LEF := {cell_lef}\n")
        make_file.write(f"MACRO_LEFS := {' '.join(map(str, macro_lefs))}\n")
        for corner, files in libs.items():
            make_file.write(f"{corner.upper()}_LIB_FILES := {' '.join(map(str, files))}\n")
        make_file.write(f"DONT_USE_CELLS := {' '.join(dont_use)}\n")
        make_file.write(f"HOLD_CELLS := {' '.join(hold)}\n")
        make_file.write(f"SYNTH_DONT_USE_CELLS := {' '.join(dont_use + hold_only)}\n")
        make_file.write(f"MIN_ROUTING_LAYER := {SIGNAL_LAYERS[0]}\n")
        make_file.write(f"MAX_ROUTING_LAYER := {SIGNAL_LAYERS[1]}\n")
        make_file.write(f"GRID_LAYERS := {' '.join(GRID_LAYERS)}\n")


if __name__ == "__main__":
    main()
