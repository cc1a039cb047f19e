Run 045: release 1.5
====================

Run 045 is the release run of release 1.5: ``make THREADS=8 signoff`` and
then ``make THREADS=8 views`` in a fresh clone of commit 7c1da67, with an
empty build folder and a home folder of its own. Its code is that of
95da0c9, whose clean-clone build was run 044 (Run 044: reset repairs at the
top); 62ce134 and 7c1da67 changed documents and the record of run 044's
figures.

Verdicts
--------

- ``make signoff`` ended with exit 0 after 1,709 s, and ``make views``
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
  equiv-routed-partition (991 compare points proved), views-compare,
  partition-unchanged (11 files equal release 1.2's), reset-first (6 runs),
  reset-alone (11 runs), reset-enables (5 runs), reset-first-gates (2 and
  16 cycles), flush-fault (control, fifo, reach), gating-equiv (1,103
  compare points proved) and power-area.
- Both levels' final DEFs are byte for byte those of run 044.
- The report lines are in ``runs/signoff/``, the power and area tables in
  ``runs/power-area/*-1.5.txt``, and the pictures of the top in ``runs/``
  were drawn from run 044's equal layout.

Figures
-------

.. list-table:: Release 1.4 (run 042) against release 1.5 (run 045)
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 042)
     - Release 1.5 (run 045)
   * - top level's own power
     - 17.625 mW
     - 18.370 mW
   * - block
     - 41.445 mW
     - 41.779 mW
   * - each partition, its own sign-off
     - 5.955 mW
     - 5.852 mW
   * - top's synthesis cells
     - 10,774
     - 11,144
   * - top's standard cells
     - 16,578 cells, 395,145 um2
     - 16,611 cells, 398,061 um2
   * - setup, slow corner, partition / top
     - +1.034 / +0.916 ns
     - +1.034 / +1.031 ns
   * - hold, fast corner, partition / top
     - +0.140 / +0.139 ns
     - +0.140 / +0.136 ns
   * - flat timing, ``func``, setup / hold
     - +0.892 / +0.139 ns
     - +0.875 / +0.136 ns
   * - static IR drop, top alone / both levels (worst rail)
     - 0.337% / 0.379%
     - 0.354% / 0.396%
   * - top's mean ``core_clk`` insertion, slow / fast
     - 1.853 / 0.763 ns
     - 2.081 / 0.869 ns
   * - mutants, top (all / control)
     - 29 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.9% / 99.0%
     - 99.9% / 99.0%

The top's added 0.745 mW was not broken down against release 1.4's
tables; both are in ``runs/power-area/``. The partition's power moved with an unchanged
layout, since its sign-off's workload runs through the top's RTL.

Kit rules left out of sign-off
------------------------------

``make drc-extra``, ``make drc-density`` and ``make antenna-strict`` ran in
run 044's clone, whose final DEFs are byte for byte run 045's:

- the kit's extra rules: ``drc`` PASS at both levels (3 of 3 items, 707 s
  for the partition and 539 s for the top);
- the density rules: FAIL at both levels on TopMetal2's global density
  alone (TM2.c, minimum 25%), with the other 3 of 4 items passing, as in
  releases 1.1 to 1.4 (Integration notes, Fill and density);
- strict antenna: 0 markers at both levels.

Not checked, and weaknesses
---------------------------

- The ``--release`` and full runs are the same layout; no other seed or
  thread count was run.
- The weaknesses of Run 044 (an accept edge inside a reset's setup
  window, a converter reset after a ``core_clk`` stop with unread words,
  the runs that stop ``core_clk`` outside the sign-off's bench) stand.
- The survivors are judged equivalent by reasoning only, and survivor 16,
  which is not, was given a better test after the release (Run 046).
- A flush fault that this release brought in, found after the release run
  (Run 046; design review row 36).
