# Tektite-CEM

Tektite-CEM is the cavity-emulator block of an LLRF hardware-in-loop test
chip on IHP SG13G2. It emulates the RF fields of two eight-cavity
cryomodules: a controller sends one drive word per cavity over the converter
stream, and the block returns every cavity's probe field and the vector sum
of each cryomodule. Each cavity's detuning is the sum of 64 mechanical modes
driven by the Lorentz force and by injected microphonics noise. The block runs
at 137 MHz as four hardened partitions (`cem_partition`) under a top
(`tektite_cem`), with 14 SRAMs.

<img src="runs/tektite_cem_route.png" alt="routed block" width="450">

## Status

Both levels are signed off: the sign-off command gives SIGNOFF PASS in a full
run on `cem_partition` and then on `tektite_cem` (runs/010-signoff.rst), and
the project's own checks all pass. `make signoff` from a clean clone gave the
same figures, and the top's sign-off in that clone at commit 1038161 gave
SIGNOFF PASS with its record check (runs/010-signoff.rst). The kit's extra DRC rules are left out of these runs, as a
release of over 10,000 cells does. They are run apart with `make drc-extra`
and pass at both levels (run 011 in runs/).

The RTL is frozen at commit 2fe9f94, and the outline with it
(3,005.76 x 2,010.96 um). The figures below come from the build of commit
0dbbc2d, which the later commits change only in documents, sign-off
settings and the run records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 7.299 ns, no negative slack | +1.064 ns partition, +1.122 ns top | sign-off, run 010 |
| hold at the fast corner | no negative slack | +0.124 ns partition, +0.115 ns top | sign-off, run 010 |
| flat timing across the levels | no negative slack | setup +1.049 ns func, +3.014 ns shift; hold +0.120 ns | `make flat-timing` |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | at most 15 core cycles | 13 on all 160 slots | `make latency` |
| static IR drop | 1.5% per level, 3% together | 0.057% partition, 0.246%, 0.302% together top | sign-off, `make ir-split` |
| setup WNS after synthesis | at least 0.7 ns | +0.805 ns partition, +0.708 ns top | `make flow-margins`, run 009 |
| setup WNS after placement | at least 0.45 ns | +1.166 ns, +1.227 ns | run 009 |
| setup WNS after the clock tree | at least 0.2 ns | +1.215 ns, +1.134 ns | run 009 |
| setup WNS routed | no negative slack | +1.049 ns, +1.118 ns | run 009 |
| per-layer R and C before routing against OpenRCX | within 10% | worst 2.9% partition, 1.6% top | `make flow-correlation`, run 009 |
| median estimated over extracted delay, nets over 100 um | within 10% | 1.007 at both levels | run 009 |
| starting utilization of the partition | 53% | 53.0% | `make check-floorplan` |
| channels between partitions | at most 40 um | 20.16 um | `make check-floorplan` |
| partition size | about 17,000 cells | 16,864 logic cells at MULT_WIDTH 17 | run 001 |
| top size | about 13,000 cells | 14,814 cells | sign-off size, run 010 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | top 27 and 16, partition 29 and 20 | run 003 |
| coverage of lines and branches | 90% | top 99.9% and 99.0%, partition 100% and 99.4% | run 003 |

## Open items and weaknesses

- `signoff/pending`: the locked planned sizes are twice the specification's
  estimates, so the sign-off size check allows more than the specification
  plans.
- The kit's density rules (`make drc-density`) fail at both levels, because
  the flow draws no fill. TopMetal2 and the window over the keep-out can only
  be filled by the chip (run 011 in runs/).
- The top's last global route ends with 97 tracks of overflow, inside the
  layer-adjustment reserve; detailed routing cleared it with no violation.
- The flow derives the partition's width from its cell area at 53%, so the
  outline is not yet pinned in the settings.
- The top's Liberty views leave out the path exceptions with `-through` or
  `-to` (the FIFO synchronizers' bounds) and were not compared with the full
  design's timing.
- Seven mutants survive without a port-visible difference (run 003), and the
  top is 14% over its planned 13,000 cells.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels (lock, design, bench, coverage, mutants), the partition through global
placement with its checks and its equivalence to the RTL, the placement of the
top on the partition's abstract, the floorplan check and the early sign-off of
both levels. It takes about ten minutes.

`make signoff` builds both levels to GDS and runs the sign-off command on the
partition and then the top, and the project's own checks: `scan-shift`,
`reset-xcheck`, `flat-timing`, `flow-margins`, `flow-correlation`,
`skew-insertion`, `ir-split`, `latency` and `check-floorplan`. Other targets:
`make cases` (the test cases from the model), `make bench` and
`make bench-verilator`, `make synth`, `make layout`.

## Tools

The machine's `signoff` command is the sign-off, and the project needs it.
Synthesis, the router, the simulator and the equivalence checker are named only
in `tools/`; `tools/README.rst` gives their versions and which runs each step.
The flow also uses OpenROAD, KLayout, Verilator, Python 3 with numpy and
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the latency monitor, the scan and reset harnesses |
| `model/` | the bit-exact reference model, its case generator and tests |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, synthesis and layout stages, settings by level, checks |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of both levels |
| `runs/` | run table, run records, sign-off excerpts, layout pictures |
| `tools/` | everything that names the team's tools |
