Run 009: estimation values per level
====================================

Before routing, the flow prices wires with the estimation values that the
technology set-up writes. Up to run 008 one set served both levels, and
``make flow-correlation`` failed on the Metal4 capacitance alone. The
partition fills 16% of its Metal4 and the top over 40%, and their Metal4
fits (0.135 and 0.182 fF/um) differ by more than any one value can cover
within 10%::

    FAIL cem_partition Metal4 C: 0.161 before routing against 0.1351 extracted (+19.1%)
    FAIL tektite_cem Metal4 C: 0.161 before routing against 0.182 extracted (-11.5%)

The check also counted the wire delay of constant nets as 0, because the
placement estimate gives them no parasitics. Counted that way the partition
median was 1.100, and without them it is 1.124, outside the target.

Run 009 rebuilt both levels from a clean build folder at b4ee76c. The
figures before are those of 060f57f, rebuilt the same way, which gave the
figures of run 008 to the last digit.

Fix
---

- The technology set-up writes one file of estimation values for each level
  (``tech/rc/cem_partition.tcl`` and ``tech/rc/tektite_cem.tcl``). Synthesis,
  every layout stage and the project checks read the file of their own level.
  The floors stay as they were (Metal1 capacitance at least the Metal2 value,
  clock wire values at least the signal values), and so do the via values.
- The layer values and the partition's wire values are those of the trial in
  :doc:`007-estimates-by-level`, which were fitted on run 006. The partition
  came out the same in runs 006 and 008.
- The top's signal wire resistance is 0.54 ohm/um in place of the trial's
  0.57, which gave a top median of 1.054 without constant nets in run 007.
  With those nets left out, the check's script on the layouts of run 008 gave
  a top median of 1.067 with 0.57 and 1.013 with 0.54. The partition's values
  gave 1.013 there.
- The check leaves out every signal net over 100 um that the estimate's SPEF
  does not hold, and prints how many it left out. Each of these nets must
  have a driver at a constant value in the timer, as the trees of
  ``scan_en`` and ``test_mode`` have under the functional constraints and the
  tie cells have always. On the layouts of run 008 this was so for all 174
  and 1,025 nets, and for none of the annotated ones.

.. list-table:: Values before routing (ohm/um, fF/um)
   :header-rows: 1

   * - Value
     - Both levels, run 008
     - Partition, run 009
     - Top, run 009
   * - Metal2 to Metal5 R
     - 0.44
     - 0.44
     - 0.44
   * - Metal2, Metal3, Metal4, Metal5 C
     - 0.155, 0.170, 0.161, 0.141
     - 0.150, 0.162, 0.135, 0.149
     - 0.158, 0.177, 0.181, 0.125
   * - signal wire R, C
     - 0.55, 0.166
     - 0.53, 0.150
     - 0.54, 0.180
   * - clock wire R, C
     - 0.59, 0.166
     - 0.58, 0.150
     - 0.58, 0.180

Results
-------

Every layer now lies within 2.9% of the extraction at both levels, and both
delay medians are 1.007::

    cem_partition at final: 8976 routed signal nets of 20 um or more, extraction with IHP_rcx_patterns.rules, estimates of build/tech/rc/cem_partition.tcl
      Metal4   14.7%   0.4400   0.4387   +0.3%   0.1350   0.1391   -2.9%
      192 constant signal nets over 100 um left out, since the placement estimate gives them no parasitics
      wire delay estimated over extracted, 2598 signal nets over 100 um: median 1.007, quartiles 0.876 and 1.151
    tektite_cem at final: 11452 routed signal nets of 20 um or more, extraction with IHP_rcx_patterns.rules, estimates of build/tech/rc/tektite_cem.tcl
      Metal4   38.9%   0.4400   0.4395   +0.1%   0.1810   0.1839   -1.6%
      1033 constant signal nets over 100 um left out, since the placement estimate gives them no parasitics
      wire delay estimated over extracted, 4246 signal nets over 100 um: median 1.007, quartiles 0.900 and 1.139
    flow-correlation: PASS

.. list-table:: Estimate against extraction, partition and top
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - R, worst layer
     - +0.3%, +0.2%
     - +0.3%, +0.2%
   * - Metal2 C
     - +3.6%, -3.1%
     - +0.1%, -1.5%
   * - Metal3 C
     - +5.3%, -4.4%
     - -0.2%, -0.3%
   * - Metal4 C
     - **+19.1%, -11.5%**
     - -2.9%, -1.6%
   * - Metal5 C
     - -5.4%, +6.2%
     - +0.5%, -1.2%
   * - constant nets left out
     - 174, 1,025
     - 192, 1,033
   * - wire delay median, constant nets left out
     - **1.124**, 0.973
     - 1.007, 1.007
   * - wire delay median, constant nets counted as 0
     - 1.100, 0.918
     - 0.988, 0.958

The flow margins, the flat timing and the floorplan check pass, and so do
the CI flow's placement checks and the equivalence of the stitched
partition (``make ci-place-partition equiv-placed-partition``).

.. list-table:: Flow margins and flat timing (ns), partition and top
   :header-rows: 1

   * - Figure
     - Target
     - Run 008
     - Run 009
   * - setup WNS after synthesis
     - 0.70
     - +0.787, +0.707
     - +0.805, +0.708
   * - setup WNS after placement
     - 0.45
     - +1.156, +1.297
     - +1.166, +1.227
   * - setup WNS after the clock tree
     - 0.20
     - +1.205, +1.187
     - +1.215, +1.134
   * - setup WNS routed
     - 0.00
     - +0.756, +1.166
     - +1.049, +1.118
   * - hold WNS routed, fast corner
     - 0.00
     - +0.138, +0.114
     - +0.130, +0.120
   * - flat timing, functional setup and hold
     - 0.00
     - +0.756, +0.117
     - +1.049, +0.120
   * - flat timing, shift setup and hold
     - 0.00
     - +2.825, +0.117
     - +3.014, +0.120

The flat timing uses the flow's own extraction of the final layouts.
``make skew-insertion`` also passes and wrote the clock tree table again.
The figures that the table held before did not match the layouts of
060f57f. Against those layouts, the final slow-corner skew of ``core_clk``
went from 0.108 to 0.114 ns in the partition and from 0.248 to 0.283 ns at
the top.

Check of the check
------------------

We ran the correlation script on the partition of run 009 with four bad
inputs, each in a scratch copy of the scripts, and each failed as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - estimation file of the level missing
     - ``no estimation values of cem_partition at ...``
   * - length limit raised to 10\ :sup:`6` um, so that no net is left
     - ``no annotated signal net over 1000000.0 um has a wire delay``
   * - list of constant nets written empty
     - ``192 signal nets over 100.0 um have no estimated parasitics but are not constant, such as net1``
   * - estimate written without its SPEF
     - ``the cem_partition session wrote no estimated.spef in ...``

Open points
-----------

- The top's synthesis keeps +0.708 ns against its 0.70 ns target, 8 ps to
  spare (7 ps in run 008).
- The top's last global route reports 97 tracks of overflow against 61 in run
  008. The detailed route and the antenna check end with 0 violations at
  both levels.
- The values were fitted on run 006, and a change at either level can move
  its fit by a few percent. A miss of the check means a refit of that
  level's values.
- Sign-off, the scan shift simulation and the IR split were not run on this
  layout.
