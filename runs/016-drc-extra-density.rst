Run 016: the kit's extra and density rules
==========================================

The sign-off configurations leave two parts of the kit's DRC deck out, as a
release of over 10,000 cells does. These are the extra rules and the density
rules, which are written for a filled layout. We ran both on the routed
layouts of run 010 (commit 0dbbc2d), with the drc check alone and a separate
output folder for each run. The GDS, the DEF and the partition's views and
sign-off report were first copied out of the build folder, so that a rebuild
could not change them during the runs. Their checksums equal the inputs of
the run 010 sign-off reports.

The extra rules pass at both levels. The density rules fail at both levels,
because the flow draws no fill.

Extra rules
-----------

The first run used a copy of the top's configuration that reads the copied
files and sets ``extra_rules = true``. ``make drc-extra`` then ran the
committed configurations (``signoff/*.drc-extra.toml``) on the same files,
the partition first::

    signoff 1.6d: tektite_cem (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1538 s
            note: black boxes, not checked inside: cem_partition (passed in .../signoff/cem_partition/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Cores
     - drc check (s)
     - Result
   * - ``tektite_cem``
     - copy of ``tektite_cem.toml``
     - 4
     - 1,538 (25 min 41 s in all)
     - PASS, 862 rules, no marker
   * - ``cem_partition``
     - ``signoff/cem_partition.drc-extra.toml``
     - 4
     - 1,810
     - PASS, 862 rules, no marker
   * - ``tektite_cem``
     - ``signoff/tektite_cem.drc-extra.toml``
     - 4
     - 1,273
     - PASS, 862 rules, no marker

``make drc-extra`` took 51 min 30 s for both levels. Without the extra rules
the deck runs 590 rules. The top's run takes the partition as a black box and
accepts it on its passing sign-off run, so the shapes inside the partition
are judged by the partition's own run on the same GDS. The SRAMs are the
kit's black boxes at both levels.

Density rules
-------------

Each level ran with ``density = true`` added to a copy of its configuration,
on two cores. The partition's run took 953 s and the top's 2,824 s::

    signoff 1.6d: cem_partition (block, ihp-sg13g2)
    FAIL  drc          3 of 11 items passed, 953 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1172.88, 243.81) in cem_partition
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1172.88, 243.81) in cem_partition
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1172.88, 243.81) in cem_partition

    signoff 1.6d: tektite_cem (block, ihp-sg13g2)
    FAIL  drc          3 of 17 items passed, 2824 s
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (399.76, 399.37) in tektite_cem
            fail rule/M1Fil.h: 11 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (399.76, 799.37) in tektite_cem, (799.76, 399.37) in tektite_cem, (1999.76, 399.37) in tektite_cem and 8 more
            fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1999.76, 1611.59) in tektite_cem, (1599.76, 1611.59) in tektite_cem, (399.76, 1611.59) in tektite_cem and 32 more

The partition fails eight global rules, which are Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2. The top fails the same eight and six window rules.
No maximum was exceeded, and GatPoly passes at both levels. ``make
drc-density`` then ran the committed configurations on four cores (746 s and
2,352 s, 51 min 44 s in all). It gave the same markers at both levels and
ended with an error, as it should.

.. list-table:: Global density, in % of the outline
   :header-rows: 1

   * - Layer
     - Rule, minimum
     - ``cem_partition``
     - ``tektite_cem``
     - ``cem_partition`` with the kit's fill (trial)
   * - Activ
     - AFil.g, 35
     - 34.08
     - 31.39
     - 34.63
   * - GatPoly
     - GFil.g, 15
     - 23.74
     - 21.52
     - 24.07
   * - Metal1
     - M1.j, 35
     - 26.55
     - 24.99
     - 27.57
   * - Metal2
     - M2.j, 35
     - 14.43
     - 13.75
     - 22.66
   * - Metal3
     - M3.j, 35
     - 19.20
     - 17.64
     - 24.93
   * - Metal4
     - M4.j, 35
     - 14.90
     - 15.35
     - 24.76
   * - Metal5
     - M5.j, 35
     - 17.09
     - 14.38
     - 24.64
   * - TopMetal1
     - TM1.c, 25
     - 7.32
     - 7.00
     - 22.87
   * - TopMetal2
     - TM2.c, 25
     - 0
     - 0
     - 0

.. list-table:: Windows of 800 x 800 um under 25% at the top
   :header-rows: 1

   * - Rule
     - Windows
     - Lowest (%)
   * - AFil.g2 (Activ)
     - 1
     - 15.94
   * - M1Fil.h
     - 11
     - 13.21
   * - M2Fil.h
     - 35
     - 4.56
   * - M3Fil.h
     - 35
     - 6.68
   * - M4Fil.h
     - 33
     - 6.52
   * - M5Fil.h
     - 35
     - 4.96

Causes
------

- Neither layout holds any fill shapes. The fill stage (``flow/fill.tcl``)
  places only the kit's filler cells, and ``flow/gds.py`` streams the cells
  and macros as placed. The deck's log counts no polygon on any filler layer
  at either level. The filler cells carry Activ and GatPoly (37% and 36% of
  ``sg13g2_fill_8``), so Activ falls short only a little, but on metal they
  hold just the Metal1 rails (23%).
- TopMetal2 is left to the chip, so TM2.c can't pass in the block.
- At every window rule the lowest window is the southwest one, from (0, 0)
  to (800, 800). It holds the process monitor's keep-out, a 502.7 um square
  with no cell and no routing, so its Activ and metal belong to the chip.
- The partition is 487.62 um tall. The deck keeps only windows that lie
  inside the outline, and no 800 um window does, so the partition's window
  rules judged nothing.

Trial of the kit's fill
-----------------------

We ran the kit's fill scripts (Activ and GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2) on a copy of the partition's GDS. They fill only
inside a seal ring, so a temporary ring was drawn around the outline, with
no-fill shapes over the three SRAMs, and both were removed afterwards with
the TopMetal2 fill. The fill took 8 min 46 s on one core and 4 GB. The
sign-off command accepted the filled GDS against the database, and the 590
rules of the main deck found no marker in it. Each global density rose by
0.3 to 15.6 points, but none reached its minimum (last column above). The
scripts' metal patterns are squares of 1 um and 3.5 um at a spacing of 1.5
to 2 um. They cover at most about half of an empty area, and far less of the
gaps between wires.

Proposed fix
------------

- Add a fill step after the GDS is streamed, in each level's top cell. It
  would draw Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill on the
  kit's filler layers, inside the outline and outside the SRAMs, the
  partitions (at the top) and the keep-out. The kit's scripts need their own
  frame for this and denser metal patterns within the kit's filler rules
  (MFil). The trial shows that the defaults are not enough.
- The fill is then in the GDS only, so extraction does not see it. Its
  coupling must be bounded before the timing figures are taken as final.
  OpenROAD's ``density_fill`` with the platform's ``fill.json`` would put the
  metal fill into the database, where extraction and the routing check see
  it, but it draws no Activ.
- TM2.c and the southwest windows depend on the chip's own wiring and fill,
  and can't pass in the block. The density rules therefore stay off in the
  sign-off configurations, and the chip needs the figures above.

Not run
-------

- The density rules on a filled top, and any fill at the top.
- LVS, the routing check and timing on the filled partition.
- The extra rules inside the partition as part of the top, which the
  sign-off command leaves to the partition's own run, and inside the SRAMs.

``make drc-extra`` and ``make drc-density`` rerun these checks from the
project root on the current build, each level in its own folder under
``build/drc/``. The top's runs need the partition's passing sign-off run in
``build/signoff/cem_partition``.
