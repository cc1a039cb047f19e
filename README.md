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

Release 1.6 is commit 8b9feb3, built and signed off from a clean clone in
run 048 ([Releases](doc/releases.rst), Run 048: release 1.6): SIGNOFF PASS
at both levels in full runs and under `--release`, `make signoff` exit 0,
`make views` passes. The figures below come from run 048.

Main adds to the `capture` run starts that take effect during run frames,
timed to a core edge around the cavity's slot and the frame boundary, which
a start that writes an entry in its own frame fails (Run 049: capture
starts during runs). Run 049, `make signoff` and `make views` in a clean
clone of 0ed61ac with release 1.6's RTL and flow, gave SIGNOFF PASS at both
levels with the figures of run 048. Its `make signoff` ended with exit 2
because the flush-fault proof's reach task ran past its 10-minute time-out,
and the task passed in 418 s in the same clone at 9c50b25, which gives each
task 30 minutes. Run 050, the same in a clean clone of 82b03d7, ended with
`make signoff` exit 0 (SIGNOFF PASS at both levels, every project check,
the same DEFs as run 049).

Release 1.6 mends three reset faults of the top's RTL and lays the top out
again (Run 047: resets, second pass). A converter reset during a
`core_clk` stop empties the drive FIFO also of words that the core side had
seen before the stop, because each FIFO side's late flag sets a pair on the
other side without a clock. Overlapping resets of both domains, in any order
and number, leave both FIFOs empty with their pointers together, because the
last cycle of each flush decides its pointer and no flush is cut short
(`flush_overlap`, `overlap_traffic`, `reset_chains`, `make fifo-chains`). A
write whose `READY` an AXI or core reset clears before the accept edge never
reaches the core. Release 1.5's repairs stand. The top's own power rises by
1.16 mW, mostly in its clock tree, in a placement with 5% more wire (Run
048). The partition's hand-off set is release 1.2's. How to build an earlier release: [Releases](doc/releases.rst);
release 1.3's ECO stage and patch stand only at its commit, aae31a7.

| Figure | Release 1.5 (run 045) | Release 1.6 (run 048) |
|---|---|---|
| top level's own power | 18.37 mW | 19.53 mW |
| block | 41.78 mW | 42.94 mW |
| each partition | 5.852 mW | 5.852 mW |
| top's standard cells | 16,611 cells, 398,061 um2 | 16,936 cells, 405,798 um2 |
| top's synthesis cells | 11,144 | 11,182 |

## Targets

| Target | Limit | Measured, run 048 | Source |
|---|---|---|---|
| setup, slow, func | no negative slack | +1.034 ns partition, +1.034 ns top | sign-off |
| hold, fast | no negative slack | +0.140 ns, +0.134 ns | sign-off |
| flat timing, skew and insertion, IR split, liberty-compare | as specified | all PASS | project checks |
| flow margins synthesis, placement, tree, routed | 0.7, 0.45, 0.2, 0 ns | top 0.721, 0.645, 0.600, 0.873 | `make flow-margins` |
| flow correlation | 10% | top delay median 0.997 | `make flow-correlation` |
| latency | 15 cycles | 13 | `make latency` |
| top aspect | 1.45 to 1.55 | 1.4947 | sign-off |
| static IR drop | 1.5% | 0.344% top, 0.386% both | sign-off, `make ir-split` |
| top LEF pins and outline, arc kinds vs 1.3 | equal | equal | `make views-compare` |
| mutants, coverage | 26/30, 14/20, 90% | 27/30, 17/20, 99.9% / 99.0% | sign-off |

## Open items

- A converter reset that asserts less than four converter cycles before `core_clk` resumes from a stop is seen by the core side as with a running clock, so the core can take at its first two edges drive words that it had seen before the stop (Interface, Streams; Run 047).
- The FIFOs' late flags are held to no effect while both clocks run only with `core_clk` the faster clock, which the proofs assume (`make flush-fault`); a `core_clk` restart within a flop's recovery time of a late flag's fall may hold the read side one edge longer (reasoned, not run).
- The kit's density rules fail on TopMetal2 at both levels, left to the chip (Integration notes, Fill and density).
- The top's models keep release 1.3's arcs but not its index points, which the model writer takes from the layout (Run 042).
- The partition keeps one buffer on a constant net; the drive FIFO's memory draws 1.17 mW from moving data inputs (Run 041).
- `gating-equiv` holds with `test_mode` low and the clock-pulse rule off; cells are not resized to slack (a trial gained 0.2%, Run 042).
- The partition's last global route ends 2 tracks over capacity on 2 gcell edges; detailed routing is clean (Run 034).
- The sign-off does not judge the antenna cells at the partitions' pins; `make antenna-strict` covers the GDS only.
- The top's Liberty lacks the reset rule and the AXI clock's division, which the chip adds; `liberty-compare` reads each table's first entry.
- Beyond its synchronizer a reset's assertion is timed in neither mode; the bench releases resets on the second edge (Run 030).
- A reset asserting within the setup window of an AXI accept edge may leave the handshake seen on one side only; a single flag takes the slave's side (Run 044).
- The three runs that stop `core_clk` are outside the sign-off's bench and mutants, which take 12 runs (Run 044, Run 047).
- A reset spanning no clock edge is not run; the chip's rules ask for two cycles.
- Top survivors 9 and 30 (release 1.5's 8 and 29 under a new draw), 3 (Run 047) and control survivors 101, 105 and 107 are judged equivalent by reasoning, not proof; partition survivor 20 was not looked at again. The `rtl` check leaves 301 compare points on random cycles.
- The `capture` run runs no capture started during a run to its 256th entry, no start at the edge into a run's first frame and no start during an unbroken run with an interval above one frame (Run 049).
- No data slew limit below Liberty (Run 024); glitch power is left out.

## Use

The test command, also run by CI:

    make ci

It runs the model tests, the sign-off command's function checks at both
levels, the drive-slot, synchronizer, load-condition, first-reset and
reset-alone runs, the random reset chains of each FIFO, the
partition through placement with its equivalence, the top placed on the
partition's abstract, the floorplan check and the early sign-off of both
levels. `make signoff` builds both levels to GDS, runs the sign-off command
on each and under `--release`, and the project's checks (`PROJECT_CHECKS`
in the Makefile), among them `views-compare` against release 1.3's views,
`partition-unchanged`, `gating-equiv`, `flush-fault`, `reset-enables` and
`power-area`.
`make views` writes the hand-off sets to `build/views/`. `make drc-extra`,
`make drc-density` and `make antenna-strict` run the kit's rules that the
sign-off leaves out. `make flush-overlap` runs the overlapping-reset case of
design review row 36 alone.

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
