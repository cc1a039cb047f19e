Integration notes
=================

Tektite-CEM is handed to the chip as one hard block, ``tektite_cem``, of
3,005.76 x 2,010.96 um. It contains four instances of the hardened partition
``cem_partition`` and two capture SRAMs, and the chip places it as a black
box from its views. Ports and registers are specified in the interface
specification, and the floorplan, clocks and power grid in the
specification. This is release 1.6, whose top is laid out again from RTL
with the reset repairs of releases 1.5 and 1.6, with the partition of
release 1.2 (Status).
Figures in these notes name the run that made them: run 024 for the layouts
of releases 1.0 and 1.1, run 027 for the fill and density, run 030 for the
reset rule and the partition's port budgets, run 034 for release 1.2, run
037 for release 1.3, run 042 for release 1.4, run 045 for release 1.5 and
run 048 for release 1.6.

Placement
---------

The block is drawn in R0 with its origin at the southwest corner. Signal pins
lie on the north and west edges only, and the chip's wires approach from
those sides. The south edge carries only the ends of the supply straps,
and the east edge nothing.

* Metal1 to TopMetal1 are obstructed over the whole block less the keep-out.
  TopMetal1 holds the block's supply straps and its fill, so the chip draws
  no TopMetal1 over the block.
* TopMetal2 carries no obstruction, so the chip can run its straps over the
  whole block, keep-out included.
* Near x = 190, 550 and 633 um the block has metal up to 0.63 um beyond its
  north and south edges, which the abstract covers.

Process monitor
~~~~~~~~~~~~~~~

The chip's process monitor has a keep-out at the block's southwest corner, a
502.74 um square (a quarter of the block height) from (0, 0) to
(502.74, 502.74). The block has no cell, wire, strap or fill inside it, and
the abstract leaves the square free for placement and free of obstructions on
every layer.

The monitor is placed inside the southwest square and reached from the
chip's routing through the square's open west and south sides, on any layer.
The abstract gives the block an L-shaped outline with rectangles on the
OVERLAP layer. OpenROAD's placement check lets blocks overlap, so the
monitor's place must be checked against that outline; ``make
views-check-top`` does so in a chip floorplan of the block alone, with a
stand-in monitor, five nets routed to it and TopMetal2 straps across the
block (run 021, and again on the views of run 024). No strap of the block
enters the square, and the monitor takes its supply from the chip's own
grid. The nearest signal pins are the converter pins on the west edge,
which start 40.22 um above the square.

Pins
----

Signal pins are 0.2 x 0.72 um rectangles at the die edge, on Metal2 along the
north edge (y 2,010.24 to 2,010.96) and on Metal3 along the west edge (x 0 to
0.72). Within a group the bits rise with x on the north edge and with y on
the west edge.

