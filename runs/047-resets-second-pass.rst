Run 047: resets, second pass
============================

Release 1.5 left three reset faults in the top's RTL: a drive word that the
core side had seen before a ``core_clk`` stop reached the table after a
converter reset during the stop, overlapping short resets left a FIFO's
pointers apart (the listed fault of Run 046, and the older one of Run 039),
and the AXI slave performed a write whose handshake an AXI reset had
prevented. They were mended together in ``rtl/`` and the top was laid out
once more. The partition's RTL and hand-off set are unchanged.

Run 047 is that layout and its sign-off in the working build folder, not a
clean clone: ``make THREADS=8 layout`` at 71a3f4f, whose RTL and
constraints are those of release 1.6, ``make THREADS=8 signoff`` at 8f64bb7
and the top's sign-off with ``--record`` at dc9050c, which adds only
testbench changes. The release run
of the result is run 048 (Run 048: release 1.6).

Faults and fixes
----------------

- Drive word after a converter reset in a ``core_clk`` stop. When the clock
  resumed, the core side's copies of the write pointer and of the converter
  side's flag still held their values from before the stop, so its first
  two edges read the entry between its pointer and the old write pointer.
  Each side now raises a late flag once its flush has lasted a few cycles
  (four for the converter side, eight for the core side), and the flag sets
  a two-flop pair on the other side without a clock. The read side stands
  still on it and both sides count it in their pointer decisions, so a side
  whose clock was stopped sees the flush from its first edge. Test mode
  keeps the set off.
- Pointers apart after overlapping resets. A side returned to zero through
  its registered flag one edge after its own flag had fallen, while the
  other side, which no longer saw that flag, took over the old pointer; a
  short reset that saw the other side's flag also lost its stretch. Now the
  stretch is never cut short, and the last cycle of a flush decides: zero
  when the other side's flag is seen (also in the cycle in which the own
  flag falls, never later), otherwise the other side's pointer. Every flush
  outlasts the other side's view of a flag, so when one side ends at zero
  the other ends at zero too or takes that zero after the flag has fallen.
  A side that sees the other side's flag while its own reset is asserted
  starts its delay line again, which keeps a first reset of two cycles
  known from an unknown state.
- Write without a handshake. The request registers loaded at the accept
  edge on their reset-free load flags whatever ``READY`` had done since it
  rose. They still do, but the request counts only with ``taken``, the
  register that samples ``READY`` at that edge, so an AXI or core reset
  that clears ``READY`` first leaves nothing for the core.

Trials on the way
-----------------

- The first version decided only in cycles of the own flush. A random test
  of one FIFO (``make fifo-chains``, below) found pointers apart when
  ``core_clk`` stopped just after a side's last decision: its flag stayed up
  through the stop, and the other side ended at zero meanwhile. The zero is
  now also taken in the cycle in which the own flag falls, when the
  resumed side sees the other's flush.
- The fault proof found the late flag rising two edges after a flag that
  fell and was set again within one cycle, because its count sampled the
  flag, and a flush that dropped for one cycle when the delay line started
  again. The count now follows the own flush level, and the stretch stays
  pending through the restart (4e929cf).
- ``conv_reset_resume`` failed on seeds 4, 5 and 9, where ``core_clk``
  resumed six converter cycles into the reset and the converter side's
  late flag came at eight. It now comes at four, still later than three
  ``core_clk`` cycles (71a3f4f).
- The first sign-off of the new layout failed ``crossings``: synthesis had
  merged a redundant term of ``core_rst_n`` into the root of the core
  domain's clear tree, so the port reached 1,067 core registers outside the
  test-mode choice. The choice in the reset synchronizer is now a kept net
  and maps to one multiplexer. The late flags' bounds in the shift
  constraints matched no path, since test mode keeps the set off, and were
  taken out.
- Its mutation check left two survivors in the new logic (26 of 30).
  Survivor 26 (the late flag rising at the start of a flush) is killed by a
  phase sweep now at the end of ``conv_reset``. Survivor 3 is below.

New runs and checks
-------------------

