Run 031: clock-tree repair as a hook
====================================

The clock-tree stage called the router's own repair of the built tree from
``flow/cts.tcl``. OpenROAD has no such command, and the layout's scripts must
keep to OpenROAD's commands. This run moves the call into a hook under
``tools/`` and shows that the layouts do not change.

Cause
-----

We listed every command that the router knows and OpenROAD does not (both
tools' ``info commands``, 126 names) and searched the layout's scripts, their
settings and the check scripts for each. Only the tree repair in
``flow/cts.tcl`` was found.

Fix
---

``flow/cts.tcl`` sources the file that ``CTS_HOOK`` names, right after the
tree is built, and skips the step when it is empty. The make include of the
team's tools sets ``CTS_HOOK`` to ``tools/cts_hook.tcl``, which holds the
repair with the level's ``cts_max_slew`` and ``cts_max_skew``. The hook is an
input of the clock-tree stage, so a change to it reruns the stage.

Results
-------

``make THREADS=8 layout views`` in the main build folder, with the stage
script and the hook of commit 07b0316, reran the clock-tree stage of both levels. Both
``7_cts.def`` files came out with the same content, so no later stage reran.
The 66 DEF, Liberty, LEF, SPEF, netlist and SDC files of both levels'
layout folders are byte-identical (``cmp``) to those of release 1.1's build
(run 028, a clean clone of 98289eb).

To see that the hook does its work, the partition's clock-tree stage ran
once more in a scratch copy of the build with ``CTS_HOOK`` empty. That DEF
differs from the one with the hook in the sink lists of eight leaf nets, and
its log has none of the repair's lines. ``tools/logs/031-cts-hook.txt`` holds
the repair's log lines of both levels.

.. list-table:: Routed DEFs against release 1.1
   :header-rows: 1

   * - Level
     - ``7_cts.def``
     - ``final.def``
   * - ``cem_partition``
     - identical
     - identical
   * - ``tektite_cem``
     - identical
     - identical
   * - ``cem_partition`` without the hook
     - 16 lines differ
     - not built

The GDS files were not compared, because their date records change at each
write (run 028). The sign-off was not rerun in this run.