.. list-table:: Signal pins (um from the block's origin)
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Layer
     - Span
     - Pitch
   * - north
     - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``axi_clk_out``, ``axi_rst_n``
     - Metal2
     - x 359.90 to 364.42
     - 1.44
   * - north
     - AXI write address
     - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - Metal2
     - x 370.94 to 395.62
     - 1.44
   * - north
     - AXI write data
     - ``s_axi_wdata[31:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - Metal2
     - x 401.66 to 449.38
     - 1.44
   * - north
     - AXI write response
     - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - Metal2
     - x 455.90 to 460.42
     - 1.44
   * - north
     - AXI read address
     - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - Metal2
     - x 466.46 to 491.14
     - 1.44
   * - north
     - AXI read data
     - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - Metal2
     - x 497.66 to 548.26
     - 1.44
   * - north
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal2
     - x 554.30 to 613.54
     - 1.44
   * - west
     - converter clock and reset
     - ``conv_clk``, ``conv_rst_n``
     - Metal3
     - y 542.96 to 544.84
     - 1.68
   * - west
     - drive stream
     - ``drive_valid``, ``drive_cavity[3:0]``, ``drive_iq[31:0]``
     - Metal3
     - y 551.36 to 612.04
     - 1.68
   * - west
     - probe stream
     - ``probe_valid``, ``probe_cavity[4:0]``, ``probe_iq[31:0]``
     - Metal3
     - y 618.56 to 680.92
     - 1.68

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They
run north to south, 2.2 um wide at a 60 um pitch for each net:

* ``VSS`` at x = 10 + 60k um and ``VDD`` at x = 40 + 60k um, for k = 0 to 49
* straps west of x = 502.74 um run from y = 504.38 um, just above the
  keep-out, to the north edge, and all others from the south edge to the
  north edge
* one more ``VSS`` strap at x = 633.02 um runs from the south edge to
  y = 507.15 um, east of the keep-out

The abstract also lists the ends of the Metal1 rails at the west edge
(y 506 to 1,195 um) as supply pin shapes. They lie under the Metal1
obstruction and are not meant to be connected.

The chip adds its own TopMetal2 straps across the block, running east to
west, and joins them with TopVia2 arrays to every TopMetal1 strap of the same
net that they cross. The block draws nothing on TopMetal2, and the chip also
brings that layer up to the kit's minimum density over the block.

IR drop budget
~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is shared along the supply path,
because the drops of grids in series add. The block's checks hold every point
of its TopMetal1 straps at the supply, so the drop along the straps between
the chip's TopVia2 landings belongs to the chip's share.

.. list-table:: Static IR drop per rail (estimates, run 048)
   :header-rows: 1

   * - Share
     - Limit
     - ``VDD``
     - ``VSS``
   * - chip's grid, from the chip's supply to the block's TopMetal1 straps
     - 1.5%
     - chip's own analysis
     - chip's own analysis
   * - block, top level and partition together (IR split check)
     - 1.5%
     - 0.362%
     - 0.386%
   * - top level alone (sign-off)
     - 1.5%
     - 0.320%
     - 0.344%
   * - partition alone (sign-off)
     - 1.5%
     - 0.042%
     - 0.042%

The block's figures are estimates. They come from a static analysis at the
typical corner (1.2 V, 25 C), with power from a zero-delay simulation of the
testbench's sustained workload, which leaves out glitch power. At the top,
each partition is its abstract, drawing the 5.852 mW of its own run.

In that workload the block takes 42.9 mW, or 35.8 mA per rail at 1.2 V
(release 1.5: 41.8 mW and 34.8 mA). The four partitions take 23.4 mW
(19.5 mA), and the top level 19.5 mW (16.3 mA), all of it in the column
west of the partitions (x below 660 um). From these figures we derive a
pitch for the chip's TopMetal2 straps:

* the column has 11 straps of each net, each carrying about 1.48 mA spread
  over about 1,507 um
* TopMetal1 has 0.021 ohm per square, which gives a 2.2 um strap 9.5 mohm
  per um, or 14.4 ohm over 1,507 um
* fed only at both ends, such a strap drops about 2.7 mV (0.22%) at its
  middle, and fed from one end about four times as much (10.7 mV, 0.89%)
* TopMetal2 straps at most 500 um apart keep the drop along the TopMetal1
  straps under 0.03% (0.49 mA over 500 um, 0.29 mV)
* east of the column, the 39 straps of each net over the partitions
  share their 19.5 mA, about 0.50 mA each over 2,011 um, so the column sets
  the pitch
* a TopVia2 cut has 2.2 ohm, and only one column of cuts fits across a
  2.2 um strap: a crossing carries up to about 0.49 mA in the column, or
  1.1 mV through a single cut, so the TopMetal2 straps must be wide enough
  to give several cuts at each crossing

Fill and density
----------------

The block's GDS holds Activ fill and metal fill on Metal1 to Metal5 and
TopMetal1 (datatype 22), outside the SRAMs and the keep-out. The fill is
drawn by shape in 5 um tiles (10 um on TopMetal1), and each partition and
SRAM keeps the layer's own space to drawn shapes. In run 027 the kit's extra
rules (fill width and space), its DRC and LVS passed on the filled GDS of
both levels. The density rules fail only on global TopMetal2 density (TM2.c)
at both levels, because TopMetal2 is the chip's and the block draws nothing
on it. The top's southwest 800 um window, which holds the empty keep-out,
has 27.35% Metal4 against the kit's 25%.

.. list-table:: Global density of the top's filled GDS, run 027 (%)
   :header-rows: 1

   * - Layer
     - Minimum
     - ``tektite_cem``
   * - Activ
     - 35
     - 36.08
   * - GatPoly
     - 15
     - 21.47
   * - Metal1
     - 35
     - 47.31
   * - Metal2
     - 35
     - 45.84
   * - Metal3
     - 35
     - 43.47
   * - Metal4
     - 35
     - 40.57
   * - Metal5
     - 35
     - 46.23
   * - TopMetal1
     - 25
     - 32.19
   * - TopMetal2
     - 25
     - 0

No layer reaches the kit's 60% maximum.

Each partition input and each gate that a partition drives at the top has
an antenna cell beside it, because the partition's abstract carries no
antenna values. The kit's antenna deck, edited so that a diode counts only
on the layers that reach it, finds no marker on either level's GDS (``make
antenna-strict``, run 027). The chip's nets to the block's pins are not
checked.

Our extraction reads the DEF, so the fill is seen neither in the SPEF nor in
the Liberty models.

Clocks
------

.. list-table:: Clocks (delays at the slow and fast corners)
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion delay
   * - ``core_clk``
     - north, input
     - 7.299 ns (137 MHz)
     - 1.94 ns and 0.85 ns, mean arrival at its registers
   * - ``conv_clk``
     - west, input
     - 10.0 ns (100 MHz)
     - 0.81 ns and 0.34 ns, mean arrival at its registers
   * - ``axi_clk_out``
     - north, output
     - 14.598 ns (68.5 MHz)
     - 2.02 ns and 0.81 ns from the ``core_clk`` pin

The arrivals at the registers come from ``make skew-insertion`` in run 048,
midway between the early and late arrival, and the Liberty models give the clock pins' tree paths for the chip's own
timing. The delay of ``axi_clk_out`` is the Liberty models' rising arc at the
least input slew and load. The chip's clock tree should treat the block's clock
pins as sinks with these delays, to clock the chip's registers at the
block's ports together with the block's own.

``core_clk`` and ``conv_clk`` are asynchronous to each other, and the chip's
constraints must declare them so. Only the FIFO pointers, flush and late
flags and words cross between them inside the block.

``axi_clk_out`` is ``core_clk`` passed by a clock gate on every other cycle.
It rises with every other rising edge of ``core_clk`` and keeps its high
time, which leaves it high for 3.65 ns of its 14.598 ns period. The chip's AXI master must
run on it, on rising edges. The Liberty models give ``axi_clk_out`` only as a
delay arc from ``core_clk``. The chip's constraints must therefore define it
at the block's pin as a generated clock of ``core_clk`` (source edges 1, 2
and 5).
The clock stops low while both ``core_rst_n`` and ``axi_rst_n`` are asserted,
and runs through either reset alone. In test mode the gate is held open, and
``axi_clk_out`` follows ``core_clk``.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are on the north edge and ``conv_rst_n`` on
the west edge. All three are active low. In ``func`` each is asynchronous
and reaches only a two-flop reset synchronizer and a two-flop level
synchronizer of its own domain inside the block (``axi_clk_out`` for
``axi_rst_n``, whose level synchronizer runs on ``core_clk``). In ``shift``
the test muxes hand each pin straight to every clear of its domain. What
each reset alone does, and the first access after it, are specified in the
interface specification (Resets), and the paths that the block's constraints
time or except in the specification (Reset timing).

