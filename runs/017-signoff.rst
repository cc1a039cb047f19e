Run 017: sign-off from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit 02be6e5 with an empty build
folder and an empty HOME: synthesis, both levels to GDS, the sign-off
command on the partition and then on the top, each in full, and the
project's checks. It took 24 minutes and ended with exit status 0. The
clone has no lock folder beside it, so the lock check had nothing to
compare there; it passed in the build folder of run 014.

Every figure equals run 014, built at 906b16e, whose figures the clone's
commit records in ``runs/signoff.csv``, and both record checks passed
(15 and 16 items).

.. code-block:: text

    SIGNOFF PASS cem_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN tektite_cem (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
    OPEN  goals        2 of 3 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ...

The open goal is the lock's aspect ratio, whose formula names ``width_um``
and ``height_um``; the sign-off measures ``die_width_um`` and
``die_height_um``. It stands in ``signoff/pending``. The die is 3,005.76 x
2,010.96 um, 1.495 wide to tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cem_partition``
     - ``tektite_cem``
   * - setup slack, slow corner
     - +1.170 ns
     - +1.103 ns
   * - hold slack, fast corner
     - +0.134 ns
     - +0.080 ns
   * - static drop
     - 0.056%
     - 0.848%
   * - cell area
     - 338,170 um2
     - 424,648 um2
   * - synthesized cells
     - 17,123
     - 14,849
   * - power
     - 5.84 mW
     - 51.34 mW

The project's checks all passed: scan shift, the four-state reset check,
flat timing (setup +1.077 ns, hold +0.080 ns, partition 0's ports 2.159 ns
in and 2.079 ns out against 2.2), flow margins, flow correlation, skew and
insertion (top ``core_clk`` spread 0.184 ns, partition 0.104 ns, 0.254 ns
between the levels), IR split (0.886% together), latency (13 cycles) and the
floorplan check. ``runs/signoff/`` holds both runs' report lines.

Not run here: the kit's extra and density DRC rules (run 016) and the
routed netlist's equivalence proof (``make equiv-routed-partition``).
