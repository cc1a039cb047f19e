Run 029: Liberty models against the sign-off
============================================

The chip times the block by the top's Liberty models, and the top's own
flow and sign-off time the partitions by theirs. Up to release 1.1 every
model was written on the views' per-corner extraction, and ``make
liberty-compare`` held only the top's model to flat timing on that same
extraction, within 50 ps either way. Against flat timing on the sign-off's
extraction the top's fast model asked 83 ps less hold of ``scan_in`` and
45 ps less of the AXI inputs than flat timing, more than the chip's 50 ps of
hold uncertainty. This run makes the models of both levels pessimistic
against both extractions and turns the comparison into a one-sided check
on both levels. It ran in a copy of the main build at commit 428f3c0, whose
layouts are those of release 1.1, with four threads. The files of the final
build are those of commit 40aadba.

Cause
-----

The views extract each corner with its own wire resistance (1.572, 0.993
and 0.635 times nominal) and its own via resistance. The sign-off extracts
once with the kit's nominal rules and the slow vias, and scales only the
capacitance (1.12, 1.0 and 0.88). At the fast corner the views' wires are
therefore faster than the sign-off's, and at the slow corner slower, and a
model written on the views is optimistic wherever the sign-off's wires
would make a path longer. Neither the model nor the check saw the sign-off's
extraction.

The router's own extraction does not stand in for the sign-off's. On the
partition's final layout, with the sign-off's rules and via resistance, it
gave 194.04 pF in all against 188.93 pF (+2.7%), and 0.93 to 1.82 times the
sign-off's value net by net. At the top the totals were within 0.1%, and
the nets 0.94 to 2.11 times. OpenROAD's extraction from the DEF matched the
sign-off's SPEF at both levels byte for byte apart from the date line.

Fix
---

* ``flow/signoff_extraction.tcl`` extracts the routed DEF in OpenROAD with
  the nominal rules and the slow corner's via resistance, and writes
  ``signoff_extraction_CORNER.spef`` into the layout folder with the
  capacitance unit scaled per corner. These files stay internal. The
  handed-off SPEF set is still the views' per-corner extraction that the
  specification derives, and the sign-off makes its own.
* Each corner's model is written twice by ``flow/views.tcl``, once on the
  corner's SPEF view and once on the sign-off's extraction, each in a
  session of its own with that corner's libraries alone. At the top both
  writes read the partition's merged model of the corner.
* ``flow/liberty_merge.py`` writes ``LEVEL_CORNER.lib`` from the two, with a
  comment that names both files and the script. It takes the worse value
  table by table, as listed below, and where the index points differ it
  evaluates every table on the union of the points by bilinear
  interpolation. Inside that grid the merged table is then at least each
  input everywhere. Twins of a delay arc (the late group and the early one
  with an ``sdf_cond``) are merged together, so that the timer's choice
  between them can't pick a value beyond the envelope. Each delay and check
  table then moves 2 ps further out (see Residual below).
* ``scripts/liberty_compare.py`` now compares both levels at all three
  corners, the partition's models against the partition alone and the top's
  against the top with four partition netlists, once on the sign-off's
  netlists and SPEF under ``build/signoff/LEVEL`` and once on the views'. It
  fails on any arc that is optimistic by more than 1 ps and prints the
  least and the largest pessimism of each port group. It stops, as before,
  on missing or older files, a session that does not finish, an unparsed
  line or report, and on ports or arcs that the model and the design do not
  share. ``make liberty-compare`` runs it within ``make signoff``.

.. list-table:: Worse value by table
   :header-rows: 1

   * - Tables
     - Worse
   * - setup, hold, recovery and removal constraints; ``min_pulse_width``,
       ``minimum_period``
     - larger
   * - ``cell_rise``, ``cell_fall`` and transitions of a late delay arc;
       ``max_clock_tree_path``
     - larger, over both writes and both twins
   * - the same of an early delay arc (``sdf_cond``); ``min_clock_tree_path``
     - smaller, over both writes and both twins
   * - pin capacitance
     - larger, and its range widened to both ends
   * - ``max_transition``, ``max_capacitance``
     - smaller

The comparison reads outputs at 0.01 ps, and input checks from the timer's
reports, whose four digits resolve a picosecond. The 1 ps tolerance is that
resolution, and no allowance is made on the optimistic side beyond it.

Residual
--------

Without the 2 ps guard the merged top model failed the check by 1.2 ps on
three ``scan_out`` arcs at the slow corner:

.. code-block:: text

    FAIL signoff tektite_cem slow: scan_out min from core_clk, 3 arcs optimistic, the worst scan_out[11] (fall) by 1 ps (model 4.035 ns, flat 4.033 ns)

