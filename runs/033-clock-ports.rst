Run 033: clock ports without buffers
====================================

Run 032 missed one target of the specification (Clock tree targets): the
top's mean ``core_clk`` insertion delay at the slow corner was 2.315 ns
against 2.3 ns. This run read the clock paths of both levels, found the
cause in the port buffering, fixed it, and signed both levels off again in
the main build folder (layouts rebuilt from nothing on a new machine, eight
threads).

Cause
-----

The slow-corner clock path to a partition register in the layout of run 032
(``report_checks -format full_clock_expanded`` on the final database with
the sign-off's slow extraction) begins::

    0.068  0.068 ^ core_clk (in)
    0.174  0.242 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
    0.276  0.518 ^ port_buffer4725/X (sg13g2_buf_4)
    0.191  0.709 ^ clkbuf_0_net4659/X (sg13g2_buf_16)
    ...
    0.172  1.589 ^ clkbuf_0__00200_/X (sg13g2_buf_4)

and at the top::

    0.031  0.031 ^ core_clk (in)
    0.124  0.155 v clkbuf_0_core_clk/Y (sg13g2_inv_4)
    0.134  0.289 ^ clkbuf_leaf_0_core_clk/Y (sg13g2_inv_8)
    0.265  0.554 ^ port_buffer5340/X (sg13g2_buf_4)
    0.128  0.682 v clkbuf_0_net5301/Y (sg13g2_inv_16)

The flow buffers every port that the automatic port buffering leaves out,
so that the ports under case analysis get one. That loop also caught the
clock ports, although its comment says that clock ports feed the tree's
root buffer. The tree builder then saw the clock port's net with a single
sink, the port buffer, and built a tree of one sink ahead of it; the real
tree began behind the port buffer. That cost about 0.45 ns in the partition
and 0.55 ns at the top, where the conv_clk port had the same structure.

Fixes
-----

.. list-table:: Fixes, before and after (slow corner, final layout)
   :header-rows: 1

   * - Commit
     - Change
     - Before
     - After
   * - 3cb357a
     - The port loop skips each port that is a clock's source
       (``flow/timing.tcl``); the clock port drives its tree's root.
     - mean ``core_clk`` insertion 1.522 ns partition, 2.315 ns top
     - 1.359 ns partition, 2.063 ns top; ``make skew-insertion`` passes
   * - 1399454
     - Each delay and check table of the hand-off models moves 5 ps further
       out instead of 2 ps (``flow/liberty_merge.py``).
     - ``make liberty-compare`` failed on the top's models against the
       sign-off's extraction at the slow corner: 4 ``scan_in`` setup arcs
       optimistic, the worst ``scan_in[7]`` (rise) by 2 ps (model 1.200 ns,
       flat 1.202 ns), and 2 ``scan_out`` earliest arcs by 1 ps
     - no optimistic arc at either level (PASS)

With 3cb357a alone the top's slow ``scan_in[7]`` setup came out 4 ps under
flat timing before the guard, against 1.2 ps in run 029, so the guard was
raised to 5 ps. The cause of the larger difference between the top's write,
which times the partitions by their models, and flat timing with their
netlists was not traced further than these figures. The new guard changed
the partition's models, and so the top was laid out again on them.

Clock trees
-----------

.. list-table:: Clock trees at the slow corner, final layout (``make skew-insertion``)
   :header-rows: 1

   * - Item
     - Limit
     - Run 032
     - Run 033
   * - partition ``core_clk`` mean insertion
     - 1.6 ns
     - 1.522 ns
     - 1.359 ns
   * - top ``core_clk`` mean insertion
     - 2.3 ns
     - 2.315 ns
     - 2.026 ns
   * - partition ``core_clk`` spread
     - 0.15 ns
     - 0.098 ns
     - 0.125 ns
   * - top spread, ``core_clk``, ``conv_clk``, ``axi_clk``
     - 0.40, 0.20, 0.29 ns
     - 0.089, 0.034, 0.037 ns
     - 0.110, 0.029, 0.046 ns
   * - partition clock pins at the top
     - none
     - 0.793 to 0.798 ns
     - 0.551 to 0.555 ns
   * - widest partition-to-top register gap
     - 0.5 ns
     - 0.102 ns
     - 0.226 ns

The gap grew because the top's registers now sit about 0.11 ns later than
the partitions' registers on the mean; it is within the 0.5 ns that the
port budgets assume.

Sign-off in the build
---------------------

``signoff run ... --record`` on the partition and then the top, at commit
1399454:

.. list-table:: Sign-off with the record check
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - ``cem_partition``
     - SIGNOFF PASS, 29 passed
     - +1.034
     - +0.140
     - 349,970
   * - ``tektite_cem``
     - SIGNOFF PASS, 30 passed
     - +1.059
     - +0.139
     - 424,770

Commit 09f3196 holds the figures that these runs wrote to
``runs/signoff.csv``, with ``runs/clock_trees.rst`` and
``runs/flow_margins.rst``.

Every project check then passed: scan shift, reset X check, reset paths,
flat timing (func setup +0.865 ns, hold +0.139 ns; shift setup +3.087 ns,
hold +0.139 ns; partition ports at most 1.158 ns in and 0.774 ns out of
2.2 ns, both partition 0), flow margins (synthesis +0.855 / +0.722, placement
+0.913 / +0.837, clock tree +0.994 / +0.625, routed +1.028 / +0.899 ns),
flow correlation (worst layer +7.2% partition Metal5 C, +4.7% top Metal4 C;
median delay ratio 1.071 and 1.087), skew and insertion, IR split (both
levels together 0.325% VDD, 0.357% VSS), latency (13 cycles), floorplan,
Liberty comparison, chip constraints and the routed partition's proof (991
of 991 compare points). The release run (Run 034: release 1.2) repeated all
of it from a clean clone.