.. list-table:: Reset rule for each pin, ``core_rst_n``, ``conv_rst_n`` and ``axi_rst_n`` alike
   :header-rows: 1

   * - Mode and edge
     - The chip guarantees
     - The block guarantees
   * - ``func``, assertion
     - any time, in any order with the other resets, held low for at least
       two cycles of ``core_clk`` (``conv_clk`` for ``conv_rst_n``), so that
       the level synchronizer samples it
     - every register of the domain is cleared through the reset
       synchronizer at once, and the level synchronizer shows the
       assertion two or three edges later
   * - ``func``, release
     - any time, with no relation to any clock
     - the pin's edge reaches both synchronizers within 5 ns, so the domain
       leaves reset on the second or third rising edge of its clock after
       the pin rises, and the release of every clear is timed from the
       synchronizer's second flop
   * - ``shift``, both edges
     - the pin switches between 0 and 10 ns after the rising edge of the
       shift clock at the block's registers (``core_clk`` for ``core_rst_n``
       and ``axi_rst_n``, ``conv_clk`` for ``conv_rst_n``), like the scan
       data, and stays high while ``scan_en`` is high
     - recovery and removal are met at every clear of the domain, the
       partitions' included, for any switching within that window

A reset shorter than 16 cycles of its own clock has the same effect as a
longer one and is released at the same edge, but the domain's side of each
FIFO flushes to the 14th rising edge of its clock after the assertion, and
longer when the other domain's reset overlaps it, so its stream restarts
later (interface specification, Resets). Resets of the two domains may
overlap in any order and number, and both FIFOs come out of them empty. A
converter reset that asserts less than 4 ``conv_clk`` cycles before
``core_clk`` resumes from a stop is seen by the core side two or three of
its edges late, as with a running clock. In ``func`` the chip's constraints
take the three pins out of timing, and in ``shift`` they hold them to the
window above (Constraints the chip adds).

