Run 027: Metal4 fill at the top
===============================

After run 025 the kit's density rules failed at the top on Metal4 in the
southwest 800 um window (M4Fil.h), besides TopMetal2 at both levels. The
window holds the process monitor's keep-out, 39.5% of its area, which stays
empty. This run changes only the top's GDS fill. The DEFs are those of
release 1.0 (runs 024 and 026), rebuilt in the main build folder with eight
threads.

Cause
-----

The fill keeps the kit's 1.2 um fill space on Metal4 at both levels. The
space was chosen for the partition, whose Metal4 went over the kit's 60%
maximum at 0.45 um (run 025). With 5 um tiles 1.2 um apart at most 65% of
the free area takes fill, against 84% at 0.45 um. With the keep-out empty,
the window reached 22.8%.

Fix
---

``flow/fill_gds.py`` takes a fill space per layer from the command line, and
the top's rule gives Metal4 0.45 um, as Metal1 to Metal5 have elsewhere. The
script stops on a layer it does not fill, or on a space under the kit's
0.42 um (M4Fil.b) or not below the tile; each of the three was tried on a
bad argument and stopped it. The partition keeps 1.2 um, so its GDS and its
density are unchanged.

Results
-------

The window figures come from a KLayout measurement of the filled GDS (drawn,
pin and fill shapes of Metal4 merged through the hierarchy), which gave
22.77% on the release GDS, where the deck's run 025 gave 22.89%. The global
figures are the deck's.

.. list-table:: Metal4 at the top (%)
   :header-rows: 1

   * - Figure
     - Minimum
     - Release 1.0 (run 026)
     - After
   * - southwest 800 um window (M4Fil.h)
     - 25
     - 22.77, fails
     - 27.35, passes
   * - window from (0, 400) um
     - 25
     - 29.73
     - 34.86
   * - window from (400, 0) um
     - 25
     - 36.94
     - 39.57
   * - global (M4.j, M4.k)
     - 35, at most 60
     - 39.07
     - 40.57

Every other layer's global density is that of run 026 to the second
decimal, at both levels.

.. code-block:: text

    signoff 1.6d: cem_partition.drc-density (block, ihp-sg13g2)
    FAIL  drc          3 of 4 items passed, 205 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1172.88, 243.81) in cem_partition
    signoff 1.6d: tektite_cem.drc-density (block, ihp-sg13g2)
    FAIL  drc          3 of 4 items passed, 760 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1502.76, 1005.48) in tektite_cem
            note: black boxes, not checked inside: cem_partition (passed in build/signoff/cem_partition/report.json)

Sign-off and the kit's other rules
----------------------------------

The sign-off command ran on both levels with ``--record`` in the build of
commit ee94217, then ``make drc-density`` and ``make drc-extra`` with eight
cores, one run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - ``cem_partition``
     - ``tektite_cem``
   * - sign-off
     - SIGNOFF PASS, 29 checks; ``runs/signoff.csv`` unchanged
     - SIGNOFF OPEN (goals), 29 checks; ``runs/signoff.csv`` unchanged
   * - density rules
     - TM2.c fails
     - TM2.c fails
   * - extra rules
     - PASS (805 s)
     - PASS (670 s)

Antenna rules with late diodes
------------------------------

The kit's antenna deck takes a net as protected once a diode joins it, even
where only a higher metal reaches the diode, and the sign-off command does
not judge the antenna cells at the partitions' edges either. ``make
antenna-strict`` (``scripts/antenna_strict.py``) edits the kit's deck at run
time so that a diode counts for a layer only where the net as built up to
that layer reaches it, and runs it on the filled GDS of both levels.

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
     - Time
   * - ``cem_partition``
     - 0
     - 4 min
   * - ``tektite_cem``, with the partition inside
     - 0
     - 10 min
   * - ``tektite_cem`` with every antenna cell taken out, the partition's
       too (851, a bad input)
     - 522 (Ant.b: 130 each on Metal5, TopMetal1 and TopMetal2, 126 on
       Metal4, 4 on Metal3, 2 on Metal2)
     - 10 min

Not met and not checked
-----------------------

- TM2.c fails at both levels. The requirements leave TopMetal2 to the chip,
  so the block draws nothing on it.
- The extraction reads the DEF, which has no fill, so the fill's coupling
  is not in the timing. The top's Metal4 fill is denser than in run 025.
- The strict antenna run reads the block alone, so the chip's nets to the
  block's pins are not checked.
