Run 044: reset repairs at the top
=================================

Four faults of release 1.4's top RTL, all around resets, were repaired
together and the top was laid out once more from ``rtl/``. Run 044 is
``make THREADS=8 signoff`` and ``make THREADS=8 views`` in a clean clone of
62ce134, which holds the repairs (95da0c9) and their documents. The
partition's RTL is unchanged and its hand-off set is release 1.2's. The
release run of the result is run 045 (Run 045: release 1.5).

Faults and fixes
----------------

- ``READY`` during a core reset. The slave saw the core reset only through
  the level synchronizer and ``core_reset``, three edges late, and nothing
  cleared ``READY``. A long reset got ``SLVERR`` answers to handshakes made
  with ``core_rst_n`` low, and a short one landed the handshake on the
  release edge. Either reset now clears ``READY`` and a blocking flag at
  once. A flag records whether ``READY`` was still high at the accept edge,
  so a reset that clears it first leaves the access untaken and sends no
  response.
- FIFO flush while ``core_clk`` is stopped. A side cleared its pointer
  after its flush on the assumption that the other side had seen the flag
  and cleared its own, which a stopped side never does. A side that sees
  the other's flag now only stops, and the flushing side takes over the
  other side's pointer. Both return to zero only when they flush together,
  and the reader takes a synchronized count above the depth as empty.
- Load conditions of crossing registers. The request registers loaded on
  the slave's asynchronously cleared state, the response registers on a
  completion built from asynchronously cleared registers, the FIFOs' word
  gates and write pointers on valids that the resets cleared at once, and
  the partitions' launch valids also cleared mid-cycle. The request
  registers now load on two flags without a reset, the completion is
  registered and a completion in the reset's cycle sets no response, and
  the drive port's valid, the probe collector and the launch valids clear
  on an edge.
- ``STATUS`` before the last limited run frame. ``RUN`` cleared at the
  decision, so frame cycles 254 and 255 read neither running nor run
  pending. The limit still counts down at the decision, and ``RUN`` now
  clears at the frame's start.

New runs and checks
-------------------

.. list-table:: Each new run on release 1.4's RTL and on the repaired RTL
   :header-rows: 1

   * - Run or check
     - Release 1.4's RTL, first error
     - Repaired RTL
   * - ``core_reset_ready`` (48 cases, inside ``core_reset``)
     - ``AWREADY WREADY ARREADY = 001 at an axi_clk_out edge while
       core_rst_n is low``; all 48 cases fail
     - PASS
   * - ``conv_reset_paused`` (3 stop points)
     - ``probe word 00b6ff67 of cavity 0 after the converter reset, before
       the core wrote one``; 37 stale words
     - PASS
   * - ``conv_reset_paused_drive`` (24 cases)
     - ``DRIVE_OVERRUNS 0 ... expected 1``; all 12 cases released while the
       clock is stopped fail
     - PASS
   * - ``last_frame_status`` (24 reads, inside ``core_reset``)
     - ``STATUS read in frame cycle 254 ... bits [2:0] 000, expected 100``;
       4 of 24 fail
     - PASS
   * - ``make reset-enables`` (5 runs, with ``reset_in_access``)
     - ``axi_slave.state changed to 0 with no rising edge of its clock``, in
       ``core_reset``, ``axi_reset``, ``short_resets`` and
       ``reset_in_access``
     - PASS, every watched condition changes in every run

On release 1.4's RTL the monitor watched the slave's state, the load
condition of its request registers there. The repaired slave loads them on
two flags, which the monitor watches instead, since the state keeps its
asynchronous clear.

The sign-off takes at most 12 bench runs, so ``core_reset_ready`` and
``last_frame_status`` run inside ``core_reset`` and ``reset_in_access``
inside ``axi_reset``, each after a core reset. The two runs that stop
``core_clk`` failed when placed after another run, because they rest on
the bench's state after the first reset, so they stay runs of their own in
``make bench`` and ``make reset-alone`` and the sign-off's bench and mutants
leave them out. ``make reset-alone`` runs all five new runs alone.

The flush-fault proof follows the new flush outputs. Its ``control`` and
``fifo`` tasks still prove release 1.3's fix equal to the copy without it
for resets of 16 edges, and its ``short`` task still finds them apart with
two-edge resets (step 20).

Mutants
-------

The first sign-off of the repaired RTL left a mutant alive that never sees
the AXI reset (``axi_rst_n_seen`` stuck at 1). The ``axi_reset`` run now
also checks that ``axi_clk_out`` stops while the core sees both resets low
and rises at the fourth core edge after the core reset's pin rises, which
kills it in Verilator.