At power-up the chip asserts the three resets in any order, each for at
least the two cycles above. No longer first reset is needed, in silicon or in
a four-state simulation of the RTL or of the netlists. Each side of a
dual-clock FIFO raises its flush flag as its reset asserts, and while it sees
the other side's flag its flush control is known, so a first reset of two
cycles in each domain leaves both FIFOs empty and their streams running
(Run 037). A FIFO side whose other clock domain has never been reset stays
unknown in simulation until that domain is reset.

Port budgets
------------

Each budget below is the delay that the chip may use outside the block. For
ports timed against ``conv_clk`` or ``core_clk`` it counts from the clock
edge at the mean arrival of the block's registers. For the AXI ports it
counts from ``axi_clk_out`` as it leaves the block, and the chip's tree from
that pin to its master is part of the 7.3 ns. Inputs are timed with a
``sg13g2_buf_4`` driving the pin and outputs into 10 fF. A long chip wire
needs a buffer near the pin.

.. list-table:: Port budgets outside the block, most and least (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``drive_*`` (in), ``probe_*`` (out)
     - ``conv_clk``
     - 4.0 and 0.0
     - 10.0 and 0.0
   * - ``s_axi_*`` (in and out)
     - ``axi_clk_out``
     - 7.3 and 0.0
     - 10.0 and 0.0
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 2.0 and 0.0
     - 10.0 and 0.0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``conv_clk``
     - 2.0 and 0.0
     - 10.0 and 0.0
   * - ``axi_clk_out``, timed as data
     - ``core_clk``
     - 1.5 and 1.5
     - 10.0 and 1.5
   * - ``core_rst_n``, ``axi_rst_n``; ``conv_rst_n``
     - ``core_clk``; ``conv_clk``
     - asynchronous (Resets)
     - 10.0 and 0.0

In ``func`` the clocks run as above. In ``shift`` ``test_mode`` and
``scan_en`` are high and both input clocks run at 25 MHz (40 ns). The
budgets of that mode are a quarter of the period.

The ``axi_clk_out`` row asks nothing of the chip. It holds the block's own
forwarded clock close to the clock of its core registers, and the least
delay lets the forwarded clock lead them by up to 1.45 ns.

Inside the block each partition port has 2.2 ns at most and -0.5 ns (inputs)
or -0.6 ns (outputs) at least outside the partition, as derived in the
specification (Port budgets). In ``func`` our flat timing of run 030 shows
the partitions using at most 1.003 ns on their inputs and 0.933 ns on their
outputs, both at partition 0, whose pins lie beside the keep-out.

Constraints the chip adds
-------------------------

The Liberty models can't carry two parts of the block's constraints, so the
chip adds them. ``make chip-constraints`` writes them for each mode into
``build/checks/chip_constraints/tektite_cem.chip.sdc``, from the models and
flat timing of the same build, and tries them on a wrapper around the slow
model before it writes the file. The chip sets ``cem`` to the block's
instance path and ``cem_mode`` to ``func`` or ``shift`` before it sources
the file.

* The models pass ``core_clk`` to ``axi_clk_out`` without the division by
  two, and relate the AXI pins to ``core_clk``. The file defines
  ``cem_axi_clk_out`` at the block's pin as a generated clock of
  ``core_clk`` (edges 1, 2 and 5 in ``func``, 1, 2 and 3 in ``shift``) and
  gives the AXI pins two core cycles in ``func``. The chip's AXI master is
  constrained on that clock.
* The models carry a single-cycle setup arc on each reset pin, from the
  ``func`` constraints. In ``func`` the file takes the three pins out of
  timing (``set_false_path -to``), since the chip may switch them at any
  time. In ``shift`` it gives each pin a maximum delay, the latest switching
  that the block's input delay allows at the pin plus the model's setup
  value, the least over the slow and fast corners and both edges, and a
  minimum delay, the earliest switching that its least input delay allows,
  the most over corners and edges. The model has no hold arc on these pins.

.. list-table:: Reset pins' delays in the chip in ``shift`` (ns, run 030)
   :header-rows: 1

   * - Pin
     - Maximum
     - Minimum
   * - ``core_rst_n``
     - 10.659
     - 2.062
   * - ``conv_rst_n``
     - 10.448
     - 0.758
   * - ``axi_rst_n``
     - 10.507
     - 2.062

The values follow the layout, so the chip takes them from the file of the
build it integrates. In run 030 the fast corner set every maximum and the
slow corner every minimum, because the block's clock arrives later at the
slow corner. One value serves both corners, so at the slow corner the chip
gives up as much as 1.31 ns of the latest switching, and at the fast corner
as much as 1.19 ns of the earliest (``core_rst_n`` and ``axi_rst_n``).

Test
----

``test_mode`` and ``scan_en`` are held low in functional use. In scan shift
both are high, every clock gate is open, every reset comes straight from its
port, and every flop shifts on ``core_clk`` or ``conv_clk``. The AXI flops
shift on ``core_clk``.

.. list-table:: Scan chains (lengths from run 024)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 15, partition p chain i at 4p + i
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 646 (chain 3 of each partition 647)
   * - 16 to 18, top
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - 1,221
   * - 19, top
     - ``scan_in[19]``, ``scan_out[19]``
     - ``conv_clk``
     - 727

There are 14,730 scan flops in all. The longest chain takes 1,221 shift
cycles, or 48.8 us at 25 MHz. Chains never mix clocks and never end on the
first stage of a synchronizer. The chains are stitched by the layout flow
after placement, and the RTL ties ``scan_out[19:16]`` low. Scan patterns
must therefore be simulated on the netlist view. Our scan shift simulation passed
through every chain on the netlists of run 024.

Only ``func`` and ``shift`` are constrained. A capture cycle with
``test_mode`` high and ``scan_en`` low is not a mode of its own, and its
paths through the test muxes are not timed.

Views
-----

``make views`` builds both levels and copies each level's hand-off set into
``build/views/LEVEL/``: ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``,
``LEVEL_{slow,typ,fast}.lib``, ``LEVEL_{slow,typ,fast}.spef`` and
``LEVEL.{func,shift}.sdc``, and for the top also ``tektite_cem.chip.sdc``
(Constraints the chip adds). It then reads each SDC alone in the timer with
the level's netlist and models, checks every SPEF against its corner's
factors, and reads the top's LEF back in a chip floorplan (Process
monitor). A view that can't be made or checked fails the target. The
partition's views serve the top's own flow, and the chip needs only those of
``tektite_cem``.

