Implementation flow
===================

Both levels of Tektite-CEM go from RTL to GDS through one make flow on the
IHP SG13G2 kit. A technology set-up is made by script from the installed kit
at build time, synthesis turns each level into a netlist at the slow corner,
and the router runs our Tcl stages from the floorplan to the routed and
filled database, then writes the hand-off views. The partition is built
first, and the top is placed and routed on the partition's abstract and
timing views. The tools notes (Team tools, section Steps) say which tool runs
each step, and the flow reaches them only through the make variables of
``tools/tools.mk``.

The flow is handed to the next block with its set-up scripts, cell lists and
correlation and margin records (see What the next block takes).

Stages
------

Each stage reads the database of the one before it and writes a DEF and a
database under ``build/layout/LEVEL/``. A stage reruns only when the content
of one of its inputs changes, since make compares a checksum of its inputs
and not their times. Synthesis reruns in the same way. The set-up goes by
file times, but it takes seconds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``tech``
     - ``flow/tech/setup_tech.py``
     - run-time copies of the kit, cell lists, tracks, estimation values
   * - synthesis
     - ``tools/synth.tcl``
     - netlist of each level with a setup margin of 0.7 ns
   * - ``1_floorplan``
     - ``flow/partition_floorplan.tcl``, ``flow/top_floorplan.tcl``
     - outline, macros, pins, keep-out, rows, placement regions
   * - ``2_scan_swap``
     - ``flow/scan_swap.tcl``
     - flops to their scan twins, inferred clock gates opened by
       ``test_mode``
   * - ``3_pdn``
     - ``flow/partition_pdn.tcl``, ``flow/top_pdn.tcl``
     - rails, straps, macro grids
   * - ``3_ties`` (top)
     - ``flow/ties.tcl``
     - each constant net over the fan-out limit split, a tie cell a net
   * - ``4_gpl``
     - ``flow/global_place.tcl``
     - timing-driven global placement
   * - ``5_stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains by place, one clock a chain
   * - ``6_place``
     - ``flow/place.tcl``
     - incremental placement, repair to a 0.45 ns margin, legalization
   * - ``7_cts``
     - ``flow/cts.tcl``
     - port buffers, clock trees, repair to 0.2 ns, hold repair
   * - ``8_grt``
     - ``flow/global_route.tcl``
     - antenna cells at the partitions, global route, repair, antenna repair
   * - ``9_drt``
     - ``flow/detail_route.tcl``
     - detailed route, extraction
   * - ``10_fill``
     - ``flow/fill.tcl``
     - fill cells
   * - ``final``
     - ``flow/eco.tcl``
     - repair on extracted wires, ECO edits, incremental route, fill
   * - views
     - ``flow/views.tcl``, ``flow/signoff_extraction.tcl``,
       ``flow/liberty_merge.py``
     - LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC
   * - GDS
     - ``flow/gds.py``, ``flow/fill_gds.py``
     - merge with the cells and SRAMs, metal and Activ fill by shape

``flow/load.tcl`` opens each layout stage. It reads the level's settings,
the LEF and Liberty files, the estimation values of the level and the
router's don't-use list. ``flow/timing.tcl`` adds the slow and fast corners
for the stages from the clock tree on.

The metal and Activ fill goes into the merged GDS alone, on datatype 22
(``flow/fill_gds.py``). On each layer the free area, less the drawn shapes
sized by the layer's space to them, is filled by shape. It is cut into 5 um
tiles on a grid from the origin, with the fill space between them, so that
no piece exceeds the kit's largest fill width. A piece that fails the fill
width or space is dropped. TopMetal1 takes 10 um tiles 3 um apart. In the
partition Metal4 keeps the kit's 1.2 um fill space, because the partition
routes little on Metal4 and 0.45 um took it past the 60% maximum. The top
fills Metal4 0.45 um apart, as the other metals, since at 1.2 um its
southwest 800 um window, which holds the empty keep-out, stayed under the
kit's 25% (Run 027: Metal4 fill at the top). No fill goes over
the SRAMs or the keep-out, and the top adds none over the partitions, which
carry their own. Each block keeps the layer's own space to drawn shapes from
its outline, at least 1 um (Run 025: fill density at the top).

