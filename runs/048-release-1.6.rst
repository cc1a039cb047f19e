Run 048: release 1.6
====================

Run 048 is the release run of release 1.6: ``make THREADS=8 signoff`` and
then ``make THREADS=8 views`` in a fresh clone of commit 8b9feb3, with an
empty build folder and a home folder of its own. Its RTL, constraints and
flow are those of run 047's layout (Run 047: resets, second pass); the
commits after 71a3f4f changed documents, the testbench and the record of
run 047's figures.

Verdicts
--------

- ``make signoff`` ended with exit 0 after 2,069 s, and ``make
  views`` with exit 0.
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
  reset-alone (15 runs), reset-enables (5 runs), fifo-chains (64 runs),
  reset-first-gates (2 and 16 cycles), flush-fault (control, fifo, reach,
  short, drive, probe), gating-equiv (1,103 compare points proved) and
  power-area.
- Both levels' final DEFs are byte for byte those of run 047.
- The report lines are in ``runs/signoff/``, the power and area tables in
  ``runs/power-area/*-1.6.txt``, and the pictures of the top in ``runs/``
  were drawn from this run's layout.

Figures
-------

.. list-table:: Release 1.5 (run 045) against release 1.6 (run 048)
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 045)
     - Release 1.6 (run 048)
   * - top level's own power
     - 18.370 mW
     - 19.530 mW
   * - block
     - 41.779 mW
     - 42.939 mW
   * - each partition, its own sign-off
     - 5.852 mW
     - 5.852 mW
   * - top's synthesis cells
     - 11,144
     - 11,182
   * - top's standard cells
     - 16,611 cells, 398,061 um2
     - 16,936 cells, 405,798 um2
   * - setup, slow corner, partition / top
     - +1.034 / +1.031 ns
     - +1.034 / +1.034 ns
   * - hold, fast corner, partition / top
     - +0.140 / +0.136 ns
     - +0.140 / +0.134 ns
   * - flat timing, ``func``, setup / hold
     - +0.875 / +0.136 ns
     - +0.898 / +0.135 ns
   * - static IR drop, top alone / both levels (worst rail)
     - 0.354% / 0.396%
     - 0.344% / 0.386%
   * - top's mean ``core_clk`` insertion, slow / fast
     - 2.081 / 0.869 ns
     - 1.937 / 0.846 ns
   * - mutants, top (all / control)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.9% / 99.0%
     - 99.9% / 99.0%

The top's added 1.160 mW lies mostly in its clock network (5.850 to
6.818 mW), whose tree cells grew from 18,761 to 22,076 um2 in a placement
with 5% more wire (Run 047). Both tables are in ``runs/power-area/``.

Kit rules left out of sign-off
------------------------------

``make drc-extra``, ``make drc-density`` and ``make antenna-strict`` ran in
this run's clone after ``make views``:

- the kit's extra rules: ``drc`` PASS at both levels (3 of 3 items, 737 s
  for the partition and 565 s for the top);
- the density rules: FAIL at both levels on TopMetal2's global density
  alone (TM2.c, minimum 25%), with the other 3 of 4 items passing, as in
  releases 1.1 to 1.5 (Integration notes, Fill and density);
- strict antenna: 0 markers at both levels.

Not checked, and weaknesses
---------------------------

- The kit's extra, density and strict antenna rules are not part of
  ``make signoff``; they run on this run's clone after it (Kit rules left
  out of sign-off).
- The survivors and the reset windows listed in Run 047 (Not checked)
  stand.
