Run 030: one reset rule and one set of partition port budgets
=============================================================

The integration notes let the chip assert each reset at any time, and also
asked it to switch each reset pin within a bound after its clock's edge. The
functional constraints gave each reset pin an input delay of zero against
the mean clock arrival of its domain's registers, so the 5 ns bound counted
from that arrival and left about 2.9 ns from the pin. In ``shift`` a 30 ns
bound and a hold false path excepted every clear of each domain, which the
tester drives like the scan data. Separately, the partition's port budgets
were written three times with different figures (1.5 ns in the sign-off
configuration, 2.2 ns in the constraints and README), and the least delays
(0.1 ns in, 0.0 ns out) did not cover the 0.5 ns that the specification lets
a top register be clocked apart from a partition register.

The runs were made on the branch in the build of current main, with four
threads for make and the sign-off command (the routed stages pin eight).

Reset rule
----------

The rule is now one table in the integration notes (Resets), and the
specification (Reset timing) says what each exception covers. In ``func`` a
reset may switch at any time. Its pin reaches only the two flops of the reset
synchronizer and the first flop of the level synchronizer of its domain. The
input delays have no reference pin, so the unchanged 5 ns bound is a plain
delay from the pin to these three flops. In ``shift`` the reset pins are timed
against the shift clock like the scan data, ``axi_rst_n`` against
``core_clk``, with no exception. The sign-off configuration's ``other``
crossing for the resets in ``shift`` went, since the pins are then
synchronous inputs.

``make reset-paths`` (new) counts the endpoints on the flat design at the
slow corner, with the constraints as written and with their reset exceptions
taken out. The same script on the release layout with the constraints of
428f3c0 gives the before column, and fails there on the ``shift``
exceptions, 11,507 misses.

.. list-table:: Endpoints that the reset exceptions cover, per pin
   :header-rows: 1

   * - Mode, exception
     - Pin
     - Before
     - After
   * - ``func``, 5 ns bound
     - ``core_rst_n``
     - 8 (2 recovery, 1 setup, 5 held mux inputs)
     - 8, the same pins
   * - ``func``, 5 ns bound
     - ``conv_rst_n``, ``axi_rst_n``
     - 4 each
     - 4 each
   * - ``func``, hold false path
     - each pin
     - 3 (2 removal, 1 hold)
     - 3
   * - ``shift``, 30 ns bound
     - ``core_rst_n``, ``conv_rst_n``, ``axi_rst_n``
     - 11,406, 42, 48
     - no exception
   * - ``shift``, hold false path
     - ``core_rst_n``, ``conv_rst_n``, ``axi_rst_n``
     - 11,402, 42, 48
     - no exception

The ``core_rst_n`` counts in ``shift`` include the 4 x 2,585 clears of the
partitions. The sign-off's own figure of excepted endpoints, over all the
exceptions of both modes, fell from 2,740 to 420. With the new constraints
the worst slacks from the pins are:

.. code-block:: text

    func  core_rst_n written  max  bounded  recovery      2   4.064
    func  core_rst_n written  max  bounded  setup         6   3.544
    shift core_rst_n written  max  check    recovery  11401  19.936
    shift core_rst_n written  min  check    removal   11401   0.520
    shift conv_rst_n written  min  check    removal      41   0.431
    shift axi_rst_n  written  min  check    removal      47   0.518
    reset-paths: PASS

Both ``func`` exceptions stand inside one clock, so ``make reset-sync`` (new,
in CI) runs ``core_reset``, ``axi_reset``, ``conv_reset`` and ``capture`` with
a monitor inside the design. At every edge it checks that a domain leaves
reset only when the synchronizer's first flop was set at the edge before, and
that each level synchronizer shows its pin two edges late. It passed, with 2
to 5 releases and 3 to 9 level changes of the reset domain in each run. A
scratch copy of the RTL with ``rst_n_sync`` taken from the first flop failed
every run (``core reset released with the first synchronizer flop at 0 the
edge before``), and one with ``cem_sync`` cut to one flop failed them too
(``core level synchronizer shows 1, the pin was 0 two edges before``).

The timer does not follow a register's clear-to-output arc unless told, so
the asserting edge beyond the reset synchronizer is timed in neither mode,
before or after. ``make reset-paths`` follows it in a session of its own. In
``func`` the core reset reaches 2,181 data pins and 1,057 scan data pins on
``core_clk``, 4 scan data pins on ``axi_clk``, 22 pins of the capture SRAMs
and 94 clock gate enables. The AXI reset reaches its own domain's pins, 4
scan data pins on ``core_clk`` and the AXI outputs, and the converter reset
its own domain's pins and the probe outputs. No functional data pin on
another clock is reached.

An asynchronous release may come one edge later than in simulation, when
the release misses the first flop's recovery time. In scratch copies with
one synchronizer kind a flop longer, all ten bench runs passed with the
level synchronizers late. With the reset synchronizers late, ``core_reset``,
``conv_reset``, ``drive_slot_read`` and ``capture`` failed on their
exact-cycle checks. The first three passed once the bench expected the
release an edge later, and ``capture`` still failed, because it aims its
reads by the AXI clock's phase at the release.

