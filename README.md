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

Release 1.1 is commit 98289eb (tags `v1.1` and `flow-1.1`). The figures
below come from run 028, `make signoff` and `make views` in a clean clone of
that commit. Commits after it change only documents, run records and
layout pictures. Against release 1.0 (be1fac3, run 026) it fills the top's
Metal4 0.45 um apart, so that the kit's density rules fail only on
TopMetal2 (run 027), and adds the `drive_slot_read` bench run and the
`antenna-strict` check. Its DEFs, netlists, Liberty, LEF and SPEF files
are byte for byte those of release 1.0.

`cem_partition` is signed off: the sign-off command gives SIGNOFF PASS in a
full run. `tektite_cem` is not: its full run gives SIGNOFF OPEN, with every
check passed but one goal open, which `signoff/pending` lists. The locked
aspect-ratio goal names figures (`width_um`, `height_um`) that the sign-off
does not measure, so it can't be judged; the die is 3,005.76 x 2,010.96 um,
1.495 wide to tall, within the goal's 1.45 to 1.55. The lock should name
`die_width_um` and `die_height_um`. Under the release bars
(`signoff run --release`) the partition passes and the top fails on that
goal alone. Every project check passes. The RTL is
frozen at commit 2fe9f94, and the outline is pinned in the layout settings.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 7.299 ns, no negative slack | +0.953 ns partition, +0.875 ns top | sign-off, run 030 |
| hold at the fast corner | no negative slack | +0.140 ns partition, +0.103 ns top | sign-off, run 030 |
| flat timing across the levels | no negative slack | setup +0.795 ns func, +3.028 ns shift; hold +0.103 ns | `make flat-timing`, run 030 |
| partition port paths in flat timing | the specification's port budgets, 2.2 ns at most each side | at most 1.003 ns in, 0.933 ns out (partition 0) | `make flat-timing`, run 030 |
| top's Liberty model against flat timing on the same parasitics, every port arc | within 50 ps | 24 ps slow, 6 ps fast | `make liberty-compare`, run 030 |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | at most 15 core cycles | 13 on all 160 slots | `make latency`, run 030 |
| static IR drop | 1.5% per level, 1.5% for both levels together (the chip keeps 1.5% of the 3%) | 0.036% partition, 0.977% top, 1.013% together | sign-off, `make ir-split`, run 030 |
| clock spread at the registers, slow corner | 0.15 ns partition, 0.4 ns top `core_clk` | 0.098 ns, 0.179 ns | `make skew-insertion`, run 030 |
| partition register against top register | 0.5 ns | 0.188 ns at most | `make skew-insertion`, run 030 |
| setup WNS after synthesis | at least 0.7 ns | +0.855 ns partition, +0.722 ns top | `make flow-margins`, run 028 |
| setup WNS after placement | at least 0.45 ns | +0.913 ns, +0.868 ns | `make flow-margins`, run 030 |
| setup WNS after the clock tree | at least 0.2 ns | +0.979 ns, +0.472 ns | `make flow-margins`, run 030 |
| setup WNS routed | no negative slack | +0.897 ns, +0.683 ns | `make flow-margins`, run 030 |
| per-layer R and C before routing against extraction | within 10% | worst 2.5% partition (Metal4 C), 10.0% top (Metal4 C) | `make flow-correlation`, run 030 |
| median estimated over extracted delay, nets over 100 um | within 10% | 1.073 partition, 1.062 top | `make flow-correlation`, run 030 |
| global route overflow before detailed routing | none | none at either level (the partition's first route 1 track) | layout logs, run 028 |
| starting utilization of the partition | 53% | 53.05% on the pinned core | `make check-floorplan`, run 028 |
| channels between partitions | at most 40 um | 20.16 um | `make check-floorplan`, run 028 |
| size ceiling (sign-off) | 34,000 and 26,000 cells | 17,141 and 14,852 | sign-off size, run 028 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | top 29 and 17, partition 29 and 20 | sign-off, run 028 |
| coverage of lines and branches | 90% | top 99.9% and 99.0%, partition 100% and 99.4% | sign-off, run 028 |

Run 030, after the release, gives the reset pins one rule in each mode and
the partition ports one set of budgets, whose least delays cover the clock
spread between the levels. Both levels were laid out again, with hold
repaired under the shift constraints as well, and both give SIGNOFF PASS in
full runs. The rows that name run 030 come from those layouts. The top's
Metal4 capacitance before routing now lies 10.0% from extraction, at the
limit.

The estimation values before routing were refitted in two rounds once the
extraction counted the kit's via resistance, on the layouts of commit
8ebcdfd and of the first round (run 024). Run 024's final build, which runs
026 and 028 repeat, is the first that they were not fitted on.

## Open items and weaknesses

- `signoff/pending`: at release 1.1 the top's aspect-ratio goal could not be
  judged, because the locked goal named figures that the sign-off does not
  measure, so the release is not signed off at the top. The lock now names
  `die_width_um` and `die_height_um`, and in run 030 the goal passes
  (1.495).
- The kit's density rules (`make drc-density`) fail on global TopMetal2
  density at both levels. The requirements leave TopMetal2 to the chip, so
  the block draws nothing on it (runs 027 and 028). The extra rules (`make
  drc-extra`) pass on the release layouts of both levels (run 028). The
  top's extra and density runs take the partition as a black box only where
  its sign-off passed on the same GDS file; without that they check the
  kit's two-port SRAM inside it, whose pin shapes lie off the 5 nm grid. The
  extraction does not see the fill, so its coupling is not in the timing.
- The sign-off command does not judge the antenna cells beside the
  partitions' pins. `make antenna-strict`, the kit's antenna deck with a
  diode counted only on the layers that reach it, finds no marker on either
  level (run 028); the chip's nets to the block's pins are not checked.
- The top's Liberty model carries a single-cycle setup arc on the reset
  pins, which are asynchronous in `func` and timed like the scan data in
  `shift`, and it does not know that the AXI pins run on the divided clock.
  The chip must add both (`make chip-constraints`, runs 022 and 030). The views
  extract each corner with its own wire and via resistance, while the
  sign-off prices both corners with nominal wires and the slow vias. Against
  flat timing on the sign-off's extraction of the release layouts
  (`make liberty-compare` with `--source signoff`), the model's arcs differ
  by up to +42 ps at the slow corner and -94 ps at the fast one on the
  functional ports, and +116 and -152 ps on the scan ports. At the fast
  corner the model asks up to 45 ps less hold of the AXI inputs and 83 ps
  less of `scan_in` than flat timing does, which the chip's 50 ps of hold
  uncertainty does not cover on the scan inputs.
- The top's layout is not held to the partition's port budgets: its timing
  reads the partition's views, which carry the partition's own paths. Flat
  timing checks the budgets.
- The timer does not follow a register's clear-to-output arc, so a reset's
  asserting edge beyond its synchronizer is timed in neither mode. When the
  arcs are followed (`make reset-paths`), the core reset's assertion also
  reaches data pins of registers on `axi_clk` and `conv_clk`, the capture
  SRAMs' enables and the output ports, at any time against their clocks.
  Whether each of them tolerates that is not shown; the interface's claim
  that a core reset keeps the SRAM contents assumes that no capture write
  is under way (run 030).
- The bench releases every reset half a cycle after a clock edge, and its
  exact-cycle runs expect the release on the second edge. An asynchronous
  release may come one edge later. In a scratch copy with the reset
  synchronizers one flop longer, `core_reset`, `conv_reset` and
  `drive_slot_read` passed only once the bench expected the later edge, and
  `capture` still failed, since it aims its reads by the AXI clock's phase
  at the release (run 030). The `workload` run pulses `axi_rst_n` for one
  core cycle, under the two cycles that the integration notes (Resets) ask
  of the chip.
- Three top mutants and one partition mutant survive without a port-visible
  difference (run 015).
- The `drive_slot_read` bench run aims its words by the exact port-to-table
  timing in simulation (interface specification, Streams). A design that
  met the specification's bound with another synchronizer depth would fail
  it; `make drive-slot` then shows which cycle is off. The run assumes that
  the core clock does not pause while it aims.
- In four-state simulation a first reset shorter than 12 cycles of a
  FIFO's clock leaves the FIFO's flush control unknown, since its delay line
  and stretch flop have no reset, and the stream through it never starts.
  The bench's first reset lasts 12 converter cycles at the specified 10 ns,
  so with a converter clock of 10.01 ns the workload run fails (also at
  10.05, 10.5 and 12 ns); with a first reset of 24 core cycles it passed at
  10.01, 10.5 and 12 ns (scratch copy of the bench). The interface
  specification's claim that a shorter reset is stretched holds in four-state
  simulation only after a first full reset. The integration notes (Resets)
  tell the chip.
- The sign-off's `rtl` check leaves 301 of its 8,737 compare points, the
  first-stage partial products of the seven multipliers, on 20,000 random
  cycles. The project's own proof (`make equiv-placed-partition`,
  `make equiv-routed-partition`) proves all 991 compare points of the
  partition's stitched, placed and routed netlists.
