Run 007: estimation values by level (trial)
===========================================

:doc:`005-estimation-values` leaves the Metal4 capacitance outside the 10%
target at both levels, because one set of values serves a partition whose
Metal4 is 16% full and a top that fills over 40% of it. This trial gives
each level its own values, fitted on run 006 in the same way.

The flow reads one ``rc.tcl`` for both levels, so the trial was run by hand
at 59a7ce3 with the changes of runs 005 and 006. The technology set-up's
``rc.tcl`` was overwritten with the partition's values before the
partition's synthesis and layout, and with the top's values before the top's.
The top was then built with ``make -o`` on the partition's views, so that the
partition was not built again. The check ran once for each level with
``--levels`` and that level's values in ``--rc``.

.. list-table:: Values of the trial (ohm/um, fF/um)
   :header-rows: 1

   * - Value
     - Partition
     - Top
   * - Metal2 to Metal5 R
     - 0.44
     - 0.44
   * - Metal2, Metal3, Metal4, Metal5 C
     - 0.150, 0.162, 0.135, 0.149
     - 0.158, 0.177, 0.181, 0.125
   * - signal wire R, C
     - 0.53, 0.150
     - 0.57, 0.180
   * - clock wire R, C
     - 0.58, 0.150
     - 0.58, 0.180

.. list-table:: Estimate against extraction
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - worst layer R
     - +0.3%
     - +0.1%
   * - worst layer C
     - -2.9% (Metal4)
     - -3.5% (Metal4)
   * - wire delay median
     - 0.988
     - 0.999
   * - median without constant nets
     - 1.007
     - 1.054

Both levels pass the correlation check with margin, and the flow margins
hold at every stage (placement +1.166 and +1.326 ns, routed +1.049 and
+1.209 ns, fast-corner hold +0.130 and +0.114 ns). The values fitted on run
006 came within 3.5% of the trial's own extraction, so they carry over from
one run to the next far better than one set for both levels.

To adopt this, the technology set-up would write one file of estimation
values for each level, and the layout stages, synthesis and the correlation
check would each read the file of their level. These parts lie outside the
technology set-up and were not changed. The flat timing check and sign-off
were not run on this trial.
