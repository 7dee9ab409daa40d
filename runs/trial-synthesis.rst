Trial synthesis
===============

The first synthesis of the full-size RTL (all eleven levels, 13 macros, eight rules per bucket) at 833 ps with the SS libraries, LVT first and SLVT allowed, registers kept by name. Run with ``make flow-synth`` on the first complete draft of the RTL, before it was committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 12,179
   * - flops
     - 4,711
   * - clock gates
     - 73
   * - SLVT share
     - 2.5%
   * - cell area with scan flops swapped in
     - 2,410 um2

``RULES_PER_BUCKET`` sets rule capacity and, at 8, the largest leaf compare the plan accepts. The planned size is about 48,000 instances, and the design comes to about a quarter of it. The value that comes nearest the planned size is therefore 8, the top of its range, and it was kept. The design is not padded to reach the planned figure. The locked planned size for the size check (96,000 cells) is twice the requirements' figure, and this is listed as pending in signoff/pending.

A later RTL draft (committed as the first RTL) gave 12,003 cells and 4,713 flops with the same script.

The cell area is below the plan's 3,000 to 4,500 um2. At 46% utilization and 1.6:1 the outline of a later draft came out at 268.7 by 167.9 um, below a column of two leaf macros, so ``flow/floorplan.py`` raises the core height to the leaf column when the area falls below it. The frozen RTL gives 269.4 by 168.4 um before rounding to the grid, just above the column.