The write on the sign-off's extraction alone gave 4.0347 ns there. Timing
the top flat with the partitions as their merged models gave the same
4.0347 ns, and with their netlists 4.0335 ns, so the difference comes from
the partition's model inside the top's write and not from the merge. The
release 1.1 models show the same kind of miss on their own extraction (see
below). The guard covers it with 0.8 ps to spare.

Release 1.1 models
------------------

The new check ran on copies of the release 1.1 models of both levels
(``--liberty`` pointing at them) against the sign-off's outputs of the
release 1.1 layouts. It exited 1 with 158 failing port groups, 22 at each
corner of the partition and 30 at each corner of the top on the sign-off's
extraction, and two on the views' own. Lines from its output:

.. code-block:: text

    FAIL signoff cem_partition fast: cfg_wdata hold from core_clk, 64 arcs optimistic, the worst cfg_wdata[16] (rise) by 81 ps (model 0.312 ns, flat 0.393 ns)
    FAIL signoff cem_partition fast: scan_out max from core_clk, 8 arcs optimistic, the worst scan_out[2] (fall) by 87 ps (model 1.056 ns, flat 1.143 ns)
    FAIL signoff tektite_cem fast: probe_iq max from conv_clk, 64 arcs optimistic, the worst probe_iq[3] (rise) by 93 ps (model 0.858 ns, flat 0.951 ns)
    FAIL signoff tektite_cem fast: s_axi_awvalid hold from core_clk, 2 arcs optimistic, the worst s_axi_awvalid (rise) by 45 ps (model 0.459 ns, flat 0.504 ns)
    FAIL signoff tektite_cem fast: s_axi_wdata hold from core_clk, 64 arcs optimistic, the worst s_axi_wdata[0] (rise) by 44 ps (model 0.552 ns, flat 0.596 ns)
    FAIL signoff tektite_cem fast: scan_in hold from core_clk, 34 arcs optimistic, the worst scan_in[14] (fall) by 83 ps (model 0.509 ns, flat 0.593 ns)
    FAIL signoff tektite_cem fast: scan_out max from core_clk, 38 arcs optimistic, the worst scan_out[2] (fall) by 151 ps (model 1.671 ns, flat 1.822 ns)
    FAIL views tektite_cem slow: scan_in setup from core_clk, 5 arcs optimistic, the worst scan_in[9] (rise) by 1 ps (model -0.275 ns, flat -0.274 ns)
    FAIL views tektite_cem slow: scan_out min from core_clk, 3 arcs optimistic, the worst scan_out[8] (fall) by 1 ps (model 4.358 ns, flat 4.357 ns)
    liberty-compare: FAIL

The new models pass the same check at both levels and all corners. On the
sign-off's extraction the least pessimism of any port arc is 1 ps, where
the guard sets the floor, and the largest is 164 ps (the top's
``scan_out`` at the slow corner).

.. list-table:: Worst optimism of the release 1.1 models and worst pessimism of the new ones, on the sign-off's extraction (ps)
   :header-rows: 1

   * - Level
     - Port group
     - Optimism before, slow
     - Optimism before, fast
     - Pessimism after, slow
     - Pessimism after, fast
   * - ``tektite_cem``
     - AXI inputs
     - 27 (setup)
     - 45 (hold)
     - 34 (hold)
     - 46 (setup)
   * - ``tektite_cem``
     - AXI outputs
     - 34 (earliest)
     - 41 (latest)
     - 45 (latest)
     - 44 (earliest)
   * - ``tektite_cem``
     - ``axi_clk_out``
     - 30 (earliest)
     - 39 (latest)
     - 36 (latest)
     - 46 (earliest)
   * - ``tektite_cem``
     - ``drive_*`` inputs
     - 20 (setup)
     - 28 (hold)
     - 44 (hold)
     - 43 (setup)
   * - ``tektite_cem``
     - ``probe_*`` outputs
     - 41 (earliest)
     - 93 (latest)
     - 81 (latest)
     - 126 (earliest)
   * - ``tektite_cem``
     - reset inputs
     - 23 (setup)
     - none
     - 2 (setup)
     - 39 (setup)
   * - ``tektite_cem``
     - ``scan_in``
     - 69 (setup)
     - 83 (hold)
     - 92 (hold)
     - 84 (setup)
   * - ``tektite_cem``
     - ``scan_out``
     - 107 (earliest)
     - 151 (latest)
     - 164 (latest)
     - 149 (earliest)
   * - ``cem_partition``
     - ``cfg_*`` inputs
     - 50 (setup)
     - 81 (hold)
     - 56 (hold)
     - 76 (setup)
   * - ``cem_partition``
     - ``cfg_*`` outputs
     - 53 (earliest)
     - 75 (latest)
     - 57 (latest)
     - 78 (earliest)
   * - ``cem_partition``
     - ``slot_*``, ``noise_sample``, ``frame_start``, ``ctrl_*``
     - 49 (setup)
     - 60 (hold)
     - 55 (hold)
     - 57 (setup)
   * - ``cem_partition``
     - ``field_*`` outputs
     - 66 (earliest)
     - 83 (latest)
     - 70 (latest)
     - 86 (earliest)
   * - ``cem_partition``
     - ``core_rst_n``
     - 39 (setup)
     - 65 (hold)
     - 46 (hold)
     - 60 (setup)
   * - ``cem_partition``
     - ``scan_in``
     - 53 (setup)
     - 59 (hold)
     - 58 (hold)
     - 56 (setup)
   * - ``cem_partition``
     - ``scan_out``
     - 73 (earliest)
     - 87 (latest)
     - 76 (latest)
     - 90 (earliest)