``make views-compare`` compares the top's LEF and Liberty views with
release 1.3's, kept in ``views/release-1.3``. It fails unless the outline,
every pin's direction, use and shapes, and at each corner every port's
timing groups, related pins, senses, tables and index variables are equal,
so the chip's floorplan is unaffected. Antenna figures, obstructions, index
points and table values are reported. In run 048 the LEF's outline and 235
pins are equal, and at each corner 227 ports' arcs have other index points
or values, since the model writer takes the index points from the layout.
The largest move is the setup of ``s_axi_wdata[10]`` to ``core_clk``
(0.82 ns at the slow corner), whose path is another in the new layout. A
chip that takes release 1.6 reads its Liberty views again; its floorplan
stays.

.. list-table::
   :header-rows: 1

   * - View
     - Rests on
     - Known limits
   * - GDS
     - the routed layout, merged with the kit's cells and SRAMs and, at the
       top, the partition's filled GDS, with fill on datatype 22
     - TopMetal2 is empty, and density is as in Fill and density. The kit's
       extra rules (fill width and space) pass on the filled GDS (run 028).
   * - LEF abstract
     - the routed database, with pins and supply straps; the partition's
       obstructs Metal1 to Metal5 over the whole partition and leaves
       TopMetal1 to the top, the top's obstructs Metal1 to TopMetal1 over the
       block less the keep-out, with an L-shaped OVERLAP outline
     - the Metal1 rail ends appear as supply pins, and the VSS strap at
       x = 633 um is in 13.9 um pieces below y = 507 um, where a chip strap
       needs 1.9 um of overlap with a piece for a via
   * - Liberty, slow, typical and fast
     - the routed netlist, the ``func`` constraints with propagated clocks,
       the kit's cell and SRAM models of the corner and, at the top, the
       partition's Liberty of the corner, written once on the corner's SPEF
       view and once on the sign-off's extraction, each in a session of its
       own, and merged table by table to the worse of the two
     - ``func`` mode only; the reset pins' rule and the AXI clock's
       division are left out (see Constraints the chip adds), the FIFO
       crossings' bounds lie inside and touch no port arc, and there is no
       power data. No port arc is optimistic against flat timing on either
       extraction, and arcs are up to 201 ps pessimistic (run 034, see
       below).
   * - netlist
     - the routed database with the scan chains, fill cells left out
     - no supply connections, and the partition is a module of its own
       netlist
   * - SPEF, slow, typical and fast
     - an extraction of the routed DEF with the kit's rules, each corner with
       its own resistance and capacitance
     - the fill is not extracted, and the SRAMs and, at the top, the
       partitions are seen only as their abstracts
   * - SDC, ``func`` and ``shift``
     - the level's constraints by mode, written after the clock tree with
       clocks propagated, each standing alone and sourcing nothing
     - written for the block alone, each port budget's reference pin is the
       register nearest the mean clock arrival at the slow corner, and the
       chip restates the budgets against its own registers

