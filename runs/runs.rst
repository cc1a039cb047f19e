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
     - 4b82395 to f2cabfb
     - ``tektite_cem``
     - global route trials of the floorplan
     - 
     - 
     - 
     - 97 to 1 tracks (first route)
     - not routed
     - 
   * - 012
     - ec09270
     - ``cem_partition``
     - sign-off, SIGNOFF PASS
     - +1.101
     - 0
     - +0.134
     - 0
     - 0
     - 338,450
   * - 012
     - ec09270
     - ``tektite_cem``
     - sign-off, FAIL (ir, goals)
     - +1.207
     - 0
     - +0.057
     - 6 tracks
     - 0
     - 426,180
   * - 013
     - f2cabfb
     - ``cem_partition``
     - sign-off, SIGNOFF PASS
     - +1.101
     - 0
     - +0.134
     - 0
     - 0
     - 338,450
   * - 013
     - f2cabfb
     - ``tektite_cem``
     - sign-off, SIGNOFF OPEN (goals)
     - +1.181
     - 0
     - +0.069
     - 3 tracks
     - 0
     - 421,570
   * - 014
     - 906b16e
     - ``cem_partition``
     - sign-off, SIGNOFF PASS
     - +1.170
     - 0
     - +0.134
     - 0
     - 0
     - 338,170
   * - 014
     - 906b16e
     - ``tektite_cem``
     - sign-off, SIGNOFF OPEN (goals)
     - +1.103
     - 0
     - +0.080
     - 2 tracks
     - 0
     - 424,650
   * - 016
     - 0dbbc2d
     - ``cem_partition``
     - layout of run 010, kit's extra DRC rules and density rules
     - 
     - 
     - 
     - 
     - extra: 0, density: 8 rules
     - 336,357
   * - 016
     - 0dbbc2d
     - ``tektite_cem``
     - layout of run 010, kit's extra DRC rules and density rules
     - 
     - 
     - 
     - 
     - extra: 0, density: 14 rules
     - 424,978
   * - 017
     - 02be6e5
     - ``cem_partition``
     - make signoff in a clean clone, SIGNOFF PASS
     - +1.170
     - 0
     - +0.134
     - 0
     - 0
     - 338,170
   * - 017
     - 02be6e5
     - ``tektite_cem``
     - make signoff in a clean clone, SIGNOFF OPEN (goals)
     - +1.103
     - 0
     - +0.080
     - 2 tracks
     - 0
     - 424,648
   * - 018
     - ee85c42
     - ``cem_partition``
     - layout of run 014 with the GDS fill: density, DRC and LVS
     - 
     - 
     - 
     - 
     - density: TM2.c only; DRC 0
     - 338,170
   * - 018
     - e17626b
     - ``tektite_cem``
     - GDS of run 019, density rules
     - 
     - 
     - 
     - 
     - density: 9 rules, one marker each
     - 424,648
   * - 019
     - e17626b
     - ``cem_partition``
     - make signoff in a clean clone, with fill, SIGNOFF PASS
     - +1.170
     - 0
     - +0.134
     - 0
     - 0
     - 338,170
   * - 019
     - e17626b
     - ``tektite_cem``
     - make signoff in a clean clone, with fill, SIGNOFF OPEN (goals)
     - +1.103
     - 0
     - +0.080
     - 2 tracks
     - 0
     - 424,648
   * - 020
     - 9f49d6b
     - both
     - hand-off views of both levels, per-corner extraction; no sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - 021
     - 53eb844
     - ``tektite_cem``
     - LEF abstract read back in a chip floorplan (``make views-check-top``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 022
     - 7dceb83
     - ``tektite_cem``
     - Liberty port arcs against flat timing (``make liberty-compare``), chip
       constraints
     - 
     - 
     - 
     - 
     - 
     - 
   * - 023
     - 40c5504
     - ``tektite_cem``
     - layout and views, sign-off slack and electrical checks only
     - +1.178
     - 0
     - +0.122
     - 0
     - 
     - 
   * - 024
     - e188e63
     - ``cem_partition``
     - estimation values refitted with the kit's vias, density 50%; sign-off
       in the build, SIGNOFF PASS
     - +1.066
     - 0
     - +0.137
     - 0
     - 0
     - 339,556
   * - 024
     - e188e63
     - ``tektite_cem``
     - estimation values refitted with the kit's vias; sign-off in the build,
       SIGNOFF OPEN (goals)
     - +1.235
     - 0
     - +0.105
     - 0
     - 0
     - 424,423
   * - 025
     - 4d7fca3
     - both
     - GDS fill by shape on the layouts of 37e2e3f: density, extra rules, DRC
       and LVS
     - 
     - 
     - 
     - 
     - density: TM2.c at both levels, M4Fil.h at the top; extra rules 0
     - 
   * - 026
     - be1fac3
     - ``cem_partition``
     - release 1.0: make signoff and make views in a clean clone, SIGNOFF
       PASS, and PASS with ``--release``
     - +1.066
     - 0
     - +0.137
     - 0
     - 0
     - 339,556
   * - 026
     - be1fac3
     - ``tektite_cem``
     - release 1.0: make signoff and make views in a clean clone, SIGNOFF
       OPEN (goals), and FAIL with ``--release`` on the same goal
     - +1.235
     - 0
     - +0.105
     - 0
     - 0
     - 424,423
   * - 027
     - ee94217
     - both
     - the top's Metal4 fill 0.45 um apart on the layouts of run 024:
       sign-off (PASS and OPEN, records unchanged), density, extra rules,
       antenna rules with late diodes
     - +1.066 / +1.235
     - 0
     - +0.137 / +0.105
     - 0
     - density: TM2.c at both levels; extra rules 0; antenna 0
     - 
   * - 028
     - 98289eb
     - ``cem_partition``
     - release 1.1: make signoff and make views in a clean clone, SIGNOFF
       PASS, and PASS with ``--release``
     - +1.066
     - 0
     - +0.137
     - 0
     - 0; density TM2.c
     - 339,556
   * - 028
     - 98289eb
     - ``tektite_cem``
     - release 1.1: make signoff and make views in a clean clone, SIGNOFF
       OPEN (goals), and FAIL with ``--release`` on the same goal
     - +1.235
     - 0
     - +0.105
     - 0
     - 0; density TM2.c
     - 424,423
   * - 029
     - 40aadba
     - ``cem_partition``
     - Liberty models as the worse of two writes, layout of release 1.1;
       sign-off in the build, SIGNOFF PASS
     - +1.066
     - 0
     - +0.137
     - 0
     - 0
     - 339,556
   * - 029
     - 40aadba
     - ``tektite_cem``
     - laid out again on the new partition models; sign-off in the build,
       SIGNOFF FAIL on ``record`` alone (a figure of the aspect goal not yet
       recorded)
     - +1.169
     - 0
     - +0.106
     - 1 track
     - 0
     - 428,021
   * - 030
     - 9b96d92
     - ``cem_partition``
     - reset rule and port budgets, least delays -0.5 and -0.6 ns, hold also
       repaired in shift; sign-off in the build, SIGNOFF PASS
     - +0.953
     - 0
     - +0.140
     - 0 (first route 4 tracks)
     - 0
     - 347,811
   * - 030
     - 9b96d92
     - ``tektite_cem``
     - reset rule and port budgets, laid out again on the new partition;
       sign-off in the build, SIGNOFF PASS
     - +0.875
     - 0
     - +0.103
     - 0
     - 0
     - 425,633
   * - 031
     - 07b0316
     - both
     - the tree repair moved into a hook of the team's tools; clock-tree
       stage rerun, DEFs and views byte-identical to release 1.1, no
       sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - 032
     - dd00bc2
     - ``cem_partition``
     - sign-off with the record check in the build and in a clean clone,
       SIGNOFF PASS, and PASS under the release bars
     - +0.953
     - 0
     - +0.140
     - 4 tracks over the adjusted capacity, free tracks left
     - 0
     - 347,811
   * - 032
     - dd00bc2
     - ``tektite_cem``
     - edge rows blocked, regions dropped before the tree, estimates refitted;
       SIGNOFF PASS, and PASS under the release bars; core_clk insertion
       2.315 ns over the 2.3 ns target
     - +1.089
     - 0
     - +0.142
     - 0 (first route 272 tracks)
     - 0
     - 422,285
   * - 033
     - 1399454
     - ``cem_partition``
     - clock ports without port buffers, models 5 ps further out; sign-off
       with the record check in the build, SIGNOFF PASS; mean insertion
       1.359 ns
     - +1.034
     - 0
     - +0.140
     - 2 tracks over the adjusted capacity, none short of tracks
     - 0
     - 349,970
   * - 033
     - 1399454
     - ``tektite_cem``
     - laid out again on the new partition views; sign-off with the record
       check in the build, SIGNOFF PASS; mean insertion 2.026 ns
     - +1.059
     - 0
     - +0.139
     - 0 (first route 302 tracks)
     - 0
     - 424,770
   * - 034
     - 69b1e41
     - both
     - release 1.2: ``make signoff`` in a clean clone, SIGNOFF PASS at both
       levels and under the release bars, every project check passed;
       figures and DEFs equal to run 033's
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 424,770
   * - 035
     - abddf3e
     - both
     - ``make signoff`` and ``make views`` in a clean clone of the commit
       that records release 1.2: exit 0, SIGNOFF PASS at both levels and
       under the release bars, every project check passed, DEFs and figures
       equal to run 034's
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 424,770
   * - 036
     - cd076ea
     - both
     - reset runs on release 1.2: first resets of two cycles and slow
       converter clocks fail (5 of 6, and the 2-cycle gate-level run), resets
       of one domain in mid-traffic pass; sign-off bench, coverage, mutants
       and gate simulation rerun, figures of run 034
     - 
     - 
     - 
     - 
     - 
     - 
   * - 037
     - aae31a7
     - both
     - release 1.3: the ECO on the routed top (71 cells, no start cell
       moved, resized or removed); ``make signoff`` in a clean clone, SIGNOFF
       PASS at both levels and under the release bars, ``frozen`` included;
       every project check passed but ``eco-views-compare`` (the top's
       Liberty port arcs moved by up to 28 ps), so exit 2; partition DEF and
       views equal to run 034's
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 425,359
   * - 038
     - b6d00e6
     - both
     - ``make signoff`` and ``make views`` in a clean clone of the commit
       that records release 1.3: SIGNOFF PASS at both levels and under the
       release bars, the project checks as in run 037 (exit 2 on
       ``eco-views-compare`` alone), the ECO runs pass; DEFs and figures
       equal to run 037's
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 425,359
   * - 039
     - f3c59fa
     - both
     - ``make signoff`` and ``make views`` in a clean clone, the ECO stage's
       cell edits in a file of their own (ECO'd DEF unchanged): verdicts as
       run 037; the held-wire trial (37 port-path nets changed, against 29
       for the ECO) and release 1.2's models on the ECO'd top (optimistic by
       up to 18 ps)
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 425,359
   * - 040
     - c05947d
     - both
     - as run 039, with ``conv_reset_between_edges`` in the reset-alone runs
       and the formal comparison of the flush control's fault
       (``eco-flush-fault``)
     - +1.034 / +1.059
     - 0
     - +0.140 / +0.139
     - as run 033
     - 0
     - 349,970 / 425,359
   * - 041
     - ed423dd
     - both
     - working build of release 1.4: RTL with release 1.3's fix, the top
       laid out again with clock gates on its memories, the tie-net split
       and refitted wire estimates; SIGNOFF PASS at both levels in full runs,
       every project check passes; the partition as release 1.2
     - +1.034 / +0.916
     - 0
     - +0.140 / +0.139
     - 2 / 1 tracks
     - 0
     - 349,970 / 395,145
   * - 042
     - 7be86fa
     - both
     - ``make signoff`` and ``make views`` in a clean clone, release 1.4:
       SIGNOFF PASS at both levels, in full runs and under the release bars,
       every project check passes (exit 0); DEFs equal to run 041's
     - +1.034 / +0.916
     - 0
     - +0.140 / +0.139
     - 2 / 1 tracks
     - 0
     - 349,970 / 395,145
   * - 043
     - d369597
     - both
     - as run 042, in a clean clone of the commit that records release 1.4:
       exit 0, DEFs equal to run 042's
     - +1.034 / +0.916
     - 0
     - +0.140 / +0.139
     - 2 / 1 tracks
     - 0
     - 349,970 / 395,145
   * - 044
     - 62ce134
     - both
     - ``make signoff`` and ``make views`` in a clean clone, the top laid out
       again with the reset repairs: SIGNOFF PASS for the partition, the top
       failed only its record check (figures moved), every project check
       passes; figures then recorded; the partition as release 1.2
     - +1.034 / +1.031
     - 0
     - +0.140 / +0.136
     - 2 / 1 tracks
     - 0
     - 349,970 / 398,060
   * - 045
     - 7c1da67
     - both
     - ``make signoff`` and ``make views`` in a clean clone, release 1.5:
       SIGNOFF PASS at both levels, in full runs and under the release bars,
       every project check passes (exit 0); DEFs equal to run 044's
     - +1.034 / +1.031
     - 0
     - +0.140 / +0.136
     - 2 / 1 tracks
     - 0
     - 349,970 / 398,060
   * - 046
     - a160eca
     - ``tektite_cem``
     - the sign-off command's function checks in a clean clone: every check
       passes, mutants 28 of 30 and 17 of 20; ``make flush-overlap`` fails
       on the design (a listed miss)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 047
     - 71a3f4f to dc9050c
     - both
     - working build: the top laid out again with the second reset repairs,
       ``make signoff`` (the top failed only its record check, figures
       moved; every project check passes), then the top's sign-off with the
       record; the partition as release 1.2
     - +1.034 / +1.034
     - 0
     - +0.140 / +0.134
     - 2 / 1 tracks
     - 0
     - 349,970 / 405,798
   * - 048
     - 8b9feb3
     - both
     - ``make signoff`` and ``make views`` in a clean clone, release 1.6:
       SIGNOFF PASS at both levels, in full runs and under the release bars,
       every project check passes (exit 0); DEFs equal to run 047's
     - +1.034 / +1.034
     - 0
     - +0.140 / +0.134
     - 2 / 1 tracks
     - 0
     - 349,970 / 405,798
   * - 049
     - 0ed61ac
     - both
     - ``make signoff`` and ``make views`` in a clean clone, release 1.6's
       RTL and flow with capture starts during runs in the bench: SIGNOFF PASS
       at both levels in full runs and under the release bars; exit 2 on the
       flush-fault reach task's time-out alone, which passed in 418 s at
       9c50b25 with a longer time-out; figures equal to run 048's
     - +1.034 / +1.034
     - 0
     - +0.140 / +0.134
     - 2 / 1 tracks
     - 0
     - 349,970 / 405,798
   * - 050
     - 82b03d7
     - both
     - ``make signoff`` and ``make views`` in a clean clone: SIGNOFF PASS at
       both levels, in full runs and under the release bars, every project
       check passes (exit 0); DEFs equal to run 049's
     - +1.034 / +1.034
     - 0
     - +0.140 / +0.134
     - 2 / 1 tracks
     - 0
     - 349,970 / 405,798

Runs 005 to 008 ran with the changes that their records describe. From run
004 on, the figures are those of the final layout, overflow is that of the
last global route, and area is the placer's standard-cell area at the ECO
stage. From run 012 on, the WNS and hold columns are the sign-off command's
own figures (extracted, every mode and corner), and area is its cell area.
Run 011 timed the trials at global route only. Runs 020 to 022 built and
checked views on existing layouts, so their timing columns stay empty. Run
023 ran the sign-off
command's slack and electrical checks alone, so it has no DRC count or area.

Records, by title: Run 001: multiplier width at the first synthesis; Run
002: first placement of both levels; Run 003: mutants and coverage; Run 005:
estimation values fitted to extraction; Run 006: repair buffers in the
placement regions, and the shift reset bound; Run 007: estimation values by
level (trial); Run 009: estimation values per level; Run 010: full sign-off
of both levels; Run 011: the top's global route; Run 012 and 013: estimates
at the slow corner, clock trees, supply and port paths; Run 015: tests for
the surviving mutants; Run 016: the kit's extra and density rules; Run 017:
sign-off from a clean clone; Run 018: metal and Activ fill; Run 019:
sign-off from a clean clone, with fill; Run 020: hand-off views of both
levels; Run 021: the top's LEF around the process monitor's keep-out; Run
022: the top's Liberty model against flat timing; Run 023: the top's last
global route; Run 024: estimation values with the kit's via resistance; Run
025: fill density at the top; Run 026: release 1.0; Run 027: Metal4 fill
at the top; Run 028: release 1.1; Run 029: Liberty models against the
sign-off; Run 030: one reset rule and one set of partition port budgets;
Run 031: clock-tree repair as a hook; Run 032: both levels signed off, and
the top's clock insertion over its target; Run 033: clock ports without
buffers; Run 034: release 1.2; Run 036: reset runs on release 1.2; Run
037: release 1.3, the flush control's reset as an ECO on the routed top; Run
039: the ECO's port arcs, a trial with held wires, the flush control's
faults; Run 041: release 1.4, power and area at the top; Run 042: release
1.4; Run 044: reset repairs at the top; Run 045: release 1.5; Run 046: a run
for survivor 16, and the flush fault it found; Run 047: resets, second
pass; Run 048: release 1.6; Run 049: capture starts during runs (also run 050). ``runs/signoff/`` holds the sign-off report
lines of run 048.
