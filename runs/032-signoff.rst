Run 032: both levels signed off, and the top's clock insertion over its target
============================================================================

After the reset rule and port budgets (run 030) and the tree repair hook (run
031), three faults of the top's layout were found and fixed, both levels were
signed off with the record check, and a clean clone of the result ran ``make
signoff``. Every check passes but one of the project's own: the top's mean
``core_clk`` insertion delay is 2.315 ns against the specification's 2.3 ns
(Clock tree targets). So release 1.2 is not made, and release 1.1 stays the
last release (Releases).

Fixes to the top's layout
-------------------------

.. list-table:: Top layout fixes, before and after
   :header-rows: 1

   * - Commit
     - Cause, as read in the logs and reports
     - Fix
     - Before
     - After
   * - 12dbbba
     - The detailed router found no access to the A pin of an ``and2_1``
       in the row on the die's north edge (DRT-0073): a cell there has its
       lowest pins within 0.4 um of the edge.
     - Placement blockages over the rows on the die's north and south edges
       (``flow/top_floorplan.tcl``).
     - one cell without pin access, routing stopped
     - routed with no violation
   * - 07ba736
     - Legalization kept the tree's buffers out of the placement regions of
       the FIFOs and the AXI logic, so the ``conv_clk`` tree's branches
       reached their sinks from outside; its register spread (slow, final)
       was 0.407 ns against a 0.20 ns target.
     - The clock-tree stage destroys the groups and regions before the tree
       is built; the joins into groups after the tree go.
     - ``conv_clk`` spread 0.407 ns, ``core_clk`` 0.179 ns, flow setup WNS
       0.63 ns
     - 0.036 and 0.101 ns, flow setup WNS 0.89 ns
   * - 3718183
     - With the crowding by the tree gone, the top's Metal4 capacitance read
       13.9% over the estimate in ``make flow-correlation`` (limit 10%).
     - The top's estimation capacitances refitted to the extraction of the
       layout of 07ba736: Metal2 0.155, Metal3 0.170, Metal4 0.165 and
       Metal5 0.126 fF/um (Implementation flow, Estimation values).
     - Metal4 C +13.9% (FAIL)
     - Metal4 C +4.6% worst layer, median delay ratio 1.086 (PASS)

The refit was made on the layout that it then changed, so that layout is not
one that the values were never fitted on. The partition's values did not
change.

Sign-off in the build
---------------------

The main build folder, at commit 3718183 (layouts rebuilt from nothing on a
new machine, ``make THREADS=8 layout views``), with
``signoff run ... --record`` on the partition and then the top:

.. list-table:: Sign-off with the record check
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Excepted endpoints
   * - ``cem_partition``
     - SIGNOFF PASS, 29 passed
     - +0.953
     - +0.140
     - 347,811
     - 0
   * - ``tektite_cem``
     - SIGNOFF PASS, 30 passed
     - +1.089
     - +0.142
     - 422,285
     - 420

The top's aspect goal reads 1.4947 (die width over height, 1.45 to 1.55).
Commit dd00bc2 holds the figures that these runs wrote to ``runs/signoff.csv``.

Project checks in the build
---------------------------

All passed but ``make skew-insertion``: scan shift, reset X check, reset
paths, flat timing (func setup +0.941, hold +0.140; shift setup +3.156 ns),
flow margins (routed +0.897 / +0.912 ns), flow correlation, IR split (the
top 0.303% VDD, 0.341% VSS), latency (13 cycles), floorplan, Liberty
comparison against both extractions, chip constraints and the routed
partition's proof (991 of 991 compare points).

Clock insertion
---------------

``make skew-insertion`` (``runs/clock_trees.rst``) fails on one line::

    FAIL tektite_cem final slow: core_clk insertion 2.315 ns over the limit of 2.3 ns

.. list-table:: Top core_clk at the slow corner, final layout
   :header-rows: 1

   * - Layout
     - Mean insertion (ns)
     - Spread (ns)
     - Widest partition-to-top gap (ns)
   * - run 030 (regions kept through the tree)
     - 2.271
     - 0.179
     - 0.155
   * - run 032
     - 2.315
     - 0.089
     - 0.102

The tree now balances the top's registers with the partitions' registers,
which sit about 0.79 ns behind the partitions' clock pins plus the
partition's own mean insertion of 1.52 ns, 2.31 ns in all. The
specification's 2.3 ns for the top and 1.6 ns for the partition are
therefore not both reachable with a balanced tree and a top trunk of about
0.8 ns. The target was not changed: the miss stands in the README's open
items. Sign-off prices the clock paths' derates and passes with +1.089 ns.
What would fix it (a shorter partition tree or a shorter top trunk) needs a
new layout of both levels and was not tried in this run.

Clean clone
-----------

A clean clone of dd00bc2 with an empty build folder and its own HOME ran
``make THREADS=8 signoff`` (29 minutes), then ``make views``, ``make
drc-density`` and ``make antenna-strict``.

.. list-table:: make signoff in a clean clone of dd00bc2
   :header-rows: 1

   * - Step
     - Result
   * - layout of both levels and their views
     - built
   * - sign-off, ``cem_partition``
     - SIGNOFF PASS, 30 passed (record 15 of 15)
   * - sign-off, ``tektite_cem``
     - SIGNOFF PASS, 31 passed (levels and record included)
   * - ``--release``, both levels
     - SIGNOFF PASS at both levels
   * - project checks
     - 12 of 13 pass; ``skew-insertion`` fails (2.315 ns against 2.3 ns)
   * - ``make signoff``
     - exit 2, from ``skew-insertion`` alone
   * - ``make views``
     - exit 0

The sign-off figures equal those of the build: setup +0.953 / +1.089 ns,
hold +0.140 / +0.142 ns, 17,141 and 14,852 cells after synthesis, cell area
347,811 and 422,285 um2, the top's aspect 1.4947. Flat timing gives func
setup +0.941 ns and hold +0.140 ns, shift setup +3.156 ns; the partition
ports use at most 1.019 ns in (partition 0) and 0.859 ns out of their
2.2 ns. IR drop of both levels together is 0.338% VDD and 0.375% VSS. The
Liberty comparison, one-sided against both extractions at both levels,
finds no optimistic arc. ``runs/signoff/`` holds the report lines of both
levels in the full run and under the release bars.

``make drc-density`` fails at both levels on TM2.c alone (global TopMetal2
density, one marker each), which the integration notes (Fill and density)
leave to the chip. ``make antenna-strict`` finds no marker at either level.

Since ``make signoff`` did not pass as a whole, no release was made from
this run.
