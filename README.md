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

Release 1.2 (commit 69b1e41) is the last release ([Releases](doc/releases.rst),
where `make release-tags` makes the release tags in a clone). In run 034,
`make signoff` in a clean clone of that commit gave SIGNOFF PASS at both
levels in full runs with the record check and under the release bars
(`signoff run --release`), and every project check passed; `make views`
passed too. The figures below come from that run (Run 034: release 1.2).
The lock is the current one, with the top's aspect goal on the die's width
and height, and no item is pending. The RTL is frozen at commit 2fe9f94.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 7.299 ns, no negative slack | +1.034 ns partition, +1.059 ns top | sign-off, run 034 |
| hold at the fast corner | no negative slack | +0.140 ns partition, +0.139 ns top | sign-off, run 034 |
| top's aspect, die width over height | 1.45 to 1.55 | 1.4947 | sign-off goals, run 034 |
| flat timing across the levels | no negative slack | setup +0.865 ns func, +3.087 ns shift; hold +0.139 ns | `make flat-timing`, run 034 |
| partition port paths in flat timing | 2.2 ns each side (least -0.5 in, -0.6 out) | at most 1.158 ns in (partition 0), 0.774 ns out (partition 0) | `make flat-timing`, run 034 |
| each level's Liberty models against flat timing, on the views' and on the sign-off's extraction | never optimistic | no optimistic arc at either level | `make liberty-compare`, run 034 |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | at most 15 core cycles | 13 on all 160 slots | `make latency`, run 034 |
| static IR drop | 1.5% per level, 1.5% for both levels together | 0.042% partition, 0.315% top, 0.357% together (VSS) | sign-off, `make ir-split`, run 034 |
| clock spread at the registers, slow corner | 0.15 ns partition; top 0.4 `core_clk`, 0.2 `conv_clk`, 0.29 `axi_clk` | 0.125 ns; 0.110, 0.029, 0.046 ns | `make skew-insertion`, run 034 |
| mean clock insertion, slow corner | 1.6 ns partition, 2.3 ns top | 1.359 ns, 2.026 ns | `make skew-insertion`, run 034 |
| partition register against top register | 0.5 ns | 0.226 ns at most | `make skew-insertion`, run 034 |
| setup WNS after synthesis | at least 0.7 ns | +0.855 ns partition, +0.722 ns top | `make flow-margins`, run 034 |
| setup WNS after placement | at least 0.45 ns | +0.913 ns, +0.837 ns | `make flow-margins`, run 034 |
| setup WNS after the clock tree | at least 0.2 ns | +0.994 ns, +0.625 ns | `make flow-margins`, run 034 |
| setup WNS routed | no negative slack | +1.028 ns, +0.899 ns | `make flow-margins`, run 034 |
| per-layer R and C before routing against extraction | within 10% | worst +7.2% partition (Metal5 C), +4.7% top (Metal4 C) | `make flow-correlation`, run 034 |
| median estimated over extracted delay, nets over 100 um | within 10% | 1.071 partition, 1.087 top | `make flow-correlation`, run 034 |
| global route overflow before detailed routing | none | top none (first routes 302 tracks); partition 2 tracks over the adjusted capacity, no edge short of tracks | layout logs, run 034 |
| starting utilization of the partition | 53% | 53.05% on the pinned core | `make check-floorplan`, run 034 |
| channels between partitions | at most 40 um | 20.16 um | `make check-floorplan`, run 034 |
| size ceiling (sign-off) | 34,000 and 26,000 cells | 17,141 and 14,852 | sign-off size, run 034 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | top 29 and 17, partition 29 and 20 | sign-off mutants, run 034 |
| coverage of lines and branches | 90% | top 99.9% and 99.0%, partition 100% and 99.4% | sign-off coverage, run 034 |

The top's estimation capacitances were refitted on the layout of run 032
(Run 032, Fixes to the top's layout); the layouts of run 034 differ from it
in their clock trees (Run 033: clock ports without buffers).

## Open items and weaknesses

- The kit's density rules fail on TopMetal2 at both levels, which the block
  leaves to the chip, and the extraction does not see the fill (Integration
  notes, Fill and density).
- The partition's last global route ends 2 tracks over the adjusted
  capacity on 2 gcell edges, with free tracks on each; detailed routing
  ends with no violation (Run 034).
- The sign-off does not judge the antenna cells at the partitions' pins;
  `make antenna-strict` covers the block's GDS, not the chip's nets
  (Integration notes, Fill and density).
- The top's Liberty model lacks the reset rule and the AXI clock's division,
  which the chip adds (Integration notes, Constraints the chip adds). The
  models are the worse of two writes and 5 ps further out, up to 201 ps
  pessimistic (Run 034). The comparison reads each table's first entry only.
- The top's layout is not held to the partition's port budgets; flat timing
  checks them (Integration notes, Port budgets).
- Beyond its synchronizer a reset's assertion is timed in neither mode; the
  core reset reaches the capture SRAMs and 94 clock-gate enables (Run 030).
- The bench releases each reset to take effect on the second edge, and its
  `workload` run pulses `axi_rst_n` for one core cycle, under the two that
  the integration notes (Resets) ask (Run 030).
- In four-state simulation a first reset shorter than 12 cycles of a FIFO's
  clock leaves its flush control unknown and the stream never starts. `make
  reset-first` (5 of 6 runs fail, converter clocks of 10.01 to 12 ns
  included) and `make reset-first-gates` (the 2-cycle run fails on the
  routed netlists) show it, and the interface specification's "a shorter
  reset is stretched" does not hold from power-up (Run 036). These runs are
  kept out of `make ci` and the sign-off bench until the RTL is fixed.
- Three top mutants and one partition mutant survive without a
  port-visible difference (Run 015); `drive_slot_read` relies on exact
  port-to-table timing in simulation (Tektite-CEM interface, Streams).
- The sign-off's `rtl` check leaves 301 of 8,737 compare points on random
  cycles; `make equiv-routed-partition` proves all 991 of the routed
  partition.
- The constraints set no data slew limit below the Liberty limits (Run 024).

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels and on the ECO's patched RTL (`eco/`), `make drive-slot`, the
partition through global placement with its equivalence to the RTL, the top
placed on the partition's abstract, the floorplan check and the early
sign-off of both levels.

`make reset-first`, `make reset-alone` and `make reset-first-gates` run the
reset cases of Run 036. `make signoff` builds both levels to GDS as
released, applies the ECO to the routed top (`make eco`, into
`build/eco/layout/tektite_cem/`), runs the sign-off command on the partition
and then on the ECO'd top (`signoff/tektite_cem_eco.toml`), and runs the
project's own checks (`PROJECT_CHECKS` in the Makefile), which read the
ECO'd top. `make views` writes each level's hand-off set into
`build/views/LEVEL/`, the top's from the ECO'd top; `make views-top` still
writes the release's views of the top, and `make eco-views-compare` holds
the two sets against each other. `make drc-extra`, `make drc-density` and
`make antenna-strict` run the kit's rules that the sign-off leaves out.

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
