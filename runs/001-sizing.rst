Run 001: multiplier width at the first synthesis
================================================

The partition was synthesized at the slow corner with the project's synthesis
script (0.7 ns setup margin, registers kept, inferred scan clock gates) at
every allowed ``MULT_WIDTH``. Logic cells leave out buffers, ties and the three
SRAMs, as the sign-off size check counts them.

.. list-table::
   :header-rows: 1

   * - W
     - Logic cells
     - Registers
     - Setup WNS with margin (ns)
   * - 16
     - 15,830
     - 2,522
     - +0.856
   * - 17
     - 16,864
     - 2,588
     - +0.763
   * - 18
     - 18,450
     - 2,654
     - +0.854
   * - 19
     - 19,977
     - 2,720
     - +0.818
   * - 20
     - 21,111
     - 2,786
     - +0.769

W = 17 is nearest the planned 17,000 cells, so ``cem_pkg`` now holds 17 and
the cases were generated again. The mode and field scalings follow W (S = F =
5), and the model tests pass at 17 (32 tests). Throughput is unchanged: one
mode per cycle and one slot per cavity per frame.

The top alone, synthesized with the partitions as black boxes, came to 14,883
logic cells against the planned 13,000.