Before, the top's figures rest on the release 1.1 top layout. After, they
rest on the top laid out again on the new partition models, since the
partition's Liberty is an input of every stage of the top. The partition's
layout did not change. Its LEF, netlist, SPEF and SDC views are those of
release 1.1 byte for byte, and its GDS differs only in the date records. The typical corner behaves alike: the release 1.1
models were up to 73 ps optimistic there (``scan_out``), and the new ones
pass. On the views' own extraction the new models are 1 to 156 ps
pessimistic.

The merge script stopped as it should on two bad inputs: a sign-off write
of the partition's fast corner with the hold group of ``core_rst_n``
removed ("arcs in one file only: hold_rising from core_clk") and a slow
write given as the fast one ("libraries cem_partition_fast and
cem_partition_slow"). Each exit was 1 and no model was written.

Layout and sign-off
-------------------

``make layout views`` wrote the partition's models and laid out the top
again (under 4 minutes), then the sign-off command ran on both levels, one
after the other, followed by ``make liberty-compare`` and the other project
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 028)
     - Run 029
   * - ``cem_partition`` sign-off, setup / hold
     - +1.066 / +0.137 ns, SIGNOFF PASS
     - +1.066 / +0.137 ns, SIGNOFF PASS (30 checks)
   * - ``tektite_cem`` sign-off, setup / hold
     - +1.235 / +0.105 ns
     - +1.169 / +0.106 ns, 30 checks passed, ``record`` failed
   * - ``tektite_cem`` cell area (sign-off)
     - 424,423 um2
     - 428,021 um2
   * - ``tektite_cem`` routed setup WNS / hold WNS (flow)
     - +1.240 / +0.105 ns
     - +1.174 / +0.108 ns
   * - flat timing, ``func`` setup / hold
     - +1.057 / +0.105 ns
     - +1.057 / +0.106 ns

.. code-block:: text

    SIGNOFF PASS cem_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 70 s
            note: timed by the project's Liberty views as given, not flat: cem_partition
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): aspect_ratio
    SIGNOFF FAIL tektite_cem (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The checks that read the partition's views at the top (``slack``,
``corners``, ``macros``, ``levels``) pass. The top's verdict fails on
``record`` alone: since commit 428f3c0 the aspect goal is judged, and its
new figure ``aspect_ratio`` is not yet in ``runs/signoff.csv``, which only a
run with ``--record`` writes. That file holds the release figures and was
left as it is. ``make views`` passed with its SDC and SPEF checks and the
chip floorplan check. ``scan-shift``, ``reset-xcheck``, ``flat-timing``,
``flow-margins``, ``flow-correlation``, ``skew-insertion``, ``ir-split``,
``latency``, ``check-floorplan`` and ``chip-constraints`` passed on the final
build. The tables that ``flow-margins`` and ``skew-insertion`` rewrite were
not committed, since they record the release builds.

Not checked
-----------

* The clock pins' arcs (insertion delay, pulse width, minimum period) are
  merged but not compared, and only the first table entry of each port arc
  is compared, at zero slew and the pin's own load. The slopes of the
  merged tables rest on the merge's own test that no merged table is
  better than an input at any input index point.
* Beyond the outer index points the timer extrapolates, and there the
  merged table is not bounded by its inputs. The grids reach zero slew, the
  least pin load and the pins' slew and load limits.
* The flat sessions run in the router, the sign-off's timing in OpenROAD.
  Their agreement on the same SPEF was not checked here.
* The input check values combine several report times of four digits, so
  at the slow corner, where the clock edge sits near 7.3 ns, a setup value
  carries up to 1 ps of rounding. The guard is 2 ps.
* The placed-partition views (``PARTITION_VIEWS=placed``) are still one
  write on estimated parasitics and are not merged.
* The merged models are about 1.75 times the size of a single write (1.16
  and 1.32 MB at the fast corner), since nearly every table carries its own
  index points.
