Run 039: the ECO's port arcs, a trial with held wires, the flush control's faults
================================================================================

Release 1.3 moved the top's Liberty port arcs by up to 28 ps (Run 037), so
``make eco-views-compare`` failed and ``make signoff`` ended with exit 2. We
looked for the cause in the layout, tried an ECO route that holds every other
wire, and asked whether a chip could keep release 1.2's models. Runs 039
(commit f3c59fa) and 040 (commit c05947d) are ``make signoff`` and ``make
views`` in clean clones, with the trial, the model check and the ECO runs
after them. Neither changes the layout: the ECO stage's cell edits now stand
in ``eco/eco_cells.tcl``, and the stage's DEF is byte-identical to release
1.3's (sha1 016b2790).

Where the arcs move
-------------------

The drive stream's input registers and the drive FIFO's flush registers share
rows by the west pins. In release 1.2's DEF (run 034) the net from the
``drive_iq[0]`` input buffer to its register (``net4991``) runs on Metal4
from y = 508 um to 1,118 um within 27.5 um of the west edge, past every
flush register of the drive FIFO, and its ``sg13g2_buf_1`` driver takes
0.55 ns to charge it at the slow corner (the trial's path report). A few fF
of coupling therefore move the arc by tens of picoseconds. The ECO must reach the flush registers' pins, and 39 of
the 461 pins on its nets lie within 4.8 um (ten tracks) of a Metal2 or
Metal3 wire on a port's path.

``eco-views-compare`` now also reports whether the moved arcs differ in more
than their values. At every corner the top's 245 ports keep the same 455
timing groups, related pins, senses and table indexes; only values move.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports with moved values
     - Ports with other timing groups or indexes
     - Largest move
   * - slow
     - 225
     - 0
     - 63.2 ps, ``conv_clk`` minimum period
   * - typ
     - 223
     - 0
     - 38.7 ps, ``conv_clk`` minimum period
   * - fast
     - 220
     - 0
     - 25.2 ps, ``conv_clk`` minimum period

The minimum period follows the worst register path of the converter domain,
which runs through a net that feeds the new cones (``_01173_``), so it moves
with the logic.

Trial with every other wire held
--------------------------------

``make eco-held-trial`` places the ECO's cells as the stage does and writes
a scratch DEF in which every other net is a special net whose wires and vias
stand as fixed shapes. A net that only lost pins keeps its wiring less the
branches to those pins. A net whose metal covers a pin to reach is routed
again, unless it lies on a port's path, and so is a trimmed net whose
remaining metal stands over a pin it lost. The router then routes 178 nets
(45 of them for pin access) with no violation, and the routed nets are
spliced back into the DEF. Nominal extraction of the release, the ECO and
the trial gives the port-path nets (776 of them, from the ports' latest and
earliest paths and their clock paths):

.. list-table::
   :header-rows: 1

   * - Layout
     - Port-path nets changed
     - Largest changes
   * - ECO of release 1.3
     - 29
     - ``net5002`` -3.79 fF, ``net5016`` -1.97 fF, ``net4991`` +1.63 fF
   * - trial, every other wire held
     - 37
     - ``net4991`` +7.95 fF, ``net4615`` +3.84 fF, ``net5016`` -2.04 fF

Holding the other wires does not help. The ECO's own nets must change where
the port paths run, and freeing the nets over the new cells' pins moves more
metal beside them. Keeping the port arcs to the picosecond would need the
flush registers or the port registers to move, which the ECO forbids.

Release 1.2's models on the ECO'd top
-------------------------------------

``make eco-release-models`` compares release 1.2's models of the top with
flat timing of the ECO'd top, on both extractions, as ``make
liberty-compare`` does for the current models. They are optimistic at a few
``drive_iq`` and ``drive_cavity`` arcs:

::

    FAIL views tektite_cem slow: drive_iq hold from conv_clk, 4 arcs optimistic, the worst drive_iq[1] (fall) by 18 ps (model -0.207 ns, flat -0.189 ns)
    FAIL signoff tektite_cem slow: drive_iq setup from conv_clk, 2 arcs optimistic, the worst drive_iq[0] (rise) by 6 ps (model 0.622 ns, flat 0.627 ns)
    FAIL views tektite_cem slow: drive_cavity hold from conv_clk, 2 arcs optimistic, the worst drive_cavity[0] (fall) by 2 ps (model -0.190 ns, flat -0.188 ns)

A chip that takes release 1.3 must therefore read its Liberty views.
Release 1.3's own models pass ``make liberty-compare``.

The flush control's faults
--------------------------

Run 037 left two hand-made faults in the patched flush control alive.

- Dropping the own flag from the stretch's start is now caught by
  ``conv_reset_between_edges`` in ``make eco-reset-alone``. It pulses
  ``conv_rst_n`` for a quarter period inside the high phase of ``conv_clk``,
  twice in mid-traffic, and checks both streams, the cavity registers and
  the overrun count after each pulse. The interface specification lets a
  reset assert and release at any time and has the block stretch a short
  one. With the fault the FIFOs are not emptied, and stale probe words come
  back to back (``probe word of cavity 8, frame 2 at 143031.700 ns,
  expected 143214.516 ns``). The probe monitor now expects a zero word
  after a converter reset that no sample saw.
- Dropping the other side's flag from the stretch flag's clear is not
  caught. ``make eco-flush-fault`` proves, unbounded, that the faulty and
  the patched flush controls give the same flags, block and clear on both
  sides, and the FIFOs the same read outputs, from idle with every reset
  held for 16 edges or more of its own clock and the clocks within a factor
  of two of each other. A cover task shows that a word is read after such
  resets. With two-edge resets a bounded run of the same miter finds the
  FIFOs apart at step 20: after two overlapping short resets the faulty
  FIFO drops the first word that the patched one takes. The interface
  specification bounds no short reset's release, so no test drawn from it
  can tell the two apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched copy
     - Stretch not started by the own flag
     - Stretch not cleared by the other flag
   * - ``conv_reset_between_edges``
     - PASS
     - FAIL
     - PASS
   * - ``eco-flush-fault`` control and fifo proofs
     - not applicable
     - control fails at step 2
     - PASS (resets of 16 edges or more)

Results
-------

Both runs give SIGNOFF PASS for both levels in full runs and under the
release bars, the top with ``frozen``, and ``make views`` passes. Every
project check passes but ``eco-views-compare``, so ``make signoff`` ends with
exit 2. The ECO runs, ``reset-first-gates`` and, in run 040,
``eco-flush-fault`` pass. The sign-off figures are those of run 037, and
the ECO'd DEF and the partition's DEF equal run 038's.

::

    reset-alone conv_reset_between_edges PASS    0.8 s
    eco-flush-fault control  PASS   36.8 s
    eco-flush-fault fifo     PASS    4.1 s
    eco-flush-fault reach    PASS   36.1 s

Not checked
-----------

- The port arcs' values are not those of release 1.2, and the trial found
  no route that keeps them.
- The stretch flag's clear by the other side's flag has no test, for the
  reason above.
- ``conv_reset_between_edges`` also passes on release 1.2's RTL, whose FIFOs
  are nearly empty at the pulse. It runs in ``make eco-reset-alone``, not
  in the sign-off's bench, which holds its limit of 12 runs.
- A core reset that spans no edge of ``core_clk`` would not reset the
  partitions, since their reset is launched from the level synchronizer.
  This was found by reading and not run.
- In a scratch simulation of the patched design, a converter reset while
  ``core_clk`` was stopped let the 16 words held in the drive FIFO reach the
  core once the clock ran again. The bench has no run with a stopped clock.
- Some unclosed formal traces of the patched FIFO read an empty FIFO after
  resets that span no edge, or after a release and a new assertion between
  edges. No stale word at a port was shown from them.
