Run 041: release 1.4, power and area at the top
===============================================

Release 1.4 builds both levels from RTL that holds release 1.3's fix, and
cuts the top level's power and area at their causes. Run 041 is the working
build of the changes, ``make signoff`` with the commits up to 7d55074 in a
build folder that held run 040's partition. Its final top layout (estimation values refitted) was signed
off with ``--record``, and the project checks were run on it. No clean-clone
run was made in it, so this is not a release run; release 1.4's release
run is run 042 (Run 042: release 1.4), with the same layouts.

RTL that holds the released function
------------------------------------

- ``rtl/`` now holds the flush-control change that release 1.3 made as an
  ECO (design review row 25): each FIFO side's flush flag is set by its own
  reset, and its stretch takes a known state from the other side's flag.
- The ECO stage, its patch and trial, and their targets leave main. Release
  1.3 builds from its commit, aae31a7 (Releases, Building an earlier
  release).
- ``make reset-first``, ``make reset-alone``, ``make reset-first-gates`` and
  ``make flush-fault`` run on ``rtl/`` and on the hand-off netlists, and
  join ``make signoff``; the first two join ``make ci``. The six first-reset
  runs that failed on release 1.2 pass.
- The top is signed off from its own layout with the twelve bench runs
  that the ECO's configuration had. The bench files are those of commit
  3eb0cf3, which the lock holds.

Where the power and the area went in release 1.3
------------------------------------------------

