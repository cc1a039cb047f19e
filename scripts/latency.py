#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT = 15
SLOT = re.compile(r"LATENCY cavity (\d+) cycles (-?\d+)$")
SUMMARY = re.compile(r"LATENCY slots (\d+) longest (-?\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a file list and plusargs (make's SIM_RUN)")
    parser.add_argument("--files", type=Path, required=True, help="file list of the bench and the design")
    parser.add_argument("--out", type=Path, required=True, help="folder for the run's list and log")
    parser.add_argument("--period", default="7.299", help="core clock period in ns")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    files = arguments.out / "latency.f"
    files.write_text(arguments.files.read_text() + "tb/latency_monitor.sv\n")
    command = shlex.split(arguments.simulator) + [str(files), "+test=workload", f"+period_ns={arguments.period}"]
    log = arguments.out / "latency.log"
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        sys.exit(f"latency: simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        sys.exit(f"latency: the run took longer than {arguments.timeout} s")
    log.write_text(run.stdout + run.stderr)

    lines = run.stdout.splitlines()
    if run.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"latency: the workload run failed (exit {run.returncode}), see {log}")

    latencies = []
    summary = None
    for line in lines:
        if not line.startswith("LATENCY"):
            continue
        slot = SLOT.match(line)
        total = SUMMARY.match(line)
        if slot:
            latencies.append((int(slot.group(1)), int(slot.group(2))))
        elif total:
            summary = (int(total.group(1)), int(total.group(2)))
        else:
            sys.exit(f"latency: unexpected monitor line: {line}")

    if not latencies or summary is None:
        sys.exit(f"latency: nothing was measured, see {log}")
    longest = max(latency for _, latency in latencies)
    if summary != (len(latencies), longest):
        sys.exit(f"latency: monitor summary {summary} disagrees with its {len(latencies)} slot lines")

    worst = [cavity for cavity, latency in latencies if latency == longest]
    print(f"drive-to-probe latency: {longest} core cycles at most over {len(latencies)} slots "
          f"(cavities {sorted(set(worst))}), limit {LIMIT}")
    if longest > LIMIT:
        sys.exit(f"latency: {longest} core cycles is above the limit of {LIMIT}")


if __name__ == "__main__":
    main()