The kit ships the SRAM Liberty models at all three corners (slow at 1.08 V
and 125 C, typical at 1.2 V and 25 C, fast at 1.32 V and -55 C). No timing
figure rests on a typical-only SRAM model. The fast SRAM model is
characterized at -55 C while the cells' fast corner is at -40 C, and we use
the two together as the kit ships them.

Figures that rest on an abstract or on typical models are estimates:

* the power and IR drop figures above (typical corner, and the partitions as
  abstracts at the top)
* the top's own sign-off timing, with setup +1.034 ns at the slow corner and
  hold +0.134 ns at the fast corner (run 048), which times the partitions
  from their Liberty models
* every figure that the chip takes from the block's Liberty models

Our flat timing links both levels from their netlists and SPEF, and gives
setup +1.057 ns and hold +0.105 ns in run 024, and setup +0.898 ns and
hold +0.135 ns in run 048 (``make flat-timing``, ``func``).

Each corner's Liberty model is written twice, once on the views' own
extraction of that corner and once on the sign-off's, which keeps the
nominal wire resistance and the slow vias at every corner and scales only
the capacitance. Every table of the handed-off model holds the worse of the
two writes: the larger setup and hold requirement, the larger latest delay
and the smaller earliest delay. Each delay and check table then moves 5 ps
further out. On either extraction the models are therefore not optimistic
at any port arc against flat timing of the block, and the chip's timing by
the models is pessimistic at the ports by the amounts below.