.. list-table:: Each new run on release 1.5's RTL and on the mended RTL
   :header-rows: 1

   * - Run or check
     - Release 1.5's RTL, first error
     - Mended RTL
   * - ``conv_reset_resume`` (12 drive and 8 probe rounds)
     - ``DRIVE_OVERRUNS 1 ... core_clk resumed 7 converter cycles into the
       converter reset ... expected 0``; all 12 drive rounds fail
     - PASS, seeds 1 to 12
   * - ``flush_overlap`` (edges 12 to 14 and 30 seeded rounds)
     - ``DRIVE_OVERRUNS 0 ... expected 11``; 15 to 24 of 30 rounds fail on
       seeds 1 to 8
     - PASS, seeds 1 to 9
   * - ``overlap_traffic`` (15 rounds in run frames)
     - ``probe word 0130fff5 of cavity 0 when none is due``; every seed
       within 4 rounds
     - PASS, seeds 1 to 9
   * - ``reset_chains`` (40 chains of 3 to 6 resets)
     - ``probe word ffe10010 of cavity 9 when none is due``; 2 to 4 chains
       per seed
     - PASS, seeds 1 to 9
   * - ``axi_reset``, 18 rounds of an AXI reset between ``READY`` and the
       accept edge
     - ``FRAME_LIMIT ... response 00 data 52ddef0e, expected OKAY with
       063259f9``; all 18 rounds
     - PASS
   * - ``conv_reset``, 272 converter resets swept over both clocks' phases
     - not run
     - PASS; kills survivor 26
   * - ``short_resets``, 216 core resets in the converter side's stretch
     - not run
     - PASS (209 rounds judged)
   * - ``make fifo-chains`` (64 runs of 1,000 chains, both directions,
       converter periods 8.5 to 14 ns)
     - 0 of 64 runs pass, 509 chains fail
     - 64 of 64

``flush_overlap`` is an ordinary run again, in ``make bench``, ``make ci``
and ``make signoff``. The flush-control proof now compares the design with
a copy whose late flag never rises: under its rules (no clock pauses,
neither clock rising more than twice between two edges of the other) the
late flag changes no flag, block, clear or follow and no FIFO read, with
resets of 16 edges (``control``, ``fifo``) and of two (``short``), and
with the top's late delays while ``core_clk`` is the faster clock
(``drive``, ``probe``). Without that clock rule the ``drive`` task fails at
step 14, and so does the design's four-cycle delay. ``reach`` needs depth
100 now (covered at step 76, 303 to 316 s), since a reset that sees the
other side's flag flushes longer.

Results
-------

.. list-table:: The top, release 1.5 (run 045) and run 047
   :header-rows: 1

   * - Figure
     - Run 045
     - Run 047
   * - synthesis cells
     - 11,144
     - 11,182
   * - standard cells, area
     - 16,611, 398,061 um2
     - 16,936, 405,798 um2
   * - setup, hold (sign-off)
     - +1.031, +0.136 ns
     - +1.034, +0.134 ns
   * - flow margins (synthesis, placement, tree, routed)
     - 0.718, 0.831, 0.594, 0.852 ns
     - 0.721, 0.645, 0.600, 0.873 ns
   * - wire length
     - 1.535 m
     - 1.617 m
   * - top's own power, block
     - 18.370, 41.779 mW
     - 19.530, 42.939 mW
   * - exceptions, excepted endpoints
     - 46, 420
     - 54, 436
   * - mutants (top)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The power rises with the clock network (5.85 to 6.82 mW, 18,761 to
22,076 um2 of tree cells) in a placement with 5% more wire; the register
count rises by 24 (4,433 to 4,457).

Not checked
-----------

- Survivor 3 inverts the reset level in the probe FIFO converter side's
  pending term, so that side keeps flushing while it sees the core side's
  flag after its own release. We judge it equivalent at the ports by
  reasoning, not proof: the core side's flag is up only around a core
  reset, after which no probe word is written before the second frame, 256
  core cycles after the release, by when both sides are idle and their
  pointers agree. The same change in every flush control stops every run.
- A converter reset that asserts less than four converter cycles before
  ``core_clk`` resumes is seen by the core side as with a running clock, so
  the core can take at its first two edges words that it had seen before
  the stop.
- The late delays hold the pair to no effect only while ``core_clk`` is the
  faster clock; the proofs assume it and the chip's clocks give it.
- A ``core_clk`` restart within a flop's recovery time of a late flag's fall
  can hold the read side one edge longer; this was reasoned, not run.
