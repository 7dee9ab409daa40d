Nacrite-PCE specification
=========================

Nacrite-PCE is the packet classifier of the firewall ASIC. It looks up a 104-bit 5-tuple key in two rule sets held as range trees and returns the key's 16-bit tag with a hit bit and the lowest matching 10-bit rule ID. The block is implemented flat as one level, ``nacrite_pce``, on ASAP7 at 1.2 GHz (833 ps) with 13 SRAM macros, and the chip instantiates it four times, once per 400GbE port.

Keys arrive at most one every two cycles and at most 126 in any 253 cycles. That is 597.6 M lookups/s, above the 595 M/s of 400GbE at 64-byte frames, and it leaves cycles free for table writes. Every result leaves exactly 30 cycles after its key, because the parser's header delay line is built to that latency.

The ports, the key, node and rule formats, the register map and the outcome of each reset are specified in the interface specification and are not repeated here. Figures in this document are planned, or derived from the kit's views, unless a run is named. Figures that rest on the typical-only Liberty of the fakeram macros are marked as estimates.

Function
--------

Each key is looked up in both rule-set partitions, one after the other. A partition walks eleven tree levels. A node names a key field, holds a 32-bit split value and two children, and a field value below the split takes the left child, as in the binary trees of *Processing Tree-like Data Structures for Sorting and Managing Priorities*, Section II. The walk ends in a leaf bucket of eight rules. Every field of the eight rules is compared at once and the five match bits of each rule are ANDed, as in the parallel range comparators of *Pipelined Decision Trees for Online Traffic Classification on FPGAs*, Section 6. The lowest ID among the matching rules wins within the bucket, and the lower of the two partitions' IDs wins for the key, much as the smallest item is taken from parallel trees in *Processing Tree-like Data Structures for Sorting and Managing Priorities*, Section II.C. A bucket with no match gives a miss.

The block contains these units:

- the input register and issue stage at the west pins
- the key pipeline, which carries the key and tag to every stage
- eleven tree levels, each with a node table, a node register and a compare stage, shared by the two partitions on alternate cycles
- the leaf compare, with five leaf SRAMs, their data registers, the field comparators and the priority within the bucket
- the partition merge and the result register at the east pins
- the control port with its synchronizers, the register map and the write controller

Pipeline
--------

A key takes two consecutive slots, the first for partition 0 and the second for partition 1. Keys are at least two cycles apart, so every stage serves one slot per cycle. The partition bit travels with the slot instead of following a global phase, which lets a key arrive on any cycle.

