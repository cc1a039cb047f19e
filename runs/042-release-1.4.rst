Run 042: release 1.4
====================

Run 042 is the release run of release 1.4: ``make THREADS=8 signoff`` and
then ``make THREADS=8 views`` in a fresh clone of commit 7be86fa, with an
empty build folder and a home folder of its own. Its code is that of
ed423dd, whose working build was run 041 (Run 041: release 1.4, power and
area at the top); 28fce8b and 7be86fa changed documents alone.

Verdicts
--------

- ``make signoff`` ended with exit 0 after 2,810 s, and ``make views``
  with exit 0.
- ``cem_partition``: SIGNOFF PASS (30 passed; not applicable: frozen,
  rebuilt, levels, faults), in the full run with the lock and record checks
  and under ``--release``.
- ``tektite_cem``: SIGNOFF PASS (31 passed; not applicable: frozen,
  rebuilt, faults), in the full run with the lock and record checks and
  under ``--release``.
- Every project check of ``make signoff`` passed: scan-shift, reset-xcheck,
  reset-paths, flat-timing, flow-margins, flow-correlation, skew-insertion,
  ir-split, latency, check-floorplan, liberty-compare, chip-constraints,
  equiv-routed-partition, views-compare, partition-unchanged (11 files equal
  release 1.2's), reset-first (6 runs), reset-alone (6 runs),
  reset-first-gates (2 and 16 cycles), flush-fault (control, fifo, reach),
  gating-equiv (1,103 compare points proved) and power-area.
- Both levels' final DEFs are byte for byte those of run 041, so run 041's
  figures, tables and trials hold for this layout.
- The report lines are in ``runs/signoff/``; the power and area tables in
  ``runs/power-area/*-1.4.txt`` come from this run.

Figures
-------

.. list-table:: Release 1.3 (run 040) against release 1.4 (run 042)
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 040)
     - Release 1.4 (run 042)
   * - top level's own power
     - 27.812 mW
     - 17.625 mW (-36.6%)
   * - internal, switching, leakage at the top
     - 22.388, 5.419, 0.006 mW
     - 14.099, 3.520, 0.005 mW
   * - block
     - 51.632 mW
     - 41.445 mW (-19.7%, -10.19 mW)
   * - each partition
     - 5.955 mW
     - 5.955 mW (hand-off set unchanged)
   * - top's standard cells
     - 20,141 cells, 425,359 um2
     - 16,578 cells, 395,145 um2
   * - top's registers, with their clock pins
     - 18.227 mW
     - 11.522 mW
   * - top's clock network (tree buffers and gates)
     - 9.027 mW
     - 5.545 mW
   * - buffers and inverters on constant nets, top / partition
     - 583 / 1
     - 0 / 1
   * - setup, slow corner, partition / top
     - +1.034 / +1.059 ns
     - +1.034 / +0.916 ns
   * - hold, fast corner, partition / top
     - +0.140 / +0.139 ns
     - +0.140 / +0.139 ns
   * - flat timing, ``func``, setup / hold
     - +0.865 / +0.139 ns
     - +0.892 / +0.139 ns
   * - static IR drop, top alone / both levels (``VSS``)
     - 0.315% / 0.357%
     - 0.337% / 0.379%
   * - top's mean ``core_clk`` insertion, slow / fast
     - 2.026 / 0.875 ns
     - 1.853 / 0.763 ns
   * - flow margins at the top: synthesis, placement, tree, routed
     - 0.722, 0.837, 0.625, 0.899 ns
     - 0.706, 0.825, 0.538, 0.761 ns
   * - flow correlation at the top, median wire delay
     - 1.087
     - 1.016
   * - latency
     - 13 cycles
     - 13 cycles

.. list-table:: The top's standard cells by role and cause (um2)
   :header-rows: 1

   * - Role or cause
     - Release 1.3
     - Release 1.4
   * - registers
     - 278,790
     - 278,786
   * - function logic
     - 74,586
     - 55,426
   * - clock tree
     - 14,181
     - 13,292
   * - synthesis buffers and inverters
     - 11,999
     - 2,916
   * - repair: rebuffer, fan-out, remap, load slew
     - 14,385
     - 9,387
   * - hold repair
     - 7,004
     - 8,818
   * - scan enable tree
     - 5,336
     - 7,731
   * - antenna repair
     - 4,567
     - 4,556
   * - constant nets: buffers / tie cells
     - 4,278 / 3,005
     - 0 / 6,104
   * - clock gates
     - 2,930
     - 4,411
   * - port buffers, reset trees
     - 3,705
     - 3,718
   * - the ECO's cells
     - 593
     - 0

The function logic lost the memories' enable multiplexers, and synthesis
their buffers. Hold repair grew by 258 cells (1,814 um2) and the scan
enable's tree by 265 cells; neither was traced to its cause here. The
clock gates grew by 48 (the memories' word gates).

Views against release 1.3
-------------------------

``make views-compare``: the LEF's outline and 235 pins are equal, 229 pins
have other antenna figures and the obstructions have the same 39 lines. At
each corner the 245 ports and buses have the same 455 timing groups,
related pins, senses, tables and index variables. Index points differ at
119 ports in their number on an axis and at 227 in their values at the slow
corner (91 and 225 typical, 84 and 222 fast), and 227 ports' values moved.
The largest move is at ``scan_out[8]`` (1,615.5 ps slow), whose load axis
and maximum capacitance now reach 2.4 pF against 0.3 pF, because another
cell drives it.

Cells against slack
-------------------

A scratch trial, not a committed script, on run 041's routed top (byte for
byte this run's): after extraction, ``repair_timing -recover_power 100
-setup_margin 0.1`` resized 269 cells (262 down, 7 up; 114 of them
``sg13g2_buf_2`` to ``buf_1``) and saved 873 um2, 0.2% of the top's cell
area. The 269 cells draw 0.016 mW together in the sign-off's power table,
which bounds the power gain, and the estimated setup slack fell from 0.751
to 0.236 ns. The gain does not pay for a layout run and the lost margin, so
it is not taken; cells remain sized by the flow's repair.

Kit rules left out of sign-off
------------------------------

``make drc-extra`` and ``make drc-density`` ran in the same clone after
``make signoff``:

- the kit's extra rules: ``drc`` PASS at both levels (3 of 3 items, 1,567 s
  for the partition and 1,027 s for the top);
- the density rules: FAIL at both levels on TopMetal2's global density
  alone (TM2.c, minimum 25%), with the other 3 of 4 items passing, as in
  releases 1.1 to 1.3 (Integration notes, Fill and density); the target
  fails there, so ``make antenna-strict`` did not start in
  that make and was started again on its own: 0 markers at both levels
  (a diode counted only on the layers that reach it).

Run 043
-------

``make THREADS=8 signoff`` and ``make THREADS=8 views`` in a clean clone of
d369597, the commit that records release 1.4 (documents alone changed
since 7be86fa): exit 0 after 3,633 s and exit 0. SIGNOFF PASS at both
levels in full runs and under ``--release``, every project check passes,
and both final DEFs are byte for byte those of run 042.

Not checked, and weaknesses
---------------------------

- The ``--release`` and full runs are the same layout; no other seed or
  thread count was run.
- Index points of the top's models are not release 1.3's (above).
- The partition keeps one buffer on a constant net, and the drive FIFO's
  memory draws 1.17 mW from data inputs (Run 041).
- ``gating-equiv`` holds with ``test_mode`` low only, and with the rule
  against pulses on clocks and clears off.
- Glitch power is left out: the activity comes from a run without cell
  delays.
- The cause of the growth in hold repair and in the scan enable's tree was
  not traced.
