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

Release 1.3 (commit aae31a7) is the last release ([Releases](doc/releases.rst),
where `make release-tags` makes the release tags in a clone). It is release
1.2's layout with one functional ECO on the routed top, and the figures
below come from run 037, `make signoff` in a clean clone of that commit
(Run 037: release 1.3, the flush control's reset as an ECO on the routed
top). Both levels give SIGNOFF PASS in full runs with the record check and
under the release bars (`signoff run --release`), the top with the ECO's
`frozen` check; `make views` passed. Every project check passed except
`make eco-views-compare`, which is listed under the open items, so `make
signoff` ended with exit 2. Run 038, a clean clone of b6d00e6 (the commit
that records the release), gave the same verdicts, DEFs and figures, and
CI (`.ci/run` with an empty HOME) passed on it. Runs 039 and 040 (Run 039:
the ECO's port arcs, a trial with held wires, the flush control's faults)
repeated `make signoff` and `make views` in clean clones of f3c59fa and
c05947d, whose code is that of this commit, with the same verdicts, the
same ECO'd DEF and the same sign-off figures, and added the held-wire
trial, the check of release 1.2's models on the ECO'd top and the new
fault runs. The lock is the current one, and no item is
pending. The frozen RTL in `rtl/` is that of commit 2fe9f94; release 1.3's
RTL is that copy with `eco/fifo_flush_reset.patch` applied.

### The ECO of release 1.3

Each dual-clock FIFO's flush flag is now set asynchronously by its side's
reset, and each side's delay line and stretch flag take a known state from
the other side's flag, so a first reset of any length that the reset rule
allows (two cycles) starts the streams, in silicon and in four-state
simulation (design review row 25). The change is made on release 1.2's
routed top, as `make eco` (`eco/`): the patched RTL is synthesized, the 64
register pins whose logic differs take the new cones by register name, and
the new cells are placed in the fill and routed incrementally.

| ECO figure | Value | Source |
|---|---|---|
| start database | release 1.2's routed top, equal to run 034's build (`eco/start.sha1`) | ECO stage, run 037 |
| cells added | 71 (65 from the new cones, 4 inverters, 2 fanout buffers) | sign-off `frozen`, run 037 |
| cells removed, moved, resized | 0, 0, 0 | sign-off `frozen`, run 037 |
| nets rerouted | 154 | sign-off `frozen`, run 037 |
| setup before and after, slow, func | +1.059 ns and +1.059 ns | sign-off, runs 034 and 037 |
| hold before and after, fast, func | +0.139 ns and +0.139 ns | sign-off, runs 034 and 037 |
| partition's hand-off set | equal to release 1.2's (GDS dates aside) | `make partition-unchanged`, run 037 |
| top's LEF | equal to release 1.2's | `make eco-views-compare`, run 037 |
| top's port arcs | moved, by up to 28 ps (`drive_iq` setup, slow) | `make eco-views-compare`, run 037 |
| two-cycle first resets, slow converter clocks | 6 of 6 pass (5 failed on 1.2) | `make eco-reset-first`, run 037 |
| gate-level run from unknown state, two-cycle first reset | passes (failed on 1.2) | `make reset-first-gates`, run 037 |
| top's port arcs, kinds | same timing groups, related pins, senses and table indexes at every corner | `make eco-views-compare`, run 040 |
| release 1.2's models on the ECO'd top | optimistic at a few `drive_iq` and `drive_cavity` arcs, by up to 18 ps (`drive_iq[1]` hold, slow) | `make eco-release-models`, run 040 |
| ECO route with every other wire held | 37 port-path nets changed, against 29 for the ECO | `make eco-held-trial`, run 040 |

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 7.299 ns, no negative slack | +1.034 ns partition, +1.059 ns top | sign-off, run 037 |
| hold at the fast corner | no negative slack | +0.140 ns partition, +0.139 ns top | sign-off, run 037 |
| top's aspect, die width over height | 1.45 to 1.55 | 1.4947 | sign-off goals, run 037 |
| flat timing across the levels | no negative slack | setup +0.865 ns func, +3.087 ns shift; hold +0.139 ns | `make flat-timing`, run 037 |
| partition port paths in flat timing | 2.2 ns each side (least -0.5 in, -0.6 out) | at most 1.158 ns in (partition 0), 0.774 ns out (partition 0) | `make flat-timing`, run 037 |
| each level's Liberty models against flat timing, on the views' and on the sign-off's extraction | never optimistic | no optimistic arc at either level | `make liberty-compare`, run 037 |
| frame | 256 core cycles per cavity update | 256 (`FIGURE frame_cycles`) | bench workload |
| drive-to-probe latency | at most 15 core cycles | 13 on all 160 slots | `make latency`, run 037 |
| static IR drop | 1.5% per level, 1.5% for both levels together | 0.042% partition, 0.315% top, 0.357% together (VSS) | sign-off, `make ir-split`, run 037 |
| clock spread at the registers, slow corner | 0.15 ns partition; top 0.4 `core_clk`, 0.2 `conv_clk`, 0.29 `axi_clk` | 0.125 ns; 0.110, 0.029, 0.046 ns | `make skew-insertion`, run 037 |
| mean clock insertion, slow corner | 1.6 ns partition, 2.3 ns top | 1.359 ns, 2.026 ns | `make skew-insertion`, run 037 |
| partition register against top register | 0.5 ns | 0.226 ns at most | `make skew-insertion`, run 037 |
| setup WNS after synthesis | at least 0.7 ns | +0.855 ns partition, +0.722 ns top | `make flow-margins`, run 037 |
| setup WNS after placement | at least 0.45 ns | +0.913 ns, +0.837 ns | `make flow-margins`, run 037 |
| setup WNS after the clock tree | at least 0.2 ns | +0.994 ns, +0.625 ns | `make flow-margins`, run 037 |
| setup WNS routed | no negative slack | +1.028 ns, +0.899 ns | `make flow-margins`, run 037 |
| per-layer R and C before routing against extraction | within 10% | worst +7.2% partition (Metal5 C), +4.7% top (Metal4 C) | `make flow-correlation`, run 037 |
| median estimated over extracted delay, nets over 100 um | within 10% | 1.071 partition, 1.087 top | `make flow-correlation`, run 037 |
| global route overflow before detailed routing | none | top none (first routes 302 tracks); partition 2 tracks over the adjusted capacity, no edge short of tracks | layout logs, run 037 |
| starting utilization of the partition | 53% | 53.05% on the pinned core | `make check-floorplan`, run 037 |
| channels between partitions | at most 40 um | 20.16 um | `make check-floorplan`, run 037 |
| size ceiling (sign-off) | 34,000 and 26,000 cells | 17,141 and 14,918 | sign-off size, run 037 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | top 29 and 17, partition 29 and 20 | sign-off mutants, run 037 |
| coverage of lines and branches | 90% | top 99.9% and 99.0%, partition 100% and 99.4% | sign-off coverage, run 037 |

