Clock tree
==========

Two ways of clocking the 13 SRAMs were tried on the placed design of the RTL draft of 23:03, with the tree builder bounded to 20 ps of skew and the clock wires estimated on M5 (``make flow-cts``).

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock pins
     - core_clk at the registers (SS)
     - SRAM clock pins (SS)
     - Outcome
   * - A
     - taken off the clock net before the tree and hung on copies of the nearest ungated leaf buffer after it
     - 253 to 337 ps after rebalancing, 96 to 154 ps of skew
     - 60 to 70 ps later than the registers
     - dropped
   * - B
     - left on ``core_clk`` for the tree builder, which gives each SRAM its own leaf below the common trunk
     - 282.8 to 293.1 ps, 9.0 ps of skew
     - 284.4 to 293.1 ps
     - kept

Trial A failed because a fakeram clock pin loads 25 fF, as much as a full leaf of registers, and the ungated leaves near the macros are few: the copies were driven from 80 to 115 um away. After routing it left fast-corner hold misses of up to 26 ps at the SRAM address and write-data pins. In trial B every SRAM clock pin lies inside the registers' own spread, which is what the plan asks for (SRAM clock pins balanced with the flops around them), without a separate macro tree.

The control clock tree is small: 146.7 to 147.9 ps at SS for about 120 registers at the north edge.

Constraint faults found here
----------------------------

Two constraint faults showed up only once the tree existed, and both were fixed in the constraints, not by exceptions:

- In the flow's constraints ``scan_en`` into ``ctl_clk`` registers fell under the core-to-control crossing bound (-107 ps at the SE pins), because the port delay counts the tree at launch only. ``scan_en`` is now also timed on ``ctl_clk``.
- In ``shift`` the first registers of chains that start on ``ctl_clk`` took ``scan_in`` under the same bound, a miss of 3,613 ps against a 4 ns input delay. Each ``scan_in`` is now timed on the clock of its chain's first register, found from the netlist.