Synthesis leaves one tie cell for each constant, so at the top one tie-high
held the clears of every register without a reset, some 3,240 pins, and
global placement and repair built a tree of 581 buffers on it. The top's
``3_ties`` stage splits each constant net with more loads than the fan-out
limit of the constraints (8) into nets of that many, in the order of the
loads' names, so that each holds bits of one word, with a tie cell of its
own that placement puts among them. A tie cell whose loads all stand in one
placement region joins it. No buffer or inverter is left on a constant net
(Run 041: release 1.4, power and area at the top). The partition's
tie cells each drive one or two pins, so its stages have no such step.

Release 1.3 took a functional change as an ECO on release 1.2's routed top
(Run 037: release 1.3, the flush control's reset as an ECO on the routed
top). From release 1.4 on the change is in ``rtl/`` and both levels are
built from it; the ECO's scripts stay in release 1.3's commit, which the
release table names.

Views against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` holds the top's hand-off views against release
1.3's, which ``views/release-1.3/`` keeps: the LEF's outline and its pins'
names, directions, uses and shapes must be the same, so that the chip's
floorplan is unaffected, and so must each port's timing groups, related
pins, senses and table indexes in the models of every corner. The tables'
values, the pins' antenna figures and the obstructions are compared and
reported, and may move.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/setup_tech.py``, which writes everything into
``build/tech/`` and changes nothing in the kit. Against the kit's platform
files it only removes or tightens, apart from the estimation values, which
belong to the flow (see Estimation values).

.. list-table:: Kit files read by the set-up
   :header-rows: 1

   * - Files
     - Source
     - Use
   * - ``sg13g2_tech.lef``, ``sg13g2_stdcell.lef``
     - platform ``ihp-sg13g2`` of OpenROAD-flow-scripts (``$FLOW_HOME``)
     - copied for the stages
   * - cell Liberty at ``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``
     - the platform
     - copied, and the source of the cell names of the lists
   * - ``config.mk``
     - the platform
     - its don't-use list
   * - ``setRC.tcl``
     - the platform
     - the layer, via and wire values, which the fit and the extraction
       settings replace
   * - LEF, GDS, Verilog and Liberty of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
       and ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - the kit's SRAM library (``$PDK_ROOT/ihp-sg13g2``)
     - copied

The kit ships the SRAMs' fast view at -55 C only, so the fast corner pairs
cells at -40 C with SRAMs at -55 C. The set-up checks that the three corners'
cell libraries hold the same cells, and that each pattern of the lists
matches at least one cell. The layout also reads three kit files where they
lie, without a copy: the OpenRCX rules ``IHP_rcx_patterns.rules``, the
KLayout layer map and the cells' GDS.

What the set-up writes:

* the run-time copies above, in ``lef/``, ``lib/``, ``gds/`` and ``verilog/``
* the cell lists ``dont_use.txt``, ``synth_dont_use.txt`` and
  ``hold_cells.txt`` (see Cell lists)
* ``tracks.tcl``, which the floorplan sources
* ``rc/cem_partition.tcl`` and ``rc/tektite_cem.tcl``, the estimation values
  of each level
* ``tech.mk``, the file names for make, and ``layers.tcl``

Tracks and pitches
~~~~~~~~~~~~~~~~~~

The platform's tracks lie off the cells' grid: its Metal2 and Metal4 tracks
are 0.42 um apart across a site of 0.48 um, and its Metal1, Metal3 and Metal5
tracks 0.48 um apart across a row of 3.78 um. The set-up puts the vertical layers
on the site pitch and the horizontal layers on a ninth of the row, which is
also the pitch that the technology LEF gives.

.. list-table:: Tracks (um)
   :header-rows: 1

   * - Layer
     - Direction
     - Set-up
     - Platform
   * - Metal1, Metal3, Metal5
     - horizontal
     - 0.42
     - 0.48
   * - Metal2, Metal4
     - vertical
     - 0.48
     - 0.42
   * - TopMetal1
     - vertical
     - 2.28, offset 1.46
     - the same
   * - TopMetal2
     - horizontal
     - none
     - 4.0

Pins on the partition's edge and at the top sit on these tracks. The channel
between partitions is 20.16 um, 48 Metal3 tracks, so the stacked partitions'
pins stay on the top's tracks.

Layers
~~~~~~

* Signals and clocks are routed on Metal2 to Metal5. Metal1 holds the cells'
  pins and the rails.
* The grid uses Metal5 and TopMetal1. TopMetal1 straps are the supply pins of
  both levels.
* TopMetal2 holds nothing and is left to the chip.

The stages take the signal range from each level's settings
(``min_routing_layer``, ``max_routing_layer``), and the floorplan check holds
them within Metal1 to Metal5. The set-up's ``layers.tcl`` and ``tech.mk``
give the same range, but no stage reads them at present.

Global routing keeps part of each layer free for the detailed router. The
reserves are settings of each level, because the top's wires run mostly
north to south in its column and need more of the vertical layers.

.. list-table:: Global-route reserve (share of each layer held back)
   :header-rows: 1

   * - Layer
     - ``cem_partition``
     - ``tektite_cem``
   * - Metal2
     - 0.65
     - 0.4
   * - Metal3
     - 0.5
     - 0.5
   * - Metal4
     - 0.15
     - 0.1
   * - Metal5
     - 0.15
     - 0.15

At the top the placer also reads these reserves (routability-driven
placement at 45% density). With the partition's values at the top, 1,562
Metal2 and 588 Metal4 gcells were over capacity.

Parasitics per corner
~~~~~~~~~~~~~~~~~~~~~

The routed stages and the correlation check extract once with the kit's
nominal OpenRCX rules, with every via at the kit's slow resistance per cut,
and scale the capacitance for each corner by the level's ``rc_scale`` (slow
1.12, typical 1.0, fast 0.88, the spread of the kit's maximum and minimum
rule sets). The estimation values of each level carry the same capacitance
factors, so a corner is priced alike before and after routing. A session that
times one corner (synthesis, placement) takes the slow corner's values, and
one that defines the corners (clock tree and later) takes the values of each
corner. The correlation check compares at the slow corner.

The views extract each corner on its own. The wire resistance and the
capacitance of the nominal rules are scaled by the corner's factors, and the
vias take the kit's resistance per cut at that corner
(``flow/settings/extraction.tcl``, derived in the specification, section
Extraction corners). The sign-off's own extraction keeps the nominal wire
resistance and the slow vias at every corner and scales only the
capacitance. The Liberty views are written on both (see Views).

Cell lists
----------

The set-up derives three lists from the platform's don't-use list, our
patterns and the cells of the slow Liberty. They are committed as generated
files in ``flow/tech/`` (``dont_use.txt``, ``synth_dont_use.txt`` and
``hold_cells.txt``), each opening with a line that names the script and the
make target. The flow reads the copies in ``build/tech/``, which carry no
header line.

* The router's list bars cells from placement, repair and the clock tree.
* The synthesis list is the router's list plus the delay cells, which are
  left to hold repair.
* The hold-fix list is the only set of cells that hold repair may insert.
  All other buffers and delay cells are barred while it runs.

Each run of the set-up compares the committed lists with what it derives
and stops with a difference listing when they differ. ``make tech-lists``
writes them again, after a change of the patterns in the set-up or of the
kit. The change is then read and committed with a reason.

.. list-table:: Cells on the lists
   :header-rows: 1

   * - Cells
     - Router
     - Synthesis
     - Hold fix
     - Reason
   * - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - barred
     - barred
     -
     - the platform's list, which keeps clock gates out of repair
       (synthesis names ``sg13g2_slgcp_1`` as the gate that it infers)
   * - ``sg13g2_sighold``
     - barred
     - barred
     -
     - the platform's list, bus keeper
   * - ``sg13g2_dfrbp_2``
     - barred
     - barred
     -
     - the platform's list
   * - ``sg13g2_ebufn_2``, ``_4``, ``_8``, ``sg13g2_einvn_2``, ``_4``,
       ``_8``
     - barred
     - barred
     -
     - tri-state drivers, and the design has no shared bus
   * - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``
     - barred
     - barred
     -
     - the design has no latches
   * - ``sg13g2_dllr_1``, ``sg13g2_dllrq_1``
     - barred
     - barred
     -
     - lockup latches go in only by name, and no chain mixes clocks
   * - ``sg13g2_sdfbbp_1``, ``sg13g2_sdfrbp_1``, ``_2``,
       ``sg13g2_sdfrbpq_1``, ``_2``
     - barred
     - barred
     -
     - scan flops come only from the scan swap after the floorplan
   * - ``sg13g2_antennanp``
     - barred
     - barred
     -
     - placed by name by the antenna repair and beside the partitions
   * - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``
     - barred
     - barred
     -
     - physical only, placed by name by the fill stage
   * - ``sg13g2_decap_4``, ``_8``
     - barred
     - barred
     -
     - physical only, and they break the kit's Metal1 spacing rule
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     -
     - barred
     - used
     - delay cells, left to hold repair
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``
     -
     -
     - used
     - small buffers for hold, also free for other uses

The router's list holds 27 cells, the synthesis list 30 and the hold-fix list
5.

Estimation values
-----------------

Before routing, wires are priced by each level's estimation values: a
resistance and capacitance per micron for each layer, used where a net has a
global route, and a signal and a clock wire value, used by the placement
estimate on a net's Steiner length. The platform's values came from a
correlation on other designs and put the wire resistance at up to six times
what the kit's rules extract, and the wire delay of long nets at 3.4 to 4
times the extracted one (Run 005: estimation values fitted to extraction).
We fit them to the extraction of our routed levels instead. They are
estimates of the flow, not rules of the kit.

One set cannot serve both levels. The top fills over 40% of its Metal4 at
global route and the partition 16%, and their Metal4 fits differ by 30 to 37%,
more than one value can cover within 10% of both (Run 009: estimation values
per level). Each level therefore has a file of its own, which synthesis, the
layout stages and the project's checks read.

.. list-table:: Nominal estimation values (ohm/um, fF/um)
   :header-rows: 1

   * - Value
     - ``cem_partition``
     - ``tektite_cem``
   * - Metal2 to Metal5 resistance
     - 0.44
     - 0.44
   * - Metal2, Metal3, Metal4, Metal5 capacitance
     - 0.150, 0.162, 0.135, 0.149
     - 0.158, 0.177, 0.181, 0.125
   * - signal wire, resistance and capacitance
     - 1.23, 0.150
     - 1.03, 0.180
   * - clock wire, resistance and capacitance
     - 1.23, 0.150
     - 1.03, 0.180
   * - Metal1
     - 0.6875, capacitance of Metal2
     - 0.6875, capacitance of Metal2
   * - vias, ohm per cut
     - 20 on Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2
     - the same

The vias are not fitted. Each via layer takes the kit's resistance per cut
at the slow corner, which the set-up reads from the extraction settings
(``flow/settings/extraction.tcl``), so that a global route counts its vias as
the flow's extraction does. The same value serves every corner.

The set-up applies two floors on top of the fit:

* Metal1 takes at least the Metal2 capacitance, since the platform's value is
  a placeholder (1e-10). Metal1 carries no signal wire to fit, and its
  resistance is the rules' value at its least width.
* Clock wires take at least the signal wire's resistance and capacitance, to
  avoid an optimistic tree. This raises the fitted clock values (0.58 ohm/um
  and 0.140 fF/um) to the signal values at both levels.

The layer values and the wire capacitances were fitted on the layouts of
run 006 (commit 59a7ce3 with the changes of runs 005 and 006, as the trial of
Run 007: estimation values by level), and run 009 (commit b4ee76c) was the
first build with them. The signal wire resistance was refitted in two rounds
once the extraction counted the kit's via resistance (Run 024: estimation
values with the kit's via resistance). The first round was fitted on the
layouts of commit 8ebcdfd, and the second on those layouts and on the
layouts of the first round. The values are frozen from there. Run 024's
final build (commit e188e63) is the first build that they were not fitted
on.

Correlation check
~~~~~~~~~~~~~~~~~

``make flow-correlation`` (``scripts/flow_correlation.py``) judges each level
on its latest routed stage:

* The router reports each net's routed length by layer and its via count.
  Clock nets are left out, as they are routed by rules of their own.
* The layout is extracted with the kit's rules and read at the slow corner's
  scale. Each net's total resistance and capacitance come from that SPEF.
* A least-squares fit over the signal nets of 20 um or more, each weighted by
  one over its length, gives the resistance and capacitance per micron of
  each layer that carries at least 2% of the wire, and one via resistance.
  The via resistance is reported against the estimate but not judged.
* The level's estimate of each fitted layer from Metal2 to Metal5 must lie
  within 10% of that fit, for resistance and capacitance alike.
* For each signal net over 100 um, the wire delay from driver to each load is
  taken from the placement estimate and from the extraction. The median of
  estimated over extracted must lie within 10% of 1.
* A long net that the placement estimate leaves without parasitics is left out
  only if its driver is at a constant value (tie cells, and the ``scan_en`` and
  ``test_mode`` trees under the functional constraints). Any other such net
  fails the check, and so does a level that can't be measured.

Refitting a level
~~~~~~~~~~~~~~~~~

A miss of the check means a refit of that level's values. The steps are
those of Run 005: estimation values fitted to extraction, section Derivation,
with one file per level:

#. Build the level to ``final`` and run ``make flow-correlation``. The
   ``R ext`` and ``C ext`` columns are the fit.
#. Divide each fitted capacitance by the slow corner's capacitance scale
   (1.12), since the check reads the extraction at that scale and the set-up
   applies it again. Enter the layer values for the level in
   ``FITTED_LAYERS`` of ``flow/tech/setup_tech.py``.
#. Set the signal and clock wire values (``FITTED_WIRES``) from the extracted
   resistance and capacitance per micron of estimated length over the nets
   above 100 um. Then move the signal resistance until the delay median lies
   near 1, running the check's script with ``--rc`` on a trial file and
   ``--levels`` on the same layouts.
#. Rebuild from synthesis, since the new values change synthesis, placement
   and routing, and run the check again. The fit moves with the build,
   because the repairs react to the new values. Runs 005 and 006 took two
   rounds. In run 024 the layouts of the first round came out 18% over, and
   the second round took values between the fits on the layouts before and
   after it.
#. Name the new record in ``RECORD`` of the set-up, which the estimation files
   quote in their first line.

Release figures
---------------

The figures below are those of release 1.1 (Run 028: release 1.1, ``make
signoff`` from a clean clone of 98289eb), read from ``make flow-margins`` and
``make flow-correlation`` in that run. They equal those of run 024 (Run 024:
estimation values with the kit's via resistance), whose layouts the release
built again byte for byte. ``make flow-margins`` also writes the full table with its
reports (Flow margins).

.. list-table:: Slow-corner setup WNS after each stage (ns)
   :header-rows: 1

   * - Stage
     - Target
     - ``cem_partition``
     - ``tektite_cem``
   * - synthesis
     - 0.70
     - +0.855
     - +0.722
   * - placement
     - 0.45
     - +0.913
     - +1.322
   * - clock tree
     - 0.20
     - +1.027
     - +1.223
   * - routed
     - 0, no negative slack
     - +1.057
     - +1.240
   * - routed hold, fast corner
     - 0
     - +0.136
     - +0.105

.. list-table:: Estimate before routing against extraction, run 024
   :header-rows: 1

   * - Figure
     - Target
     - ``cem_partition``
     - ``tektite_cem``
   * - resistance, worst layer
     - within 10%
     - +0.2% (Metal5)
     - +0.3% (Metal5)
   * - Metal2 capacitance
     - within 10%
     - +1.5%
     - +1.5%
   * - Metal3 capacitance
     - within 10%
     - +3.0%
     - +5.0%
   * - Metal4 capacitance
     - within 10%
     - -0.2%
     - +8.4%
   * - Metal5 capacitance
     - within 10%
     - +4.2%
     - -4.7%
   * - median wire delay, estimated over extracted
     - 0.9 to 1.1
     - 1.088 (2,669 nets)
     - 1.045 (3,779 nets)
   * - constant nets left out
     -
     - 168
     - 994

The top's Metal4 capacitance (+8.4%) and the partition's delay median
(1.088) lie nearest their limits. The check fits 19.96 ohm a via at both
levels, against the estimates' 20 ohm.

The routed slack here is the flow's, on its extraction in functional mode.
Over both modes, the sign-off gives the same layouts a setup slack of
+1.066 and +1.235 ns and a hold slack of +0.137 and +0.105 ns. The top's synthesis
keeps 22 ps over its 0.7 ns target, the least margin of the table.

A new block
-----------

The stage scripts find the design's objects by query and take their numbers
from the level's settings, so most of a new block is settings, constraints
and the set-up's tables. The top's floorplan script is the exception: its
placement regions follow this design's data flow.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - What changes
   * - levels and names
     - ``flow/layout.mk`` (``PARTITION``, ``TOP``), ``flow/synth.mk``,
       ``scripts/layout_levels.py``, ``LEVELS`` in the set-up
     - module names, black boxes, the asynchronous reset ports given to
       synthesis, partition instances
   * - settings per level
     - ``flow/settings/LEVEL.tcl``
     - all sections, from the floorplan to the ECO
   * - outline
     - ``die_area``, ``core_area``, and at the top ``column``, ``channel``,
       ``keepout_share`` and ``corridor_min``
     - derived in the specification from the starting utilization and the
       partitions, with the partition's core a whole number of sites and
       rows
   * - pins
     - the pin groups, layer, pitch and start of each edge
     - on the tracks above, in data-flow order
   * - port regions
     - ``port_region_*``, ``noise_generators``, ``fifo_units``, ``axi_units``
       and the region code of ``flow/top_floorplan.tcl``
     - the units that sit beside each partition's pins and each edge's pins
   * - port budgets
     - ``constraints/LEVEL.func.sdc``, ``PORT_BUDGET_NS`` in
       ``scripts/flat_timing.py``
     - from the top's clock-to-output, the wire to the partition and the
       clock skew between the levels
   * - clock-tree limits
     - ``cts_*`` in the settings, the limits of ``scripts/skew_insertion.py``
     - spread and insertion per level and clock
   * - estimates
     - ``FITTED_LAYERS``, ``FITTED_WIRES`` and ``RECORD`` in the set-up
     - start from the level that is most alike in wire density, and refit
       after the first routed build
   * - SRAM list
     - ``MACROS`` in the set-up, ``sram_order`` and ``capture_srams`` in the
       settings, the macro grids of ``flow/partition_pdn.tcl`` and
       ``flow/top_pdn.tcl``
     - the kit's macro names and their places
   * - SDC
     - ``constraints/LEVEL.func.sdc`` and ``.shift.sdc``
     - by clock and interface, with the port budgets
   * - scan
     - ``scan_twins``, ``scan_chains``, ``scan_sync_first_stages``
     - chains per clock and the first stages of synchronizers
   * - checks
     - ``scripts/check_floorplan.py``, ``signoff/``, ``designs/``
     - utilization, orientations, SRAM order, chains, sign-off limits

If the new block needs other kit corners, ``CORNERS`` in the set-up names the
kit's Liberty files, and ``rc_scale`` in each level's settings must give each
corner a factor.

Traps met in this flow
----------------------

Set-up and estimates
~~~~~~~~~~~~~~~~~~~~

* The platform's Metal1 capacitance is a placeholder and its wire values are
  far from the kit's extraction. The set-up floors Metal1 and replaces the
  layer and wire values by the fit.
* Until run 011 the stages before routing timed the slow corner with the
  nominal estimates, while routed timing read 12% more capacitance. The
  estimation files now carry the slow scale for one-corner sessions (Run 012
  and 013: estimates at the slow corner, clock trees, supply and port paths).
* The platform prices a via cut at 2 ohm, a tenth of the kit's 20 ohm at the
  slow corner. Once extraction counted the kit's value, the estimated wire
  delay of long nets fell to 0.38 and 0.46 of the extracted one, because
  the vias carry most of the resistance of a net of a few hundred microns.
  The estimates now take the vias from the extraction settings (Run 024:
  estimation values with the kit's via resistance).
* Synthesis passes over a constraint that it cannot run with a warning only,
  so the make rule fails the step on such a warning.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

* Repair and the clock tree add buffers that belong to no placement group,
  and legalization pushes such a cell out of a region to its edge. In run 004
  that cost the top 1.09 ns. Before each legalization, a cell of no group
  inside a region, or one whose driver and loads all lie in one group, joins
  that group.
* The Liberty's fanout limit of 8 also binds the tree's leaves, so the
  cluster size is 8. A buffer distance of 150 um built 24 levels and 1.8 to
  2.0 ns of latency in the partition, so none is set.
* The tree builder left branches behind weak buffers with slews of 0.5 ns at
  the top, which spread its registers over 0.48 ns. The built tree is evened
  out against a slew aim of 0.15 ns, which halved the spread.
* The tree builder can leave a clock of a few registers without a tree. Its
  source net then gets a buffer.
* Port budgets refer to the mean clock arrival at the registers, so they
  change once the tree exists. From the clock tree on, each stage reads the
  constraints again with the tree marked as built and the clocks propagated.
* After the tree, ``scan_en`` is left free so that hold is also repaired on
  the shift paths, which the functional case analysis would hide.
* In ``shift`` the test muxes open paths from the reset ports to every
  clear, which the functional constraints hold shut, and the flow repairs
  hold in ``func`` only. Removal fell short there in run 030, by up to
  0.35 ns in the partition, whose ``core_rst_n`` has a least input delay of
  -0.5 ns (specification, Port budgets), and by 0.02 ns at the top's AXI
  reset synchronizer. Each hold repair from the clock tree on therefore
  runs a second time under the shift constraints. The functional
  exceptions on the ports and the generated clocks are removed first,
  because a second read of constraints adds to the first.
* Automatic port buffering skips ports under case analysis. Those ports get
  their buffer one by one. Clock ports get none: each feeds its tree's root
  buffer. Until run 033 the one-by-one buffering also caught the clock
  ports, and the tree builder wrapped each such buffer in a tree of one
  sink, which cost about 0.45 ns of insertion in the partition and 0.55 ns
  at the top (Run 033: clock ports without buffers).
* Hold repair keeps a margin of 0.1 ns, for the SRAMs' hold at the slow
  corner.
* The partition is placed at 50% density. At 55% the field engine's
  multipliers filled Metal3 near x = 550 um and the partition's last global
  route ended 4 tracks over (Run 024: estimation values with the kit's via
  resistance). The rows clear of the SRAMs are under 40% full, so the cells
  can spread.
* A scan chain must not end on the first stage of a synchronizer, which the
  sign-off's crossing check fails. The stitching swaps such a flop with the
  nearest flop before it in the chain (``scan_sync_first_stages``).

Routing
~~~~~~~

* The partition's abstract has no antenna values, so the antenna checker sees
  neither the gates behind a partition input nor the driver behind its
  output. Before global route, a diode is placed beside each partition input
  and beside each gate that a partition output drives. At the top, a strip of
  rows beside partition 0's pins is kept for these diodes under a blockage
  that global route lifts while they go in.
* Metal2 and Metal3 carry the cells' pin access, so global route keeps them
  freer (see Layers).
* A detailed route that has not converged within its time limit stops with
  its violations, and the stage then fails.
* Extraction drops the router's patches, so the database is written first.
* The routed stages run on eight threads, fixed, so that runs repeat
  exactly.

Power grid and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

* The grid builder keeps its straps off hardened blocks. The top draws the
  TopMetal1 straps over the partitions itself, with the pitch and offset of
  the partition's straps, measured from the die's west edge, and the
  partitions' origins on that pitch.
* Full via stacks from the rails to the straps closed five Metal2 and Metal4
  tracks under each strap of the top's column, so the top uses one column of
  cuts.
* A row whose rail lies on the keep-out's edge gets no via stacks, and its
  cells dropped 3.07% (run 012). That row is removed.
* Decap cells break the kit's Metal1 spacing rule, so only plain fill cells
  are placed. The metal and Activ fill is added in the GDS alone, so the
  extraction does not see it.

Views
~~~~~

* Each corner's Liberty view is written twice, each time in a session of
  its own with only that corner's libraries and one extraction loaded. With
  several corners loaded, the fast view takes the slow clock-to-output, which
  hides hold misses at the top.
* The first write reads the corner's SPEF view, the second the sign-off's
  extraction of the same corner (``signoff_extraction_CORNER.spef`` in the
  layout folder, not handed off). OpenROAD makes the second from the DEF,
  because the router's own extraction differs from the sign-off's by up to
  a factor of two on single nets (Team tools, section Place and route).
* ``flow/liberty_merge.py`` writes the view from the two. Each setup, hold
  and pulse-width table, each latest delay and the longer clock tree path
  take the larger value, and each earliest delay (the groups with an
  ``sdf_cond``) and the shorter tree path the smaller, over both writes and
  over the early and late twins of an arc. Pin capacitance takes the larger
  value and its range widens, while the slew and load limits take the
  smaller. Where the two tables' index points differ, both are evaluated
  on the union of the points. Each delay and check table then moves 5 ps
  further out, since the top's writes time the partitions by their models,
  which gave one scan path 1.2 ps more than the partition's netlist (Run
  029: Liberty models against the sign-off) and, once the clock ports had
  no buffer, a top scan_in setup 4 ps less than flat timing (Run 033: clock
  ports without buffers). The script stops on any pin,
  arc, table or attribute that the two writes do not share.
* The views are written from a copy of the constraints without
  ``set_driving_cell``, which would count the clock port's driver into each
  arc.
* The LEF writer obstructs the whole of any layer that holds a shape. On
  TopMetal1 and TopMetal2 that obstruction is replaced by the level's own
  blockages (the top's keep-out), so that the next level can join its straps
  to the supply pins.
* A change of the partition's tree moves its insertion delay, which reaches
  the top only through the timing views. The partition's views must be
  written again before the top's tree is built.
* The Liberty comparison times each level flat at every corner, the top
  with the partition's netlist in each of its instances, once on the
  sign-off's netlists and extraction and once on the views' own, and fails
  on any port arc on which a model is optimistic by more than 1 ps. It must
  run after ``make views`` and after the sign-off runs of the final layouts,
  as in ``make signoff``, and stops on outputs older than the layout. In run
  024 it stopped when it ran first, because the partition's views were
  older than its layout.

What the next block takes
-------------------------

* ``flow/tech/setup_tech.py`` with the committed cell lists in ``flow/tech/``,
  and the targets ``make tech`` and ``make tech-lists``
* the stage scripts in ``flow/`` with ``flow/load.tcl``, ``flow/timing.tcl``,
  ``flow/layout.mk``, ``flow/synth.mk`` and ``flow/checks.mk``, and the level
  settings in ``flow/settings/`` as a starting point
* ``tools/``, with its notes (Team tools)
* the correlation and margin checks, ``make flow-correlation`` and
  ``make flow-margins`` (``scripts/flow_correlation.py``,
  ``scripts/flow_correlation.tcl``, ``scripts/flow_margins.py`` and
  ``scripts/layout_levels.py``), with ``make skew-insertion`` and
  ``make flat-timing``
* the hand-off checks, ``make views`` (``scripts/check_views.py``),
  ``make liberty-compare`` and ``make chip-constraints``
* the records of the estimates and margins in ``runs/``, which are:

  * Run 005: estimation values fitted to extraction
  * Run 007: estimation values by level (trial)
  * Run 009: estimation values per level
  * Run 012 and 013: estimates at the slow corner, clock trees, supply and
    port paths
  * Run 019: sign-off from a clean clone, with fill
  * Run 020: hand-off views of both levels
  * Run 021: the top's LEF around the process monitor's keep-out
  * Run 022: the top's Liberty model against flat timing
  * Run 023: the top's last global route
  * Run 024: estimation values with the kit's via resistance
  * Run 025: fill density at the top
  * Run 026: release 1.0
  * Run 027: Metal4 fill at the top
  * Run 028: release 1.1
  * Run 029: Liberty models against the sign-off
  * the tables Flow margins and Clock trees, which ``make flow-margins`` and
    ``make skew-insertion`` write
