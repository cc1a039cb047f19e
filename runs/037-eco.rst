Run 037: release 1.3, the flush control's reset as an ECO on the routed top
============================================================================

Release 1.3 is commit aae31a7, built in run 037 from a fresh clone with an
empty build folder, eight threads and a HOME of its own. Release 1.2's FIFO
flush control had no reset, so in four-state simulation a
first reset shorter than 12 cycles of a FIFO's clock left it unknown and the
stream never started (Run 036, design review row 25). Release 1.3 fixes it as
a chip team fixes a block after release: on the routed database, with the
partitions untouched. The frozen RTL in ``rtl/`` and every layout script are
those of release 1.2, so make rebuilds the release's databases byte for
byte. The change is ``eco/fifo_flush_reset.patch``, which make applies to a
copy of the RTL in ``build/eco/rtl``.

The fix
-------

- Each side's flush flag is set asynchronously by that side's synchronized
  reset, so the other side sees it from the reset's assertion, from any
  state.
- While a side sees the other side's flag, its delay line is loaded full and
  its stretch flag is cleared. The other side is then blocked, and its own
  delay covers the wait. At power-up every domain is reset, so each side
  has a known state within three edges of its clock.
- The flag also starts the stretch, so a reset that the level synchronizer
  misses still clears the own pointer after the delay.
- The delay line and the stretch flag get no reset of their own. Held
  through the release, they would make every release either 12 cycles late
  (``conv_reset`` failed on that in a scratch copy) or never stretched, and
  a two-cycle reset in mid-traffic would then pass stale words. The peer
  synchronizer keeps no reset either, since holding it would hide the other
  side's flag for two cycles after a release.

The ECO
-------

Synthesis of the patched copy gives a new netlist of the top.
``eco/cones.py`` compares it with the release's synthesis register pin by
register pin, on 12,288 random and biased vectors and exhaustively where a
cone reads at most 14 leaves. Exactly the 64 pins that the patch changes
differ: in each of the four flush controls the 12 delay bits, the pending
and flush flags' data, the flush flag's reset, and the other side's first
synchronizer stage, which reads the flag through an inverter since the flag
is now stored inverted in a reset-only flop. ``eco/functional_eco.tcl`` then
works on the release's routed top, after checking its DEF and database
against ``eco/start.sha1`` (the build of run 034):

- the changed registers take the new netlist's cones by register name, with
  every source net taken from the database where a net of the same function
  or its complement stands nearby;
- the new cells go into runs of fill near the cells they drive, and every
  start cell keeps its place;
- a net that the new loads push past the fanout limit of 8 hands them to a
  buffer (two nets) or to a buffer net up its tree (one reset net);
- the 140 touched nets lose their wires and are routed again by the
  incremental global and detailed route, then antennas are checked.

No cell could be saved by rewiring alone. The flops' reset pins only clear,
so a flag that must be set takes inverted storage, and each delay bit needs
an OR with the other side's flag. Four old gates, which drove the stretch
flags' data inputs, are left in place without a load.

.. list-table:: The ECO on the routed top (run 037)
   :header-rows: 1

   * - Figure
     - Value
   * - register pins changed
     - 64
   * - cells added
     - 71 (65 from the new cones, 4 inverters for complements, 2 fanout buffers)
   * - cells removed, moved or resized (sign-off ``frozen``)
     - 0, 0, 0
   * - fill cells taken out and put back
     - 94 and 109
   * - cells left without a load
     - 4 (``sg13g2_nor2b_1``)
   * - nets rerouted (sign-off ``frozen``)
     - 154
   * - routing and antenna violations after the ECO
     - 0 and 0
   * - cell area (um2)
     - 424,766 before, 425,359 after

.. list-table:: Slack before and after the ECO, sign-off command (ns)
   :header-rows: 1

   * - Check
     - Release 1.2 (run 034)
     - Release 1.3 (run 037)
   * - setup, func, slow
     - +1.059
     - +1.059
   * - hold, func, fast
     - +0.139
     - +0.139
   * - setup, shift, slow
     - +3.088
     - +3.087
   * - hold, shift, fast
     - +0.139
     - +0.139

The ECO stage's own timing on the router's extraction was setup +0.893 ns
and hold +0.136 ns both before and after. The sign-off's ``frozen`` check
compares the ECO'd top with the release's DEF and keeps ports, pins, pin
order, outline, placement and clock tree, and all six items pass. The
base layers change, so they are not kept.

Reset runs
----------

