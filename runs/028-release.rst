Run 028: release 1.1
====================

Release 1.1 is commit 98289eb. Against release 1.0 it fills the top's
Metal4 0.45 um apart (run 027), adds the ``drive_slot_read`` bench run, and
adds ``make antenna-strict``. Each step below ran in a fresh clone of the
commit with an empty build folder and a HOME of its own, with eight threads
(the make default), one after the other.

.. list-table:: Steps
   :header-rows: 1

   * - Command
     - Wall time
     - Exit status
     - Outcome
   * - ``make signoff``
     - 17 min
     - 0
     - SIGNOFF PASS ``cem_partition``, SIGNOFF OPEN ``tektite_cem`` (goals),
       record 15 of 15 and 16 of 16, every project check passed
   * - ``make views``
     - 2 min
     - 0
     - both hand-off sets, ``check-views`` and the chip floorplan check
       passed
   * - ``make equiv-routed-partition``
     - under 1 min
     - 0
     - 991 compare points proved, 0 not proved
   * - ``signoff run signoff/cem_partition.toml --release``
     - 5 min
     - 0
     - SIGNOFF PASS
   * - ``signoff run signoff/tektite_cem.toml --release``
     - 7 min
     - 1
     - SIGNOFF FAIL, only on the same goal, which a release may not leave
       open
   * - ``make drc-density``, eight cores
     - 18 min
     - 2
     - TM2.c fails at both levels, nothing else
   * - ``make drc-extra``, eight cores
     - 23 min
     - 0
     - PASS at both levels
   * - ``make antenna-strict``
     - 15 min
     - 0
     - 0 markers at both levels

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  bench        14 of 14 items passed, 27 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN tektite_cem (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL tektite_cem (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The open goal is the lock's aspect ratio, whose formula names ``width_um``
and ``height_um``, figures that the sign-off does not measure
(``signoff/pending``). The record checks compare every figure with those
that run 024 wrote to ``runs/signoff.csv``, and all agree. The top's bench
now has 14 items, with ``test=drive_slot_read``.

The final DEFs of both levels, the hand-off netlists, Liberty, LEF, SPEF and
SDC files are byte for byte those of release 1.0 (run 026). The partition's
GDS differs only in its date records, and the top's GDS in its Metal4 fill.
The project checks print the same figures as in run 026. The README of
release 1.0 gave the partition's starting utilization as 53.08%, a figure of
the earlier build of commit 8ebcdfd; run 026 printed 53.05%, as this run
does. ``runs/signoff/`` holds the report lines of both levels.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - ``cem_partition``
     - ``tektite_cem``
   * - sign-off setup, slow corner (ns)
     - +1.066
     - +1.235
   * - sign-off hold, fast corner (ns)
     - +0.137
     - +0.105
   * - static IR drop, VDD
     - 0.051%
     - 1.092%
   * - power, typical (mW)
     - 6.10
     - 52.2
   * - cell area (um2)
     - 339,556
     - 424,423
   * - cells at synthesis
     - 17,141
     - 14,852
   * - flow margins: synthesis, placement, clock tree, routed (ns)
     - +0.855, +0.913, +1.027, +1.057
     - +0.722, +1.322, +1.223, +1.240
   * - wire delay median, estimated over extracted
     - 1.088
     - 1.045
   * - worst layer against extraction
     - 4.2% (Metal5 C)
     - 8.4% (Metal4 C)
   * - clock spread at the registers, slow corner (ns)
     - 0.117
     - 0.177 (``core_clk``)

Flat timing gives setup +1.057 ns (``func``) and +3.026 ns (``shift``) and
hold +0.105 ns, the partition ports 0.926 ns in and 1.026 ns out at most,
and the two levels' drops 1.144% on VDD together. The top's model agrees
with flat timing on the views' parasitics within 9 ps at the slow corner
and 3 ps at the fast one.

DRC beyond the release
----------------------

A release of over 10,000 cells leaves out the kit's extra rules, and the
sign-off configurations leave out density. Both ran in the release clone,
where the partition's sign-off had passed on the same GDS file, so the
top's runs took the partition as a black box.

.. code-block:: text

    cem_partition.drc-density:  FAIL  drc  3 of 4 items passed, 212 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1172.88, 243.81) in cem_partition
    tektite_cem.drc-density:    FAIL  drc  3 of 4 items passed, 840 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1502.76, 1005.48) in tektite_cem
        note: black boxes, not checked inside: cem_partition (passed in build/signoff/cem_partition/report.json)
    cem_partition.drc-extra:    PASS  drc  3 of 3 items passed, 773 s
    tektite_cem.drc-extra:      PASS  drc  3 of 3 items passed, 610 s
        note: black boxes, not checked inside: cem_partition (passed in build/signoff/cem_partition/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

TopMetal2 is left to the chip by the requirements, so the block draws
nothing on it, and TM2.c can't pass at the block. M4Fil.h, which failed in
runs 025 and 026, passes.

Not run
-------

- The typical corner is not judged by the project's checks, and fill is not
  in the extraction (see the integration notes, Views).
- The strict antenna run reads the block alone, so the chip's nets to the
  block's pins are not checked.
