Run 011: the top's global route
===============================

Run 010's top ended its first global route with 97 tracks over the adjusted
capacity on 88 gcell edges, and with 194 tracks on 162 edges after the repair
on the global routes. The detailed router cleared them, but a route that
needs the detailed router to find room is not a plan. The partition ended at
0.

The congestion report placed the overflow in the column, on the vertical
layers, and the tightest area beside partition 2's port region::

    Metal2          163163         72214           44.26%             0 /  2 / 50
    Metal3          157226         57697           36.70%             2 /  0 / 22
    Metal4          237840        100384           42.21%             0 /  2 / 17
    Metal5          296949         62285           20.97%             1 /  0 /  8
    [INFO GRT-9011] Tightest area (460.8, 1296.0) (489.6, 1324.8) um: 111% of what detailed routing can fill

Binned by 50 um, Metal2 and Metal4 overflowed along the south and north
edges of the port regions (y = 1250 and 1700 um, x = 500 to 650 um) and
Metal3 and Metal5 at the corridor's mouth (x = 450 to 550 um, y = 500 to
600 um). Each trial below was judged at global route, on a copy of the build
with four threads, starting from the floorplan.

.. list-table:: Top global route, tracks over the adjusted capacity
   :header-rows: 1

   * - Trial
     - First route
     - After repair
     - Setup at 8_grt (ns)
   * - run 010 floorplan (reproduced)
     - 97
     - 194
     - +1.114
   * - partition 0's registers and noise generator in the corridor, beside its pins
     - 588
     - 
     - +0.367
   * - capture SRAMs moved south onto the keep-out, converter pins and FIFOs north of them
     - 1,897
     - 2,131
     - +0.462
   * - routability-driven placement at 45%, rail via stacks of two cut columns
     - 47
     - 77
     - +1.076
   * - the same, with one cut column
     - 36
     - 71
     - +1.237
   * - partition 0's region 30 um above the keep-out
     - 23
     - 50
     - +1.135
   * - port regions at 45% instead of 55%
     - 4
     - 9
     - +1.210
   * - port regions 130 um wide instead of 150
     - 1
     - 5
     - +1.210
   * - no rows in the corridor's mouth, diode strip held free until global route
     - 5
     - 3
     - +1.071
   * - partition 1's region on its pins, partition 0's above it
     - 1
     - 0
     - +1.006

Moving the capture SRAMs or partition 0's registers only moved the crowding
to the keep-out's corner: every wire to partition 0 and to the column's south
end then passes the corridor's mouth. Closing the capture SRAMs' lane (gaps of
20 and 40 um) gave 57 and 62 tracks against 36, so the lane stays.

The cause of what remained was the order of the port regions. Partition 0's
pins lie beside the keep-out (y = 285 to 474 um), so its region stands just
north of it, and partition 1's region was stacked above that, 150 to 680 um
above partition 1's own pins (y = 521 to 715 um). The top's netlist at
6_place shows 198 of partition 1's 200 nets with their top-side end above
y = 868 um: both partitions' wires, about 400, ran down through partition 0's
region. With partition 1's region on its own pins and partition 0's above
it, only partition 0's 195 wires pass through.

Fix
---

- Routability-driven global placement at the top, reading the router's layer
  reserves, with the column filled to 45% (``place_routability_driven``,
  ``place_density``).
- Rail-to-strap via stacks with one column of cuts (``add_pdn_connect
  -max_columns 1``). The full stacks took five Metal2 and Metal4 tracks under
  each of the column's 22 straps.
- No rows in the corridor, and none in its mouth up to the port regions'
  floor, 30 um above the keep-out, so no cell or rail via stack takes the
  tracks of partition 0's wires. A 20 um strip of rows beside partition 0's
  pins is kept for its input diodes, under a blockage that global route
  removes just before the diodes go in.
- Port regions 130 um wide at 45%, stacked in the order of partitions 1, 0,
  2 and 3.

The partition's layout is unchanged apart from the slow corner's estimates
(run 012).

Result and what is not met
--------------------------

Two later fixes moved the top's figures again (run 012 and 013): the row on
the keep-out's edge went, and the diode strip is closed again before the
repairs, since repair buffers had filled it. The builds of runs 013 and 014
ended as follows, the partition's last route clean:

.. list-table:: Tracks over the adjusted capacity
   :header-rows: 1

   * - Run
     - Level
     - First route
     - After repair
   * - 013
     - ``cem_partition``
     - 1
     - 0
   * - 013
     - ``tektite_cem``
     - 0
     - 3
   * - 014
     - ``cem_partition``
     - 1
     - 0
   * - 014
     - ``tektite_cem``
     - 1
     - 2

The top's last global route still ends with 2 tracks over, on Metal2 at the
edges of the port regions, so the target of no overflow before detailed
routing is not met there. Every edge over has free tracks, and the detailed
router finishes clean. More rounds of the router (``-congestion_iterations``
100 on the first route, 50 on the incremental one) ended at the same
tracks; the incremental route after the repairs took at most three passes
either way. Wider (140 um)
or emptier (40%) port regions, and regions that close the gaps between
them, gave 44 to 139 tracks after repair. The single-cut via stacks raise
the top's static drop from 0.25% to 0.85% (run 014), within the 1.5%.