.. list-table:: Pessimism of the top's models against flat timing on the sign-off's extraction (ps, run 034)
   :header-rows: 1

   * - Arcs
     - Slow corner
     - Typical corner
     - Fast corner
   * - input setup, functional ports
     - +4 to +8
     - +5 to +62
     - +14 to +92
   * - input setup, ``scan_in``
     - +4 to +37
     - +5 to +72
     - +5 to +145
   * - input hold, functional ports
     - +10 to +54
     - +4 to +11
     - +5
   * - input hold, ``scan_in``
     - +5 to +116
     - +5 to +27
     - +5 to +38
   * - output latest delay, functional ports
     - +14 to +65
     - +5 to +11
     - +5 to +8
   * - output latest delay, ``scan_out``
     - +12 to +183
     - +6 to +25
     - +5 to +19
   * - output earliest delay, functional ports
     - +5 to +13
     - +21 to +50
     - +41 to +91
   * - output earliest delay, ``scan_out``
     - +5 to +10
     - +30 to +103
     - +55 to +201

A figure is the model's value less flat timing's, and for the earliest
delays flat timing's less the model's, so that a positive figure is
pessimistic. ``make liberty-compare`` fails on any port arc of either level
that is optimistic by more than 1 ps, and passes on release 1.6's views in
run 048; the table above was measured on release 1.2's layout and was not
measured again. The models of release 1.1 were written
on the views' extraction alone, and at the fast corner they asked up to
83 ps less hold of ``scan_in`` and 45 ps less of the AXI inputs than flat
timing on the sign-off's extraction (Run 029: Liberty models against the
sign-off). A chip that integrated release 1.1 must cover those amounts in
its hold margin at those inputs.

Status
------

Release 1.6 is commit 8b9feb3. Its top is laid out again from ``rtl/``,
which mends three reset faults of release 1.5: a converter reset during a
``core_clk`` stop empties the drive FIFO also of words that the core side
had seen before the stop, overlapping resets of both domains in any order
leave both FIFOs empty with their pointers together, and a write whose
``READY`` an AXI or core reset clears before the accept edge never reaches
the core (interface specification, Streams and Resets). Release 1.5's
repairs stand. The partition's hand-off set is release 1.2's, byte for
byte (``make partition-unchanged``). In run 048, ``make signoff`` from a
clean clone of it gives SIGNOFF PASS at both levels, in full runs with the
record check and under the release bars, and every check of our own
passes, among them ``make views-compare`` against release 1.3's views
(Views).

The block takes 42.9 mW against release 1.5's 41.8 mW, and the top level
19.5 mW against 18.4 mW, most of the difference in the top's clock tree
(Power). The top's LEF, outline, pins, keep-out and the partitions'
placements are those of release 1.3, so the chip's floorplan is unchanged;
its Liberty views keep their arcs but not their values or index points, and
the clock insertion delays are new (Clocks). A chip that takes release 1.6
reads its Liberty views, constraints and SPEF again.

On release 1.6's layouts (run 048) the density rules fail only on TopMetal2
(see Fill and density) and the kit's extra DRC rules pass at both levels;
the strict antenna run finds no marker in either level's GDS.

