Nacrite-PCE integration notes
=============================

``nacrite_pce`` is a hard block, placed four times on the chip, once per 400GbE port. It sits in the slot between the parser and the policy block, with the parser abutting its west edge and the policy block across a channel to the east. Its function, ports and registers are specified in the interface specification, and its floorplan and clocking in the specification.

Ports and edges
---------------

Every key, result and control port is registered next to its pin. The pin edges are fixed with the floorplan and stay the same in the ECO revisions.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 10 38 8 44

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``core_clk``, ``rst_n``, ``key_valid``, ``key_data``, ``key_tag``
     - M4
     - the north part of the edge, beside the north-west band (y from 129.5 to 166.5 um)
   * - east
     - ``result_valid``, ``result_hit``, ``result_rule``, ``result_tag``
     - M4
     - from 16 um above the south-east corner, clear of the monitor square, to the bottom of leaf macro 3
   * - north
     - ``ctl_clk``, ``ctl_rst_n``, ``ctl_*``
     - M5
     - the west part of the edge, above the north-west band (about 63 um)
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - the west half of the edge, below the tree channel (about 19 to 45 um from the west corner)

The block routes its signals on M1 to M7 and leaves M8 and M9 to the chip grid.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 12 58

   * - Clock
     - Period
     - Edge
     - Source
   * - ``core_clk``
     - 833 ps (1.2 GHz); 714 ps (1.4 GHz) in the grade ``nacrite_pce-g1400``
     - west
     - the chip's core clock, shared with the parser and the policy block
   * - ``ctl_clk``
     - 4 ns (250 MHz at most)
     - north
     - the control master's clock, asynchronous to ``core_clk``
   * - both, in shift
     - 10 ns (100 MHz)
     - west, north
     - the tester

Each clock drives its own tree inside the block, ``core_clk`` from the west edge and ``ctl_clk`` from the north edge. If the chip makes ``ctl_clk`` by dividing a faster clock, the divided clock itself, or its phase, goes to the pin and not the faster clock with an enable. The block treats ``ctl_clk`` as asynchronous whatever its source, and synchronizes every signal between the two domains.

Port budgets
------------

The budgets are the specification's, and every one is measured against the mean clock arrival at the block's port registers, not at its clock pin. The chip's clock tree should therefore deliver the parser's launching edge and the policy block's capturing edge at that arrival.

