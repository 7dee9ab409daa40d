Trial placement
===============

The trial netlist placed on the designed floorplan at 833 ps, with scan flops, clock gates, 5% OCV and 25 ps setup uncertainty, ideal clocks, at the SS corner. Run with ``make flow-place`` on the first complete draft of the RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -129.7
     - -162.4
   * - detailed placement
     - -23.4
     - -23.4
   * - timing repair
     - +74.8
     - 0

Before repair the worst path was ``u_leaf.info_q[2][30]`` to ``u_leaf.match_hit[2]`` (802 ps), a long wire across the leaf channel. After repair the worst paths are the tree levels' SRAM reads into the node registers: level 10 at +74.8 ps, level 8 at +79 ps, level 7 at +92 ps. About 240 ps of each is the derated macro read.

Leaf address register (R13)
---------------------------

Level 10's child address reaches the farthest leaf macro pin (``u_leaf.u_bank2.u_ram/addr_in[1]``) at 585 ps, 168 ps before its required time and before any hold buffer. The path is not short, so ``LEAF_ADDRESS_REGISTER`` stays 0 and the spare edges between 25 and 29 stay in the leaf compare.

Picture
-------

.. image:: placed.png
   :width: 600

The placed design of the frozen RTL (``3_place``), drawn by ``flow/picture.tcl`` as ``make flow-picture`` does and scaled to 800 pixels (cells grey, macros green, the monitor square at the south-east corner).

Unchecked
---------

The clock tree, routing and IR drop were not run at this stage. The placed picture showed the east band, between leaf column D and the east edge, nearly empty below leaf macro 3, as the plan expects for the priority, merge and result logic at this size.