.. list-table:: Pipeline of a key sampled at edge 0 (partition 1 is one edge later from the issue stage on)
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Stage
   * - 0
     - input register at the west pins
   * - 1
     - issue stage, where the key enters the key pipeline and the partition 0 slot starts (partition 1 issues at edge 2)
   * - 1 + 2\ *L*
     - level *L*'s table registers the lookup's address (levels 3 to 10), or the selected flop entry is registered (levels 0 to 2), and level *L*'s key register loads, *L* = 0 to 10
   * - 2 + 2\ *L*
     - level *L* node register: the result of the compare in the read cycle and the node's two children
   * - 3 + 2\ *L*
     - the chosen child, selected against the write controller's address in the cycle before, is registered by level *L* + 1's table (for level 10, by the five leaf SRAMs at edge 23)
   * - 23, 24
     - leaf key registers
   * - 24
     - leaf data register, 1,272 bits (the rule's reserved bit is not read in the base revision)
   * - 25 to 29
     - field match, rule match and priority within the bucket, then the partition merge, where partition 1's bucket result arrives one edge after partition 0's
   * - 30
     - result register at the east pins

Level 3's table thus registers its address at edge 7, level 3's node register loads at edge 8, and the leaf SRAMs register level 10's child address at edge 23. A result is presented from edge *n* + 30 for a key sampled at edge *n*.

A lookup that reaches a leaf before level 10 carries its bucket index through the remaining levels without reading their tables, which leaves those reads free for table writes. At level 10 both children are taken as bucket indices in the base revision.

Two cycles per level
~~~~~~~~~~~~~~~~~~~~

Every level takes two cycles. In the first, the read cycle, the level's table is read and every key field is compared with the node's split value at once. The node's field code then selects one compare result, which is registered with the node's two children in the node register (19 bits). In the second, the child cycle, the compare result chooses the child, and the child is selected against the write controller's address straight at the next table's address pins. The flop levels 0 to 2 keep the same cadence: their selected entry is registered at the start of the read cycle, so their compare also starts from a register.

The plan placed the field select and the compare in the second cycle, after a node register that held the whole 64-bit node. The implementation moved them into the read cycle, which had about 500 ps to spare after the macro's read, and left the second cycle only the child choice and the address select. Each level still takes two cycles and the latency stays 30. The change was reviewed like the plan (the design review, change A1). Its cost is that a level's key register must hold the key from the start of the read cycle, one edge earlier than planned, and level 10's key register is reloaded before partition 1 of the same key reaches the rule compare, so the leaf has two key registers, loaded at edges 23 and 24.

Read cycle
~~~~~~~~~~

The read cycle is the design's main budget at the slow corner (SS, 0.63 V, 100 C). Its path runs from the SRAM's clock pin through the macro's read, the 32-bit compares and the result select to the node register. The fakeram views are typical only, so the macro's read is scaled to each corner as the kit's cells scale (Macro corner factors below), and the read-cycle figures are estimates.

.. list-table:: Read-cycle budget at SS (estimate)
   :header-rows: 1
   :widths: 50 12 38

   * - Item
     - ps
     - Basis
   * - SRAM clock to read data
     - 330
     - 218 ps in the typical view, times 1.44 for SS and 1.05 for OCV
   * - wire from the read-data pins
     - 20
     - node register placed against the macro
   * - 32-bit compare of every field and result select by the field code
     - 380
     - a compare tree of about 14 two-level gates at 27 ps
   * - scan flop setup
     - 20
     - 16 ps at SS
   * - setup uncertainty
     - 25
     -
   * - clock skew, SRAM clock pin after the node register
     - 25
     - the SRAM clock pins sit at the late end of the register tree
   * - **required**
     - **800**
     -
   * - **left of the 833 ps period**
     - **33**
     -

A split bit feeds up to five comparators, about 10 fF with the wire, which slows the macro's output edge without changing its delay table.

The plan's budget gave the compare and select 240 ps and left 244 ps, against a macro read of 240 ps. The layout signed off in run fresh-2 met SS by 44 ps on the same read, because synthesis builds the compare only as fast as its own estimate of the layout requires, and that estimate counted the read at 240 ps. It built a chain of 14 to 16 gates (about 500 ps), and left the rest of the period unused. Read with the corner factor, that layout misses by 50 ps. With the factor in the constraints, synthesis sees the longer read and builds a shorter compare. The table compares the worst read-cycle path of the layouts at SS with the factor applied.

.. list-table:: Worst read-cycle path at SS (ps)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Item
     - Plan
     - Run fresh-2 layout
     - Run closure-1 layout
     - Run release-1.2
     - Run signoff-g1400-2, 714 ps
   * - level
     - any
     - 4
     - 4
     - 3
     - 3
   * - SRAM clock to read data
     - 330
     - 330
     - 330
     - 329.6
     - 329.6
   * - compare and select, with the wire and fan-out of the read data
     - 380
     - 500
     - 402
     - 400.0
     - 285.1
   * - node register setup
     - 20
     - 13
     - 16
     - 17.6
     - 16.8
   * - setup uncertainty
     - 25
     - 25
     - 25
     - 25
     - 25
   * - SRAM clock pin after the node register's, less common path
     - 25
     - 16
     - 23
     - 35.2
     - 37.9
   * - **slack**
     - **33**
     - **-50**
     - **+37**
     - **+25.8**
     - **+19.8**

The fresh-2 figures come from the flow's timing of that routed layout under the present constraints, and the others from sign-off's reports. In release 1.2 the SRAM clock pin of level 3 is reached 35 ps after its node register's, 10 ps over the budget, and 9 of the 21 ps that its slack lost against release 1.1 (design review, G2); why the tree reaches that pin later was not traced. The grade's figures are at 714 ps (1.4 GHz grade). The key registers and the node fields that select a compare result arrive long before the read data, so they are off this path. The leaf SRAM reads and the SRAM setup and hold checks are timed with the same factors.

Macro corner factors
~~~~~~~~~~~~~~~~~~~~

The fakeram Liberty views have one typical corner. Their arcs are scaled as the kit's own cells scale from TT. Over the 1,303 delay arcs of the LVT libraries (inverters and buffers, simple, AO, OA and sequential cells), each read at the middle of its table, SS delays are 1.25 to 1.52 times the TT delays, with a median of 1.38, and FF delays are 0.69 to 0.83 times, with a median of 0.76. LVT scales the most of the flavours in use. A macro read passes through many stages, so it scales near the median, and the 90th percentile is taken for margin, 1.44 at SS and 0.73 at FF.

Every macro arc is timed late with 1.44 times the cells' 5% OCV (1.51), and early with 0.73 times 0.95 (0.69), in every mode and at every corner, and the macros' setup and hold checks grow by 1.51. Each check is thus at least as hard as at its own corner. A read of 218 ps in the typical view is 330 ps for setup and 151 ps for hold. ``scripts/corner_factor.py`` derives the factors from the kit's Liberty, and ``make check-corner-factor`` holds the constraints to them.

Child cycle
~~~~~~~~~~~

The child cycle runs from the node register through the child choice and the write-address select to the next table's address pins. Its logic is short, but the address pins need hold. The fakeram view's address hold of 50 ps is 75.5 ps with the check factor of 1.51 (Macro corner factors), and the clock's 8 ps of hold uncertainty comes on top. At FF the node register's clock to output is about 30 ps, the child select 35 to 60 ps, and the table's clock pin is reached about 10 ps after the register's once the derates and the common path are counted (the worst hold paths of both runs below). The hold repair therefore puts delay cells on the short branches, and where they sit on a segment that a longer branch shares, the longer branch carries them too: in both runs the worst setup path to an address pin passes four to seven of them in series. They, not the logic, set the cycle.

The plan gave the hold cells 70 ps and left about 490 ps of the period. That was a plan figure: sign-off's timing of run release-1.2 found 218 to 281 ps of hold cells in series on the worst address paths, and 44 of the 100 address pins within 119 ps of their limit. The table gives the worst path of the plan, of release 1.2's base and of the 1.4 GHz grade, each item in ps at SS. The clock item is the table's clock pin against the launching register's, less the common path's credit, so a negative figure takes time from the path. Logic counts the cells that are not hold cells, with buffers and the select.

.. list-table:: Worst child-cycle path at SS (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Plan
     - Run release-1.2, 833 ps
     - Run signoff-g1400-2, 714 ps
   * - path
     - node register to the next table
     - ``u_control.command_table[0]`` through the write-address select to level 5's ``addr_in[0]``
     - level 3's ``take_left_q`` to level 4's ``addr_in[6]``
   * - clock to output
     - 60
     - 93.9
     - 76.5
   * - child and write-address select, with buffers
     - 60
     - 270.6 (6 cells, LVT)
     - 262.6 (9 cells, 6 of them SLVT)
   * - hold cells in series
     - 70
     - 274.4 (7 cells)
     - 218.3 (5 cells)
   * - wire
     - 40
     - 18.2
     - 7.0
   * - SRAM address setup with the check factor
     - 76
     - 75.6
     - 75.6
   * - setup uncertainty
     - 25
     - 25.0
     - 25.0
   * - clock, table against register
     - not counted
     - -20.4
     - -22.2
   * - **slack**
     - **491 left, OCV 11 included**
     - **+54.8**
     - **+26.8**

The figures of the two runs include the 5% OCV. Both cycles of a level are near-critical in the grade: its read cycle has +19.8 ps and its child cycle +26.8 ps (1.4 GHz grade, Budgets). Hold cells on the address sit ahead of the last multiplexer, on the child-index and write-address branches, so they lie on the setup path too.

Level 10's child address fans out to all five leaf macros (40 address pins). Its longest branch runs to leaf macro 3 at the north-east corner, about 200 um east of level 10's logic at the south end of the tree channel. All leaf macros are flipped so that their address pins are at their south ends, facing level 10, and the branch to macro 3 is about 340 um. About 200 ps of repeated wire and 40 ps of fan-out leave about 290 ps on that path (estimate). The trial placement measured 168 ps of slack on level 10's worst leaf address pin before hold buffering, so the leaf address register that the plan held in reserve is not needed and the spare edges 25 to 29 stay in the leaf compare (R13).

Key pipeline
~~~~~~~~~~~~

The key and its tag (120 bits) move one level every two cycles. Each level has its own key register, placed with that level's logic and loaded at edge 1 + 2\ *L* from the previous level's register in the partition 0 slot, so that one key serves both partitions. Level *L*'s key register holds a key over edges 1 + 2\ *L* to 3 + 2\ *L*, which covers the read cycles of both partitions. Beyond level 10 the key continues through the two leaf key registers to the leaf comparators, and the tag to the result register.

The key register's clock gate is enabled by the partition 0 slot's valid bit, not by the stage valid. With keys A and B sampled at edges 0 and 2, level 3's key register takes A at edge 7. A gate on the stage valid would load it again at edge 8, in A's partition 1 slot, when the previous level's register already holds B, and A's partition 1 compare at level 3 would test B's field (R8 of the design review).

Memories
--------

The two partitions share each level's table, and software divides the entries between them.

.. list-table:: Tables
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Level
     - Storage
     - Words
     - Macro size (um)
     - Macro area (um2)
   * - 0
     - flops
     - 2 nodes
     -
     -
   * - 1
     - flops
     - 4 nodes
     -
     -
   * - 2
     - flops
     - 8 nodes
     -
     -
   * - 3 to 6
     - one ``fakeram7_128x64`` each
     - 128 x 64 bits
     - 16.72 x 21.6
     - 4 x 361.15 = 1,444.61
   * - 7 to 10
     - one ``fakeram_256x64`` each
     - 256 x 64 bits
     - 16.72 x 42.0
     - 4 x 702.24 = 2,808.96
   * - leaf
     - five ``fakeram7_256x256``
     - 256 buckets x 1,280 bits
     - 33.25 x 84.0
     - 5 x 2,793.00 = 13,965.00
   * - all
     - 13 macros
     -
     -
     - 18,218.57

The macro sizes are those of the kit's LEF views. The fakeram macros are single-port with no write mask. Their pins all lie on one vertical edge on M4, their obstructions cover M1 to M4, and their supply pins are M4 stripes across the macro. In the unflipped orientation (R0) the read-data pins take the south part of the edge, the write-data pins the middle, and the address, enable and clock pins the north end.

Leaf word
~~~~~~~~~

A bucket is word *b* of all five leaf tables, and rule *k* takes bits 32\ *k* to 32\ *k* + 31 of every table's word. The word is sliced by field, so that each macro's read data feeds only its own comparators. The field of each table is given in the interface specification (Leaf compare).

.. list-table:: Leaf macros and their comparators
   :header-rows: 1
   :widths: 12 38 50

   * - Macro
     - Holds, for all eight rules
     - Comparators
   * - 0
     - source prefix
     - eight masked 32-bit equality compares, lengths from macro 4
   * - 1
     - destination prefix
     - the same for the destination, lengths from macro 4
   * - 2
     - source port range
     - eight pairs of 16-bit compares
   * - 3
     - destination port range
     - eight pairs of 16-bit compares
   * - 4
     - prefix lengths, protocol, wildcard, reserved bit, rule ID
     - eight 8-bit protocol compares, the length masks and the IDs for the priority

Macros 0 and 1 need the prefix lengths from macro 4, and the read-data pins of all three face the leaf channel with those of macro 2. Macro 3 needs nothing from the others, so it alone sits in the east band. A leaf write replaces one field of all eight rules in the bucket, so software writes the other seven slices back unchanged.

Rules per bucket
~~~~~~~~~~~~~~~~

``RULES_PER_BUCKET`` is the sizing parameter. It is planned at 8 and accepted from 6 to 8 after trial synthesis. It changes rule capacity only, not throughput.

.. list-table:: Rules per bucket
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Rules
     - Bits
     - Rule slots
     - Leaf macros
     - Note
   * - 8
     - 1,280
     - 2,048
     - 5
     - planned
   * - 7
     - 1,120
     - 1,792
     - 5
     - 1,120 bits exceed the 1,024 of four macros, so the five field-sliced macros stay, with 32 bits of each unused
   * - 6
     - 960
     - 1,536
     - 5, or 4 repacked
     - only here does the word fit four macros, and that repacking is an architecture change that gets a review (the derivative ``nacrite_pce-r6``)

Rule slots count 256 buckets times the rules per bucket. The first synthesis counts the cells, and the parameter is set within its range to come nearest the planned size.

Six rules in four tables
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``nacrite_pce-r6`` is a product of its own beside the revisions that the requirements hand off, with its own sign-off limits (at most 23,400 cells and 39,400 um\ :sup:`2` of die, the other limits the base's). The requirements' 13 macros and five leaf SRAMs, and the figures of this document that are not marked otherwise (1,272-bit leaf register, 13 SRAM clock pins, the chain lengths and the measured write times), are the eight-rule revisions'. The derivative sets ``RULES_PER_BUCKET`` to 6 on the late revision and packs the 960-bit word into four ``fakeram7_256x256`` tables, which leaves 12 macros. The word is sliced by rule rather than by field: table *t* holds all five fields of rule *t* in slices 0 to 4, and rules 4 and 5 fill slices 5 to 7 of tables 0 and 1, and of tables 2 and 3 (the interface specification, Six-rule derivative). Every field stays whole in one table, so no comparator takes a field from two macros, and a rule's source port bounds, which make its slot inert, are always written by one command. Slice 7 of tables 1 and 3 is unused, 64 bits in all, and is not registered.

.. list-table:: Leaf tables of the derivative and the rules they serve
   :header-rows: 1
   :widths: 12 38 50

   * - Tables
     - Rules
     - Comparators
   * - 0 and 1
     - 0 and 1 whole, 4 split after its source port bounds
     - three rules, fed by the two tables whose read-data pins face one channel
   * - 2 and 3
     - 2 and 3 whole, 5 split after its source port bounds
     - the same for the other pair

Slicing by rule keeps the 960 read bits beside the macros that hold them, and only the key (104 bits) and the six hit bits and IDs cross the leaf. Each lookup still reads all four tables at level 10's child address in one cycle, the leaf data register loads 960 bits through four clock gates, the six rules are compared at once with their match bits ANDed, the priority takes the lowest ID among six candidates (its last two inputs are constant), and every stage keeps its edge, so the latency stays 30 cycles. The write controller keeps its sixteen table numbers. Table 15, which has no macro in the derivative, ends a write in the core cycle after it is requested, writes nothing and sets ``STATUS`` bit 2 (at the port the acknowledge keeps the interface's bounds of 16 and 128 ``ctl_clk`` cycles), because a request that no table answers would hold the control port for ever and a loader written for eight rules must see that its layout is wrong.

A rule of tables 0 to 3 changes in one write, so a lookup sees its old or its new fields. Rules 4 and 5 span two writes, and software adds them with the table that holds the source port bounds written last (R1). ECO 1's bit lies in table *t*'s slice 4 for rule *t* and in slice 6 of tables 1 and 3 for rules 4 and 5, so each table carries the bit of at least one rule.

Table writes
------------

The control port stages a 256-bit word in ``DATA0`` to ``DATA7``. Writing ``COMMAND`` starts the write controller, which acknowledges only when the table holds the new word (the interface specification, Table writes). The controller reads the command and the staged word from the registers themselves rather than from a copy, because no other control access can start before the write is acknowledged, and a core reset keeps the data registers. The node tables of levels 0 to 2 are flops and are written at once. An SRAM is written in the first cycle in which its read stage holds no lookup, which happens when the parser leaves a key slot empty or when a lookup has already reached its leaf. In that cycle the write-address select of the compare stage puts the write controller's entry on the address pins.

A lookup whose key is sampled after ``ctl_ack`` rises sees the new entry, and a lookup in flight during the write may see either. Every lookup reads all of its leaf tables in one cycle. In the eight-rule revisions one command writes one table word and a rule spans all five leaf tables, so a rule is never changed in place. Software uses one of the two procedures in the interface specification, either making the slot inert through leaf table 2 and writing that table last, or filling a free bucket and switching the parent node's child in one node write, so a lookup sees the old rule, no rule or the new rule (R1). In the six-rule derivative rules 0 to 3 lie in one word each and change in one write, and rules 4 and 5 are added with the table that holds their source port bounds written last (Six rules in four tables).

Worst-case write time
~~~~~~~~~~~~~~~~~~~~~

A key reads each table in two consecutive cycles, one per partition. Any 253 consecutive cycles at one table hold at most 252 reads. A window that cuts a key's pair of reads at either end takes one read from that key, and the two key limits (one key every two cycles, 126 keys in any 253 cycles) leave no room for a further full pair. Every table therefore has a free cycle in every 253, and a table write waits at most 253 core cycles for it.

.. list-table:: Table write, from the edge at which ``ctl_req`` is first sampled high
   :header-rows: 1
   :widths: 56 26 18

   * - Step
     - Bound
     - ns
   * - request forwarded from the ``ctl_clk`` pin register
     - 1 ``ctl_clk`` cycle
     - 4.0
   * - request crosses into ``core_clk`` (two-flop synchronizer)
     - 3 core cycles
     - 2.5
   * - address and data sampled, write controller started
     - 2 core cycles
     - 1.7
   * - wait for a free cycle, including the write
     - 253 core cycles
     - 210.7
   * - acknowledge level raised
     - 1 core cycle
     - 0.8
   * - acknowledge crosses into ``ctl_clk`` (two-flop synchronizer)
     - 3 ``ctl_clk`` cycles
     - 12.0
   * - ``ctl_ack`` and ``ctl_rdata`` registered
     - 1 ``ctl_clk`` cycle
     - 4.0
   * - **total**
     -
     - **235.7**

The stages take about 236 ns, 59 ``ctl_clk`` cycles at 4 ns. The interface specification states 64 cycles (256 ns), which allows the wait of 210.7 ns plus 40 ns for the crossings and register stages. The testbench's sustained workload measured 52 cycles at most. A key stream above 126 keys in 253 cycles does not disturb lookups, but a table write can then wait without bound (R4).

Clocking and reset
------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Enters
     - Tree
   * - ``core_clk``
     - 833 ps
     - west edge
     - one tree to every register, clock gate and SRAM clock pin
   * - ``ctl_clk``
     - 4 ns (250 MHz at most)
     - north edge
     - a small tree to the control port's registers and its side of the synchronizers, 121 flops
   * - both, in ``shift``
     - 10 ns
     - from the tester
     - the same trees

The SRAM clock pins are balanced with the flops around them on the register tree, not placed on a separate macro tree. In run release-1.2 ``core_clk`` reached its registers 282 ps after the pin at SS on average, with 19 ps of skew, and every port register was within 8.0 ps of the mean arrival (sign-off's figures, on extracted wires). ``make check-clocks`` reads the same tree on estimated wires of that layout: registers from 297 to 321 ps at SS and the 13 SRAM clock pins from 305 to 320 ps, so the SRAMs sit within the registers' spread, at its late end on average. ``core_clk`` and ``ctl_clk`` are asynchronous in functional operation. Every path between them goes through a synchronizer or is sampled under one, is bounded by ``set_max_delay`` of one core period (833 ps) without clock latency, and has no hold relation.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Crossing
   * - registered request
     - ``ctl_clk`` to ``core_clk``
     - two-flop synchronizer
   * - registered write flag, address and write data
     - ``ctl_clk`` to ``core_clk``
     - sampled under the synchronized request
   * - acknowledge level
     - ``core_clk`` to ``ctl_clk``
     - two-flop synchronizer
   * - core idle state
     - ``core_clk`` to ``ctl_clk``
     - two-flop synchronizer
   * - held read data
     - ``core_clk`` to ``ctl_clk``
     - loaded into ``ctl_rdata`` on the edge that raises ``ctl_ack``

Every control input is registered on ``ctl_clk`` at its pin, so the bus is settled for a full ``ctl_clk`` cycle before the request leaves its register. The data crossing's bound of one core period then ensures that the address and data reach the core before the synchronized request can sample them (R5). ``ctl_ack`` and ``ctl_rdata`` leave one register stage together (R9).

The reset pins ``rst_n`` and ``ctl_rst_n`` are asynchronous inputs, each into a two-flop synchronizer in its own domain, and their paths to the first stage are bounded by ``set_max_delay`` of 833 ps. Every flop that needs a reset is reset synchronously from the synchronized reset, and data registers behind a valid bit need none. A core reset clears the pipeline's valid bits, ``STATUS``, ``COMMAND`` and the write controller and keeps every table and the data registers, but it does not cut an acknowledge short (R3). A control reset clears the ``ctl_clk`` side only, including the registered request (R2). The first edges at which keys and requests are accepted again, and the outcome in every handshake state, are in the interface specification (Resets).

Clock gating
~~~~~~~~~~~~

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 50 50

   * - Register group
     - Gate enable
   * - pipeline registers of each stage
     - that stage's valid bit
   * - key register of each level
     - the partition 0 slot's valid bit
   * - node tables of levels 0 to 2
     - their write enables
   * - valid bits
     - none, ungated

The test enable of every clock gate is ``scan_en``. Clock gates, synchronizers and SRAMs are instantiated through wrappers.

Scan
----

All flops are replaced by scan flops after the floorplan, and placement stitches them into eight chains of near equal length after the first global placement. Once the clock tree is built, each chain's core clock flops are put in the order of a walk of the tree (Chain order). The 4,911 flops of the frozen RTL make chains of 613 to 614 flops, and the spare flops stay off the chains until a change takes one (Spare cells). A chain that crosses from ``ctl_clk`` to ``core_clk`` does so through a lockup latch, to absorb the skew between the two trees. No chain ends on a synchronizer's first stage, because that flop samples another domain and its captured value can be metastable. In ``shift`` both clocks run at 10 ns from the tester with ``scan_en`` at 1, and the clock gates are open through their test enable. Reset is synchronous everywhere, so scan needs no reset bypass.

The tester drives both clock pins from one clock in ``shift``, and their rising edges may be up to 100 ps apart at the pins. The ``shift`` constraints therefore time the two clocks as one, with 100 ps added to the uncertainty between them, so that every chain hop between the trees, the lockup latches included, has a setup and a hold check at every corner. The functional crossings into D pins are the only paths between the clocks without a hold check in ``shift``, because with ``scan_en`` at 1 every scan flop loads SI, besides ``scan_en`` itself, which is held through the shift (below). The crossing bounds of ``func`` (``constraints/crossings.sdc``) are not read in ``shift``.

The flow's constraints leave ``scan_en`` free, so that each hop from a scan output to the next scan input is timed and hold-repaired with the functional paths. Only the sign-off modes hold it. ``func`` holds the port at 0, and the SI pins keep their checks there, so every hop within one clock is timed in ``func`` too. ``shift`` holds the scan registers' SE pins at 1 and not the port, because sign-off's timer turns off the clock arc of a clock gate whose SE pin is held constant, and every register behind that gate would have no clock (R7). The tester holds ``scan_en`` through the shift, so in ``shift`` it is timed like the reset ports: its wire to the clock gates' SE pins, on both trees, is bounded from the pin by the crossing bound (833 ps, 714 ps in the grade), with no hold relation. The constraint check fails on any register without a clock and any unconstrained endpoint in ``flow``, ``func`` and ``shift``: on the placed netlist in CI (``flow-sdc-check``), on each layout's final netlist (``check-constraints``, one of the own checks) and on each hand-off SDC (``check-handoff-constraints``).

Chain order
~~~~~~~~~~~

A chain hop is a hold path from one flop's QN to the next flop's SI, with nothing between them. At FF its data take 25 to 35 ps (clock to QN), against the SI pin's hold time of 6 to 7 ps and the clock's hold uncertainty of 8 ps, which leaves 10 to 20 ps for the clock. The launch clock is read early and the capture clock late, with the derates of 0.95 and 1.05 on each, and only the clock path that the two flops share is credited back. A hop between flops whose clock paths part near the root, on different branches or behind different clock gates, therefore loses about a tenth of the tree's insertion delay: 15 to 20 ps of the 150 to 170 ps at FF. In release 1.1, whose chains followed the cells' places alone, most hops were of that kind, and 3,910 hold cells served scan inputs alone (H1 in the design review).

The flow therefore orders each chain again once the tree is built and before any repair (``flow/scan_order.tcl``). Each chain keeps its flops, its lockup latch and its ends; behind the latch, its core clock flops are put in the order of a walk of the clock tree, each branch visited whole, branches in the order of their first flop along the chain's placed order, and the flops of one leaf in their placed order. A synchronizer's first stage stays just ahead of its second stage, and no chain ends on one. In run release-1.2 (Timing margins) 4,324 of the 4,782 hops between core clock flops join flops of one leaf, against 1,736 before the ordering, and 112 hold cells serve scan inputs alone. The scan shift simulation runs through every chain of the final netlist (``make check-scan``).

Timing margins
--------------

The flow repairs timing on its own estimates and extraction; sign-off times the routed layout with extracted wires of its own. Every margin in the flow is the measured spread between the two, taken on the same routed layout (``make flow-correlate``, which writes the flow's timing of the final layout per endpoint and per wire, for the placement estimate, the global route estimate, the flow's extraction and sign-off's parasitics, and sets each against sign-off's per-endpoint slacks). The spread is the flow's slack minus sign-off's at each endpoint, over the endpoints within 30 ps of their hold limit (or 100 ps of their setup limit) at sign-off; a positive spread means that the flow reads more slack than sign-off, and is what a margin must cover. The figures below are the 99.5th percentile of that spread, with its largest value after the slash.

.. list-table:: Hold spread at FF, flow minus sign-off (ps), per class of endpoint
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Timing and class
     - release 1.1 base, flow of 1.1
     - release 1.1 base, flow of 1.2
     - release 1.2 base, flow of 1.2
     - margin set
   * - placement estimate, registers (D / scan hops)
     - 13.6 / 9.1
     - 5.6 / 4.4
     - 5.1 / 3.7
     - none of its own: placement repairs hold on ideal clocks, the tree stage setup alone
   * - global route estimate, registers (D / scan hops)
     - 9.5 / 6.2
     - 6.7 / 4.8
     - 5.0 / 3.0
     - 7 ps (``HOLD_SLACK_MARGIN``)
   * - global route estimate, macros' write data
     - 42.1
     - 28.0
     - 16.3
     - left to the routed repair
   * - flow's extraction, registers (D / scan hops)
     - 2.9 / 2.5 (largest 5.3)
     - same wires
     - 3.0 / 1.6 (largest 5.3)
     - 4 ps (``ROUTED_HOLD_MARGIN``)
   * - flow's extraction, macros' pins
     - 6.1
     - same wires
     - 4.4
     - 6.5 ps: 2.5 ps of hold uncertainty on the macros' clock pins in ``constraints/layout.sdc``

The runs are correlation-1.1 (the flow's timing of release 1.1 with the platform's wire values, as that flow had them), correlation-1.1-rules (the same layout with the flow of release 1.2) and correlation-1.2 (the base of run release-1.2); their tables, with lines from both timers, are in the run record of release 1.2. Three causes part the two timings:

- Wire values. Up to release 1.1 the flow's estimates took the platform's per-layer values, which read the wires of the long write data nets to the leaf macros up to 76 ps slower than sign-off at placement and 41 ps at global routing (63 and 32 ps at the 99.5th percentile). From release 1.2 the router's estimates follow the extraction rules at every stage (``tools/parasitics.tcl``): on the same layout that took those wires to 27 and 23 ps, and halved the hold spread of registers at placement and of the macros' write data at both estimates.
- Extraction. The flow's router and sign-off extract the same routed layout differently (the total capacitance of a net differs by a median of 16%), so even the flow's own extraction reads hold up to 5.3 ps better at registers and 6.1 ps better at the macros' pins. Read with sign-off's parasitics, the flow's timer agrees with sign-off within 0.3 ps at every near-critical hold endpoint of release 1.2's registers and macros' data pins.
- Timer. On sign-off's parasitics the flow's timer reads the output ports up to 28 ps worse than sign-off, which is pessimistic. Paths under the clock-crossing bounds read the same in both timers (within 0.7 ps at register inputs), and the flow's repairs see the bounds. The 2.9 ns that release 1.3 reported there came from the correlation script, which took the wrong path group of such an endpoint on the flow's side (run trace-1.3).

Hold is repaired after global routing, to 7 ps, the spread of the global route estimate at registers, and after detailed routing, on the flow's extracted wires, to 4 ps at registers and 6.5 ps at the macros' pins, only at the ends that miss it, each round routed and extracted again (``tools/routed_repair.tcl``). The macros' write data, which no estimate before routing reads within 20 ps, are closed there. Two more repairs add hold cells that the table above does not show. The placement stage's timing repair fixes hold as well as setup, on ideal clocks, and put 555 hold cells into the base of run release-1.2 (516 into the 1.4 GHz grade). The tree stage, which asks for setup repair alone, still inserted 44 (32 in the grade) where its setup moves broke hold. Of the base's 2,495 hold cells, 1,896 come from the repair after global routing and none from the one after routing.

The routed margin of 4 ps covers the 99.5th percentile of the spread at registers on both layouts, but not its largest value. Single register endpoints read up to 5.3 ps better on the flow's extracted wires than at sign-off. The clock's 8 ps of hold uncertainty does not cover them, because both timers subtract it from their slack, so such an endpoint left at the flow's 4 ps would read -1.3 ps at sign-off and fail it. The released 1.2 GHz revisions keep the 4 ps: sign-off judges every run, and in theirs no such endpoint was left at the margin (the base of run release-1.2 has +7.1 ps of hold at sign-off). The risk is a run that fails sign-off and needs another routed repair with a larger margin, not a miss that reaches a hand-off. The 1.4 GHz grade sets each class's routed margin to the largest spread measured on its own layouts instead (1.4 GHz grade, Margins of the grade). The clock's own hold uncertainty of 8 ps stays in the constraints on top of every margin, and sign-off judges it.

Setup reserve for the late changes. ECO 1 puts about 100 ps of gates into the paths that end on the leaf's rule match registers (Spare cells), and made from the spares alone it can change no base cell. The layout's constraints therefore give those registers' clock pins 100 ps of setup uncertainty over the clock's 25 ps, so that the base leaves that time on the paths into them; sign-off times them with the clock's own. In run release-1.2 the worst of them has +165.4 ps in the base and +53.6 ps in ECO 1 at SS. Without the reserve, on the layout of the same flow, ECO 1 missed by 28.6 ps and its trial from the spares by 7.4 ps (runs h5-eco1 and trial-h5 in the release 1.2 record). ECO 1 and ECO 2 also close any setup miss of their own by swapping the cells of a missing path for their SLVT twins in place, which adds, moves and rewires nothing (``flow/eco_vt.tcl``); with the reserve none was needed.

Setup carries no margin. After routing, on its extracted wires, the flow reads every near-critical setup endpoint 2 to 24 ps worse than sign-off, except three scan hops read up to 1.0 ps better, which have over 400 ps of slack in ``shift``; the routed repair therefore holds setup at sign-off at no cost. The estimates before routing read most endpoints 5 to 68 ps worse, but two register inputs up to 2.6 ps better, which the routed repair would catch. Max slew is repaired to 10% under the limit after global routing (``SLEW_MARGIN``), which covers the global route estimate's spread on short nets (the estimate reads their slew up to 8.4% under sign-off's at the 0.5th percentile); long nets and the macros' write data read up to 25% under there. After routing, limits that the flow's extracted wires break are repaired again without a margin of their own; those wires read slew up to 13% under sign-off's at the 0.5th percentile, so the 10% set at global routing is what covers them, and sign-off's electrical check judges the rest.



1.4 GHz grade
-------------

The grade ``nacrite_pce-g1400`` is the late revision's function, ECO 1, ECO 2 and ECO 3 on the frozen RTL, laid out afresh with ``core_clk`` at 714 ps. Its RTL is the late revision's, unchanged, with the same ID (0x4E504303), and it takes no patch of its own. It keeps the released floorplan: outline, macro sites and orientations, pins, monitor square, grid and spare islands. Sign-off's frozen check holds its ports, pins, pin order, outline and the grid's own layers to the base revision's, and ``make grade-check-final`` its 13 macros and 432 spare cells to the base's sites, masters and orientations (``scripts/check_same_sites.py``). Its constraints differ from the 1.2 GHz revisions' only in the period and in the crossing bounds of one core period (``constraints/g1400``), and every other target is the requirements'. At 714 ps the engine has 700 M lookup slots a second, of which a port at its full 595 M keys leaves 105 M for table writes, and the bench measures 697.5 M lookups a second (126 keys in 253 cycles). Each level keeps two cycles and the latency stays 30.

Budgets
~~~~~~~

At 714 ps every path loses 119 ps against the 1.2 GHz layouts, except where a budget scales with the period: the scan ports' external delay of 40% gives 48 ps back. The table sets each class's worst path of release 1.2's base at SS (run release-1.2) against the period of the grade. The room is what the period leaves for logic and hold cells once the path's fixed items are taken: its start (clock to output, the macro's read or the port's external delay), wire, the check (setup time, or the port's output delay), the setup uncertainty of 25 ps and the clock, the capture clock against the launch clock less the common path's credit. Every figure includes the 5% OCV, and those of the SRAM paths rest on the macros' corner factors.

.. list-table:: Room for logic and hold cells at 714 ps against release 1.2's worst path of each class (ps)
   :header-rows: 1
   :widths: 22 10 10 22 12 24

   * - Class
     - Slack at 833
     - Slack at 714, as laid out
     - Fixed items (start, wire, check, clock)
     - Room at 714
     - Used in release 1.2
   * - read cycle
     - +25.8
     - -93.2
     - read 329.6, wire 2.2, setup 17.6, clock -35.2
     - 304.4
     - 397.8, 13 gates, 2 LVT
   * - child cycle, with the write-address select
     - +54.8
     - -64.2
     - clock to output 93.9, wire 18.2, setup 75.6, clock -20.4
     - 480.9
     - 545.0: select 270.6 (6 LVT), hold cells 274.4 (7)
   * - flop levels (level 0's compare)
     - +45.7
     - -73.3
     - clock to output 66.6, wire 3.5, setup 22.6, clock -22.0
     - 574.3
     - 648.0, 21 gates, 11 LVT
   * - leaf read
     - +403.6
     - +284.6
     - read 329.6, wire 15.5, setup 23.0, clock -36.4
     - 284.5
     - none
   * - rule match
     - +165.4
     - +46.4
     - clock to output 78.4, wire 17.0, setup 22.9, clock -26.2
     - 544.5
     - 497.8, 16 gates, 6 LVT
   * - macros' write data
     - +96.2
     - -22.8
     - clock to output 81.5, wire 43.8, setup 75.6, clock -21.0
     - 467.1
     - 490.0: repeaters 319.4 (5 LVT), hold cells 170.6 (4)
   * - macros' chip enable (write enable alike)
     - +95.9
     - -23.1
     - clock to output 105.2, wire 22.7, setup 75.6, clock -31.1
     - 454.4
     - 477.5: logic 320.9 (5 LVT), hold cells 156.6 (4)
   * - key input
     - +230.8
     - +111.8
     - external delay 340.0, wire 3.2, clock gate setup 55.8, clock -117.4
     - 172.6
     - 60.9, the port's hold buffer
   * - result output
     - +156.8
     - +37.8
     - clock to output 74.8, wire 27.5, output delay 420.0, clock -2.7
     - 164.0
     - 126.2, 2 LVT buffers
   * - crossing bound, ``scan_in`` into the control port's registers
     - +57.5
     - -13.9
     - external delay 285.6 at 714 ps, launch clock 301.9, wire 1.3, setup 16.4
     - 108.8
     - 122.6, hold cells (4)

Each short class has a fix that costs less than an RTL change, named here in the order in which it was tried.

- Read cycle, short by 93 ps. Synthesis at the new period. The compare's depth follows synthesis's own estimate of the period, and the kit's SLVT gates are 18% faster than LVT at SS (median of 0.816 over 1,222 arcs at mid-table, printed by ``make check-corner-factor``), at no cost up to 35% of the instances. Eleven of its 13 gates are SLVT already, so SLVT alone would save about 14 ps; the compare must get shallower, which synthesis does when it sees 714 ps. The next lever is the tables' clock: release 1.2 clocks level 3's table 35 ps after its node register, and an earlier table clock gives the read cycle that time. It would come out of the child cycle's address setup, which is why it comes second. Placement gives nothing here: the compares already sit against the read data pins, with 2.2 ps of wire.
- Child cycle, short by 64 ps. The hold cells in series are half the path. The cheapest fix puts hold delay only on the short branches, off the segments that the setup paths share, which the hold repair does on extracted wires when it works per endpoint, and SLVT in the select. An earlier table clock also lowers the address hold, and with it the hold cells, at the cost of the address setup.
- Flop levels, short by 73 ps. As the read cycle: synthesis at the new period and SLVT. All 11 LVT gates in SLVT save about 73 ps, exactly the shortfall, so the structure must shorten too.
- Macros' write data and enables, short by 23 ps. SLVT in the repeaters and the enable logic: the five LVT cells of each path take about 320 ps, and SLVT saves about 58 ps of it. The hold cells stay, since the macros' hold sets them.
- Crossing bound, short by 14 ps. The path is the scan input of a chain that begins in the control port, timed in ``func`` under the crossing bound with its external delay of 40% of the period; its hold cells serve ``shift``, where the port's clock arrives at the chain's first register later than at the port's mean. One hold cell fewer closes it, which the hold repair finds on extracted wires.
- Rule match, leaf read, key input and result output keep slack at 714 ps. The rule match keeps +46 ps only without the 100 ps reserve that the base's layout constraints put on it for ECO 1, which the grade therefore drops.

The first synthesis at 714 ps (run g1400-1) estimated +1.9 ps at SS with 2.5% SLVT, its worst register path the read cycle of level 9 at +17.1 ps, and the result outputs 6.8 ps short on ideal clocks; the same synthesis at 833 ps estimates +11.8 ps. After placement and its repair, before the tree, the grade's final run read -47.6 ps at leaf macro 3's address pins, the end of level 10's longest child branch (Child cycle), and -26.2 ps at the rule match registers, on ideal clocks. Every read cycle and flop level met, with +23.8 ps and more. The tree stage's setup repair closed both, and no RTL change was needed.

Closure
~~~~~~~

The grade runs the released flow from synthesis at 714 ps to the routed hold repair, GDS and views (``make grade-final``, ``make views-g1400``), with settings of its own in ``flow/settings/g1400.mk``. The table gives each class's worst path at SS in sign-off's timing of the grade (run signoff-g1400-2, read by ``make grade-path-classes``). Logic counts the cells that are not hold cells.

.. list-table:: Worst path of each class at SS, grade at 714 ps (ps)
   :header-rows: 1
   :widths: 20 8 30 20 10 12

   * - Class
     - Slack
     - Path
     - Logic (LVT of all)
     - Hold cells
     - Clock
   * - read cycle
     - +19.8
     - level 3's table to its ``take_left_q``
     - 282.6 (0 of 9)
     - none
     - -37.9
   * - child cycle
     - +26.8
     - level 3's ``take_left_q`` to level 4's ``addr_in[6]``
     - 262.6 (3 of 9)
     - 218.3 (5)
     - -22.2
   * - flop levels
     - +22.2
     - level 1's ``node_q[0]`` to its ``take_left_q``
     - 540.5 (8 of 20)
     - none
     - -14.6
   * - rule match
     - +36.1
     - ``u_leaf.info_q[215]`` to ``match_hit[6]``
     - 462.6 (4 of 12)
     - none
     - -30.2
   * - leaf read
     - +291.8
     - leaf macro 4 to ``u_leaf.info_q[27]``
     - none
     - none
     - -29.8
   * - macros' write data
     - +46.0
     - ``u_control.g_data[0].word_q[4]`` to level 10's ``wd_in[4]``
     - 220.2 (0 of 4)
     - 195.5 (4)
     - -25.5
   * - macros' chip enable
     - +37.0
     - level 10's ``node_valid`` to leaf macro 4's ``ce_in``
     - 228.8 (1 of 5)
     - 225.5 (4)
     - -26.9
   * - macros' write enable
     - +119.0
     - level 10's ``node_valid`` to leaf macro 3's ``we_in``
     - 251.8 (0 of 6)
     - 100.5 (4)
     - -32.7
   * - key input
     - +112.5
     - ``key_valid`` to the input stage's clock gate
     - none
     - 52.7 (1)
     - -126.8
   * - result output
     - +87.4
     - ``u_resolve.result_valid`` to its port
     - 69.9 (0 of 2)
     - none
     - -0.7
   * - crossing bound
     - +33.7
     - ``scan_in[4]`` to ``u_ctl_port.data_q[12]`` (SI)
     - none
     - 92.1 (3)
     - launch 284.0
   * - other
     - +39.7
     - level 3's ``take_left_q`` to ``u_control.state[0]``
     - 450.0 (3 of 12)
     - 47.6 (2)
     - -28.2

The read cycle and the flop levels closed as the budget foresaw: synthesis at 714 ps built level 3's compare in 9 SLVT gates (282.6 ps against 397.8 ps in 13), and the flop levels' worst compare, level 1's, has +22.2 ps (level 0's +32.4 ps, against +45.7 ps at 833 ps). The child cycle closed with two hold cells fewer in series (218.3 ps against 274.4 ps), a faster launch (76.5 ps against 93.9 ps) and 11 ps less wire, and the macros' pins by SLVT repeaters. The tables' clocks were left where the tree put them. SLVT is 9.61% of the standard cells, against 5.42% in the late revision of release 1.2.

Margins of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's SLVT cells and shorter paths change the spread between the flow's timing and sign-off's, so its margins were measured again on its own layouts with ``make grade-correlate`` (Timing margins). Run correlation-g1400-1 read the first layout, made with the 1.2 GHz revisions' margins, and run correlation-g1400-2 the final one. The figures are the 99.5th percentile of the spread over the near-critical endpoints, with the largest value after the slash, for the flow's extraction against sign-off. The setup spread is the largest amount by which the flow read an endpoint better than sign-off.

.. list-table:: Spread of the flow's extraction against sign-off on the grade's layouts (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - correlation-g1400-1
     - correlation-g1400-2
     - Margin set
   * - hold at FF, register D pins
     - 3.8 / 6.0
     - 4.3 / 4.6
     - 6.5 ps (``ROUTED_HOLD_MARGIN``)
   * - hold at FF, scan inputs
     - 1.9 / 4.1
     - 1.8 / 3.1
     - 6.5 ps
   * - hold at FF, macros' write data
     - 6.0 / 6.0
     - 7.9 / 7.9
     - 8 ps: 1.5 ps of hold uncertainty on the macros' clock pins for the routed repair (``constraints/g1400/routed.sdc``)
   * - hold at FF, macros' address and enables
     - 4.2 / 4.2
     - 3.5 / 3.5
     - 8 ps
   * - setup at SS, largest optimistic reading
     - 0.1 (write data)
     - 3.0 (address), 2.3 (register D)
     - 3 ps (``ROUTED_SETUP_MARGIN``)

Each routed margin is the largest spread of its class on either layout, rounded up to half a picosecond, so that no endpoint that the flow leaves at its margin can fail at sign-off by the spread seen so far. The spread of a third layout may still exceed it, and sign-off judges each run. The global route estimate read register D pins up to 12.4 ps better than sign-off on the first layout, against 5.7 ps at the 99.5th percentile, so the repair after global routing keeps its 7 ps and leaves single endpoints to the routed repair.

The macros' margin is given to the routed repair alone. In the 1.2 GHz revisions the extra hold uncertainty on the macros' clock pins stands in the layout's constraints, where every repair before routing sees it as well; those repairs read the macros' pins far apart from sign-off, and pad them for it. The grade's runs measured the cost, each a layout from synthesis to GDS at 714 ps with 8 threads:

.. list-table:: Hold cells of the grade's layouts under the margins tried
   :header-rows: 1
   :widths: 16 44 14 13 13

   * - Run
     - Margins
     - Hold cells
     - Flow's routed setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - g1400-1
     - the 1.2 GHz revisions': 4 ps routed, 2.5 ps more at the macros in every repair
     - 2,700
     - +17.9 / +7.7
     - +25.2 / +6.0
   * - g1400-2
     - 6.5 ps routed, none more at the macros
     - 2,235
     - +14.5 / +8.4
     - +19.8 / +8.5 (run signoff-g1400-2)
   * - g1400-m4
     - 4 ps routed, none more at the macros
     - 2,235, the layout of g1400-2
     - +14.5 / +8.4
     - not run
   * - g1400-a
     - 6.5 ps routed, 1.5 ps more at the macros in every repair, 3 ps setup
     - 2,874
     - +12.2 / +8.9
     - not run
   * - g1400-b (final)
     - 6.5 ps routed, 1.5 ps more at the macros in the routed repair alone, 3 ps setup
     - 2,235, the layout of g1400-2
     - +14.5 / +8.4
     - as g1400-2

The routed margins cost no cell on the grade's layout: after the repair at global routing every endpoint already stood above them on the flow's extraction, so g1400-m4, g1400-2 and g1400-b routed the same layout bit for bit. The extra 2.5 ps at the macros in every repair cost 465 hold cells (g1400-1 against g1400-2), and 1.5 ps cost 639 (g1400-a): 499 of them in the repair after global routing (2,187 cells against 1,688), whose estimate reads the macros' write data up to 25 ps apart from sign-off, 106 at the tree stage and 37 at placement. The final settings are those of g1400-b.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle, wider east to west, in the slot between the parser and the policy block. Its utilization counts standard cells, taps and macros over the core, as the flow's core utilization and the sign-off figure do, and it is 46% at the start of placement with scan flops swapped in. With a cell area *C* (um2, taps and scan flops included) and the macro area of 18,219 um2, the core area *A*, width *W* and height *H* follow.

.. math::

   A = \frac{C + 18\,219}{0.46}, \qquad W = \sqrt{1.6\,A}, \qquad H = \sqrt{A / 1.6}

The design was planned at 3,000 to 4,500 um2 of cells, from about 5,500 flops and 12,000 gates before buffering, clock tree, hold repair and taps. The first synthesis measured *C*, and the outline was derived from it and fixed at RTL freeze.

The planned size in the sign-off limits was corrected to the design's own count: 25,400 cells, twice the 12,661 cells of the frozen RTL's synthesis with eight rules per bucket, the top of the parameter's range. The earlier figure of about 48,000 instances was an estimate.

The frozen RTL first synthesized to 12,661 cells with 4,911 flops, and with scan flops swapped in *C* was 2,520 um2 plus an estimated 134 um2 of taps. That gave *A* = 45,375 um2 and *H* = 168.4 um, which was rounded up to the row and placement grid, 168.480 um (624 rows of 0.27 um). The outline is therefore 269.568 by 168.480 um, a die and core area of 45,417 um2, and it is fixed. ``flow/floorplan.py`` takes it as given, and ``scripts/check_floorplan.py`` holds the die to it and reports the utilization at the start of placement against 46% (46.01% in run closure-1, where synthesis gives 12,610 cells under the present constraints, and 46.15% in run release-1.1 with the spare cells in). The leaf columns (168.12 um with their gaps) fit with 0.36 um to spare. The table below keeps the planned figures for comparison.

.. list-table:: Outline and derived sizes (um, um2)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 3,000 um2 of cells
     - 4,500 um2 of cells
   * - cells and macros
     - 21,219
     - 22,719
   * - core area *A* at 46%
     - 46,127
     - 49,388
   * - core width *W*
     - 271.7
     - 281.1
   * - core height *H*
     - 169.8
     - 175.7
   * - spare above a leaf column, *H* - 168
     - 1.8
     - 7.7
   * - north-west band height, *H* - 127.2
     - 42.6
     - 48.5
   * - east band width, *W* - 167.9
     - 103.7
     - 113.2
   * - share of the free area taken by cells
     - 11%
     - 14%

The core fills the die, so these are the die's dimensions as well. A column of two leaf macros is 168 um tall, so it spans the core's height with only a few microns to spare. The column fits at 46% only while *C* is at least 2,554 um2 (*H* = 168 um). The macros set the utilization, and the cells cover only 11 to 14% of the area left to them, so routing rather than placement limits the design.

The table below counts the synthesized cells of each unit against the plan's flops and gates. Every unit of the plan is present, with eleven levels, eight rules per bucket and all 13 macros, and the design falls short of the plan mainly in gates. The counts come from a second run of the synthesis, which optimises across the module borders as the flat run does and then puts each cell into its module, so its totals equal those of the netlist that the flow places. Flops carry their register names, and each unit's flop count is checked against the flat netlist by name. The key pipeline holds the key registers of all eleven levels and the two of the leaf, their clock gates with the enable logic, and the inverter at each register's input, wherever synthesis put it. The few cells that synthesis left at the top level are counted with the unit that drives them. Cells driven by two units (the gates that join the write controller's table select with a level's write slot) and the ties on ``scan_out`` are listed between units. Gates are all cells other than flops, clock gates and ties included, and the macros are counted apart. ``make units`` writes the table to ``doc/units.rst``.

.. include:: units.rst

Regions
~~~~~~~

Macros sit against the core edges and next to each other, with the small gaps given below the macro table. Any row strip under 14 um is blocked for placement, because such rows get no tap cells. This includes the strip above each leaf column.

.. list-table:: Regions (x from the west edge, y from the south edge, um)
   :header-rows: 1
   :widths: 16 14 14 56

   * - Region
     - x
     - y
     - Contents
   * - north-west band
     - 0 to 63.4
     - 127.2 to *H*
     - input registers, issue stage, levels 0 to 2, control port registers and synchronizers, write controller
   * - tree block
     - 0 to 63.4
     - 0 to 127.2
     - two facing columns of four tree SRAMs (16.72 um wide each) with the 30 um tree channel between them for the logic and key registers of levels 3 to 10
   * - leaf column C
     - 63.4 to 96.7
     - 0 to 168
     - leaf macros 0 (south) and 4 (north)
   * - leaf channel
     - 96.7 to 134.7
     - 0 to *H*
     - 38 um wide, leaf data registers and comparators of macros 0, 1, 2 and 4, staging registers
   * - leaf column D
     - 134.7 to 167.9
     - 0 to 168
     - leaf macros 1 (north) and 2 (south)
   * - east band
     - 167.9 to *W*
     - 0 to *H*
     - leaf macro 3 at the north-east corner with its comparators and the reserved-bit logic, then priority, merge and the result registers, and the monitor square at the south-east corner

The tree block is 2 x 21.6 + 2 x 42.0 = 127.2 um tall and 16.72 + 30 + 16.72 = 63.44 um wide. The widths from the west edge add up as 63.44 + 33.25 + 38 + 33.25 = 167.94 um, and the east band takes the rest of *W*. These are the planned sizes. The gaps between macros in the final layout, given with the macro table, make the tree block 127.488 um tall and move the leaf columns 0.096 um east.

.. list-table:: Macro placement in the final layout (lower-left corner in um, orientation as in LEF/DEF)
   :header-rows: 1
   :widths: 16 24 14 14 12 20

   * - Macro
     - Place
     - x
     - y
     - Orientation
     - Pins face
   * - level 3
     - west column, top
     - 0
     - 105.888
     - MY
     - east
   * - level 5
     - west column
     - 0
     - 84.192
     - MY
     - east
   * - level 7
     - west column
     - 0
     - 42.096
     - MY
     - east
   * - level 9
     - west column, bottom
     - 0
     - 0
     - MY
     - east
   * - level 4
     - east column, top
     - 46.72
     - 105.888
     - R0
     - west
   * - level 6
     - east column
     - 46.72
     - 84.192
     - R0
     - west
   * - level 8
     - east column
     - 46.72
     - 42.096
     - R0
     - west
   * - level 10
     - east column, bottom
     - 46.72
     - 0
     - R0
     - west
   * - leaf 0
     - column C, south
     - 63.536
     - 0.024
     - R180
     - east, address pins south
   * - leaf 4
     - column C, north
     - 63.536
     - 84.12
     - R180
     - east, address pins south
   * - leaf 2
     - column D, south
     - 134.786
     - 0.024
     - MX
     - west, address pins south
   * - leaf 1
     - column D, north
     - 134.786
     - 84.12
     - MX
     - west, address pins south
   * - leaf 3
     - north-east corner
     - 236.318
     - 84.456
     - MX
     - west, address pins south

The tree path zigzags across the tree channel from level 3 at the top to level 10 at the bottom. All five leaf macros are turned so that their address pins are at their south ends, nearest level 10 (see Child cycle). Neighbouring macros stand 0.096 um apart, because abutting macros broke the M4 wide-metal spacing at every joint, and the turned leaf macros sit 0.024 um (half an M4 pitch) off the grid, because on the grid 2,607 of their pins had no track to connect to. The tree block is therefore 127.488 um tall and a leaf column 168.12 um.

Pins and the monitor
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Count
     - Span
   * - west
     - ``core_clk``, ``rst_n``, ``key_valid``, ``key_data``, ``key_tag``
     - 123
     - beside the north-west band, y from 127.2 to *H*
   * - north
     - ``ctl_*``
     - 75
     - above the north-west band, x from 0 to 63.4
   * - east
     - ``result_*``
     - 28
     - from the top of the monitor square (y = 16) to the bottom of macro 3 (y = *H* - 84)
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - west half, where no macro meets the edge (the tree channel, x from 16.7 to 46.7, or the leaf channel, x from 96.7 to 134.7)

A 16 um square at the south-east corner holds the chip's thermal and process monitor at this engine's hottest spot. It gets no cells and no shapes on M1 to M5, so the rails and the M5 straps stop at its edges, and the result pins start above it.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry the chip grid. The macros block M1 to M4, and M5 and M7 run north to south, so every signal that crosses a leaf column east to west does so on M6 (R12). The grid's M6 straps are kept sparse over the leaf columns for that reason.

Column C is crossed by the key and tag (120 bits), the 256-bit write data from the write controller, the leaf and write addresses and their enables, about 400 signals. Column D is crossed by the write data, the destination port and tag, macro 3's address and the match results that go to the priority logic, again about 400. A column is 168 um tall, which gives 2,625 M6 tracks at the 0.064 um pitch before the straps.

.. list-table:: Layers
   :header-rows: 1
   :widths: 12 16 72

   * - Layer
     - Preferred direction
     - Use
   * - M1, M2
     - vertical, horizontal
     - cell rails along the rows, and local signals
   * - M3
     - vertical
     - signals
   * - M4
     - horizontal
     - signals, and the macro pins and supply stripes
   * - M5
     - vertical
     - signals and grid straps, crossing the macros north to south
   * - M6
     - horizontal
     - signals and sparse grid straps, the only layer that crosses the leaf columns east to west
   * - M7
     - vertical
     - signals and grid straps
   * - M8, M9
     - horizontal, vertical
     - the chip grid's straps, which are the block's supply pins

Power
-----

The block grid uses M1 and M2 rails and M5, M6 and M7 straps, and it carries the chip grid's M8 and M9 straps, at the chip grid's pitch, as its supply pins. The macros' M4 supply stripes connect to the M5 straps above them. Static IR drop must be within 2% on each rail, which is 12.6 mV at the 0.63 V corner.

.. list-table:: Macro power (the specification's counts)
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - mW each
     - mW
   * - ``fakeram7_256x256``
     - 5
     - 4.0
     - 20.0
   * - ``fakeram7_128x64``
     - 4
     - 1.5
     - 6.0
   * - ``fakeram_256x64``
     - 4
     - 1.5
     - 6.0
   * - all macros
     - 13
     -
     - 32.0

The macros draw about 51 mA at 0.63 V. The leaf columns draw 8 mW each in 33 by 168 um, and their supply comes down through the M6 straps that are kept sparse for the signal crossings, so they are where the static drop was expected first.

The grid as built (``flow/pdn.tcl``) has M5 straps every 2.7 um, offset so that no strap pair sits on a macro edge, M6 straps every 10.8 um, M6 and M7 every 5.4 um over the tree macros only, and 1.6 um M8 and M9 straps every 21.6 um. About 93% of the M6 tracks over the leaf columns stay free. The block is fed at its M9 pins, which are the chip grid's own straps running on over the block from the bumps, so the block's share of the drop starts there and the chip's share lies above them. Each M9 strap then carries about 10 mA and the M8 and M9 layers add under 0.5 mV.

Sign-off run release-1.2 measured 90.0 mW at the typical corner over the sustained workload, 76.3 mW of it in the macros (their Liberty power and the counts above), and a static drop of 1.07% on VDD and 1.02% on VSS, both worst at level 6's macro (91.4 mW and 1.08% in release 1.1, 90.8 mW in release 1.0). The first grid, with 0.12 um M5 straps every 5.4 um and M6 every 21.6 um, had dropped 3.91% and 3.15%, limited by the climb from the macros' M4 pins through M5. The figures rest on the macros' typical-only models and are estimates.

Late changes
------------

ECO 1 makes the rule's reserved bit invert the destination port range match. ECO 2 returns a miss for a key whose walk leaves level 10 with a node child in either partition, and sets a sticky flag in bit 1 of ``STATUS``. ECO 3 sets the revision field of ``ID`` to 0x03, so that software can tell the late revision from the base. The interface specification gives all three under Revisions. ECO 1 and ECO 2 each add at most 150 instances and move at most 600. Macros, pins, power grid and clock tree stay frozen, and new flops join existing clock-gate leaves and scan chains. ECO 3 is made in metal and vias only, from the spare cells of the base layout (Spare cells below).

Each change is an RTL patch in ``eco/``, applied by make to a copy of the sources, and a script on the routed database of the revision before it (``flow/eco1.tcl``, ``flow/eco2.tcl``, ``flow/eco3.tcl``, with the shared steps in ``flow/eco_layout.tcl``). The base revision's RTL is unchanged, so make rebuilds the base database first and the changes on top of it. ECO 2 starts from the ECO 1 database and ECO 3 from the ECO 2 database, so the late revision holds all three changes, and its patches are those of ECO 1 and ECO 2 with its own on top. The base layout now holds the spare cells, so it is a new layout and is signed off again. ECO 1 and ECO 2 are made on it as before. They add cells, leave the spares unused and stay within their budgets.

.. list-table:: Cells of each change
   :header-rows: 1
   :widths: 16 34 50

   * - Change
     - New flops, and the clock leaf they join
     - Logic
   * - ECO 1
     - eight reserved-bit flops, on the gated clock of each rule's other info flops (leaf macro 4's data register)
     - for each rule, the range match rebuilt from its two bound compares where the netlist keeps them apart, and an XOR with the reserved bit
   * - ECO 2
     - two leaf bits of level 10's node register (its node clock), a failure bit beside the partition bit in each of the leaf read, data and match stages and the two priority rounds and the bucket (the ungated clock), one beside the waiting bucket (its gated clock), and the flag beside the overrun flag (ungated)
     - the failure from the chosen child's leaf bit, an inverter between stages (the scan flops have only an inverted output), the failure gating the eleven hit and rule inputs of the result register, the flag's set and clear, and bit 1 of the read data
   * - ECO 3
     - none
     - bit 1 of the read data loaded with its data or the ID read, through a spare inverter and a spare NAND2, with no cell added

Gate and net names of the routed netlist follow no source name, so ECO 1's splice points are found by function. ``scripts/eco_points.py`` simulates the routed netlist from 4,096 random register and macro values, chosen so that each condition of a rule holds about half the time, and takes the nets whose values equal a rule's destination port match or its two bound compares (in either polarity). It accepts a cut only when driving those nets' loads with the inverted match gives the changed rule at the match register, and when all eight cuts together change no other register input or output. In the base layout one rule's match is a single net, and the other seven rules take their two bound compares at gate pins of their own. ECO 2 needs only the core reset and the status address decode from it, the rest is found by register and pin name. ECO 3 needs the ID read decode, which the netlist holds only in complemented form, and the data input of read data bit 1.

New flops are placed on a register of the same stage, on its clock net, and go into its scan chain just ahead of it. New gates start at the middle of the drivers of their inputs and the loads of their outputs, except ECO 1's range gates, which start beside their first load so that the match gate, a ``NOR2x2``, drives the long wire from the rule compare, and are legalized with every cell of the start database locked, so no start cell moves. The nets whose pins changed are routed again incrementally. The proof of each revision against its patched RTL is ``make eco-equivalence ECO=eco1`` (and ``eco2``, ``eco3``), and sign-off checks it again (equiv, rtl and frozen).

ECO 3 changes the ID value in bit 1 only. ``flow/eco3.tcl`` loads the register of read data bit 1 (``u_control.read_data[1]``) with its data or the ID read, as a NAND2 of the data through an inverter and the complemented ID read decode. Both gates are the free spares of their function nearest to the register. No cell is added, removed, moved or resized, fill and taps are unchanged, and only the nets on the two spares' pins are routed again (5 nets, their island's tie net among them). The RTL patch changes the ID constant of the control unit, and the bench patch the expected ID of the testbench and of the reference model.

ECO 3's sign-off configuration (``signoff/nacrite_pce-eco3.toml``) starts its frozen check from ECO 2's final DEF and keeps the ports, the base layers, the placement, the pins and their order, the outline, the clock tree and the grid layers M8 and M9, with goals of no cell added and no cell moved. Its fault ``base_id_expected`` runs the ECO 3 bench with the base revision's ID expected, and the bench check must fail.

Spare cells
-----------

The base layout holds spare cells, so that a change after the base layers are made can be done in metal and vias only. ``flow/spares.tcl`` places them in the scan stitch step, after the first global placement and before the chains are cut. There are 386 spares, 68 flops and 318 gates, in 46 islands. Each island is one row of abutted cells with a tie-low cell that holds every spare gate input low. In the routed base of run release-1.2 the spares are 2.19% of the 17,640 standard cells (fill and taps aside), and 2.45% with the tie cells; release 1.2 kept the islands' sites and mix, and the share grew because hold repair left fewer cells (1.69% of 22,845 in release 1.1).

Mix
~~~

The mix follows the late changes themselves. The table counts the cells that ECO 1 and ECO 2 added in release 1.0 against the spares.

.. list-table:: Cells of the late changes and spare cells, by kind
   :header-rows: 1
   :widths: 28 12 12 16 14 18

   * - Kind
     - ECO 1
     - ECO 2
     - Share of both
     - Spares
     - Share of spares
   * - flops (``SDFHx1``)
     - 8
     - 10
     - 22%
     - 68
     - 18%
   * - inverters
     - 9
     - 12
     - 26%
     - 68
     - 18%
   * - NAND2 and NOR2
     - 8
     - 4
     - 15%
     - 114
     - 30%
   * - AND3 and AND4
     - 0
     - 13
     - 16%
     - 29
     - 8%
   * - XOR2 and XNOR2
     - 13
     - 0
     - 16%
     - 92
     - 24%
   * - AO22, OR2 and AOI211
     - 0
     - 3
     - 4%
     - 15
     - 4%
   * - all
     - 38
     - 42
     - 100%
     - 386
     - 100%

Every cell of ECO 1 lies in the leaf compare, at the rule match of leaf macro 3's rules and the info flops beside leaf macro 4, and every XOR2 and XNOR2 of both changes is ECO 1's. ECO 2's cells are spread over level 10, the leaf and resolve stages and the control port. The islands are therefore of two kinds. Leaf islands carry what one rule of ECO 1 takes, twice over, with their gates in SLVT because the leaf compare's paths are the block's tightest. General islands are LVT, and their sixth cell takes the rarer kinds of the changes in turn. NAND2, NOR2 and inverters also build any function that an island lacks, at the cost of a gate level.

.. list-table:: Island kinds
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
     - ``SDFHx1``, ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND3x1``, and one of ``AO22x1``, ``OR2x2``, ``AOI211x1``, ``AND4x1`` and ``XOR2x2`` in turn
     - LVT

The plan was changed twice after trials of it (below). The first plan gave 19 leaf islands one ``NOR2x1``, one ``XNOR2x2`` and one ``XOR2x2`` each. Its trial missed setup by 40 ps on a rule match whose spare NOR2 drove the long wire to its XOR with a 100 ps slew, and the later rules found their gates up to 54 um away, because the earlier rules had taken the near ones. The leaf islands then got two of each gate, with the NOR2 at twice the drive. With ECO 1's gates placed beside their loads, the trial then missed by 37 ps, because six of the eight rules' match gates meet their loads at x 119 to 132 um and y 151 to 167 um, where one leaf island stood, and took gates from islands up to 32 um off. Three leaf islands were added there.

Islands
~~~~~~~

The general islands sit at the middle of each 20 um square that held 40 cells or more in the routed layout of release 1.0, outside the leaf compare, so that they follow the logic. The leaf islands sit in the leaf compare: two across between the leaf SRAM columns (x 97 to 135 um, at y 50, 80, 110, 135, 158 and 166 um, and one more at y 150) and three across in the channel east of leaf macro 1 (x 177, 202 and 225 um, at y 128, 148 and 163 um), along the wires that ECO 1's gates took between the rule compare beside leaf macro 3 and their loads. They are densest at the top of the channel between the leaf columns, where the rule matches meet the match registers. A centre that falls on a macro moves to the nearest free run of a row within 20 um, 4 um clear of the macro for its pin access. The integration notes list the islands.

Spare flops
~~~~~~~~~~~

A spare flop has its D and scan inputs tied low, its scan enable on ``scan_en``, and its clock on the clock net of the ``core_clk`` register nearest to it when the spares are placed, so the clock tree builder puts it into that register's leaf, gated or ungated. No spare flop is on ``ctl_clk``. The control port's side has only 121 registers, and spare flops there became part of the set whose mean arrival is the reference of the control port budgets (one spare was that reference pin in a trial layout). The spare gates are ``dont_touch``, so that no repair sizes or removes them. The spare flops are left free, because the clock tree builder refuses a ``dont_touch`` sink. Every spare is FIRM, so no later placement moves it.

The spare flops stay off the scan chains until a change takes one. A tied flop that nothing reads holds no state that the equivalence proof has to match, whereas a spare flop inside a chain is an extra register with a fan-out, which the proof leaves undecided (33 such registers in the first plan's ECO 3). The own scan check accepts a flop off the chains only when its name marks it as a spare and nothing reads its output.

A change that takes a spare flop connects its D input and its QN output, and puts it into the chain just ahead of a neighbouring register of the same clock by moving that register's scan input to the spare's QN net and the old scan net to the spare's scan input. It takes only a spare of the neighbour's clock, because a flop of one clock inside the other clock's part of a chain has no lockup latch (in the first trial, a ``ctl_clk`` spare moved to a ``core_clk`` leaf missed hold in ``shift`` by 209 ps). When the change needs another clock-gate leaf than the one the spare sits on, its CLK pin moves to that leaf's net, in metal only. The frozen check's clock tree comparison then reports the moved sink, so the change's sign-off configuration lists that flop under ``[frozen]`` ``except``, with the reason. A spare flop that stays on its leaf needs no entry, and the spare gates need none.

Using the spares
~~~~~~~~~~~~~~~~

A spare is free while every input other than clock and scan enable sits on its island's tie net. ``flow/eco_layout.tcl`` takes the free spare of a function nearest to the place that the change's cell would get (``eco_spare``), wires a spare gate's inputs and output to the change's nets (``eco_spare_gate``), takes a spare flop onto a neighbour's leaf and chain (``eco_spare_flop``), and routes again only the nets whose pins changed, with no cell placed (``eco_route_only``). The spare's ``dont_touch`` and that of its tie net are lifted for the pins that move.

Checks and trial
~~~~~~~~~~~~~~~~

The base's own checks run with the spares in. The scan shift simulation runs through every chain and counts the free spare flops apart, the SLVT share counts the SLVT spare gates, and the equivalence proof of the routed base against the RTL passes, because no spare drives any functional logic.

The plan was tried on ECO 1, made again from the spares alone in metal and vias only on the base with spares (``flow/trial1.tcl``, ``make trial-spares``, with its own sign-off configuration ``signoff/nacrite_pce-trial1.toml``). The trial is not delivered. The run record is ``runs/spares.rst``.

Six-rule derivative
-------------------

The derivative ``nacrite_pce-r6`` (Six rules in four tables) has 12 macros and an outline of its own. Its floorplan was designed from its data flow before its first placement, and the tree block and the pin sides are those of the base.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule with the twelve macros' 15,426 um2: 1.6:1, 46% at the start of placement, with scan flops swapped in and taps and spare cells counted. The first synthesis gave 11,811 cells with 4,588 flops, and with scan flops swapped in *C* is 2,339 um2, to which come about 118 um2 of taps and 55 um2 of spare cells. That gives *A* = 38,995 um2. The outline is rounded up in steps of 0.432 by 0.270 um, which keep 1.6:1 and whole rows, to 250.128 by 156.330 um (579 rows), a die of 39,103 um2 against the limit of 39,400 um2. ``flow/floorplan.py --plan r6`` derives it from the synthesized counts, and ``scripts/check_floorplan.py --plan`` holds the layout to it. The utilization at the start of placement is 45.85% (run r6-2). ``make units-r6`` counts the cells by unit against the base's (below): the leaf compare loses 872 cells and 331 flops, and every other unit is within 46 cells of the base's.

.. include:: units-r6.rst

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 156 um the core is lower than the base's columns of two leaf macros (168 um), so the leaf is laid out anew. The tree block is the base's, with its 30 um channel, in the south-west corner, and the band above it is 28.8 um high, against 41 um in the base. It holds the key pins on M4 from 129.5 to 154.3 um, the input register, the issue stage and the flop levels, as in the base.

The four leaf tables stand in a row along the south edge east of the tree block, in two pairs whose pin edges face a channel of 26.75 um. Each pair holds the rules that its tables serve (tables 0 and 1 hold rules 0, 1 and 4, tables 2 and 3 rules 2, 3 and 5), so the 960 read bits leave the macros' south halves into their own channel, where the data registers and the rule compares are placed, and no read bit crosses a macro. The tables are not flipped, so their address, enable and clock pins lie at the north end, next to the band over the row. Table 3 stands flush with the east edge, 20 um above the south edge, clear of the monitor square and its 4 um clearance, and the space beneath it is blocked.

The band north of the leaf row is 72 um high and open from the tree block to the east edge. The key bus runs through it from the north-west band to the two channels, level 10's child address reaches the four tables' north ends from it, and the six hit bits and IDs cross it to the priority and the result register at the east pins, which lie above table 3 (106.0 to 154.3 um). The control pins sit on the north edge from 18.7 to 110 um, where the band meets the tree channel and the north-west band, between the control port's registers and the write data pins of all 12 macros. The scan pins stay at the south mouth of the tree channel.

Two other arrangements were set aside before the first placement. A leaf row along the north edge would close the north-west band into a pocket whose only way out is the tree channel, and the key bus and level 10's address would then reach the leaf compare only over the macros. Moving the tree block north would put level 3's table at the north edge, away from the key pins, and its child cycle would cross the block. Routing runs shortest in the north-west band and at the channels' south ends beside the read data pins. In the first two placements the global route had no overflow, the layers used 9.7% of their tracks, and the tightest gcell was at 92% at the south end of the tree channel and of channel A (runs r6-1 and r6-2).

.. figure:: floorplan-r6.svg

   Macro sites of the derivative, with the macros' pin edges, the pin ranges of each side, the monitor square and the spare islands. Generated from the floorplan data of run r6-2 by ``scripts/floorplan_figure.py``.

Table clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gives every table's clock pin a leaf buffer and a pad buffer of its own and hangs them wherever the skew window allows, so a table and the registers that capture its read data can share as few as two nets of the tree, and the rest takes the derate on both sides (run trace-1.3). The derivative's tree stage therefore moves each table's leaf buffer onto the ungated net of the clock gate that feeds those registers, the node gate of its level or the leaf data gate of its table, and removes the pad buffer (``flow/table_clock_plan.tcl``). Setup is repaired after the move and hold after global routing, as in the base. Every table then shares six nets with its capture registers (four or five for the leaf tables), and the read cycle's clock cost fell from 11 to 31 ps to -8 to +0.4 ps at levels 3 to 10 (``make flow-table-clocks``). The leaf tables are now clocked 23 to 45 ps before their data registers, which their read paths (+479 ps) allow, and the child cycle into them keeps +151 ps. Worst setup rose from +34.6 to +47.5 ps, limited by level 4's compare, and the hold cells fell from 1,947 to 1,747 (runs r6-1 and r6-2).

Spare islands of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's islands are placed as the base's were, on its own sites: a general island at the middle of each 20 um square that held 40 cells or more in its first placement (run r6-1), outside the leaf compare, 23 in all, and 14 leaf islands, five in each channel beside the read data registers and the rule compares and two at each channel's north mouth, where the match bits leave for the priority. With the base's mixes that is 292 spare cells, 51 of them flops. ``flow/floorplan.py`` lists the centres.

RTL freeze
----------

The RTL is frozen at commit 1634352, the last commit that changed ``rtl/``. The runs that led to it called for three changes after the first full pass: the control port's crossing registers were made to hold from one forward to the next (a failing ``+test=ctl_reset``), the data registers keep their contents through a core reset (the same bench's finding on restarted table writes), and the unused leaf address register was removed (review finding C1). After the freeze an RTL change needs a reason from a report, a review or a failing test, and the outline above stays fixed. Coverage is part of the landing checks from the freeze on.
