Run 006: repair buffers in the placement regions, and the shift reset bound
===========================================================================

Run 006 rebuilt both levels from synthesis at 59a7ce3 with the fitted
estimation values of :doc:`005-estimation-values` and the two changes below.
Run 008 did the same at 150e65f, where partition 0's corridor at the top is
a hard blockage. The partition came out as in run 006. In both runs
``make flow-margins`` and ``make flat-timing`` pass. The figures before are
those of run 004, at 59a7ce3 without changes.

Top placement margin
--------------------

In run 004 the top's detailed placement ended at +0.247 ns against the
0.45 ns flow margin. Its worst paths ran from the synchronized core reset
level to the drive FIFO's read word registers::

    path 0.247 u_core_hold_sync.q$_DFF_P_/Q u_drive_fifo.rd_data[13]$_DFFE_PP0P_/D

Repair had reached +1.333 ns, and legalization took 1.09 ns of it. Repair
puts its buffers where the nets run, many of them inside the FIFO region,
and these buffers belong to no group. Legalization keeps cells of no group
out of a region and pushes them to its edges (``max displacement 311.6 u``
in the log). The read enable then ran along the region's south edge through
six ``sg13g2_buf_1`` of about 0.33 ns each. With the fitted estimates of run
005 legalization still cost 0.565 ns (+1.334 to +0.769 ns). It moved 370
cells of no group by more than 30 um there, up to 294 um.

Before legalization, ``flow/place.tcl`` now adds every cell of no group that
stands inside a region to that region's group. In run 006 this takes in 495
cells at the top and none in the partition, which has no regions. On the
stitched top of run 005 the same step alone gave +1.327 ns after
legalization in place of +0.769 ns.

.. list-table:: Slow-corner setup WNS (ns), partition and top
   :header-rows: 1

   * - Stage
     - Target
     - Run 004
     - Run 005
     - Run 006
     - Run 008
   * - synthesis
     - 0.70
     - +0.763, +0.702
     - +0.868, +0.740
     - +0.787, +0.707
     - +0.787, +0.707
   * - placement
     - 0.45
     - +1.174, **+0.247**
     - +1.139, +0.769
     - +1.156, +1.327
     - +1.156, +1.297
   * - clock tree
     - 0.20
     - +1.255, +0.561
     - +1.222, +1.127
     - +1.205, +1.135
     - +1.205, +1.187
   * - routed
     - 0.00
     - +0.542, +0.755
     - +1.180, +1.035
     - +0.756, +1.050
     - +0.756, +1.166
   * - routed hold, fast corner
     - 0.00
     - +0.133, +0.119
     - +0.129, +0.107
     - +0.138, +0.119
     - +0.138, +0.114

After the change the top's placement in run 006 loses no slack in
legalization and the largest move is 68.5 um. Its worst paths are now the
capture SRAMs' reads::

    5_stitch_gpl: setup WNS 1.320 ns, TNS 0.000 ns
    regions: 495 cells inside a region join its group
    6_place: setup WNS 1.327 ns, TNS 0.000 ns
    path 1.327 u_capture.u_capture_detuning.u_sram/A_DOUT[33] u_capture.detuning_captured[33]$_DFF_P_/D

The FIFO read paths from the core hold synchronizer now have +1.96 ns at
placement (run 008). Some of their read-enable logic is still no member of
the FIFO region and stands along its east edge, because the floorplan takes
in cells by their loads only up to six cells ahead of a register. On the
floorplan of run 004, 99 more cells (0.6% more area) would join without that
limit. We left this for a floorplan change, should the paths need it.

In run 008 legalization costs 37 ps (+1.334 to +1.297 ns). Of the 15 cells
that it moves by more than 30 um, five are repair buffers that stood in the
now hard corridor, and one is a buffer that repair made in a port region's
group but put 420 um away from it. Synthesis at the top keeps +0.707 ns,
7 ps over its target.

Reset bound in scan shift
-------------------------

In run 004 the flat timing of the shift mode failed 18 recovery checks by
up to 0.069 ns, all from ``core_rst_n`` through the top's test mux to
``RESET_B`` pins in ``u_partition_0`` and ``u_partition_1``::

    10.00   12.20 ^ input external delay
            19.83   data arrival time
    20.00   20.00   max_delay
    -0.24   19.76   library recovery time
            -0.07   slack (VIOLATED)

The shift constraints bounded the reset ports at 20 ns, meant as the
tester's quarter of the 40 ns period and a quarter for the reset tree. The
input delay counts from the registers' mean clock arrival (2.2 ns at the
slow corner), while the bound ignores clock latency, so the tree had 7.6 ns.
Its path took 7.63 ns through 47 cells, most of them buffers that repair had
added (``load_slew*``, ``rebuffer*``) while the estimates put the wire
resistance at up to six times the extracted one. With the fitted
estimates the path shrank to 23 cells and 6.2 ns, and run 005 met the same
bound by 1.183 ns.

The bound should follow the shift timing. The reset is held inactive while
shifting, and a release must only meet recovery before the next shift edge,
40 ns after the launching edge less the 1.2 ns setup uncertainty. The bound
is now 30 ns, so the tester keeps its quarter, the tree gets about 17.5 ns,
and the last quarter lies between the bound and the next edge. The reset
ports keep the 10 ns input delay that the sign-off port budget asks for.

.. list-table:: Flat timing, shift mode, slow-corner setup (ns)
   :header-rows: 1

   * - Layout
     - Reset bound
     - WNS
     - Worst reset recovery
   * - run 004
     - 20 ns
     - -0.069 (18 endpoints)
     - -0.069
   * - run 005
     - 20 ns
     - +1.183
     - +1.183
   * - run 006
     - 20 ns
     - +1.492
     - +1.492
   * - run 006
     - 30 ns
     - +2.933
     - +11.49
   * - run 008
     - 30 ns
     - +2.825
     - +11.36

With the 30 ns bound the worst shift path is the drive FIFO's word crossing (5
ns bound, +2.83 ns in run 008). In run 008 the functional mode gives +0.756 ns
for setup and +0.117 ns for hold, and shift hold is +0.117 ns. All of these use
the flow's own extraction of the final layouts, not sign-off's, which was not
run on this layout.