#!/usr/bin/env python3
"""Proves a netlist equal to another RTL variant of its design, register by register.

The golden variant is written as a word-level reference by synthesis's
reference writer, and the equivalence checker compares the netlist with it,
in mode replace (each power-up of the netlist acts as one of the golden), with a
library clock gate taken as the enable of the registers behind it, and with
the rule against pulses on clocks and clears off, since the golden has several
clocks. Only exit 0 with every compare point proved passes.
"""
import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from equiv import count_points  # noqa: E402

JOB = """input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
clock_gates: as_enables
control_rule: off
constants: {{{constants}}}
report_json: 'report.json'
log_file: 'equiv.log'
{hints}threads: {threads}
budget_wall_s: {budget}
"""


def write_reference(name, top, sources, libraries, blackboxes, inputs):
    command = shlex.split(os.environ.get("SYNTH", "gatesyn")) + ["ref", "--top", top, "--ignore-assertions"]
    for library in libraries:
        command += ["--lib", str(library)]
    for box in blackboxes:
        command += ["--blackbox", box]
    command += ["-o", str(inputs / f"{name}.v"), "--findings", str(inputs / f"{name}.findings")]
    command += [str(Path(source).resolve()) for source in sources]
    with open(inputs / f"{name}.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (inputs / f"{name}.v").is_file():
        sys.exit(f"equiv-rtl: the {name} reference failed with exit {result.returncode}, see {inputs / (name + '.log')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="RTL files of the golden variant")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist to prove")
    parser.add_argument("--hints", type=Path, help="synthesis's hints for the netlist, which guide the search")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--tech", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE, an input held")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800", help="wall-clock budget in seconds")
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder.
    folder = args.out.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    libraries = sorted((args.tech / "lib").glob("*_slow_1p08V_125C.lib"))
    if not libraries:
        sys.exit(f"equiv-rtl: no slow Liberty in {args.tech / 'lib'}")
    for library in libraries:
        shutil.copyfile(library, inputs / library.name)

    write_reference("golden", args.top, args.golden, libraries, args.blackbox, inputs)
    if not args.netlist.is_file():
        sys.exit(f"equiv-rtl: missing {args.netlist}")
    shutil.copyfile(args.netlist, inputs / "netlist.v")
    hints = ""
    if args.hints:
        if not (args.hints / "hints.lec").is_file():
            sys.exit(f"equiv-rtl: missing {args.hints / 'hints.lec'}")
        shutil.copytree(args.hints, inputs / "hints")
        hints = "hints: ['in/hints']\n"

    constants = []
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv-rtl: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    (folder / "job.yaml").write_text(JOB.format(
        top=args.top, libraries=", ".join(f"'in/{library.name}'" for library in libraries),
        clocks=", ".join(f"'{clock}'" for clock in args.clock), constants=", ".join(constants),
        threads=args.threads, budget=args.budget, hints=hints))

    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        result = subprocess.run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = [line for line in (folder / "run.log").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else "no verdict in run.log")
    print(f"equiv-rtl {args.top}: exit {result.returncode} after {seconds:.0f} s")
    if result.returncode != 0:
        sys.exit(result.returncode)

    compared, unproved = count_points(folder / "report.json")
    print(f"equiv-rtl {args.top}: {compared} compare points proved, {unproved} not proved")
    if unproved or not compared:
        sys.exit(f"equiv-rtl: the pass leaves {unproved} of {compared + unproved} compare points unproved")


if __name__ == "__main__":
    main()