The top's estimation capacitances were refitted on the layout of run 032
(Run 032, Fixes to the top's layout); the layouts of runs 034 and 037 differ
from it in their clock trees (Run 033: clock ports without buffers). Run 037
rebuilt release 1.2's databases byte for byte before its ECO, so the figures
of the flow's own stages (flow margins, flow correlation, floorplan) are
those of release 1.2.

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
- `make eco-views-compare` fails: the top's LEF is unchanged and its ports
  keep the same arcs, but their values move. The ECO's wires couple into
  the long nets from the `drive_iq` and `drive_cavity` ports to their input
  registers, which run past the drive FIFO's flush registers, and those
  ports' setup and hold arcs move by up to 28 ps and 7.5 ps at the slow
  corner; `conv_clk`'s minimum period moves by 63 ps and `conv_rst_n`'s
  recovery arcs by 1.3 ps with the new logic (Run 037). A route that holds
  every other wire changed more port-path nets, not fewer, and release
  1.2's models would be optimistic on the ECO'd top by up to 18 ps, so the
  chip must read release 1.3's Liberty views (Run 039). Unchanged values
  would need the flush or the port registers to move, which the ECO
  forbids.
- In the flush control's patch, dropping the other side's flag from the
  stretch flag's clear survives every run. `make eco-flush-fault` proves it
  equal to the patch for resets of 16 cycles or more; after two overlapping
  resets of two cycles it drops the first word that the patch takes, and
  the interface specification bounds no short reset's release (Run 039).
  Dropping the own flag from the stretch's start is now caught by
  `conv_reset_between_edges`.
- A core reset that spans no edge of `core_clk` would not reset the
  partitions, whose reset is launched from the level synchronizer (found by
  reading). A converter reset while `core_clk` is stopped let the drive
  FIFO's held words reach the core in a scratch simulation; the bench has
  no run with a stopped clock (Run 039).
- A FIFO side whose other clock domain has never been reset stays unknown
  in simulation until that domain is reset. The sign-off's bench is
  two-state, so its `first_reset_core` run passes on release 1.2 too; the
  four-state runs are `make eco-reset-first` and `make reset-first-gates`.
- The ECO leaves four gates in place with no load, which drove the stretch
  flags' data inputs before (Run 037).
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
reset cases of Run 036, and `make eco-bench`, `make eco-reset-first` and
`make eco-reset-alone` run the bench and those cases on release 1.3's
patched RTL. `make eco` applies the ECO to the routed top, and `make
partition-unchanged` holds the partition's hand-off set against release
1.2's. `make signoff` builds both levels to GDS as
released, applies the ECO to the routed top (`make eco`, into
`build/eco/layout/tektite_cem/`), runs the sign-off command on the partition
and then on the ECO'd top (`signoff/tektite_cem_eco.toml`), and runs the
project's own checks (`PROJECT_CHECKS` in the Makefile), which read the
ECO'd top. `make views` writes each level's hand-off set into
`build/views/LEVEL/`, the top's from the ECO'd top; `make views-top` still
writes the release's views of the top, and `make eco-views-compare` holds
the two sets against each other. `make eco-release-models` holds release
1.2's models against flat timing of the ECO'd top, `make eco-held-trial`
routes the ECO with every other wire held and compares the ports' path
nets, and `make eco-flush-fault` compares the patched flush control with a
faulty one by formal proof. `make drc-extra`, `make drc-density` and `make
antenna-strict` run the kit's rules that the sign-off leaves out.

## Tools

The machine's `signoff` command is the project's sign-off, and the project
needs it. Synthesis, the router, the simulator and the equivalence checker
are named only in `tools/`, and `tools/README.rst` gives their versions and
which runs each step. The flow also uses OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, SymbiYosys with Yosys and ABC for `make
eco-flush-fault`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, flow notes, releases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, monitors, scan and reset harnesses, formal comparison of the flush control |
| `model/`, `tests/cases/` | bit-exact reference model, its case generator and tests, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, synthesis and layout stages, settings by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of both levels, and of the ECO'd top |
| `eco/` | the ECO of release 1.3: RTL patch, cone comparison, ECO stage, held-wire trial, checksums of release 1.2 |
| `runs/` | run table, run records, sign-off excerpts, layout pictures |
| `tools/` | everything that names the team's tools |