.. list-table:: Reset runs on release 1.2 (Run 036) and 1.3 (run 037)
   :header-rows: 1

   * - Run
     - Release 1.2
     - Release 1.3
   * - ``make reset-first``: two-cycle first resets in each domain, and the
       workload at converter periods of 10.01, 10.5 and 12 ns
     - 5 of 6 fail
     - 6 of 6 pass (``make eco-reset-first``)
   * - ``make reset-alone``: each domain alone in mid-traffic, and
       ``short_resets`` (two cycles of each clock in mid-traffic)
     - pass
     - pass (``make eco-reset-alone``)
   * - ``make reset-first-gates``: hand-off netlists from unknown state,
       first reset of two cycles and of 16
     - the two-cycle run fails
     - both pass
   * - the ten bench runs (``make eco-bench``)
     - pass
     - pass

``short_resets`` is new. It caught a stretch removed from the core side
alone in a scratch copy, which every other run missed, and it passes on
release 1.2 too. The ECO's sign-off bench adds ``first_reset_core`` and
``short_resets`` to the ten runs, since the check takes at most twelve; the
other reset runs stay in make.

Views
-----

``make views`` rebuilt both hand-off sets. ``make partition-unchanged``
finds the partition's eleven files equal to release 1.2's, its GDS compared
with the writer's date stamps set to zero. ``make eco-views-compare`` finds
the top's LEF unchanged and its netlist, SPEF, Liberty and GDS changed, as
they must be. It fails on the Liberty. The new wires run beside the long
nets from the ``drive_iq`` and ``drive_cavity`` ports to their input
registers, which their ``sg13g2_buf_1`` port buffers drive through some
110 fF, and a few fF of coupling move those ports' setup and hold arcs.

.. list-table:: Largest change of the top's port arcs against release 1.2, slow corner (ps)
   :header-rows: 1

   * - Port, arc
     - Change
     - Cause
   * - ``conv_clk``, minimum period
     - 63
     - the converter side's internal paths, which the ECO changed
   * - ``drive_iq``, setup and hold
     - 28 and 23
     - coupling of the new wires
   * - ``drive_cavity``, setup and hold
     - 7.5 and 7.1
     - coupling of the new wires
   * - ``conv_rst_n``, recovery
     - 1.3
     - the flush flags are new clears of the converter reset
   * - every other port
     - under 0.6
     - coupling of the new wires

The chip must therefore take release 1.3's Liberty views. The sign-off's
port budgets still pass at the top, and flat timing across the levels is
unchanged (func setup +0.865 ns, hold +0.139 ns).

Steps
-----

.. list-table:: Steps of run 037
   :header-rows: 1

   * - Command
     - Wall time
     - Exit status
     - Outcome
   * - ``make signoff``
     - 60 min
     - 2
     - both levels laid out from nothing, the release's DEFs equal to run
       034's; the ECO; SIGNOFF PASS ``cem_partition`` (30 passed) and
       ``tektite_cem`` (32 passed, ``frozen``, levels and record included),
       and under ``--release``; every project check passed but
       ``eco-views-compare``
   * - ``make views``
     - under 1 min
     - 0
     - both hand-off sets, ``check-views`` and the chip floorplan check
       passed
   * - ``make eco-bench eco-reset-first eco-reset-alone reset-first-gates``
     - 2 min
     - 0
     - 10, 6 and 5 runs and both gate-level runs pass
   * - ``make drc-density``, four cores
     - 34 min
     - 2
     - TM2.c (global TopMetal2 density, one marker) fails at both levels,
       nothing else; run again alone, since the first run stopped at once
       on a race for the patched RTL's checksum, fixed after the release
   * - ``make drc-extra``, four cores
     - 43 min
     - 0
     - the kit's extra rules pass at both levels
   * - ``make antenna-strict``
     - 33 min
     - 0
     - 0 markers at both levels

The three DRC steps ran side by side after the ECO runs.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tektite_cem: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tektite_cem: 32 passed; not applicable: rebuilt, faults

The first two lines are the full runs, the last two the release bars. The
top is signed off by ``signoff/tektite_cem_eco.toml``, with the locked limits
of ``tektite_cem``, the ``[frozen]`` table and its own goals (no cell
removed, moved or resized; cells added and nets rerouted recorded). Its
record check passed against ``runs/signoff.csv`` unchanged. Run 038, a
clean clone of b6d00e6, which records this release, repeated ``make
signoff``, ``make views`` and the ECO runs with the same verdicts, the same
DEFs of both levels and of the ECO'd top, and the same figures.

Not checked
-----------

- Two hand-made faults in the patched flush control survive every run:
  dropping the other side's flag from the stretch flag's clear, and
  dropping the flag from the stretch's start. The first by reading only
  delays a known value by one cycle; the second matters only for a reset
  that spans no clock edge, which the reset rule excludes.
- A FIFO side whose other domain has never been reset stays unknown in
  simulation until that domain is reset.
- The sign-off's bench is two-state, so its ``first_reset_core`` run passes
  on release 1.2 too; the four-state runs are those of make.
