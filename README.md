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

Release 1.4 is commit 7be86fa, built and signed off from a clean clone in
run 042 ([Releases](doc/releases.rst), Run 042: release 1.4): SIGNOFF PASS
at both levels in full runs and under `--release`, `make signoff` exit 0,
`make views` passes. The figures below come from run 042. d369597, which
records the release, built the same layouts in run 043 (exit 0).

Release 1.4 builds both levels from `rtl/`, which holds release 1.3's
flush-control fix. The top's FIFO memories and drive table load through
clock gates, proved against their enables (`make gating-equiv`), and its
constant nets carry no buffer. The partition's hand-off set is release
1.2's. How to build an earlier release: [Releases](doc/releases.rst).

| Figure | Release 1.3 (run 040) | Release 1.4 (run 042) |
|---|---|---|
| top level's own power | 27.81 mW | 17.63 mW (-36.6%) |
| block | 51.63 mW | 41.45 mW |
| each partition | 5.955 mW | 5.955 mW |
| top's standard cells | 20,141 cells, 425,359 um2 | 16,578 cells, 395,145 um2 |
| buffers on constant nets, top / partition | 583 / 1 | 0 / 1 |

## Targets

| Target | Limit | Measured, run 042 | Source |
|---|---|---|---|
| setup, slow, func | no negative slack | +1.034 ns partition, +0.916 ns top | sign-off |
| hold, fast | no negative slack | +0.140 ns, +0.139 ns | sign-off |
| flat timing, skew and insertion, IR split, liberty-compare | as specified | all PASS | project checks |
| flow margins synthesis, placement, tree, routed | 0.7, 0.45, 0.2, 0 ns | top 0.706, 0.825, 0.538, 0.761 | `make flow-margins` |
| flow correlation | 10% | top delay median 1.016 | `make flow-correlation` |
| latency | 15 cycles | 13 | `make latency` |
| top aspect | 1.45 to 1.55 | 1.4947 | sign-off |
| static IR drop | 1.5% | 0.337% top, 0.379% both | sign-off, `make ir-split` |
| top LEF pins and outline, arc kinds vs 1.3 | equal | equal | `make views-compare` |
| mutants, coverage | 26/30, 14/20, 90% | 29/30, 17/20, 99.9% / 99.0% | sign-off |

## Open items

- The kit's density rules fail on TopMetal2 at both levels, left to the chip (Integration notes, Fill and density).
- The top's models keep release 1.3's arcs but not its index points, which the model writer takes from the layout (Run 042).
- The partition keeps one buffer on a constant net; the drive FIFO's memory draws 1.17 mW from moving data inputs (Run 041).
- `gating-equiv` holds with `test_mode` low and the clock-pulse rule off; cells are not resized to slack (a trial gained 0.2%, Run 042).
- The partition's last global route ends 2 tracks over capacity on 2 gcell edges; detailed routing is clean (Run 034).
- The sign-off does not judge the antenna cells at the partitions' pins; `make antenna-strict` covers the GDS only.
- The top's Liberty lacks the reset rule and the AXI clock's division, which the chip adds; `liberty-compare` reads each table's first entry.
- Beyond its synchronizer a reset's assertion is timed in neither mode; the bench releases resets on the second edge (Run 030).
- The flush fault of Run 039 survives two overlapping two-cycle resets; a reset spanning no clock edge is not run.
- Four top mutants (1 of 30, 3 of 20 control) and one partition mutant survive, as in run 040; the bench is locked. The `rtl` check leaves 301 compare points on random cycles.
- No data slew limit below Liberty (Run 024); glitch power is left out.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels, the drive-slot, synchronizer, first-reset and reset-alone runs, the
partition through placement with its equivalence, the top placed on the
partition's abstract, the floorplan check and the early sign-off of both
levels. `make signoff` builds both levels to GDS, runs the sign-off command
on each and under `--release`, and the project's checks (`PROJECT_CHECKS`
in the Makefile), among them `views-compare` against release 1.3's views,
`partition-unchanged`, `gating-equiv`, `flush-fault` and `power-area`.
`make views` writes the hand-off sets to `build/views/`. `make drc-extra`,
`make drc-density` and `make antenna-strict` run the kit's rules that the
sign-off leaves out.

## Tools

The machine's `signoff` command is the project's sign-off, and the project
needs it. Synthesis, the router, the simulator and the equivalence checker
are named only in `tools/`, whose `README.rst` gives their versions and the
step each runs. The flow also uses OpenROAD, KLayout, Verilator, Python 3
with numpy and pytest, SymbiYosys with Yosys and ABC, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Repository

`doc/` specification, interface, design review, integration and flow
notes, releases; `rtl/`; `tb/` bench, monitors and harnesses; `model/`,
`tests/cases/`; `constraints/`; `flow/` set-up, synthesis and layout
stages; `scripts/` the project's checks; `signoff/`, `designs/`; `views/`
release 1.3's top views and release 1.2's partition digest; `runs/` run
table, records, sign-off excerpts, power and area tables, pictures;
`tools/`.