In run 044 the top catches 27 of 30 mutants and 17 of 20 control mutants.

.. list-table:: Survivors, run 044
   :header-rows: 1

   * - Mutant
     - Why no test kills it
   * - 16, ``u_drive_fifo.u_rd_flush.flushing`` stuck at 0
     - Not equivalent. In the flush-fault harness, with the reader side's
       flush control mutated and resets of two edges, the formal comparison
       of the read ports finds the FIFOs apart at step 50, after a chain of
       overlapping short resets. No bench run gave that chain in this run;
       ``short_resets`` kills it from run 046 (Run 046: a run for survivor
       16, and the flush fault it found).
   * - 29, ``u_regs.access_valid`` never reset
     - An access that goes on into a core reset writes only registers that
       the reset holds cleared, and its completion sets no response, since
       the response valid takes the reset at the next edge.
   * - 8, 101, 105, 107 (partition logic)
     - The same mutants as release 1.4's survivors under a new draw. Each
       differs only when a sweep starts mid-cavity, a frame start meets an
       active sweep, or a coupling changes within a cycle of its slot, which
       a frame of 256 cycles and the idle rule exclude. A shadow copy of each
       mutant in all four partitions fired only before the partitions' first
       reset in 18 runs.

Figures
-------

.. list-table:: Release 1.4 (run 042) against run 044
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 042)
     - Run 044
   * - top's synthesis cells
     - 10,774
     - 11,144
   * - top's standard cells (power-area)
     - 16,578 cells, 395,145 um2
     - 16,611 cells, 398,061 um2
   * - top level's own power / block
     - 17.625 / 41.445 mW
     - 18.370 / 41.779 mW
   * - each partition (its own sign-off)
     - 5.955 mW
     - 5.852 mW (hand-off set unchanged)
   * - setup slow / hold fast, top
     - +0.916 / +0.139 ns
     - +1.031 / +0.136 ns
   * - flat timing ``func``, setup / hold
     - +0.892 / +0.139 ns
     - +0.875 / +0.136 ns
   * - static IR drop, top alone / both levels (worst rail)
     - 0.337% / 0.379%
     - 0.354% / 0.396%
   * - top's mean ``core_clk`` insertion, slow / fast
     - 1.853 / 0.763 ns
     - 2.081 / 0.869 ns
   * - flow margins, top (synthesis, placement, tree, routed)
     - 0.706, 0.825, 0.538, 0.761 ns
     - 0.718, 0.831, 0.594, 0.852 ns
   * - wire delay median, estimate over extraction, top
     - 1.016
     - 1.052
   * - coverage, lines / branches
     - 99.9% / 99.0%
     - 99.9% / 99.0%

The partition's power moved with the same layout, since its sign-off's
workload runs through the top's RTL. The top's sign-off failed only its
record check (synthesis cells 11,144 against 10,774, wire length 1.53 m
against 1.58 m), and every other check of both levels and every project
check passed. The figures were recorded with ``--record`` in the same
clone and committed in 7c1da67, which run 045 built again.

Kit rules left out of sign-off, in this clone after ``make signoff``:
``make drc-extra``, ``make drc-density`` and ``make antenna-strict``, with
the results in Run 045: release 1.5 (the layouts are the same).

Not checked, and weaknesses
---------------------------

- A reset that asserts within the setup window of an accept edge leaves it
  to chance whether the master and the slave both see the handshake, since
  ``READY`` is cleared asynchronously; a single flag takes the slave's side
  of it.
- When ``core_clk`` stops while the drive FIFO holds words that the core
  side has seen but not read, and a converter reset follows, the core side
  reads up to two entries from its stale view when its clock resumes. With
  fewer new words than that, one of those reads is a word from before the
  reset and one new word is lost; the count guard keeps the FIFO from
  running a lap of stale words. The new runs stop the clock with the FIFO
  empty.
- A completion in the core cycle in which the core reset asserts is
  answered ``SLVERR`` even when the core had finished it a moment before
  (interface specification, Resets).
- No run stops ``core_clk`` inside the sign-off's bench or mutants.
- No check states outright that a word written before a flush is never
  read after it. The flush-fault harness compares two flush controls and
  excludes clock pauses, and the bench runs cover the cases above, so
  chains of overlapping short resets (where survivor 16 shows) and pauses
  with other timings are not covered.
