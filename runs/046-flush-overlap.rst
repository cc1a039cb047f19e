Run 046: a run for survivor 16, and the flush fault it found
=============================================================

Release 1.5's sign-off left the mutant that takes the registered flag out
of the drive FIFO reader's return to zero (survivor 16) alive, and a formal
comparison found it apart from the design after a chain of overlapping
two-edge resets (Run 044). A sweep of reset sequences in a scratch copy of
the testbench, with the bench's clocks, found a sequence that shows it: a
two-cycle core reset, then a two-cycle converter reset from a quarter
period after the core reset's twelfth edge, with drive words for one cavity
before and after. ``short_resets`` now ends with that sequence, twice (7 and
11 words ahead), and checks that ``DRIVE_OVERRUNS`` counts the later words
alone (commit a160eca).

Run 046 is the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the top, in a clean clone of a160eca:

- every check passes; mutants 28 of 30 (survivors 8 and 29) and 17 of 20
  control (101, 105, 107), against 27 and 17 in run 045;
- on the mutant, ``short_resets`` fails with ``DRIVE_OVERRUNS 0 ... expected
  11`` and ``DRIVE_OVERRUNS 20 ... expected 11``.

The design's own fault
----------------------

One core edge later the design fails the same check. The core side clears
its pointer through its registered flag one edge after its own flag has
fallen, while it sees the converter side's flag. The converter side stops
seeing the core side's flag and takes over its synchronized copy of the
core side's pointer, which still holds the value from before the clear. The
two pointers are then apart, and the core side reads stale words or the
converter side's new words are dropped.

.. list-table:: ``flush_overlap`` (converter reset from edges 12 to 14, 7 and 11 words ahead)
   :header-rows: 1

   * - RTL
     - Edge 12
     - Edge 13
     - Edge 14
   * - release 1.4 (7815c4d)
     - pass
     - pass
     - pass
   * - release 1.5 (7c1da67)
     - pass
     - 0 and 21 overruns, 11 due
     - pass

In the scratch sweep (Verilator, random phases, 100 trials per point) the
release 1.5 RTL failed 65 to 71 of 100 trials with the converter reset from
1.2 to 1.8 core periods after the twelfth edge, and release 1.4's RTL none.
Over 800 random chains of two to six overlapping short resets, release
1.5's RTL failed 7 and release 1.4's 14, so the older fault of overlapping
short resets (Run 039) remains in both.

``flush_overlap`` (``make flush-overlap``) runs the sequence from edges 12
to 14 and fails on the design. It stays out of ``make ci`` and ``make
signoff`` as a listed miss until the flush control is mended.

A trial that kept each side blocked until its copy of the other side's
pointer had settled after the other side's flag went, and then took that
pointer over once more, passed ``flush_overlap`` but failed ``conv_reset``:
the core side skipped drive words that the converter side wrote right after
its own flush. It was taken back, and no layout was made with it.

Not checked
-----------

- The window was measured with two-cycle resets and the bench's clocks
  only, for the drive FIFO; the probe FIFO's mirror case was not run.
- No layout or full sign-off was run on a160eca; its RTL and layout are
  release 1.5's.
