#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Outputs that must be 0 or 1 from the reset on: handshakes, valids,
# responses, the forwarded clock and the scan outputs.
CONTROL = ["axi_clk_out", "probe_valid", "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rresp", "s_axi_rvalid", "scan_out"]

# Outputs that carry a value only while their valid is high, so they need
# not be known after the reset.
DATA = {
    "probe_cavity": "a probe FIFO word, whose entries are flops without reset, read only with probe_valid",
    "probe_iq": "a probe FIFO word, whose entries are flops without reset, read only with probe_valid",
    "s_axi_rdata": "read data, read only with s_axi_rvalid",
}

PORT = re.compile(r"^XCHECK port (\w+) (known|unknown (\d+) first (\S+) ns)$")


def top_outputs(path):
    text = Path(path).read_text()
    header = text[text.index("module tektite_cem"):text.index(");")]
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a file list and plusargs (make's SIM_RUN)")
    parser.add_argument("--files", type=Path, required=True, help="file list of the design and the harness")
    parser.add_argument("--rtl-top", default="rtl/tektite_cem.sv")
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    outputs = top_outputs(arguments.rtl_top)
    unclassified = sorted(set(outputs) - set(CONTROL) - set(DATA))
    if not outputs or unclassified:
        sys.exit(f"reset-xcheck: outputs of {arguments.rtl_top} that are neither control nor data: {unclassified}")

    command = shlex.split(arguments.simulator) + [str(arguments.files)]
    log = arguments.out / "sim.log"
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        sys.exit(f"reset-xcheck: simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        sys.exit(f"reset-xcheck: the run took longer than {arguments.timeout} s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"reset-xcheck: the simulator failed (exit {run.returncode}), see {log}")

    ports = {}
    start = samples = window = None
    for line in run.stdout.splitlines():
        if not line.startswith("XCHECK"):
            continue
        port = PORT.match(line)
        if port:
            ports[port.group(1)] = (int(port.group(3)), float(port.group(4))) if port.group(3) else None
        elif line.startswith("XCHECK start unknown "):
            start = int(line.split()[-1])
        elif line.startswith("XCHECK samples "):
            samples = int(line.split()[-1])
        elif line.startswith("XCHECK window from "):
            window = line.split()[-2]
        else:
            sys.exit(f"reset-xcheck: unexpected harness line: {line}")
    if sorted(ports) != sorted(outputs) or not samples:
        sys.exit(f"reset-xcheck: the harness reported {sorted(ports)} over {samples} samples, "
                 f"expected every output of {arguments.rtl_top}; see {log}")
    if not start:
        sys.exit(f"reset-xcheck: no output was unknown before the first clock edge, so the run did not start "
                 f"from unknown state; see {log}")

    print(f"reset-xcheck: {start} of {len(outputs)} outputs unknown at the start; "
          f"{samples} samples every 0.5 ns from {window} ns, through the three resets and 400 core cycles after")
    misses = []
    for name in outputs:
        kind = "control" if name in CONTROL else "data"
        state = "known" if ports[name] is None else f"unknown in {ports[name][0]} samples from {ports[name][1]} ns"
        print(f"  {name:14s} {kind:8s} {state}" + (f" (need not be known: {DATA[name]})" if kind == "data" else ""))
        if kind == "control" and ports[name] is not None:
            misses.append(name)
    for name in misses:
        print(f"FAIL {name} is unknown after the reset")
    print(f"reset-xcheck: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
