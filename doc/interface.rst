Nacrite-PCE interface
=====================

Nacrite-PCE classifies one 5-tuple key every two core cycles against two rule sets held as range trees, and returns the lowest matching rule ID with the key's tag after exactly 30 core cycles. Software loads the trees and rules through a request and acknowledge register port on its own clock. This document gives what is seen at the ports and registers, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     - west
     - core clock, 833 ps
   * - ``rst_n``
     - 1
     - in
     - west
     - core reset, active low, asynchronous to ``core_clk``
   * - ``key_valid``
     - 1
     - in
     - west
     - a key is present in this cycle
   * - ``key_data``
     - 104
     - in
     - west
     - the key, laid out as in the key table below
   * - ``key_tag``
     - 16
     - in
     - west
     - returned unchanged with the key's result
   * - ``result_valid``
     - 1
     - out
     - east
     - a result is present in this cycle
   * - ``result_hit``
     - 1
     - out
     - east
     - a rule matched
   * - ``result_rule``
     - 10
     - out
     - east
     - the lowest matching rule ID, zero on a miss
   * - ``result_tag``
     - 16
     - out
     - east
     - the key's tag
   * - ``ctl_clk``
     - 1
     - in
     - north
     - control port clock, up to 250 MHz or at any lower rate, and it may stop while ``ctl_rst_n`` is high; asynchronous to ``core_clk``
   * - ``ctl_rst_n``
     - 1
     - in
     - north
     - control reset, active low, asynchronous to ``ctl_clk``
   * - ``ctl_req``
     - 1
     - in
     - north
     - request, four-phase
   * - ``ctl_write``
     - 1
     - in
     - north
     - the request is a write
   * - ``ctl_addr``
     - 6
     - in
     - north
     - register address (32-bit words)
   * - ``ctl_wdata``
     - 32
     - in
     - north
     - write data
   * - ``ctl_ack``
     - 1
     - out
     - north
     - acknowledge
   * - ``ctl_rdata``
     - 32
     - out
     - north
     - read data, valid while ``ctl_ack`` is high, zero otherwise
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - 8
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - scan chain outputs, low in the RTL (the chains are stitched in the layout)

Every input and output of the key, result and control ports is registered next to its pin. All timing below counts rising edges of the named clock.

Key format
----------

.. list-table::
   :header-rows: 1

   * - Bits of ``key_data``
     - Field
     - Field code
   * - 103:72
     - source IP address
     - 0
   * - 71:40
     - destination IP address
     - 1
   * - 39:24
     - source port
     - 2
   * - 23:8
     - destination port
     - 3
   * - 7:0
     - protocol
     - 4

A tree node names a field by its code. The field is zero-extended to 32 bits for the compare. Codes 5, 6 and 7 select the value zero.

Lookups
-------

A key is sampled at edge *n* when ``key_valid`` is high there. Its result is presented from edge *n* + 30, so ``result_valid`` is high for exactly the one cycle between edges *n* + 30 and *n* + 31, with ``result_hit``, ``result_rule`` and ``result_tag``. While ``result_valid`` is low, the three result outputs hold the values of the last result (zero after a core reset).

The key source must keep to two limits:

- at most one key every two cycles;
- at most 126 keys in any 253 consecutive cycles (597.6 M keys/s at 1.2 GHz, above the 595 M/s line rate of 400GbE at 64-byte frames).

A key sampled at the edge right after an accepted key is dropped, gives no result and sets the overrun flag in the status register. A key stream above 126 keys in 253 cycles does not disturb lookups, but table writes can then wait without bound.

Each key is looked up in both partitions. The partition 0 and partition 1 tree walks and leaf compares are independent, and the result is the merge of the two.

Tree walk
~~~~~~~~~

The tree has eleven levels. A level's table holds nodes, and the two partitions share each table. Software divides the entries between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Index bits used
   * - 0
     - 2 (entry 0 is the root of partition 0, entry 1 the root of partition 1)
     - \- (a write takes bit 0 of the entry)
   * - 1
     - 4
     - 1:0
   * - 2
     - 8
     - 2:0
   * - 3 to 6
     - 128
     - 6:0
   * - 7 to 10
     - 256
     - 7:0