.. list-table:: Port budgets (the inside figures include the register's setup and the uncertainty)
   :header-rows: 1
   :widths: 30 14 22 34

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``key_valid``, ``key_data``, ``key_tag``
     - ``core_clk``
     - 340 ps input delay
     - 493 ps to the input register
   * - ``result_*``
     - ``core_clk``
     - 420 ps output delay
     - 413 ps from the result register
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - ``ctl_clk``
     - 1.8 ns input delay
     - 2.2 ns to the pin registers
   * - ``ctl_ack``, ``ctl_rdata``
     - ``ctl_clk``
     - 1.8 ns output delay
     - 2.2 ns from the pin registers

The minimum delay is zero on every port. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output. In shift, every port's budget is 40% of the 10 ns period, but for the reset ports and ``scan_en``, which the tester holds through the shift: their wires are bounded from the pin by the crossing bound of one core period, with no hold relation.

Resets
------

``rst_n`` resets the ``core_clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain. Both are active low and asynchronous, and each enters a two-flop synchronizer in its own domain, so either can be asserted alone at any time. The flops are reset synchronously behind the synchronizer, and a reset therefore acts only while its clock runs. The clock must keep running for at least two edges after the reset is first sampled low.

A core reset clears the lookup pipeline, ``STATUS``, ``COMMAND`` and the write controller, and keeps every table and the data registers. Because ``rst_n`` is asynchronous, the parser cannot know the edge at which the synchronizer first samples it high. Counting edges of ``core_clk`` from the rise of ``rst_n`` at the block's pin, keys at edge 1 or earlier are ignored, keys at edges 2 to 4 may be accepted or ignored, and every key from edge 5 on is accepted, so the parser sends its first key after a core reset at edge 5 or later. A control reset clears the control port's own side only, and an access cut off by it may or may not have been performed. The outcome of each reset in every handshake state is given in the interface specification (Resets).

Power
-----

The block's supply pins are the chip grid's M8 and M9 straps, which the block carries across its area, and its own grid runs below them on M1, M2 and M5 to M7. Every strap is 1.6 um wide, and each rail has one every 21.6 um.

.. list-table:: Supply straps (um from the block's south-west corner)
   :header-rows: 1
   :widths: 14 14 22 50

   * - Rail
     - Layer
     - Direction
     - Lower edges
   * - VDD
     - M9
     - north to south, full height
     - x = 7.8, 29.4, ... 267.0 (13 straps)
   * - VSS
     - M9
     - north to south, full height
     - x = 4.6, 26.2, ... 263.8 (13 straps)
   * - VDD
     - M8
     - east to west, full width
     - y = 7.8, 29.4, ... 159.0 (8 straps)
   * - VSS
     - M8
     - east to west, full width
     - y = 4.6, 26.2, ... 155.8 (8 straps)

The chip's grid must continue these straps over the block at the same pitch and offsets and feed them from its bumps above, on M9. The block's drop was judged with each rail fed over all 13 of its M9 straps, so a chip grid that feeds fewer of them, or feeds the block only at its edges, adds drop that the block's figure does not hold.

The block's own static IR drop is within 2% on each rail (12.6 mV at the 0.63 V corner), measured from its M8 and M9 pins down to the cells. In the chip, the drop of the chip's grid down to those pins adds to it, so the limit is shared between the levels of the hierarchy. The chip's grid must hold its own share so that the sum stays within the chip's limit.

.. list-table:: Power counts
   :header-rows: 1
   :widths: 60 40

   * - Consumer
     - mW
   * - five leaf macros (``fakeram7_256x256``), 4 mW each
     - 20.0
   * - eight tree macros (64-bit), 1.5 mW each
     - 12.0
   * - standard cells
     - 13.7 over the sustained workload at TT (sign-off run release-1.2, 90.0 mW in all with the macros' own Liberty power, an estimate; 15.1 and 91.4 mW in release 1.1)

Monitor square
--------------

A 16 um square at the block's south-east corner is kept for the chip's thermal and process monitor, at this engine's hottest spot. The block places no cells and draws no shapes on M1 to M5 inside it, and the east pins start above it. The monitor and its wiring are the chip's.

Spare cells
-----------

The base layout holds 386 spare cells (68 flops and 318 gates) in 46 islands, so that a later change can be made in metal and vias only. Each island is one row of abutted cells, with a tie-low cell whose net (``<island>_lo``) holds every spare gate input low. The spare gates are ``dont_touch``, and every spare is FIRM. The specification gives the plan and its reasoning under Spare cells.

.. list-table:: Island mix
   :header-rows: 1
   :widths: 14 10 12 46 18

   * - Kind
     - Islands
     - Spares each
     - Cells
     - Flavour
   * - leaf
     - 22
     - 11
     - two ``SDFHx1``, two ``INVx2``, two ``NOR2x2``, two ``XNOR2x2``, two ``XOR2x2``, ``NAND2x1``
     - flops LVT, gates SLVT
   * - general
     - 24
     - 6
     - ``SDFHx1``, ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND3x1`` and a sixth cell given below
     - LVT

The leaf islands lie in the leaf compare, between the leaf SRAM columns and in the channel east of leaf macro 1. The general islands lie where the routed layout of release 1.0 held 40 cells or more in a 20 um square, outside the leaf compare. An island's cells are named ``<island>_<index>_<cell>`` from west to east after the tie cell (for example ``spare_l06_2_invx2``).

.. list-table:: Islands (lower-left corner of each island's row, um from the block's south-west corner)
   :header-rows: 1
   :widths: 24 10 16 26 24

   * - Islands, west to east
     - Kind
     - y
     - x
     - Sixth cell
   * - ``spare_l00``, ``spare_l01``
     - leaf
     - 49.950
     - 101.466, 121.446
     -
   * - ``spare_l02``, ``spare_l03``
     - leaf
     - 79.920, 80.190
     - 101.466, 121.446
     -
   * - ``spare_l04``, ``spare_l05``
     - leaf
     - 109.890
     - 101.466, 121.446
     -
   * - ``spare_l06``, ``spare_l07``
     - leaf
     - 135.000, 134.730
     - 101.466, 121.446
     -
   * - ``spare_l10``
     - leaf
     - 149.850
     - 121.446
     -
   * - ``spare_l08``, ``spare_l09``
     - leaf
     - 157.950
     - 101.466, 121.446
     -
   * - ``spare_l11``, ``spare_l12``
     - leaf
     - 166.050
     - 101.466, 121.446
     -
   * - ``spare_l13`` to ``spare_l15``
     - leaf
     - 127.980
     - 176.472, 201.474, 224.478
     -
   * - ``spare_l16`` to ``spare_l18``
     - leaf
     - 147.960
     - 176.472, 201.474, 224.478
     -
   * - ``spare_l19`` to ``spare_l21``
     - leaf
     - 163.080
     - 176.472, 201.474, 224.478
     -
   * - ``spare_g22`` to ``spare_g25``
     - general
     - 131.490, 129.870, 131.760, 129.870
     - 8.424, 28.512, 48.330, 100.818
     - ``AO22x1``, ``OR2x2``, ``AOI211x1``, ``AND4x1``
   * - ``spare_g26`` to ``spare_g29``
     - general
     - 150.120
     - 8.370, 28.404, 48.492, 100.818
     - ``XOR2x2``, ``AO22x1``, ``OR2x2``, ``AOI211x1``
   * - ``spare_g30`` to ``spare_g33``
     - general
     - 109.890, 109.890, 109.890, 110.160
     - 20.736, 28.350, 39.528, 100.818
     - ``AND4x1``, ``XOR2x2``, ``AO22x1``, ``OR2x2``
   * - ``spare_g34`` to ``spare_g37``
     - general
     - 89.910
     - 20.736, 28.458, 39.420, 100.818
     - ``AOI211x1``, ``AND4x1``, ``XOR2x2``, ``AO22x1``
   * - ``spare_g38`` to ``spare_g41``
     - general
     - 69.930
     - 28.512, 39.366, 100.818, 172.044
     - ``OR2x2``, ``AOI211x1``, ``AND4x1``, ``XOR2x2``
   * - ``spare_g42``, ``spare_g43``
     - general
     - 49.950
     - 28.404, 39.690
     - ``AO22x1``, ``OR2x2``
   * - ``spare_g44``, ``spare_g45``
     - general
     - 29.970
     - 28.350, 39.636
     - ``AOI211x1``, ``AND4x1``

The flow writes the same list to ``spares.txt`` among the base layout's reports, with the clock net that each island's spare flops were given.

A spare is free while every input other than clock and scan enable sits on its island's tie net. A metal-only change takes a free spare of the function it needs near the place where its cell belongs, and leaves it where it stands.

- A spare gate is used by moving its inputs from the tie net to the change's nets and connecting its output to the loads. The change lifts ``dont_touch`` on the gate and, for the pins it moves, on the tie net.
- A spare flop has its D and scan inputs tied low, its scan enable on ``scan_en`` and its clock on the leaf of the register that was nearest to it when the spares were placed, and it stays off the scan chains. A change connects its D input and its QN output, and puts it into the chain just ahead of a neighbouring register of the same clock, by moving that register's scan input to the spare's QN net and the old scan net to the spare's scan input.
- Every spare flop is on ``core_clk``, so a change on ``ctl_clk`` (the control port's side) has none. A spare flop goes into a chain only beside a ``core_clk`` register, because a ``core_clk`` flop inside the ``ctl_clk`` part of a chain has no lockup latch.
- When the change needs another clock-gate leaf than the one a spare flop sits on, the flop's CLK pin moves to that leaf's net, in metal only.
- Only the nets whose pins changed are routed again. No cell is added or moved, and fill and taps stay as they are.

The change's sign-off configuration keeps the base layers, the placement, the pins, the outline and the clock tree frozen, with goals of no cell added and no cell moved, as ECO 3's does. The frozen check's clock tree comparison reports a spare flop whose CLK pin moved, so the configuration lists each such flop under ``[frozen]`` ``except``, with the reason. A spare flop that stays on its leaf needs no entry, and spare gates need none.

Hand-off views
--------------

Two revisions are handed off: the base revision and the late revision (ECO 3, which contains ECO 1 and ECO 2). From a clean checkout, ``make views`` builds the base revision's views in ``build/views``, and ``make views-eco3`` builds the late revision's in ``build/views-eco3``, after the base layout and all three late changes. ``make signoff`` builds both and signs off all four revisions, ECO 1 and ECO 2 being the steps between them. No view is committed. Each folder holds the same set of files.

.. list-table:: Views
   :header-rows: 1
   :widths: 12 28 14 46

   * - View
     - File
     - Corner or mode
     - Source and contents
   * - GDS
     - ``nacrite_pce.gds``
     -
     - the routed database streamed with the kit's standard-cell layouts merged (the fakeram macros have no layout in the kit and stay empty cells)
   * - LEF
     - ``nacrite_pce.lef``
     -
     - abstract of the routed database: size, pins, the M8 and M9 supply straps and obstructions
   * - Liberty
     - ``nacrite_pce_SS.lib``, ``nacrite_pce_TT.lib``, ``nacrite_pce_FF.lib``
     - SS, TT, FF
     - timing model of the routed block under ``constraints/func.sdc`` without its driving cells, on its own extracted parasitics, each corner written in a session of its own. Arcs through the macros rest on their typical-only views with the corner factors and are estimates
   * - netlist
     - ``nacrite_pce.v``
     -
     - the routed netlist with the scan chains stitched
   * - SPEF
     - ``nacrite_pce_SS.spef``, ``nacrite_pce_TT.spef``, ``nacrite_pce_FF.spef``
     - SS, TT, FF
     - parasitics extracted from the routed block
   * - SDC
     - ``nacrite_pce_func.sdc``, ``nacrite_pce_shift.sdc``
     - ``func``, ``shift``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as the timer reads them on the routed block, with each port budget's reference pin resolved

From release 1.3 a third product is handed off beside them: the 1.4 GHz grade ``nacrite_pce-g1400``, the late revision's function and ID at ``core_clk`` 714 ps. ``make views-g1400`` builds its views in ``build/views-g1400``, the same set of files, with the Liberty models and SDC written from the grade's own constraints (``constraints/g1400/func.sdc`` and ``shift.sdc``). Its crossing bounds are one core period, 714 ps; the port budgets, the control clock and the shift mode are those of the revisions. Its LEF has the base revision's size, pins and M8 and M9 supply straps, so it drops into the same chip floorplan, but its cells are placed afresh and its scan chains (616 to 617 flops each) are its own: a test program takes their order from the grade's netlist. The chip's tree must deliver 714 ps to it, with the insertion delay that its Liberty models give.

From release 1.4 a fourth product is handed off: the six-rule derivative ``nacrite_pce-r6``, the late revision's function with six rules per bucket in four leaf tables, for ports that need 1,536 rule slots rather than 2,048. It is a block of its own, not a drop-in for the others.

.. list-table:: The six-rule derivative against the base revision
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``nacrite_pce-r6``
     - base and late revisions, 1.4 GHz grade
   * - outline
     - 250.128 x 156.330 um (39,103 um2), 1.6:1
     - 269.568 x 168.480 um (45,417 um2)
   * - macros
     - 12: four ``fakeram7_128x64``, four ``fakeram_256x64``, four ``fakeram7_256x256`` leaf tables
     - 13, with five leaf tables
   * - west pins (M4)
     - key, ``core_clk``, ``rst_n`` from 129.5 to 154.3 um
     - from 129.5 to 166.5 um
   * - north pins (M5)
     - control port from 18.7 to 110.0 um
     - from 2.0 to 61.4 um
   * - east pins (M4)
     - result from 106.0 to 154.3 um, above leaf table 3
     - from 20.0 to 82.5 um
   * - south pins (M5)
     - scan from 18.7 to 44.7 um
     - the same
   * - ``ID``
     - 0x4E504306
     - 0x4E504301 (base), 0x4E504303 (late revision and grade)
   * - rule slots
     - 1,536 (six rules in each of 256 buckets)
     - 2,048
   * - ``COMMAND`` leaf tables
     - 11 to 14; a write to 15 writes nothing and sets ``STATUS`` bit 2
     - 11 to 15
   * - ``core_clk``
     - 833 ps, 273 ps of insertion at SS
     - 833 ps (714 ps in the grade), 282 ps (264 ps)
   * - scan chains
     - eight of 573 to 574 flops
     - eight of 613 to 621 flops (616 to 617 in the grade)

The monitor square, the port budgets, the control clock, the supply grid on M8 and M9 and the shift mode are those of the other products. ``make views-r6`` builds its views in ``build/views-r6``, the same set of files as the others', with the Liberty models and SDC written from its own constraints (``constraints/r6/func.sdc`` and ``shift.sdc``). Software tells it from the others by the revision field of ``ID`` and loads its leaf in the layout that the interface specification gives under Six-rule derivative.

ECO 1 and ECO 2 added cells only, and ECO 3 changed metal and vias only, wiring two spare cells. Macros, pins, outline, power grid and clock tree are those of the base revision, and no cell of the base layout moved, so the LEF of both revisions has the same size, pins and supply straps, and the chip floorplan does not change. The function differs in the rule's reserved bit (ECO 1) and in walks that leave level 10 without a bucket, with bit 1 of ``STATUS`` (ECO 2). ``ID`` reads 0x4E504301 in the base revision and 0x4E504303 in the late revision (ECO 3), so that software can tell them apart before it writes any rule, as the interface specification describes under Revisions.

Scan
----

The block has eight scan chains, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge and ``scan_en`` beside them. In shift, ``scan_en`` is held at 1 and both clocks run at 10 ns (100 MHz) from the tester. The tester drives ``core_clk`` and ``ctl_clk`` from one clock, in phase, and their rising edges must reach the two pins within 100 ps of each other. The block is timed in shift for that skew in either direction, at every corner. In functional operation ``scan_en`` is held at 0. Every clock gate is open while ``scan_en`` is 1.

The chains hold 613 to 614 flops each in the base revision and 613 to 621 in the late revision, whose 18 flops from ECO 1 and ECO 2 join the chains beside the registers of their stage. From release 1.2 the order of the flops within a chain follows the clock tree (flops of one clock leaf together), so a test program must take the order from the netlist of the revision it tests, not from an earlier release. The 68 spare flops stay off the chains, and a change that takes one puts it into the chain beside a register of its clock. The chains include the control port's flops, with a lockup latch where a chain crosses from ``ctl_clk`` to ``core_clk``. Reset is synchronous everywhere, so shift needs no reset control. The scan outputs are low in the RTL, and the chains exist only in the netlist.
