Run 012 and 013: estimates at the slow corner, clock trees, supply and port paths
=================================================================================

Runs 012 (commit ec09270) and 013 (commit f2cabfb) were whole builds with
sign-off of both levels and the project's checks, in the working copy's
build folder. Each found something that the next commit fixed.

Estimates at the slow corner
----------------------------

The estimation values are fitted to the kit's nominal extraction (runs 006
and 008, first built in run 009),
while routed timing at the slow corner reads 12% more capacitance. Up to run
011 every stage before routing timed the slow corner with the nominal
values. The technology set-up now writes each level's values with the slow
corner's scale for sessions that time one corner (synthesis and placement),
and with each corner's own scale for sessions that define the corners (clock
tree and global route). The correlation check reads the extraction at the
slow scale as well, so that it compares like with like.

The partition's floorplan did not change between run 010 and run 012, so its
flow margins show the change alone:

.. list-table:: Partition setup WNS at the slow corner (ns)
   :header-rows: 1

   * - Stage
     - Run 010, nominal estimates
     - Run 012, slow estimates
     - Target
   * - synthesis
     - +0.805
     - +0.868
     - 0.70
   * - placement
     - +1.166
     - +1.097
     - 0.45
   * - clock tree
     - +1.215
     - +1.198
     - 0.20
   * - global route, before repair
     - +1.144
     - +0.472
     - 
   * - routed
     - +1.049
     - +1.052
     - 0

The top's margins after the change are +0.724 (synthesis), +1.323
(placement), +1.134 (clock tree) and +1.134 ns (routed, run 013); its
floorplan changed in the same runs (run 011), so it has no before figure of
its own. Synthesis came out with 17,123 partition cells against 17,122 (sign-off size figure).

The estimation values stay as fitted on the layouts of run 006, with the
top's signal wire resistance chosen on run 008's, and first built in run 009
(b4ee76c). Runs 012 and 013 are builds that they were not fitted on, the top
with a new floorplan:

.. code-block:: text

    cem_partition  Metal4 C 0.1512 est 0.1561 ext -3.1%   Metal5 C 0.1669 est 0.1614 ext +3.4%
                   wire delay estimated over extracted, 2551 nets over 100 um: median 1.002
    tektite_cem    Metal5 C 0.1400 est 0.1428 ext -2.0%   Metal4 C 0.2027 est 0.2003 ext +1.2%
                   wire delay estimated over extracted, 4223 nets over 100 um: median 1.033

Every layer is within 3.4% and both medians within 3.3% (limits 10%). In run
014 the partition's Metal4 capacitance was the farthest off, 0.1512
estimated against 0.1608 extracted (-6.0%), with medians of 0.989 and 1.035.
The correlation check now prints each layer it leaves out with its share
(only Metal1, 0.00%, at both levels).

Clock trees
-----------

Run 012 failed the new clocking limits at the top (see the specification's
clock-tree targets)::

    FAIL tektite_cem final slow: core_clk spread 0.476 ns over the limit of 0.4 ns

The latest registers were 20 of the probe FIFO's memory flops at 2.42 ns,
behind a ``sg13g2_buf_2`` of the tree that drove 0.18 pF with a slew of
0.57 ns and a delay of 0.51 ns. The router's repair of the built tree, with
a slew aim of 0.15 ns, now evens out such branches at both levels (the
clock-tree hook in ``tools/``).

.. list-table:: Clock spread at the slow corner, final layout (ns)
   :header-rows: 1

   * - Clock
     - Limit
     - Run 010
     - Run 012
     - Run 013
   * - partition ``core_clk``
     - 0.15
     - 0.114
     - 0.107
     - 0.107
   * - top ``core_clk``
     - 0.40
     - 0.283
     - 0.476
     - 0.221
   * - top ``conv_clk``
     - 0.20
     - 0.125
     - 0.125
     - 0.118
   * - top ``axi_clk``
     - 0.29
     - 0.030
     - 0.009
     - 0.044
   * - partition to top register, widest
     - 0.5
     - 
     - 0.384
     - 0.282

The partition's tree was not changed by the repair (same figures). The
check was seen to fail on saved arrivals with one top register moved 0.5 ns
late (spread 0.620 ns) and on an unparsed arrival line.

Supply drop
-----------

Run 012 failed the top's static drop::

    fail drop/VDD: 3.0722 % (at most 1.5), 36.9 mV at clkbuf_leaf_377_net5088 (6, 503.247)

Only 167 of 54,442 instances were over 1.5%, all in the row on the keep-out's
north edge; elsewhere the worst was 0.74%. Run 011 had kept that row, whose
lower rail lay on the keep-out's edge, where the keep-out's obstructions
barred the via stacks from the straps. The row goes again, as up to run
010. Run 013: VDD 1.009% and VSS 0.645% at the top (0.246% in run 010, with
full via stacks), 1.050% for both levels together.

Port paths
----------

The flat timing now shows each partition's port paths against the mean clock
at that partition's registers. Run 013, slow corner::

    func   u_partition_0           1.597        1.861   2.245
    func   u_partition_1           1.042        1.055   2.240
    func   u_partition_2           0.647        1.069   2.263
    func   u_partition_3           0.534        1.052   2.265
    FAIL u_partition_0's ports take 1.597 ns in and 1.861 ns out, beyond the budget of 1.5 ns

With partition 1's region on its own pins (run 011), partition 0's launch
and capture registers stand above it, up to 900 um of wire from partition
0's pins. The partition's own port paths keep about 4 ns of slack (input to
``cfg_addr_q[9]`` +3.97 ns, ``scan_out[2]`` +3.40 ns), so the budget is
corrected rather than the placement: 2.2 ns on each side, from the top's
clock-to-output (0.6 ns), up to 1 mm of wire with repeaters (1.1 ns) and
the 0.5 ns between the levels. The flat timing's setup WNS was +1.101 ns in
both runs.
