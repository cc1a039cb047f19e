Run 034: release 1.2
====================

Release 1.2 is commit 69b1e41. Against release 1.1 it carries the current
lock, the release table, the tree repair in a hook, hand-off models that are
never optimistic against the sign-off, one reset rule, one set of partition
port budgets and new layouts of both levels (Runs 029 to 033). Each step
below ran in a fresh clone of the commit with an empty build folder and a
HOME of its own, with eight threads (the make default), on a machine with
15 cores.

.. list-table:: Steps
   :header-rows: 1

   * - Command
     - Wall time
     - Exit status
     - Outcome
   * - ``make signoff``
     - 50 min
     - 0
     - both levels laid out from nothing with their views; SIGNOFF PASS
       ``cem_partition`` (30 passed, record 15 of 15) and ``tektite_cem``
       (31 passed, levels and record 17 of 17 included); SIGNOFF PASS at both
       levels under ``--release``; all 13 project checks passed
   * - ``make views``
     - under 1 min
     - 0
     - both hand-off sets, ``check-views`` and the chip floorplan check
       passed
   * - ``make drc-density``, four cores
     - 26 min
     - 2
     - TM2.c (global TopMetal2 density, one marker) fails at both levels,
       nothing else
   * - ``make drc-extra``, four cores
     - 33 min
     - 0
     - the kit's extra rules pass at both levels
   * - ``make antenna-strict``
     - 24 min
     - 0
     - 0 markers at both levels

The three DRC steps ran side by side after ``make views``.

.. code-block:: text

    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tektite_cem: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tektite_cem: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the full runs, the last two the release bars. The
record checks compare the main figures with those that the build of run 033
wrote to ``runs/signoff.csv``, and all agree; the final DEFs of both levels
are byte for byte those of that build. ``runs/signoff/`` holds the report
lines of both levels, and ``runs/clock_trees.rst`` and
``runs/flow_margins.rst`` the tables that this run wrote.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - ``cem_partition``
     - ``tektite_cem``
   * - sign-off setup, slow corner (ns)
     - +1.034
     - +1.059
   * - sign-off hold, fast corner (ns)
     - +0.140
     - +0.139
   * - static IR drop, VDD and VSS
     - 0.042%, 0.042%
     - 0.283%, 0.315%
   * - power, typical (mW)
     - 5.96
     - 51.6
   * - cell area (um2)
     - 349,970
     - 424,770
   * - cells at synthesis
     - 17,141
     - 14,852
   * - flow margins: synthesis, placement, clock tree, routed (ns)
     - +0.855, +0.913, +0.994, +1.028
     - +0.722, +0.837, +0.625, +0.899
   * - wire delay median, estimated over extracted
     - 1.071
     - 1.087
   * - worst layer against extraction
     - +7.2% (Metal5 C)
     - +4.7% (Metal4 C)
   * - mean ``core_clk`` insertion, slow corner (ns)
     - 1.359 (limit 1.6)
     - 2.026 (limit 2.3)
   * - clock spread at the registers, slow corner (ns)
     - 0.125
     - 0.110 ``core_clk``, 0.029 ``conv_clk``, 0.046 ``axi_clk``
   * - last global route
     - 2 tracks over the adjusted capacity on 2 gcell edges, none short of
       tracks
     - none (first routes 302 tracks)

Flat timing gives setup +0.865 ns (``func``) and +3.087 ns (``shift``) and
hold +0.139 ns in both modes; the partition ports use at most 1.158 ns in
and 0.774 ns out of their 2.2 ns (partition 0). Both levels' drops together
are 0.325% on VDD and 0.357% on VSS. The widest gap between a partition
register and a top register is 0.226 ns (limit 0.5 ns). The latency is 13
core cycles on all 160 slots, the routed partition's netlist is proved on
991 of 991 compare points, and the Liberty comparison finds no optimistic
arc at either level on either extraction; the top's models are up to 201 ps
pessimistic (Integration notes, Liberty). Mutants caught: top 29 of 30 and
17 of 20, partition 29 of 30 and 20 of 20; coverage of lines and branches:
top 99.9% and 99.0%, partition 100% and 99.4%.

TopMetal2 is left to the chip (Integration notes, Fill and density), so
TM2.c is the one rule of the density decks that the block does not meet.
