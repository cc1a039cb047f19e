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

Release 1.5 is commit 7c1da67, built and signed off from a clean clone in
run 045 ([Releases](doc/releases.rst), Run 045: release 1.5): SIGNOFF PASS
at both levels in full runs and under `--release`, `make signoff` exit 0,
`make views` passes. The figures below come from run 045.

Release 1.5 repairs four reset faults of the top's RTL and lays the top out
again (Run 044: reset repairs at the top). The AXI slave drops `READY` as
the core reset asserts and accepts nothing until the core is out of reset.
A converter or core reset empties both FIFOs also while the other side's
clock is stopped. Registers that another domain samples load only on
conditions that a reset changes at a clock edge (`make reset-enables`).
`RUN` clears at the start of the last limited run frame, so `STATUS` never
shows a requested run as ended before it. The repair brought in one known
fault, found after the release run: a converter reset that follows a short
core reset by about the core side's flush can leave the drive FIFO's
pointers apart (`make flush-overlap` fails, Run 046). The partition's hand-off set is
release 1.2's. How to build an earlier release: [Releases](doc/releases.rst);
release 1.3's ECO stage and patch stand only at its commit, aae31a7.

| Figure | Release 1.4 (run 042) | Release 1.5 (run 045) |
|---|---|---|
| top level's own power | 17.63 mW | 18.37 mW |
| block | 41.45 mW | 41.78 mW |
| each partition | 5.955 mW | 5.852 mW |
| top's standard cells | 16,578 cells, 395,145 um2 | 16,611 cells, 398,061 um2 |
| top's synthesis cells | 10,774 | 11,144 |

## Targets

| Target | Limit | Measured, run 045 | Source |
|---|---|---|---|
| setup, slow, func | no negative slack | +1.034 ns partition, +1.031 ns top | sign-off |
| hold, fast | no negative slack | +0.140 ns, +0.136 ns | sign-off |
| flat timing, skew and insertion, IR split, liberty-compare | as specified | all PASS | project checks |
| flow margins synthesis, placement, tree, routed | 0.7, 0.45, 0.2, 0 ns | top 0.718, 0.831, 0.594, 0.852 | `make flow-margins` |
| flow correlation | 10% | top delay median 1.052 | `make flow-correlation` |
| latency | 15 cycles | 13 | `make latency` |
| top aspect | 1.45 to 1.55 | 1.4947 | sign-off |
| static IR drop | 1.5% | 0.354% top, 0.396% both | sign-off, `make ir-split` |
| top LEF pins and outline, arc kinds vs 1.3 | equal | equal | `make views-compare` |
| mutants, coverage | 26/30, 14/20, 90% | 27/30, 17/20, 99.9% / 99.0% (28/30 from a160eca, run 046) | sign-off |

## Open items

- Known fault of release 1.5: a two-cycle converter reset from about one core cycle after a two-cycle core reset's flush ends leaves the drive FIFO's pointers apart, so stale words reach the table or new ones are lost; `make flush-overlap` fails and stays out of `make ci` and `make signoff` (design review row 36, Run 046).
- The kit's density rules fail on TopMetal2 at both levels, left to the chip (Integration notes, Fill and density).
- The top's models keep release 1.3's arcs but not its index points, which the model writer takes from the layout (Run 042).
- The partition keeps one buffer on a constant net; the drive FIFO's memory draws 1.17 mW from moving data inputs (Run 041).
- `gating-equiv` holds with `test_mode` low and the clock-pulse rule off; cells are not resized to slack (a trial gained 0.2%, Run 042).
- The partition's last global route ends 2 tracks over capacity on 2 gcell edges; detailed routing is clean (Run 034).
- The sign-off does not judge the antenna cells at the partitions' pins; `make antenna-strict` covers the GDS only.
- The top's Liberty lacks the reset rule and the AXI clock's division, which the chip adds; `liberty-compare` reads each table's first entry.
- Beyond its synchronizer a reset's assertion is timed in neither mode; the bench releases resets on the second edge (Run 030).
- A reset asserting within the setup window of an AXI accept edge may leave the handshake seen on one side only; a single flag takes the slave's side (Run 044).
- After a `core_clk` stop with drive words that the core side has seen but not read, a converter reset can let one old word through and lose one new word when the clock resumes (Run 044).
- The two runs that stop `core_clk` are outside the sign-off's bench and mutants, which take 12 runs (Run 044).
- The flush fault of Run 039 survives two overlapping two-cycle resets; a reset spanning no clock edge is not run.
- Top survivors 8, 29, 101, 105 and 107 are judged equivalent by reasoning, not proof (Run 044); survivor 16 is killed from run 046; partition survivor 20 was not looked at again. The `rtl` check leaves 301 compare points on random cycles.
- No data slew limit below Liberty (Run 024); glitch power is left out.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels, the drive-slot, synchronizer, load-condition, first-reset and
reset-alone runs, the
partition through placement with its equivalence, the top placed on the
partition's abstract, the floorplan check and the early sign-off of both
levels. `make signoff` builds both levels to GDS, runs the sign-off command
on each and under `--release`, and the project's checks (`PROJECT_CHECKS`
in the Makefile), among them `views-compare` against release 1.3's views,
`partition-unchanged`, `gating-equiv`, `flush-fault`, `reset-enables` and
`power-area`.
`make views` writes the hand-off sets to `build/views/`. `make drc-extra`,
`make drc-density` and `make antenna-strict` run the kit's rules that the
sign-off leaves out. `make flush-overlap` runs the known
miss above and fails.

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