- The partition's worst path in the first round of run 024 ran through a
  weak register output and single-drive gates with slews up to 1.2 ns, which
  the repairs left in place, and slack fell to +0.72 ns. The release build
  does not have it, but the constraints set no data slew limit below the
  Liberty limits.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels (lock, design, bench, coverage, mutants), the drive slot run against
the drive table (`make drive-slot`), the synchronizer runs (`make
reset-sync`), the partition through global
placement with its checks and its equivalence to the RTL, the placement of the
top on the partition's abstract, the floorplan check and the early sign-off of
both levels. It takes about six minutes.

`make signoff` builds both levels to GDS and runs the sign-off command on the
partition and then the top, and the project's own checks: `scan-shift`,
`reset-xcheck`, `reset-paths`, `flat-timing`, `flow-margins`, `flow-correlation`,
`skew-insertion`, `ir-split`, `latency`, `check-floorplan`,
`liberty-compare` and `chip-constraints`. Other targets:
`make cases` (the test cases from the model), `make bench` and
`make bench-verilator`, `make drive-slot` (the `drive_slot_read` run checked
against the drive table inside the design), `make synth`, `make layout`,
`make views` (the hand-off set of each level in `build/views/LEVEL/`, with
the checks of its SDC and SPEF files),
`make equiv-routed-partition` (the routed partition against the RTL),
`make drc-extra` and `make drc-density` (the kit's rules that the sign-off
configurations leave out, each level in a folder of its own), and
`make antenna-strict` (the kit's antenna rules with late diodes, on both
levels' GDS).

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
| `tb/` | the top-level testbench, the latency, drive slot and synchronizer monitors, the scan and reset harnesses |
| `model/` | the bit-exact reference model, its case generator and tests |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, synthesis and layout stages, settings by level, checks |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of both levels |
| `runs/` | run table, run records, sign-off excerpts, layout pictures |
| `tools/` | everything that names the team's tools |
