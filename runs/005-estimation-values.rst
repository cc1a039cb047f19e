Run 005: estimation values fitted to extraction
===============================================

Before routing, the flow prices wires with the layer and wire values of
``rc.tcl``, which the technology set-up writes. These were the platform's own
values, a correlation made on other designs. Run 004 rebuilt both levels
from synthesis at 59a7ce3 with no change and gave the flow-correlation
figures below. OpenRCX with the kit's rules (``IHP_rcx_patterns.rules``)
extracts 0.44 ohm/um on Metal2 to Metal5, against 2.54, 1.54, 0.63 and
0.68 ohm/um in the estimates, and the placement estimate put the wire delay
of long nets at 3.4 to 4 times the extracted one::

    cem_partition at final: 9242 routed signal nets of 20 um or more, extraction with IHP_rcx_patterns.rules
      layer    share    R est    R ext     dev    C est    C ext     dev   (ohm/um, fF/um)
      Metal2   14.9%   2.5352   0.4388 +477.7%   0.1691   0.1487  +13.7%
      Metal3   35.5%   1.5433   0.4406 +250.3%   0.1828   0.1637  +11.7%
      Metal4   14.9%   0.6314   0.4388  +43.9%   0.1665   0.1372  +21.3%
      Metal5   34.7%   0.6841   0.4388  +55.9%   0.0857   0.1539  -44.3%
      wire delay estimated over extracted, 2681 signal nets over 100 um: median 3.992, quartiles 3.414 and 4.617

These values are estimates of the flow, not rules of the kit, so the
set-up's rule of only removing or tightening the kit's rules does not apply
to them. We now fit them to the extraction of our own routed levels and the
set-up writes the fitted values in place of the platform's. The via
resistances stay as the platform gives them (the fit gives 1.96 ohm against
2.0).

Derivation
----------

All figures come from ``make flow-correlation``, which extracts the final
layout of each level, fits resistance and capacitance per micron of each
layer over the routed signal nets of 20 um or more, and compares the
placement estimate of each long net's wire delay with the extracted one.

The values of run 006 were fitted on run 005 as follows.

- Layer resistance is 0.44 ohm/um on every signal layer at both levels, as
  the rules give for the 0.2 um wires. Metal1 carries no signal wire to fit
  and takes the rules' 0.6875 ohm/um at its least width. Its capacitance
  keeps the set-up's floor at the Metal2 value.
- Layer capacitance differs between the levels, because the top's wires
  crowd its column. At global route the top fills over 40% of its Metal4
  capacity and the partition 16%, and the top's Metal4 fit is about a third
  higher. Each layer takes the value that lies equally far, in percent, from
  the two levels' fits (twice their product over their sum).
- The placement estimate prices a net by its Steiner length and counts no
  via, so the signal wire values carry the vias and detours of the routed
  nets. Over nets longer than 100 um, the extracted resistance per micron of
  estimated length came to 0.53 ohm/um at both levels, and the capacitance
  to 0.151 fF/um in the partition and 0.183 fF/um at the top. We took
  0.166 fF/um, equally far from both, and then set the resistance
  (0.55 ohm/um) so that the two levels' delay medians lie equally far from
  1. The medians for each candidate came from the check's script run on the
  layouts of run 005 with a trial ``rc.tcl``.
- Clock nets, fitted the same way, give 0.59 ohm/um and 0.140 fF/um. The
  set-up's floor raises the clock capacitance to the signal value.

Run 005 used values fitted on run 004. Run 006 uses values fitted again on
run 005, since the new estimates change synthesis, placement and routing.
Both are at 59a7ce3 with the changes of this record, run 006 also with
those of :doc:`006-regions-and-reset`. Run 008 repeated run 006 with the
same values at 150e65f, where only the top's floorplan differs in the
flow.

.. list-table:: Values used before routing (ohm/um, fF/um)
   :header-rows: 1

   * - Value
     - Platform (run 004)
     - Run 005
     - Run 006
   * - Metal2 to Metal5 R
     - 2.535, 1.543, 0.631, 0.684
     - 0.44
     - 0.44
   * - Metal2 C
     - 0.169
     - 0.156
     - 0.155
   * - Metal3 C
     - 0.183
     - 0.172
     - 0.170
   * - Metal4 C
     - 0.166
     - 0.158
     - 0.161
   * - Metal5 C
     - 0.086
     - 0.142
     - 0.141
   * - signal wire R, C
     - 2.073, 0.173
     - 0.55, 0.168
     - 0.55, 0.166
   * - clock wire R, C
     - 2.486, 0.173
     - 0.60, 0.168
     - 0.59, 0.166

Results
-------

.. list-table:: Estimate against extraction, partition and top
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
     - Run 006
     - Run 008
   * - R, worst layer
     - +478%, +477%
     - +0.3%, +0.2%
     - +0.3%, +0.2%
     - +0.3%, +0.2%
   * - Metal2 C
     - +13.7%, +3.0%
     - +4.6%, -3.2%
     - +3.6%, -2.2%
     - +3.6%, -3.1%
   * - Metal3 C
     - +11.7%, +0.9%
     - +5.7%, -3.8%
     - +5.3%, -3.7%
     - +5.3%, -4.4%
   * - Metal4 C
     - +21.3%, -11.3%
     - +11.1%, -14.7%
     - +19.1%, -11.2%
     - +19.1%, -11.5%
   * - Metal5 C
     - -44.3%, -35.0%
     - -5.0%, +6.9%
     - -5.4%, +12.5%
     - -5.4%, +6.2%
   * - wire delay median
     - 3.992, 3.425
     - 1.090, 0.935
     - 1.100, 0.923
     - 1.100, 0.918

Resistance and wire delay now hold the 10% target at both levels, and so do
Metal2 and Metal3. ``make flow-correlation`` still fails in run 008 (and in
run 006, where the top's Metal5 also missed at +12.5%)::

    FAIL cem_partition Metal4 C: 0.161 before routing against 0.1351 extracted (+19.1%)
    FAIL tektite_cem Metal4 C: 0.161 before routing against 0.182 extracted (-11.5%)

One value per layer can lie within 10% of two fits only if they differ by
22% or less. The Metal4 fits differ by 30 to 37% in every run (0.135 to 0.142
in the partition, 0.181 to 0.188 at the top), and a fit moves by up to 6%
from run to run as synthesis and placement follow the estimates. The Metal5
fits differ by 12 to 19%, which leaves little room. This miss can't be
closed with one set of values for both levels. :doc:`007-estimates-by-level`
shows that a set for each level passes.

The delay medians also lie close to the limits, 1.09996 in the partition
and 0.918 at the top, for the same reason. One set of wire values serves a
sparse and a crowded level, and the two medians differ by a fifth.

Weakness of the check
---------------------

The placement estimate leaves constant nets without parasitics: the tie
cells' nets and, under the functional constraints, the trees of
``scan_en`` and ``test_mode``. The check counts their estimated wire delay
as 0. In run 008 these are 174 of the 2,539 judged partition nets and 1,025
of the 5,214 top nets, which pulls each median down. Without them the
medians would be 1.124 (partition, outside the target) and 0.973 (top). The
check should leave out the nets that the estimate does not annotate.
