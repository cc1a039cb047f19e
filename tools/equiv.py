#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


def write_reference(args, libraries, inputs):
    """Writes the RTL reference without the removed ports, as synthesis does with its own options."""
    command = shlex.split(os.environ.get("SYNTH", "gatesyn")) + ["ref", "--top", args.top, "--ignore-assertions"]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", str(inputs / "reference.v"), "--findings", str(inputs / "reference.findings")]
    command += [str(Path(source).resolve()) for source in args.rtl]
    with open(inputs / "reference.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (inputs / "reference.v").is_file():
        sys.exit(f"equiv: the reference failed with exit {result.returncode}, see {inputs / 'reference.log'}")


def remove_outputs(text, top, ports):
    """Turns each named output of module top into a plain wire, so that its driver stays and nothing compares it."""
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("\nendmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"equiv: port {port} is not in the port list of {top}")
        names.remove(port)
        body, count = re.subn(r"^(\s*)output\b(.*?\b" + re.escape(port) + r"\s*;)",
                              lambda match: match.group(1) + "wire" + match.group(2), body, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: {count} output declarations of {port} in {top}")
    ports_text = ",\n    ".join(names)
    return f"{text[:header.start()]}module {top} ({ports_text});{body}{text[end:]}"


def count_points(report):
    """Returns the compare points that the report counts as compared, and those left open, broken, one-sided or skipped."""
    try:
        figures = json.loads(report.read_text())
        compared = figures["comparison"]["compare_points_compared"]
        comparable = figures["comparison"]["compare_points_comparable"]
        unproved = comparable - compared
        for design in figures["designs"]:
            points = design["compare_points"]
            unproved += points["open"] + points["broken"] + points["one_sided"] + points["agreed_open"]
            unproved += sum(points["skipped"].values())
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"equiv: no compare point figures in {report}: {error!r}")
    return compared, unproved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True, type=Path, help="synthesis folder with the netlist, reference and hints")
    parser.add_argument("--netlist", type=Path, help="netlist to prove, by default the synthesized one")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output left out of both designs, such as scan outputs that the RTL ties low")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL files, for a reference without the removed ports")
    parser.add_argument("--tech", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall-clock budget in seconds")
    args = parser.parse_args()
    if args.remove_port and not args.rtl:
        sys.exit("equiv: --remove-port needs the RTL files (--rtl)")

    # The checker refuses a path through a link and inputs in its own folder.
    folder = args.out.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)

    libraries = sorted((args.tech / "lib").glob("*_slow_1p08V_125C.lib"))
    if not libraries:
        sys.exit(f"equiv: no slow Liberty in {args.tech / 'lib'}")
    for library in libraries:
        shutil.copyfile(library, inputs / library.name)

    # REFERENCE
    if args.remove_port:
        write_reference(args, libraries, inputs)
    else:
        for name in ("reference.v", "reference.v.boxes"):
            source = args.synth / name
            if not source.is_file():
                sys.exit(f"equiv: missing {source}")
            shutil.copyfile(source, inputs / name)

    # NETLIST
    netlist = args.netlist or args.synth / "synth.v"
    if not netlist.is_file():
        sys.exit(f"equiv: missing {netlist}")
    text = netlist.read_text()
    if args.remove_port:
        text = remove_outputs(text, args.top, args.remove_port)
    (inputs / "synth.v").write_text(text)

    if not (args.synth / "hints" / "hints.lec").is_file():
        sys.exit(f"equiv: missing {args.synth / 'hints'}")
    shutil.copytree(args.synth / "hints", inputs / "hints")

    # JOB
    template = (Path(__file__).parent / "equiv_job.yaml").read_text()
    job = (template.replace("@TOP@", args.top)
           .replace("@LIBERTY@", ", ".join(f"'in/{library.name}'" for library in libraries))
           .replace("@CLOCKS@", ", ".join(f"'{clock}'" for clock in args.clock))
           .replace("@THREADS@", args.threads)
           .replace("@BUDGET@", args.budget))
    (folder / "job.yaml").write_text(job)

    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        result = subprocess.run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = [line for line in (folder / "run.log").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else "no verdict in run.log")
    print(f"equiv {args.top}: exit {result.returncode} after {seconds:.0f} s")
    if result.returncode != 0:
        sys.exit(result.returncode)

    # COMPARE POINTS
    # A pass is taken only with every compare point of both designs proved,
    # so that a point that was skipped or left open shows as a failure.
    compared, unproved = count_points(folder / "report.json")
    print(f"equiv {args.top}: {compared} compare points proved, {unproved} not proved")
    if unproved or not compared:
        sys.exit(f"equiv: the pass leaves {unproved} of {compared + unproved} compare points unproved")


if __name__ == "__main__":
    main()
