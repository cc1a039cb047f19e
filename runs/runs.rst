Runs
====

One row per run and level. WNS and TNS are slow-corner setup, hold is
fast-corner hold; figures before the clock tree use ideal clocks. Area is the
standard-cell area from the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - e7019bd
     - ``cem_partition``
     - synthesis, W = 16 to 20
     - +0.763 (W = 17, estimate)
     - 0
     - not timed
     - 
     - 
     - 
   * - 002
     - 68a1a6a
     - ``cem_partition``
     - detailed placement, global-route trial
     - +1.174
     - 0
     - not timed
     - 0
     - not routed
     - 309,549
   * - 002
     - 68a1a6a
     - ``tektite_cem``
     - detailed placement, global-route trial
     - +0.889 (route trial -1.361)
     - 0 (route trial -10.4)
     - not timed
     - 0
     - not routed
     - 
   * - 004
     - 59a7ce3
     - ``cem_partition``
     - routed
     - +0.542
     - 0
     - +0.133
     - 2 tracks
     - 0
     - 343,268
   * - 004
     - 59a7ce3
     - ``tektite_cem``
     - routed
     - +0.755
     - 0
     - +0.119
     - 73 tracks
     - 0
     - 427,797
   * - 005
     - 59a7ce3, changed
     - ``cem_partition``
     - routed
     - +1.180
     - 0
     - +0.129
     - 1 track
     - 0
     - 337,821
   * - 005
     - 59a7ce3, changed
     - ``tektite_cem``
     - routed
     - +1.035
     - 0
     - +0.107
     - 49 tracks
     - 0
     - 425,128
   * - 006
     - 59a7ce3, changed
     - ``cem_partition``
     - routed
     - +0.756
     - 0
     - +0.138
     - 3 tracks
     - 0
     - 338,322
   * - 006
     - 59a7ce3, changed
     - ``tektite_cem``
     - routed
     - +1.050
     - 0
     - +0.119
     - 110 tracks
     - 0
     - 425,235
   * - 007
     - 59a7ce3, changed
     - ``cem_partition``
     - routed, trial
     - +1.049
     - 0
     - +0.130
     - 2 tracks
     - 0
     - 336,357
   * - 007
     - 59a7ce3, changed
     - ``tektite_cem``
     - routed, trial
     - +1.209
     - 0
     - +0.114
     - 49 tracks
     - 0
     - 423,900
   * - 008
     - 150e65f, changed
     - ``cem_partition``
     - routed
     - +0.756
     - 0
     - +0.138
     - 3 tracks
     - 0
     - 338,322
   * - 008
     - 150e65f, changed
     - ``tektite_cem``
     - routed
     - +1.166
     - 0
     - +0.114
     - 61 tracks
     - 0
     - 424,475
   * - 009
     - b4ee76c
     - ``cem_partition``
     - routed
     - +1.049
     - 0
     - +0.130
     - 2 tracks
     - 0
     - 336,357
   * - 009
     - b4ee76c
     - ``tektite_cem``
     - routed
     - +1.118
     - 0
     - +0.120
     - 97 tracks
     - 0
     - 424,978

   * - 010
     - 0dbbc2d
     - ``cem_partition``
     - sign-off, SIGNOFF PASS
     - +1.064
     - 0
     - +0.124
     - 2 tracks
     - 0
     - 336,357
   * - 010
     - 0dbbc2d
     - ``tektite_cem``
     - sign-off, SIGNOFF PASS
     - +1.122
     - 0
     - +0.115
     - 97 tracks
     - 0
     - 424,978
   * - 011
     - 0dbbc2d
     - ``cem_partition``
     - layout of run 010, kit's extra DRC rules and density rules
     - 
     - 
     - 
     - 
     - extra: 0, density: 8 rules
     - 336,357
   * - 011
     - 0dbbc2d
     - ``tektite_cem``
     - layout of run 010, kit's extra DRC rules and density rules
     - 
     - 
     - 
     - 
     - extra: 0, density: 14 rules
     - 424,978

Runs 005 to 008 ran with the changes that their records describe. From run
004 on, the figures are those of the final layout, overflow is that of the
last global route, and area is the placer's standard-cell area at the ECO
stage.

Records: :doc:`001-sizing`, :doc:`002-placement`, :doc:`003-mutants`,
:doc:`005-estimation-values`, :doc:`006-regions-and-reset`,
:doc:`007-estimates-by-level`, :doc:`009-estimates-per-level`,
:doc:`010-signoff`, :doc:`011-drc-extra-density`. Sign-off figures of run
010 are the sign-off command's own (extracted, every mode and corner);
``runs/signoff/`` holds its report lines.
