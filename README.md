# Tektite-CEM

Tektite-CEM is the cavity-emulator block of an LLRF hardware-in-loop test
chip on IHP SG13G2. It emulates the RF fields of two eight-cavity
cryomodules: a controller sends one drive word per cavity over the converter
stream, and the block returns every cavity's probe field and the vector sum
of each cryomodule. Each cavity's detuning is the sum of 64 mechanical modes
driven by the Lorentz force and by injected microphonics noise. The block runs
at 137 MHz as four hardened partitions (`cem_partition`) under a top
(`tektite_cem`), with 14 SRAMs.

![placed block](runs/tektite_cem_place.png)

The block is **not signed off**. The table gives the targets against the
latest measured figures; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | met at placement, +0.889 ns top, +1.174 ns partition (ideal clocks) | 002 |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | 15 core cycles | 13 on all 160 slots | `make latency` |
| partition size | about 17,000 cells | 16,864 logic cells at MULT_WIDTH 17 | 001 |
| top size | about 13,000 cells | 14,825 cells after synthesis | synthesis |
| starting utilization | 53% | 53.0% | 002 |
| channels between partitions | at most 40 um | 20.16 um | 002 |
| setup WNS after synthesis | at least 0.7 ns | +0.763 ns partition, +0.702 ns top (estimate) | 001 |
| setup WNS after placement | at least 0.45 ns | +1.174 ns partition, +0.889 ns top | 002 |
| setup WNS after CTS, routed | 0.2 ns, no negative slack | not yet measured | |
| static IR drop | 1.5% per level, 3% together | not yet measured | |
| flow correlation | 10% | not yet measured | |

## Status

Closed: specification and interface, design review table, bit-exact model and
cases, full RTL of both levels, self-checking bench (nine runs, all passing in
both simulators), synthesis with scan flops and clock gates, layout through
placement of both levels with the designed floorplan, early sign-off of both
levels, equivalence of the placed partition netlist.

Open: see `signoff/pending` and `tb/pending` for what sign-off still fails.
Clock trees, routing, GDS and the full sign-off at both levels are in
progress. RTL freeze is not yet declared.

Figures are from commit 9daa8d7 and earlier, as each run record says.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels (lock, design, bench, mutants), the partition through global placement
with its checks and equivalence, the placement of the top, the floorplan
check and the early sign-off of both levels.

Other targets: `make cases` (regenerate the test cases from the model),
`make bench` and `make bench-verilator` (every bench run), `make latency`,
`make synth`, `make place-partition abstract-partition place-top`.

## Tools

The machine's `signoff` command is the sign-off, and the project needs it.
Synthesis, the router, the simulator and the equivalence checker are named in
`tools/` (see `tools/README.rst` for their versions and which runs each
step). The flow also uses OpenROAD, KLayout, Verilator and Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the latency monitor |
| `model/` | the bit-exact reference model, its case generator and tests |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, synthesis and layout stages, settings by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of both levels |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the team's tools |
