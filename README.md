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

Release 1.1 is commit 98289eb. The figures below come from its release run,
run 028, `make signoff` and `make views` in a clean clone of that commit.
[Releases](doc/releases.rst) lists every release with its commit, run and
verdicts, and `make release-tags` makes the release tags in a clone from
that table. Later commits prepare release 1.2, which has had no release run.

`cem_partition` is signed off: the sign-off command gives SIGNOFF PASS in a
full run and under the release bars (`signoff run --release`). `tektite_cem`
is not. In run 028 it passed every check but the locked aspect-ratio goal,
which stayed open (SIGNOFF OPEN, and FAIL under the release bars) because
its formula named `width_um` and `height_um`, figures that the sign-off does
not measure. The die is 3,005.76 x 2,010.96 um, 1.495 wide to tall, within
the goal's 1.45 to 1.55. Every project check passes. The RTL is frozen at
commit 2fe9f94, and the outline is pinned in the layout settings.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 7.299 ns, no negative slack | +1.066 ns partition, +1.235 ns top | sign-off, run 028 |
| hold at the fast corner | no negative slack | +0.137 ns partition, +0.105 ns top | sign-off, run 028 |
| flat timing across the levels | no negative slack | setup +1.057 ns func, +3.026 ns shift; hold +0.105 ns | `make flat-timing`, run 028 |
| partition port paths in flat timing | 2.2 ns each side | at most 0.926 ns in (partition 0), 1.026 ns out (partition 1) | `make flat-timing`, run 028 |
| top's Liberty model against flat timing on the same parasitics, every port arc | within 50 ps | 9 ps slow, 3 ps fast | `make liberty-compare`, run 028 |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | at most 15 core cycles | 13 on all 160 slots | `make latency`, run 028 |
| static IR drop | 1.5% per level, 1.5% for both levels together (the chip keeps 1.5% of the 3%) | 0.051% partition, 1.092% top, 1.144% together | sign-off, `make ir-split`, run 028 |
| clock spread at the registers, slow corner | 0.15 ns partition, 0.4 ns top `core_clk` | 0.117 ns, 0.177 ns | `make skew-insertion`, run 028 |
| partition register against top register | 0.5 ns | 0.155 ns at most | `make skew-insertion`, run 028 |
| setup WNS after synthesis | at least 0.7 ns | +0.855 ns partition, +0.722 ns top | `make flow-margins`, run 028 |
| setup WNS after placement | at least 0.45 ns | +0.913 ns, +1.322 ns | `make flow-margins`, run 028 |
| setup WNS after the clock tree | at least 0.2 ns | +1.027 ns, +1.223 ns | `make flow-margins`, run 028 |
| setup WNS routed | no negative slack | +1.057 ns, +1.240 ns | `make flow-margins`, run 028 |
| per-layer R and C before routing against extraction | within 10% | worst 4.2% partition (Metal5 C), 8.4% top (Metal4 C) | `make flow-correlation`, run 028 |
| median estimated over extracted delay, nets over 100 um | within 10% | 1.088 partition, 1.045 top | `make flow-correlation`, run 028 |
| global route overflow before detailed routing | none | none at either level (the partition's first route 1 track) | layout logs, run 028 |
| starting utilization of the partition | 53% | 53.05% on the pinned core | `make check-floorplan`, run 028 |
| channels between partitions | at most 40 um | 20.16 um | `make check-floorplan`, run 028 |
| size ceiling (sign-off) | 34,000 and 26,000 cells | 17,141 and 14,852 | sign-off size, run 028 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | top 29 and 17, partition 29 and 20 | sign-off, run 028 |
| coverage of lines and branches | 90% | top 99.9% and 99.0%, partition 100% and 99.4% | sign-off, run 028 |

Run 024's final build, which runs 026 and 028 repeat, is the first that the
estimation values before routing were not fitted on (Implementation flow,
Estimation values).

## Open items and weaknesses

- The top's aspect goal, open at release 1.1, names `die_width_um` and
  `die_height_um` since commit 428f3c0, and the pending list is empty. It
  passed in runs 029 and 030 (1.495).
- The kit's density rules fail on TopMetal2 at both levels, which the block
  leaves to the chip (Integration notes, Fill and density).
- The extraction does not see the fill, so its coupling is not in the timing
  (Integration notes, Fill and density).
- The sign-off does not judge the antenna cells at the partitions' pins.
  `make antenna-strict` finds no marker (run 028), but the chip's nets to the
  block's pins are not checked (Integration notes, Fill and density).
- The top's Liberty model lacks the reset rule and the AXI clock's
  division, which the chip adds (Integration notes, Constraints the chip adds).
- Each level's Liberty models are the worse of a write on the views'
  extraction and one on the sign-off's, so no port arc is optimistic. The
  price is up to 164 ps of pessimism at `scan_out` (Run 029: Liberty models
  against the sign-off).
- The top's layout is not held to the partition's port budgets, and only flat
  timing checks them (Integration notes, Port budgets).
- Beyond its synchronizer a reset's assertion is timed in neither mode.
  `make reset-paths` follows it. The core reset reaches the capture SRAMs
  and 94 clock-gate enables, so a core reset during a capture write may
  corrupt the SRAM contents (Run 030: one reset rule and one set of partition port budgets).
- The bench releases each reset so that it takes effect on the second edge,
  and a release that comes an edge later fails the exact-cycle runs. The
  `workload` run pulses `axi_rst_n` for one core cycle, under the two that
  the integration notes (Resets) ask of the chip (run 030).
- Three top mutants and one partition mutant survive without a port-visible
  difference (Run 015: tests for the surviving mutants).
- The `drive_slot_read` run relies on the exact port-to-table timing in
  simulation (Tektite-CEM interface, Streams).
- In four-state simulation a first reset shorter than 12 cycles of a FIFO's
  clock leaves its flush control unknown, so the bench fails with a converter
  clock of 10.01 ns (Integration notes, Resets).
- The sign-off's `rtl` check leaves 301 of 8,737 compare points on random
  cycles (report lines of run 028). `make equiv-routed-partition` proves all
  991 compare points of the routed partition.
- The constraints set no data slew limit below the Liberty limits (Run 024:
  estimation values with the kit's via resistance).

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels, `make drive-slot`, the partition through global placement with its
equivalence to the RTL, the top placed on the partition's abstract, the
floorplan check and the early sign-off of both levels, in about six minutes.

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then the top, and runs the project's own checks
(`PROJECT_CHECKS` in the Makefile). `make views` writes each level's
hand-off set into `build/views/LEVEL/`. `make drc-extra`, `make drc-density`
and `make antenna-strict` run the kit's rules that the sign-off leaves out.

## Tools

The machine's `signoff` command is the project's sign-off, and the project
needs it. Synthesis, the router, the simulator and the equivalence checker
are named only in `tools/`, and `tools/README.rst` gives their versions and
which runs each step. The flow also uses OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, flow notes, releases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, monitors, scan and reset harnesses |
| `model/`, `tests/cases/` | bit-exact reference model, its case generator and tests, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, synthesis and layout stages, settings by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of both levels |
| `runs/` | run table, run records, sign-off excerpts, layout pictures |
| `tools/` | everything that names the team's tools |
