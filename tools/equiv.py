#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True, type=Path, help="synthesis folder with the netlist, reference and hints")
    parser.add_argument("--tech", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall-clock budget in seconds")
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder.
    folder = args.out.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)

    for name in ("reference.v", "reference.v.boxes", "synth.v"):
        source = args.synth / name
        if not source.is_file():
            sys.exit(f"equiv: missing {source}")
        shutil.copyfile(source, inputs / name)
    if not (args.synth / "hints" / "hints.lec").is_file():
        sys.exit(f"equiv: missing {args.synth / 'hints'}")
    shutil.copytree(args.synth / "hints", inputs / "hints")
    libraries = sorted((args.tech / "lib").glob("*_slow_1p08V_125C.lib"))
    if not libraries:
        sys.exit(f"equiv: no slow Liberty in {args.tech / 'lib'}")
    for library in libraries:
        shutil.copyfile(library, inputs / library.name)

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
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
