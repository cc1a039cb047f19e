Run 018: metal and Activ fill
=============================

With the kit's density rules switched on (a copy of each level's sign-off
configuration with ``density = true`` under ``[decks]``, ``--only drc``), both
levels failed every global minimum density, and the top also the 800 um
window minimums. On the partition's GDS of run 010 it gave::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

and the same for Metal1, Metal3, Metal4 and Metal5. The cause is that the
flow drew no fill. The filler cells of the placement stage fill the rows,
but they carry only the rails, and the GDS merge added nothing on the kit's
filler datatypes.

Fix
---

``flow/fill_gds.py`` now fills each level's merged GDS, and ``make`` writes
the unfilled merge as ``merged.gds`` and the filled one as ``final.gds``. The
DEF flow is unchanged. The fill is drawn as plain rectangles in the level's
own cell, on datatype 22:

* Metal1 to Metal5 get rectangles of 5 x 2, 5 x 1 and 4 x 1 um along the
  layer's routing direction, then 2 x 2 and 1 x 4 um pieces across it. They
  keep 0.43 um from every drawn shape and 0.45 um from each other, each size
  on a grid and on the same grid shifted by half a pitch.
* TopMetal1 gets 10 x 10, 5 x 10 and 5 x 5 um squares, 3.2 um from the
  straps and 3 um apart.
* Activ gets 5 x 5, 3 x 3 and 1.6 x 1.6 um squares, 0.6 um apart, only where
  no cell lies and 1.2 um from every cell outline, which covers the kit's
  spaces of Activ fill to NWell, GatPoly, Cont and TRANS. GatPoly needs no fill
  (23.7% against a minimum of 15%).
* Nothing is drawn inside the SRAM macros (1 um margin), within 2 um of the
  die edge, in the keep-out of the process monitor (read from the DEF's
  blockages) or, at the top, within 3.5 um of a partition. The partition's
  filled GDS is what the top merges, so its fill comes with it.
* TopMetal2 is left free, because the chip joins the supply straps from it.

The die is cut into 250 um stripes, and every layer of every stripe is filled
in a process of its own.

Results
-------

Partition, with the density rules on (671 s in the DRC check, 11 min 14 s
wall)::

    FAIL  drc          3 of 4 items passed, 671 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

and with the sign-off configuration as it is (10 min 10 s wall)::

    PASS  lvs          11 of 11 items passed, 570 s
    PASS  drc          3 of 3 items passed, 608 s

.. list-table:: Global density of ``cem_partition`` (%)
   :header-rows: 1

   * - Layer
     - Minimum
     - Before
     - After
   * - Activ
     - 35
     - 34.09
     - 35.39
   * - GatPoly
     - 15
     - 23.71
     - 23.71
   * - Metal1
     - 35
     - 26.60
     - 39.22
   * - Metal2
     - 35
     - 14.38
     - 35.37
   * - Metal3
     - 35
     - 19.18
     - 35.32
   * - Metal4
     - 35
     - 14.80
     - 45.65
   * - Metal5
     - 35
     - 17.20
     - 37.85
   * - TopMetal1
     - 25
     - 7.32
     - 27.24
   * - TopMetal2
     - 25
     - 0
     - 0

The figures after fill are the deck's own. Those before were measured on the
unfilled merge of run 014 in the same way (drawn and filler shapes merged,
over the extent), since the deck's density rules were not run on that
layout. On the layout of run 010 the deck gave within 0.2 points of them.

The top was filled on the filled partition's merge (5 min 25 s on six
processes; the partition took 5 min 30 s on four). Its own area, outside the
partitions and the keep-out, takes less fill than the partition, because of
its denser rows and the 3.5 um margins in the 20.16 um channels:

.. list-table:: Fill drawn by the top itself, share of the die (%)
   :header-rows: 1

   * - Layer
     - Before (all, deck's way)
     - Drawn outside the blocks
     - Fill added
   * - Activ
     - 31.38
     - 4.45
     - 2.00
   * - Metal1
     - 24.90
     - 5.01
     - 3.41
   * - Metal2
     - 13.83
     - 1.91
     - 3.15
   * - Metal3
     - 17.65
     - 1.98
     - 3.21
   * - Metal4
     - 15.31
     - 2.73
     - 2.75
   * - Metal5
     - 14.41
     - 1.42
     - 5.49
   * - TopMetal1
     - 7.02
     - 7.23
     - 4.17

Adding the four partitions' fill, we expect the top at about 34.4% Activ,
32.9% Metal2 and 33.1% Metal3, still under 35%, and Metal1, Metal4, Metal5
and TopMetal1 over their minimums. These were estimates from the fill
script's shares; the deck's run below confirms that Activ, Metal2 and
Metal3 stay under.

Top, on the filled GDS of run 019
----------------------------------

The top's density run (``signoff/tektite_cem.drc-density.toml``, ``--only
drc``, three cores, 1,720 s in the DRC check, 29 minutes in all) went from
14 failing rules with 158 markers on the unfilled layout of run 010 to 9
rules with one marker each::

    FAIL  drc          3 of 12 items passed, 1720 s
            fail rule/AFil.g: Min. global Activ density [%]: 35.00
            fail rule/M2.j: Min. global Metal2 density [%]: 35.00
            fail rule/M3.j: Min. global Metal3 density [%]: 35.00
            fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00
            fail rule/AFil.g2 at (399.76, 399.37), M2Fil.h to M5Fil.h at (399.76, 399.37)

Metal1, Metal4, Metal5 and TopMetal1 now pass globally, and every window
passes but the southwest one, which holds the empty keep-out. The top's
normal DRC and LVS passed on the same GDS in the sign-off of run 019.

Not met
-------

* TM2.c (TopMetal2 at least 25%) fails at both levels and stays failed. The
  block leaves TopMetal2 to the chip, which joins the TopMetal1 straps from
  it, so the rule can only be judged on the chip.
* At the top, Activ, Metal2 and Metal3 stay under 35% globally. The top's
  own area would need about 40% on each; denser fill in the partitions is
  the likelier way out. The window rules fail only in the southwest window,
  which holds the empty keep-out and can only be judged with the process
  monitor in place.
* The SRAM macros are not filled. Their own shapes count towards the
  densities, and the margins of Metal2 and Metal3 (0.37 and 0.32 points) are
  small, so a partition whose routing thins out may need denser fill.
* The kit's extra rules, which hold the fill's width and space, were not run.
* The extraction of the sign-off and of the flow reads the DEF, which has no
  fill, so the fill's coupling is not in the timing. It slows data and clock
  wires alike, so neither check is measured with it: setup keeps over 1 ns
  at the slow corner, and hold +0.080 ns at the fast corner at the top.