A node is a 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - split value
   * - 39:32
     - left child index
   * - 40
     - left child is a leaf bucket
   * - 47:41
     - zero
   * - 55:48
     - right child index
   * - 56
     - right child is a leaf bucket
   * - 59:57
     - zero
   * - 62:60
     - field code
   * - 63
     - zero

Bits written as zero are ignored on reads by the lookup. Partition *p* starts at entry *p* of level 0. At each level the selected key field is compared with the split value as unsigned 32-bit numbers. A field value below the split takes the left child, and any other value takes the right child. A child whose leaf bit is set ends the walk, and its index is the leaf bucket (0 to 255). Otherwise its index, cut to the next level's index bits, selects the node at the next level. A lookup that reaches its bucket before level 10 reads no further levels. At level 10 the chosen child's index is the bucket whatever its leaf bit.

Leaf compare
~~~~~~~~~~~~

In the eight-rule revisions a bucket holds eight rules, each of 160 bits (the six-rule derivative's layout is under Six-rule derivative). The bucket is stored as word *b* of five leaf tables of 256 bits each, and rule *k* (0 to 7) takes bits 32\ *k* + 31 to 32\ *k* of each table's word:

.. list-table::
   :header-rows: 1

   * - Leaf table
     - Bits of rule *k*'s 32-bit slice
   * - 0
     - 31:0 source prefix
   * - 1
     - 31:0 destination prefix
   * - 2
     - 15:0 source port low bound, 31:16 source port high bound
   * - 3
     - 15:0 destination port low bound, 31:16 destination port high bound
   * - 4
     - 9:0 rule ID, 10 reserved (zero), 11 protocol wildcard, 19:12 protocol, 25:20 destination prefix length, 31:26 source prefix length

A rule matches a key when all five of these hold:

- the top *length* bits of the source address equal those of the source prefix (length 0 matches every address, and a length above 32 acts as 32);
- the same for the destination address, prefix and length;
- source port low bound <= source port <= source port high bound;
- destination port low bound <= destination port <= destination port high bound;
- the wildcard bit is set, or the protocol equals the key's protocol.

Every one of the eight slots is compared, so an unused slot must be made inert. A slot whose source port low bound is above its high bound never matches. The reserved bit is ignored.

The partition's result is a hit when any rule of its bucket matches, with the lowest rule ID among the matching rules. The key's result is a hit when either partition hits, and ``result_rule`` is the lower of the hitting partitions' IDs. On a miss ``result_rule`` is zero.

Control port
------------

The control port is a four-phase handshake on ``ctl_clk``:

#. The master sets ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` and raises ``ctl_req``, and holds all four until it sees ``ctl_ack`` high.
#. The block performs the access and raises ``ctl_ack``. For a read, ``ctl_rdata`` holds the register's value from the same edge. For a write, ``ctl_rdata`` is zero.
#. The master drops ``ctl_req`` and may change the other inputs.
#. The block drops ``ctl_ack`` and zeroes ``ctl_rdata`` at the edge after the one at which ``ctl_req`` is first sampled low.

The control inputs may settle as late as 1.8 ns after a ``ctl_clk`` edge. The master raises ``ctl_req`` again only after ``ctl_ack`` has fallen. The block starts the next request only after the core side of the previous one has ended, so a new request can wait a few ``ctl_clk`` cycles before it is taken.

A register access is acknowledged within 8 ``ctl_clk`` cycles of the edge at which ``ctl_req`` is first sampled high. The first access after a control reset waits in addition for any table write that the reset cut off to end, and is acknowledged within 128 ``ctl_clk`` cycles. A table write is acknowledged within 64 ``ctl_clk`` cycles (at 4 ns) when the keys keep to the limit of 126 in 253 cycles. The bound comes from the key limit: the two partitions of each key occupy a table's read stage for two cycles, so every window of 253 core cycles holds at least one cycle in which a given table is not read, and the write waits at most 253 core cycles (211 ns) for it. The crossings in both directions and the register stages add at most 40 ns. A lookup that has reached its leaf bucket does not read the tables of the levels after it, so a write to such a table does not wait for it. When every lookup in flight has reached its bucket before the written table's level, a table write is acknowledged within 16 ``ctl_clk`` cycles whatever the key rate.

A table write that a core reset cut off is started again once the core leaves reset, and is acknowledged within 65 ``ctl_clk`` cycles (at 4 ns) of the first ``ctl_clk`` edge after ``rst_n`` rises at the pin, when the keys sent before and after the reset keep to the limit of 126 in 253 cycles. The core logic runs again by core edge 5 after the rise (4.2 ns, see Resets). The request, which the master still holds high, then passes the core's two-flop synchronizer again in two core cycles (1.7 ns). The write waits at most 253 core cycles (211 ns) for a free cycle of its table as above, and the crossing back and the register stages add at most the 40 ns of a normal table write. In all, the acknowledge comes at most 257 ns after the rise, which is within 65 cycles of the first ``ctl_clk`` edge after it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - read; writes are ignored
     - 0x4E504301 in the base revision, 0x4E504303 in the late revision, 0x4E504306 in the six-rule derivative. Bits 7:0 are the revision field (see Revisions)
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear
     - bit 0: key overrun (a key was dropped because it followed an accepted key by one cycle), bit 1: reserved, reads zero in the base revision (walk failure in the late revision and the six-rule derivative), bit 2: reads zero (write to an absent table in the six-rule derivative), other bits zero. A key dropped at edge *n* sets bit 0 at edge *n* + 1, and a read of ``STATUS`` whose ``ctl_req`` is first sampled high after that edge returns it set. A new overrun in the cycle of a write that clears bit 0 leaves it set
   * - 0x02
     - ``COMMAND``
     - read, write
     - 3:0 table, 15:8 entry, other bits read zero and are ignored on writes. A write starts a table write
   * - 0x08 to 0x0F
     - ``DATA0`` to ``DATA7``
     - read, write
     - the staged 256-bit word, ``DATA0`` holding bits 31:0

Other addresses read zero and ignore writes, and are acknowledged like the others. A core reset clears ``STATUS`` and ``COMMAND``. The data registers keep their contents through a core reset, so that a table write that the reset cut off and that starts again afterwards writes the staged word.

Table writes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``COMMAND`` table
     - Written
     - Data
   * - 0 to 10
     - node of that level, entry cut to the level's index bits
     - ``DATA1``:``DATA0`` (bits 63:0)
   * - 11 to 15
     - word of leaf table 0 to 4 (11 to 14 in the six-rule derivative, where 15 writes nothing)
     - ``DATA7`` to ``DATA0`` (bits 255:0)

Writing ``COMMAND`` starts a table write of the staged word to the named entry, and the write is acknowledged only once the table holds the new word. Levels 0 to 2 are written at once, and a write to them is acknowledged within 16 ``ctl_clk`` cycles whatever the key rate. Every other table is written in the first cycle in which it is not read by a lookup. A key sampled after ``ctl_ack`` rises sees the new entry, and a lookup that is in flight during the write may see either the old or the new entry.

One command writes one whole table word. The tables have no write mask and cannot be read back, so a leaf write replaces one field of all eight rules of the bucket, and software keeps its own copy of every word it has written. A rule spans all five leaf tables, and its five words are written by five commands, between which hundreds of keys can pass. Every lookup must give the result of the old table or of the new one, so software changes the rule set of the eight-rule revisions only in these ways (the six-rule derivative has its own, under Six-rule derivative):

- Add a rule to an inert slot: write leaf tables 0, 1, 3 and 4 with the new rule's fields while leaf table 2 keeps the slot inert, then write leaf table 2 with the rule's source port bounds. Only the last write changes what any key matches.
- Delete a rule: write leaf table 2 with the slot's source port low bound above its high bound. The slot is inert from that write on.
- Replace or change a live rule, or change several rules of a bucket at once: build the new bucket in a bucket that no node points to, then change the parent node's child to it in one node write. The old bucket may be reused once that node write has been acknowledged.

A live rule is never rewritten in place, one leaf table after another. While its slot is inert or half written, a key that both the old and the new rule match can take a lower-priority rule of the same bucket, which neither table gives (for example a deny rule on destination port 80 that is widened to ports 80 and 81, with an allow rule for every port below it). The node write is safe because a lookup reads each node once, at its level, and then follows either the old or the new child. A lookup that read the old parent reads its bucket at most 22 core cycles (18.3 ns) after the node write. The acknowledge leaves the block at least two ``ctl_clk`` cycles after the write, and the next request is forwarded to the core at least four cycles after the acknowledge, so the next table write comes at least 24 ns after the node write, when the old bucket is no longer read.

Resets
------

Each reset is synchronized into its own domain through two flops, and has its effect two edges after it is first sampled low. The resets act synchronously, so the domain's clock must run while its reset is low, for at least three edges. Let *A* be the first edge of the domain's clock at which the reset is sampled low and *B* the first at which it is sampled high again. The domain's logic is held in reset at edges *A* + 2 to *B* + 1 and runs from edge *B* + 2. At power-up both resets are asserted, each for at least three edges of its running clock, and they may rise in either order.

Core reset alone
~~~~~~~~~~~~~~~~

- Keys sampled at edge *B* + 1 or earlier, down to *A*, are ignored or lost. The first key accepted after the reset is one sampled at edge *B* + 2 or later. A key that is ignored is not accepted, so it gives no result and cannot cause an overrun.
- The key port has no ready signal, and the key source cannot know edge *B*, because ``rst_n`` is asynchronous. Count edges from the rise of ``rst_n`` at the pin, edge 1 being the first ``core_clk`` edge after it. Edge *B* is one of edges 0 to 3: edge 0 because the clock reaches the synchronizer later than the pin, and edge 3 because the pin's wire may take up to one core period (833 ps) and the first synchronizer stage may resolve late. Keys sampled at edge 1 or earlier are ignored. Keys sampled at edges 2, 3 and 4 may be accepted or ignored, each on its own. Every key from edge 5 on is accepted, so the key source sends its first key after a core reset at edge 5 or later.
- ``result_valid`` is low from edge *A* + 2 until the first result of a key accepted after the reset. Results presented before edge *A* + 2 are unaffected. The result outputs are zero from edge *A* + 2.
- The tables and the data registers keep their contents. ``STATUS`` and ``COMMAND`` are cleared.
- The control port, by handshake state:

.. list-table::
   :header-rows: 1

   * - State when the core reset takes effect
     - Outcome
   * - no request
     - none
   * - request not yet acknowledged by the core (waiting, or a table write waiting for a free cycle)
     - the access is dropped and started again from the beginning after the reset, and acknowledged once it is done. A table write is then acknowledged within the bound given under Control port. A register access is then acknowledged within 8 ``ctl_clk`` cycles of the later of its first sample and the first ``ctl_clk`` edge after ``rst_n`` rises at the pin
   * - request first sampled while the core is held in reset
     - performed once the core runs again, and acknowledged within the same bounds
   * - core acknowledge raised, ``ctl_req`` still high
     - the acknowledge and the read data stay until the request falls, and the handshake completes normally. The access is not repeated
   * - ``ctl_req`` dropped, acknowledge not yet fallen
     - the acknowledge falls as in normal operation

Control reset alone
~~~~~~~~~~~~~~~~~~~

- ``ctl_ack`` and ``ctl_rdata`` are low from edge *A* + 2 of ``ctl_clk``. The registered request is cleared.
- ``ctl_req`` is ignored from edge *A* + 2 to edge *B* + 1. A request sampled at edge *A* or *A* + 1 may still be forwarded, and is then an access cut off by the reset. A request that is high at edge *B* + 2 or later is taken once the core side has ended any access that was cut off.
- An access cut off by a control reset is never acknowledged. It may or may not have been performed, whatever the edge at which its request was first sampled, and software repeats it. It is never performed with other address or data than the master presented with its request, whatever the master drives while the control reset is asserted.
- Lookups and the core registers are not affected.

Revisions
---------

The block is delivered in two revisions: the base revision, which the sections above describe, and the late revision, ECO 3, which contains ECO 1 and ECO 2. Each change is built and signed off on top of the one before, so four revisions are built, of which ECO 1 and ECO 2 are steps that are not delivered. The revisions differ only as given here. Ports, pins, timing at the ports, tables and register addresses are the same in all four. From release 1.4 the late revision's function is also delivered as the six-rule derivative, with four leaf tables instead of five and an ``ID`` of its own. From release 1.3 the late revision is also delivered as a 1.4 GHz grade, whose ``core_clk`` period is 714 ps. Its function, registers and ``ID`` are the late revision's, so software cannot tell the two apart and need not, and its port budgets are the same in picoseconds.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Delivered
     - ``ID``
     - Bit 10 of a rule's leaf table 4 slice
     - ``STATUS`` bit 1
   * - base
     - yes
     - 0x4E504301
     - reserved, written as zero
     - reads zero
   * - ECO 1
     - no
     - 0x4E504301
     - inverts the destination port range
     - reads zero
   * - ECO 2
     - no
     - 0x4E504301
     - inverts the destination port range
     - walk failure
   * - ECO 3 (late revision)
     - yes
     - 0x4E504303
     - inverts the destination port range
     - walk failure
   * - 1.4 GHz grade ``nacrite_pce-g1400``
     - yes, from release 1.3
     - 0x4E504303
     - inverts the destination port range
     - walk failure
   * - six-rule derivative ``nacrite_pce-r6``
     - yes, from release 1.4
     - 0x4E504306
     - inverts the destination port range (bit 10 of the rule's slice with its lengths, protocol and ID)
     - walk failure

ECO 1: inverted destination port range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 10 of a rule's leaf table 4 slice, reserved in the base, inverts the rule's destination port condition. With the bit set, that condition holds when the destination port is below the low bound or above the high bound, and the other four conditions are unchanged. An inert slot stays inert, because its source port bounds decide that. Software writes the bit as zero for every rule that must behave as in the base.

ECO 2: walks that leave level 10 without a bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's walk fails when it has not reached its bucket before level 10 and the child that level 10 chooses has its leaf bit clear. In the base that child's index is taken as the bucket anyway.

- A key whose walk fails in either partition gives a miss: ``result_hit`` and ``result_rule`` are zero, whatever the other partition's bucket matches, because the failed partition's rules were never searched. The result is still presented at edge *n* + 30 with the key's tag.
- Each such key sets bit 1 of ``STATUS`` (walk failure) in the cycle in which its result is presented. A read of ``STATUS`` whose ``ctl_req`` is first sampled high after that cycle returns the bit set. The bit stays set until software writes ``STATUS`` with bit 1 set, and a failure in the cycle of that write leaves it set. A core reset clears it.
- Keys whose walks do not fail give the same results as in the base.

ECO 3: revision field in ``ID``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` are the revision field. It reads 0x01 in the base revision, 0x03 in the late revision and 0x06 in the six-rule derivative, and bits 31:8 read 0x4E5043 in all of them. The values name layouts and carry no order, and software that reads a value not listed here writes no table. ECO 3 changes nothing else that is seen at the ports or registers.

Software reads ``ID`` before it writes any rule, and writes its rules in the format of the revision it finds. With 0x01, bit 10 of every rule is written as zero and bit 1 of ``STATUS`` reads zero. With 0x03, bit 10 inverts the rule's destination port condition (ECO 1) and bit 1 of ``STATUS`` is the walk failure flag (ECO 2). Nothing at the ports shows a rule set written for the other revision. A rule with bit 10 set, written for the late revision, matches in a base part the destination ports inside its range instead of those outside it, and a base rule set with stale ones in bit 10 matches in a late part the ports outside each range.

Six-rule derivative ``nacrite_pce-r6``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the late revision's function (ECO 1, ECO 2 and the revision field) with six rules per bucket instead of eight, held in four leaf tables instead of five. It has 1,536 rule slots. Ports, timing at the ports, the node tables and the register addresses are those of the other revisions, and it differs from the late revision only as given here.

``ID`` reads 0x4E504306. Software reads the revision field before it writes any rule and takes the leaf's layout from it:

.. list-table:: Leaf layout by revision field
   :header-rows: 1

   * - Revision field
     - Rules per bucket
     - Leaf tables (``COMMAND`` table)
     - Rule slots
   * - 0x01, 0x03
     - 8
     - 5 (11 to 15)
     - 2,048
   * - 0x06
     - 6
     - 4 (11 to 14)
     - 1,536

A ``COMMAND`` write that names table 15 writes nothing in the derivative and sets bit 2 of ``STATUS`` (write to an absent table). The bit stays set until software writes ``STATUS`` with bit 2 set, and a core reset clears it. A loader written for the eight-rule layout always writes table 15, so it finds the bit set after loading. The write does not wait for a free cycle, and is acknowledged within 16 ``ctl_clk`` cycles whatever the key rate, or within 128 when it is the first access after a control reset.

A bucket is word *b* of leaf tables 0 to 3, and each rule keeps the five 32-bit fields of the Leaf compare section, each in the bit order given there for its own table (source prefix, destination prefix, source port bounds, destination port bounds, and the field of leaf table 4 with the prefix lengths, protocol, wildcard, ECO 1's bit and rule ID). Slice *s* of a word is its bits 32\ *s* + 31 to 32\ *s*. Rule *t* (0 to 3) takes slices 0 to 4 of leaf table *t*, and rules 4 and 5 are split over two tables:

.. list-table:: Leaf word of the derivative
   :header-rows: 1

   * - Leaf table
     - Slices 0 to 4
     - Slice 5
     - Slice 6
     - Slice 7
   * - 0
     - rule 0
     - rule 4 source prefix
     - rule 4 destination prefix
     - rule 4 source port bounds
   * - 1
     - rule 1
     - rule 4 destination port bounds
     - rule 4 lengths, protocol and ID
     - unused
   * - 2
     - rule 2
     - rule 5 source prefix
     - rule 5 destination prefix
     - rule 5 source port bounds
   * - 3
     - rule 3
     - rule 5 destination port bounds
     - rule 5 lengths, protocol and ID
     - unused

Within rule *t*'s slices 0 to 4, slice *f* holds the field that leaf table *f* holds in the other revisions. Unused slices are ignored and are written as zero. A slot is inert while its source port low bound is above its high bound, as before, and bit 10 of the slice with its lengths, protocol and ID inverts its destination port range (ECO 1).

Every lookup reads all four leaf tables of its bucket in one cycle, so the rule set changes as in the other revisions, with the table that holds the slot's source port bounds in place of leaf table 2:

- Add a rule to an inert slot: for rule 4 or 5, write leaf table 1 or 3 with the rule's destination port bounds and its lengths, protocol and ID, then leaf table 0 or 2 with its prefixes and source port bounds. For rules 0 to 3 the one write of leaf table *t* adds the rule.
- Delete a rule: write the table that holds the slot's source port bounds with the low bound above the high bound.
- Replace or change a live rule, or several rules of a bucket: build the new bucket in a bucket that no node points to and change the parent node's child in one node write, as in the other revisions. A live rule 0 to 3 may also be replaced in place by one write of leaf table *t*, because that word holds all its fields.

Each leaf write replaces the whole word, so a write that adds or deletes one rule also rewrites the other rules of that table's word, which software writes back unchanged from its own copy.