Port budgets
------------

The specification (Port budgets) now derives the budgets once: 2.2 ns at
most each side, and at least -0.5 ns on the inputs and -0.6 ns on the
outputs in both modes. The constraints, the sign-off configuration
(``input_ns = [-0.5, 2.2]``, ``output_ns = [-0.6, 2.2]``), the integration
notes and the README cite it. We kept the 0.5 ns spread budget and covered it
in the least delays, rather than narrowing it to run 028's measured
0.155 ns and a margin. On the routed partition of run 028 the new least
delays left every port path short of hold, and the port paths had setup to
spare:

.. list-table:: Port paths of the partition alone, worst slack (ns)
   :header-rows: 1

   * - Layout, least delays
     - Inputs, hold (fast)
     - Outputs, hold (fast)
     - Inputs, setup (slow)
     - Outputs, setup (slow)
   * - run 028, 0.1 and 0.0 ns
     - +0.152
     - +0.144
     - +3.284
     - +2.964
   * - run 028, -0.5 and -0.6 ns
     - -0.448 (106 of 106 short)
     - -0.456 (97 of 97 short)
     - +3.284
     - +2.964
   * - run 030, -0.5 and -0.6 ns
     - +0.182
     - +0.369
     - +2.008
     - +1.201

The 72 ns of hold to add came to about 240 of the largest delay cells by the
cells' fast tables (0.3 ns each, 16.3 um2), and the slow tables give such a
cell 0.7 ns, well within the port paths' setup slack. The layout inserted
760 hold cells in the partition against 302 before, and its cell area rose
by 2.4%. A budget of 0.25 ns, the measured spread and a margin, would have
asked about a third of the added delay (22 ns), but would tie the
partition's views to the top's present clock tree.

The first layout with the new least delays failed the partition's sign-off
on removal in ``shift``: ``core_rst_n`` reaches every clear through the test
mux there, a path that ``func`` holds shut and the flow never repaired.

.. code-block:: text

    fail removal/shift/fast_1p32V_m40C: -0.35122 ns (at least 0), core_rst_n to
      u_field_engine.drive[1][1]$_DFFE_PP0P_/RESET_B; 183 of 2585 endpoints miss

The top's first run then failed the same way by 0.019 ns at
``u_axi_reset_sync`` (``shift``, fast corner), once its old hold false path in
``shift`` was gone. Each hold repair from the clock tree on now runs a second
time under the shift constraints (flow notes). At the partition it inserted
4 cells at the clock tree stage, which cleared 259 endpoints. The third
layout passed at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 030
   * - sign-off setup, slow, partition and top (ns)
     - +1.066, +1.235
     - +0.953, +0.875
   * - sign-off hold, fast, partition and top (ns)
     - +0.137, +0.105
     - +0.140, +0.103
   * - flat timing, setup func and shift, hold (ns)
     - +1.057, +3.026, +0.105
     - +0.795, +3.028, +0.103
   * - partition ports in flat timing, in and out (ns)
     - 0.926, 1.026
     - 1.003, 0.933
   * - partition register against top register (ns)
     - 0.155
     - 0.188
   * - cell area, partition and top (um2)
     - 339,556, 424,423
     - 347,811, 425,633
   * - power, partition and top (mW)
     - 6.10, 52.2
     - 5.95, 51.2
   * - routed setup WNS in the flow, partition and top (ns)
     - +1.057, +1.240
     - +0.897, +0.683

The top's worst setup, in the flow and in flat timing, is now
``scan_out[3]`` in ``func``, whose partition output carries the hold cells.

.. code-block:: text

    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tektite_cem: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat-timing: PASS
    chip-constraints: PASS
    reset-paths: PASS

The top's full run wrote its figures to ``runs/signoff.csv`` (``--record``),
so its record check did not compare them. The partition's figures were
written in an earlier full run of the same layout, and its last run passed
the record check. ``make chip-constraints`` now writes a false path to each
reset pin in ``func``, and in ``shift`` maximum delays of 10.659, 10.448 and
10.507 ns and minimum delays of 2.062, 0.758 and 2.062 ns (``core_rst_n``,
``conv_rst_n``, ``axi_rst_n``). ``scan-shift``, ``reset-xcheck``,
``flow-margins``, ``flow-correlation``, ``skew-insertion``, ``ir-split``,
``latency``, ``check-floorplan`` and ``liberty-compare`` passed on the same
layouts.

Not run or open
---------------

- The synthesized netlists are unchanged, so the equivalence proofs were not
  run again. The sign-off's ``equiv`` and ``rtl`` checks passed.
- No ``make drc-extra``, ``make drc-density`` or ``make antenna-strict`` on
  these layouts.
- The asserting edge beyond the synchronizers is not timed, and whether each
  pin that it reaches tolerates an edge at any time is not shown. The
  capture SRAMs' enables are among them, so a core reset during a capture
  write may disturb the word written.
- The top's Metal4 capacitance before routing lies 10.0% from extraction,
  at the correlation limit.
- The bench's exact-cycle runs assume the release on the second edge, and
  ``workload`` pulses ``axi_rst_n`` for one core cycle, under the two cycles
  that the reset rule asks of the chip.