The breakdown is ``make power-area`` (``scripts/power_area.py``) on release
1.3's layouts and the sign-off's power tables of run 040, a clean clone of
c05947d whose ECO'd top is release 1.3's: the sign-off's workload
(``test=workload``), typical corner, func mode, activity from a run without
cell delays. The full tables are ``runs/power-area/*-1.3.txt``. The top's sum
is 27.812 mW against the sign-off's 51.632 mW less the partitions' 4 x
5.955 mW, so the two agree to 0.01%.

.. list-table:: Release 1.3's top by group (run 040)
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Area (um2)
   * - registers, with their clock pins
     - 4,390
     - 18.227
     - 278,790
   * - clock network: tree buffers and gates
     - 983
     - 9.027
     - 17,112
   * - buffers, inverters and other cells
     - 7,586
     - 0.258
     - 52,917
   * - port buffers
     - 226
     - 0.122
     - 1,954
   * - SRAMs (two)
     - 2
     - 0.090
     - 
   * - combinational logic
     - 6,956
     - 0.088
     - 74,586

Internal power is 22.388 mW of the 27.812, switching 5.419 and leakage
0.006. The power table gives an instance's internal power whole, so a
register's clock pin is not told apart from the rest of it. By unit, with
each unit's share of the clock tree: probe FIFO 5.18 mW, drive table 4.30,
drive FIFO 4.06, probe collector and vector sums 3.64, slot sequencer and
partition launch 3.53, capture buffers with their SRAMs 2.51, AXI4-Lite
register block 1.99, the four noise generators 1.97 together, drive port
registers 0.47, everything else under 0.1 each.

Cells by what put them in (area over 5,000 um2 first): registers 278,790
um2; function logic 74,586; clock tree 14,181 (888 cells); synthesis
buffers and inverters 11,999 (2,186); repair buffers on data nets 11,079
(1,490); hold repair 7,004 (573); the scan enable's tree 5,336 (800);
antenna diodes 4,567; buffers on constant nets 4,278 (583); tie cells 3,005
(414); clock gates 2,930 (95); other repair 3,301; port buffers 1,954;
reset trees 1,751; the ECO's cells 593. In all 20,141 cells and 425,359
um2.

What each item over 1 mW or 5,000 um2 served:

- The FIFO memories (1,168 bits) and the drive table (512 bits) are the
  stream's storage. Each word was clocked every cycle and held through an
  enable multiplexer, though the drive stream writes in 0.3% of converter
  cycles and the table once per word: most of the 13.5 mW of the three
  units, and most of their 2,186 synthesis buffers and inverters, served
  no function. Synthesis inferred no gate for them: the FIFO memories
  start bounded paths of the constraints, and the table's 512 bits were
  among the 545 whose enable it counted as late or untimed.
- The 583 buffers behind the tie cells held the clears of the 3,241
  registers without a reset: one tie-high drove them all, and global
  placement and repair buffered it for the fan-out limit. They served no
  function.
- The probe collector, the slot sequencer and the capture unit hold the
  partition launch and capture registers and the capture words, which load
  every cycle by design (the partition reads them with their valid, and
  each port path runs register to register across the levels). The AXI
  register block and the noise generators are already gated by synthesis
  where their enables allow (94 gates). These serve the function.
- The clock tree serves the clock; its power follows the registers it
  reaches.
- The data repair buffers serve slew, capacitance and fan-out on the
  column's long nets to the partitions' pins; the scan enable's and the
  resets' trees serve scan and reset; hold repair serves hold at the fast
  corner with the flow's 0.1 ns margin, which the SRAMs' inputs need and
  the router applies to every endpoint.

The partition (``runs/power-area/cem_partition-1.3.txt``): 5.955 mW, of
which the clock network takes 3.521 and its 2,585 registers 1.858, with
304 clock gates from synthesis; the mode engine 2.93 mW and the field
engine 1.65 by unit. Every item serves the function but one buffer
(``sg13g2_buf_2``, 9 um2, no switching power) on a constant net. Laying the
partition out again for it would change the hand-off set, so the partition
stays release 1.2's (``make partition-unchanged``) and the buffer stays,
listed below.

Fixes at their causes
---------------------

Clock gates on the memories (``rtl/cem_async_fifo.sv``,
``rtl/cem_drive_table.sv``): each word loads through a clock gate of its own
(``cem_clock_gate``), which opens on the condition of the enable that it
replaces. A ``GATED`` parameter switches the gates and the top sets it; the
memories are packed arrays, so that each word stays plain registers for
the sign-off's mutant proofs (with an unpacked array the sixteen write
clocks made a memory that the prover could not model, and 9 of 20 control
mutants went untried). Predicted before the first layout: 7.9 mW of the
memories' register power and about 2 mW of their tree, so about 17.8 mW at
the top. Measured on the first layout: 18.23 mW; run 041's final layout: 17.625 mW, 36.6% under release 1.3.

``make gating-equiv`` proves the gated top's netlist against the RTL with
the switches off, which is release 1.3's function: mode replace, clock
gates as enables, ``scan_en`` and ``test_mode`` at 0, 1,103 compare points.
A netlist whose drive-table gate opens for the neighbouring cavity failed
it (exit 1, a scratch run), and with registers paired one to one the
checker found no partner for the gates' latches and gave no answer.

Constant nets (``flow/ties.tcl``, stage ``3_ties`` of the top): each
constant net over the fan-out limit is split before global placement into
nets of eight loads, in the order of the loads' names, each with a tie
cell of its own. Predicted: the 583 buffers (4,278 um2) gone, about 410
tie cells (3,000 um2) more, no power. Measured in run 041: no buffer or inverter on a constant net, 841 tie cells (6,104 um2) against 414 and 583 buffers.

Estimation values: the new layout left the top's median wire delay before
routing 16.5% over the extraction. The signal wire resistance was refitted
from 1.03 to 0.88 ohm/um on that layout (median 1.028 there; 0.92 gave
1.065), and the top built again gives 1.016.

Tried and left out: drive data registers that load only with a valid word.
In the new layout the drive FIFO's memory still takes 1.17 mW, from its
data inputs, which follow the drive port registers every converter cycle.
Synthesis gated those registers (5 more gates), but the equivalence checker
found no relation between the two designs' registers in mode replace (530
s) nor in mode reset with all resets named (budget of 900 s used), so no
proof stands for it and the change is not in the release.

Checked in the breakdown and kept: the clock tree (its power fell with the
gated sinks), the long-wire and fan-out repair on the column's nets, the
scan enable and reset trees, and hold repair. Cell sizes against their
slack were not looked into.

After
-----

Run 041, final layout (``runs/power-area/*-1.4.txt``): the top's own power
17.625 mW against 27.812 (-36.6%), the block 41.445 mW against 51.632
(-10.19 mW), each partition 5.955 mW as before. The top's standard cells:
16,578 cells and 395,145 um2 against 20,141 and 425,359. Sign-off: both
levels SIGNOFF PASS in full runs; top setup +0.916 ns, hold +0.139 ns, IR
0.337%. Project checks on it: flat-timing, flow-margins, flow-correlation
(median 1.016), skew-insertion, ir-split, latency (13), check-floorplan,
liberty-compare, views-compare, partition-unchanged, gating-equiv,
reset-first, reset-alone, reset-first-gates, flush-fault and power-area
passed. The ``--release`` runs were not repeated on the final top layout.

Checks seen to fail
-------------------

- ``make views-compare`` on a copy of release 1.3's views with one pin
  shape moved by 1 um and one timing sense turned: FAIL on the pin and on
  the arc. On release 1.2's views (run 040) it passes, with the value moves
  of Run 039 (63.2 ps at the slow corner).
- ``make gating-equiv``: as above.
- ``scripts/power_area.py`` on a DEF and a power table of different levels,
  and on a table with an unreadable value: both stop with an error.

Not checked, and weaknesses
---------------------------

- The index points of the top's models are not release 1.3's: the model
  writer takes them from the layout, so at the slow corner 107 ports have
  another number of points on an axis and 227 other values. Timing groups,
  related pins, senses, tables and variables are the same.
- The partition keeps one buffer on a constant net (above).
- The drive FIFO's memory still draws 1.17 mW from data inputs that move
  between words (above).
- The launch and capture registers at the partition ports load every
  cycle; an enable would change their values while not valid, which the
  partitions' ports would see, so a proof would have to cross the levels.
- ``gating-equiv`` holds with ``test_mode`` low only, and with the rule
  against pulses on clocks and clears off.
- Cell sizes were not held against their paths' slack.
- Glitch power is left out, since the activity comes from a run without
  cell delays.
