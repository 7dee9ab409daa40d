Table clocks and crossing bounds in release 1.3
===============================================

Nacrite-PCE clocks its 13 SRAM tables from the ``core_clk`` tree that also clocks every register. Level 3's read cycle is the worst setup path of both the 1.2 GHz base and the 1.4 GHz grade, and its table's clock pin is reached 35 to 38 ps after its node register's, less the common path's credit. This record traces that clock and the flow timer's reading of the crossing bounds. No layout was built again. Every figure comes from the timer run on a finished layout with sign-off's SS parasitics, with one corner loaded.

.. list-table:: Layouts and sign-off runs read
   :header-rows: 1
   :widths: 20 40 40

   * - Name
     - Layout
     - Sign-off run folder
   * - base
     - ``build/flow/final`` (release 1.3, equal to release 1.2's base)
     - ``build/signoff/nacrite_pce``
   * - grade
     - ``build/g1400/final`` (714 ps)
     - ``build/signoff/nacrite_pce-g1400``
   * - release 1.1
     - release 1.1's base
     - ``signoff/nacrite_pce`` of release 1.1's build

Table clocks
------------

``flow/table_clocks.tcl`` reads sign-off's database, SPEF and effective constraints of ``func`` at SS in the open timer that sign-off uses. For each macro it reports the clock pin's early and late arrival, the worst read-cycle path (macro to its capture register), the worst child-cycle path from the node register of the level before (level 10's for the leaf banks), the common path credit of each, and the clock cells from the port to the pin with their fanout, load and place. ``scripts/table_clocks.py`` prints the rows below. The clock cost is the launch arrival (late) less the capture arrival (early) less the credit, so a positive cost takes time from the path. Shared nets counts the clock nets that the macro's path and its capture register's path have in common, from the port. The run reproduces sign-off's slacks (level 3 at +25.8 ps in the base and +19.8 ps in the grade) and release 1.2's read-cycle clock figures to 0.1 ps.

.. list-table:: Table clocks at SS, base, sign-off run ``nacrite_pce`` (ps)
   :header-rows: 1

   * - Table
     - Macro clock, early / late
     - Read capture register, early / late
     - Read credit
     - Read clock cost
     - Read slack
     - Shared nets
     - Node register before, early / late
     - Child credit
     - Child clock cost
     - Child slack
   * - level 3
     - 264.1 / 309.0
     - 253.7 / 298.6
     - 20.1
     - +35.2
     - +25.8
     - 3
     - 256.4 / 301.8
     - 20.1
     - +17.6
     - +142.3
   * - level 4
     - 263.2 / 307.6
     - 254.9 / 300.4
     - 34.0
     - +18.7
     - +35.2
     - 5
     - 253.7 / 298.6
     - 34.0
     - +1.4
     - +148.8
   * - level 5
     - 264.2 / 305.9
     - 255.4 / 297.1
     - 32.1
     - +18.4
     - +36.3
     - 5
     - 254.9 / 300.4
     - 26.3
     - +9.9
     - +77.1
   * - level 6
     - 257.0 / 296.5
     - 255.6 / 299.7
     - 26.3
     - +14.6
     - +39.9
     - 4
     - 255.4 / 297.1
     - 26.3
     - +13.8
     - +139.8
   * - level 7
     - 265.6 / 307.7
     - 258.0 / 302.0
     - 26.3
     - +23.4
     - +40.9
     - 4
     - 255.6 / 299.7
     - 26.3
     - +7.8
     - +57.8
   * - level 8
     - 262.7 / 305.1
     - 256.3 / 296.7
     - 12.3
     - +36.5
     - +45.4
     - 2
     - 258.0 / 302.0
     - 33.2
     - +6.1
     - +128.6
   * - level 9
     - 265.7 / 307.1
     - 255.6 / 296.0
     - 30.0
     - +21.5
     - +36.5
     - 5
     - 256.3 / 296.7
     - 30.0
     - +1.0
     - +128.8
   * - level 10
     - 266.3 / 307.6
     - 265.1 / 304.5
     - 24.2
     - +18.3
     - +47.9
     - 4
     - 255.6 / 296.0
     - 30.0
     - -0.3
     - +100.3
   * - leaf bank 0
     - 260.1 / 297.8
     - 261.8 / 302.1
     - 12.3
     - +23.7
     - +430.9
     - 2
     - 265.1 / 304.5
     - 28.1
     - +16.3
     - +264.4
   * - leaf bank 1
     - 270.9 / 310.1
     - 266.0 / 308.9
     - 12.3
     - +31.8
     - +421.3
     - 2
     - 265.1 / 304.5
     - 12.3
     - +21.3
     - +217.8
   * - leaf bank 2
     - 260.5 / 298.3
     - 261.0 / 303.0
     - 12.3
     - +25.0
     - +431.1
     - 2
     - 265.1 / 304.5
     - 28.1
     - +15.9
     - +238.8
   * - leaf bank 3
     - 270.6 / 309.1
     - 265.3 / 306.6
     - 12.3
     - +31.5
     - +424.6
     - 2
     - 265.1 / 304.5
     - 12.3
     - +21.6
     - +167.3
   * - leaf bank 4
     - 268.2 / 310.2
     - 261.5 / 301.4
     - 12.3
     - +36.4
     - +403.6
     - 2
     - 265.1 / 304.5
     - 12.3
     - +24.0
     - +223.6

.. list-table:: Table clocks at SS, grade, sign-off run ``nacrite_pce-g1400`` (ps)
   :header-rows: 1

   * - Table
     - Macro clock, early / late
     - Read capture register, early / late
     - Read credit
     - Read clock cost
     - Read slack
     - Shared nets
     - Node register before, early / late
     - Child credit
     - Child clock cost
     - Child slack
   * - level 3
     - 251.2 / 291.8
     - 243.2 / 283.3
     - 10.7
     - +37.9
     - +19.8
     - 2
     - 244.2 / 284.1
     - 10.7
     - +22.2
     - +39.1
   * - level 4
     - 250.4 / 290.9
     - 243.4 / 282.8
     - 10.7
     - +36.8
     - +24.7
     - 2
     - 243.2 / 283.3
     - 10.7
     - +22.2
     - +26.8
   * - level 5
     - 251.2 / 290.5
     - 242.4 / 282.2
     - 24.6
     - +23.5
     - +29.1
     - 5
     - 243.4 / 282.8
     - 29.4
     - +2.2
     - +122.5
   * - level 6
     - 252.3 / 291.9
     - 244.1 / 283.7
     - 29.3
     - +18.5
     - +28.1
     - 6
     - 242.4 / 282.2
     - 29.3
     - +0.6
     - +136.7
   * - level 7
     - 251.5 / 290.9
     - 241.3 / 282.0
     - 10.7
     - +38.9
     - +28.6
     - 2
     - 244.1 / 283.7
     - 29.3
     - +2.9
     - +87.1
   * - level 8
     - 248.8 / 288.5
     - 243.6 / 284.1
     - 29.9
     - +15.0
     - +31.1
     - 6
     - 241.3 / 282.0
     - 29.9
     - +3.3
     - +72.3
   * - level 9
     - 247.7 / 285.2
     - 248.0 / 289.0
     - 25.1
     - +12.1
     - +41.2
     - 5
     - 243.6 / 284.1
     - 25.1
     - +11.3
     - +129.5
   * - level 10
     - 247.2 / 284.7
     - 241.9 / 282.8
     - 25.1
     - +17.7
     - +23.4
     - 5
     - 248.0 / 289.0
     - 25.1
     - +16.7
     - +87.3
   * - leaf bank 0
     - 251.5 / 291.1
     - 244.4 / 285.2
     - 16.3
     - +30.4
     - +304.9
     - 3
     - 241.9 / 282.8
     - 29.8
     - +1.5
     - +216.8
   * - leaf bank 1
     - 251.9 / 291.9
     - 239.0 / 277.9
     - 10.7
     - +42.2
     - +294.8
     - 2
     - 241.9 / 282.8
     - 16.3
     - +14.6
     - +163.2
   * - leaf bank 2
     - 258.6 / 296.2
     - 243.8 / 284.1
     - 20.7
     - +31.7
     - +305.6
     - 4
     - 241.9 / 282.8
     - 16.3
     - +7.9
     - +195.0
   * - leaf bank 3
     - 244.2 / 280.1
     - 239.6 / 279.1
     - 16.7
     - +23.8
     - +312.8
     - 3
     - 241.9 / 282.8
     - 10.7
     - +27.9
     - +108.9
   * - leaf bank 4
     - 250.0 / 289.6
     - 249.1 / 288.4
     - 10.7
     - +29.8
     - +291.8
     - 2
     - 241.9 / 282.8
     - 16.3
     - +16.5
     - +191.9

Why level 3's clock is late
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder treats each SRAM clock pin (25 fF at the pin in the fakeram view) as a sink of its own. Every one of the 13 macros, in the base and in the grade, is driven by a leaf buffer that drives nothing else. That leaf buffer is fed by a small buffer of the tree's fifth or sixth level (BUFx2 to BUFx4f), placed within 1 to 7 um of it and driving only it, which pads the stub to the tree's latency. The flow's own check after the tree reports this for all 13 macros in both layouts (``clock tree: u_level3.u_bank.u_ram on clknet_leaf_32_core_clk from clknet_5_8__f_core_clk, a branch with 0 registers``, a warning only), although the specification states that the SRAM clock pins sit on leaves of the register tree.

Level 3's path in the base, from sign-off's SPEF (arrivals at the cell output, early / late):

.. list-table:: Clock path to ``u_level3.u_bank.u_ram/clk``, base, sign-off run ``nacrite_pce``
   :header-rows: 1
   :widths: 24 16 26 10 10 14

   * - Cell
     - Master
     - Drives
     - Span (um)
     - Load (fF)
     - Arrival (ps)
   * - ``clkbuf_0_core_clk``
     - BUFx6f
     - 1 buffer
     - 103.9
     - 13.9
     - 46.7 / 52.5
   * - ``clkbuf_1_0__f_core_clk``
     - BUFx12
     - 4 buffers
     - 208.5
     - 34.0
     - 99.2 / 111.5
   * - ``clkbuf_leaf_0_core_clk``
     - BUFx12f
     - 4 buffers, 3 clock gates
     - 91.3
     - 21.7
     - 144.6 / 164.7
   * - ``clkbuf_leaf_5_core_clk``
     - BUFx16f
     - 1 buffer, 14 clock gates
     - 45.5
     - 28.8
     - 180.5 / 208.7
   * - ``clkbuf_leaf_16_core_clk``
     - BUFx12f
     - 3 buffers, 4 clock gates (levels 0 to 2)
     - 46.5
     - 14.2
     - 210.2 / 246.0
   * - ``clkbuf_5_8__f_core_clk``
     - BUFx3
     - 1 buffer
     - 1.1
     - 1.8
     - 233.3 / 274.1
   * - ``clkbuf_leaf_32_core_clk``
     - BUFx16f
     - the macro's clock pin alone
     - 11.4
     - 26.4
     - 258.2 / 302.4
   * - ``u_level3.u_bank.u_ram/clk``
     - fakeram7_128x64
     - no clock gate
     -
     -
     - 264.1 / 309.0

The node register ``u_level3.u_logic.take_left_q`` leaves this path after ``clkbuf_leaf_0_core_clk`` and reaches its pin through ``clkbuf_leaf_4``, ``clkbuf_leaf_13``, its clock gate ``u_level3.u_logic.u_node_gate`` (at 25.3, 115.3 um) and ``clkbuf_0__06754_``, at 253.7 / 298.6 ps. The macro's stub hangs from ``clknet_leaf_16_core_clk``, the branch that clocks the gates of the flop levels 0 to 2 to the north, and not from ``clknet_leaf_13_core_clk``, which feeds the node gates of levels 2, 3 and 4 and the stub of level 4's table. The clock pin lies at the macro's north-east corner (16.7, 127.2 um), about 26 um from the drivers of both branches, so the builder's clustering by place decided it. The two paths share three nets, up to 144.6 / 164.7 ps, and the 145 ps after that take the 5% derates on both sides with no credit.

Level 3's read-cycle clock cost of 35.2 ps therefore has two parts. The macro pin sits 10.4 ps after its register at the middle of the early and late arrivals (286.6 against 276.2 ps), and the derates on the unshared paths cost 24.8 ps (22.5 + 22.5 less the 20.1 ps credit). The 10.4 ps is the builder's own placement of the pin: on the placement estimate of the same database the flow's timer reads it 6.9 ps after the register. The builder balances every sink into its skew window of 20 ps (latencies 283.5 to 296.5 ps in its log) and does not balance a table against its own registers. Over all 39 tables of the three layouts the pin sits 5 to 7 ps after its capture register on average whatever the branch, while the cost falls with the shared depth:

.. list-table:: Read-cycle clock cost by shared nets, base, grade and release 1.1 (ps)
   :header-rows: 1
   :widths: 20 16 32 32

   * - Shared nets
     - Tables
     - Cost, lowest to highest (mean)
     - Pin after its register, mean
   * - 2
     - 15
     - 23.7 to 42.2 (33.9)
     - 5.7
   * - 3
     - 9
     - 18.2 to 37.2 (28.6)
     - 6.2
   * - 4
     - 4
     - 14.6 to 31.7 (22.0)
     - 5.3
   * - 5
     - 8
     - 12.1 to 24.0 (19.6)
     - 6.2
   * - 6
     - 3
     - 15.0 to 19.0 (17.5)
     - 6.5

The grade shows the same structure. Its level 3 stub (``clkbuf_6_2__f_core_clk``, BUFx3, then ``clkbuf_leaf_34_core_clk`` alone on the pin) hangs from a branch that parts from the node register's after two nets (credit 10.7 ps), and levels 4 and 7 part at the same point, at costs of 36.8 and 38.9 ps.

Against release 1.1, level 3's pin is 24.2 ps later (284.8 to 309.0 ps late). Release 1.1 also parted the two paths early (two shared nets, credit 12.0 ps), with two BUFx2 pads and a BUFx12 leaf on the stub, but its pin sat 2.0 ps before its register. Of the 24.2 ps, 7.7 ps is the whole tree reaching the register later, 12.4 ps is the pin placed later against its register, and 4.1 ps is the larger derate on the longer arrival. The read cycle lost 9.3 ps of this, because the credit grew by 8.1 ps.

Plan for the table clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each table's clock should share its path with its own level's node register as far down as the last ungated net, the net that feeds the node register's clock gate. A stub there keeps the dedicated leaf buffer that the 25 fF pin needs, and drops the pad buffer. That was tried as a what-if on the base's final database with the flow's timer and placement estimates: the input of ``clkbuf_leaf_32_core_clk`` was moved from ``clknet_5_8__f_core_clk`` to ``clknet_leaf_13_core_clk``, nothing else changed.

.. list-table:: Level 3's table hung on its node gate's net, base, placement estimate (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - As built
     - Hung on ``clknet_leaf_13``
     - Change
   * - level 3 read cycle, slack
     - +28.4
     - +62.1
     - +33.7
   * - level 3 macro clock pin, late
     - 308.9
     - 294.9
     - -14.0
   * - level 3 read cycle, credit
     - 20.0
     - 35.1
     - +15.1
   * - level 4 read cycle, slack (extra load on the shared net)
     - +26.9
     - +25.9
     - -1.0
   * - worst child cycle into level 3 (from ``u_control.command_entry[6]``)
     - +25.2
     - +14.4
     - -10.8
   * - worst hold into level 3
     - +128.3
     - +142.2
     - +13.9

The estimate reads the child cycle into level 3 49 ps below sign-off's +74.1 ps, so at sign-off that path would keep about +63 ps. On sign-off's figures the base's worst read cycle would move from level 3 (+25.8) to level 4 (about +34 ps). The numbers above support a cost of 12 to 19 ps for every table, as in the tables whose paths share five or six nets. Applied to the grade, that lifts level 3 from +19.8 to +39 to +46 ps, and level 10 (+23.4 ps, already at a cost of 17.7) becomes the worst read cycle, so the grade gains about 3.6 ps. The child cycles into levels 3 and 4 (+39.1 and +26.8 ps in the grade) must then be timed again, because an earlier table clock takes from them.

A new floorplan should do this in three steps:

- Place each level's node register and its clock gate at the clock-pin end of its table, within about 10 um of the pin, so that the tree's clustering puts the pin and the gate on one branch.
- After the tree (``flow/post_cts.tcl``), hang each table's leaf buffer on the ungated net that drives its level's node gate and remove the pad buffer, with the timer's netlist commands (``disconnect_pin``, ``connect_pin``, and ``remove_buffers`` on the pad), then legalize and repair. The tree stage's script notes that macros hung on the tree afterwards came out 60 to 70 ps late. How that was done is not recorded, and the what-if above, which keeps the leaf buffer, moved the pin 14 ps earlier.
- Make the post-tree check fail, not warn, when a table's clock shares fewer than five nets with its node register, and report each table's cost with ``flow/table_clocks.tcl``.

The six-rule derivative, which has a floorplan of its own, takes the second step for every table after its tree (``flow/table_clock_plan.tcl``), with the registers that capture each table's read data as the branch: the node registers for levels 3 to 10 and the leaf data registers for the leaf tables. Its run record gives each table's clock against run r6-1, which took the tree as built. The released layouts keep their trees.

A useful skew on top (the table's clock earlier by a targeted ``insert_buffer`` on the register side) helps the read cycle only as far as the child cycle into the same table allows: in the grade that is 26.8 ps at level 4.

Crossing bounds in the flow's timer
-----------------------------------

The correlation of release 1.2 (Timing margins in the specification, and the run record Correlation of the flow's timing with sign-off's) found the flow's timer reading some register D endpoints under the crossing bounds up to 2.9 ns better in setup than sign-off, on sign-off's own SPEF. The timers do not differ there. On the base, with sign-off's SS SPEF, the router's timer with the flow's constraints (``constraints/layout.sdc``) and sign-off's timer with its effective ``func`` constraints give the same slacks:

.. list-table:: Two crossing endpoints at SS, base (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint, start
     - Sign-off ``sta.tsv``
     - Sign-off's timer, effective SDC
     - Router, ``layout.sdc``
     - Router, ``func.sdc``
   * - ``u_ctl_port.ctl_rdata[0]/D`` from ``u_control.read_data[0]`` (bound, core to control)
     - +685.19
     - +685.19
     - +685.16
     - +685.16
   * - the same pin from ``u_ctl_port.request_q`` (``ctl_clk`` to ``ctl_clk``)
     - +3,546.72
     - +3,546.72
     - +3,546.58
     - +3,546.58
   * - ``u_control.access_data[6]/D`` from ``u_ctl_port.request_data[6]`` (bound, control to core)
     - +604.67
     - +604.67
     - +604.53
     - +604.53

Both timers time the bounded path in the group ``path delay`` against ``max_delay`` 833 ps, count the path from the launching register's clock pin and drop both clock latencies (``-ignore_clock_latency``: the launch's ``core_clk`` latency at ``u_control.read_data[0]`` and the capture's ``ctl_clk`` latency of 217 ps at ``ctl_rdata[0]``). The flow reads the bound from the same ``constraints/crossings.sdc`` as ``func``, with ``crossing_bound`` at one core period in both, and sets ``::clock_tree_built`` before reading it, as sign-off does. The only difference in the reports is that the router's path end gives a target clock delay of 0 for the bounded path where sign-off's gives 217 ps, with the same slack. The router's own slack at the pin (``slack_max``) is the bounded path's, +685.16 ps, so its repairs see the bound.

.. code-block:: text

   Path Group: path delay
      0.0000    0.0000 ^ u_control.read_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0779    0.0779 v u_control.read_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0000    0.1240 ^ u_ctl_port.ctl_rdata[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
      0.8330    0.8330   max_delay
     -0.0238    0.8092   library setup time
                0.6852   slack (MET)

The 2.9 ns comes from the correlation script. The 32 pins ``u_ctl_port.ctl_rdata[*]/D`` are each reached by two paths in two groups: the bounded one from ``u_control.read_data[*]`` (about +690 ps) and one from ``u_ctl_port.request_q`` on ``ctl_clk`` alone (about +3,510 ps). ``flow/correlate.tcl`` writes one line per endpoint and group, so these pins have two lines, and ``scripts/correlate.py`` keeps the last line that it reads for the flow but the smallest slack for sign-off. In correlation-1.2 the largest spread, ``ctl_rdata[0]`` at +2,827.9 ps, is 3,511.75 ps (``ctl_clk`` group) against sign-off's 683.88 ps. In ``shift``, which has no bound, register D pins read at most 0.72 ps apart.

No change of the constraints is needed, because the flow already bounds these paths as sign-off does. The fix is in ``scripts/correlate.py``, which now keeps the worst slack of each endpoint on the flow's side too, and ``tests/test_own_checks.py`` gives it an endpoint with a line in two groups:

.. code-block:: diff

   --- a/scripts/correlate.py
   +++ b/scripts/correlate.py
   @@ -70,7 +70,8 @@
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] == "end" and len(fields) == 5:
   -            ends[unescape(fields[2])] = float(fields[3])
   +            pin = unescape(fields[2])
   +            ends[pin] = min(float(fields[3]), ends.get(pin, math.inf))
            elif fields[0] == "wire" and len(fields) == 9:

With this change, correlation-1.2's tables (``spef func SS``) give for register D endpoints: mean -0.11, p99.5 +0.62, largest +0.71 ps (before: +18.21, +2,812.12, +2,827.87). The specification's Timing margins and the correlation record now say that the flow's timer agrees with sign-off on the crossing paths, and the weakness about crossing paths near their bound is dropped from the release record.

Commands
--------

The table clocks were run in ``openroad -threads 4`` (the open timer that sign-off uses), one layout at a time, each in 40 s and 0.7 GB:

.. code-block:: text

   SIGNOFF_RUN=build/signoff/nacrite_pce OUT=base.SS.tsv openroad -exit -no_init -no_splash -threads 4 flow/table_clocks.tcl
   SIGNOFF_RUN=build/signoff/nacrite_pce-g1400 OUT=g1400.SS.tsv openroad ... flow/table_clocks.tcl
   SIGNOFF_RUN=RELEASE_1_1/signoff/nacrite_pce SDC=constraints/func.sdc OUT=r11.SS.tsv openroad ... flow/table_clocks.tcl
   python3 scripts/table_clocks.py base.SS.tsv g1400.SS.tsv

Release 1.1's sign-off folder keeps no timing, so its run read the present ``func.sdc``. It reproduces release 1.1's figures in the run record of release 1.2 (level 3: 284.8, 246.9, 12.0 ps and +46.7 ps). The crossing endpoints were timed in the router (the ``ROUTER`` command of the tools' make include, with 4 threads) on ``build/flow/final/nacrite_pce.odb`` with sign-off's SS SPEF, once with ``layout.sdc`` and once with ``func.sdc``, and in ``openroad`` on sign-off's database with its ``effective.sdc``. ``make flow-table-clocks`` runs the first two lines for any layout (``TABLE_CLOCKS_SIGNOFF`` names its sign-off folder).

Not checked
-----------

- The what-if of level 3's table on its node gate's net was timed on the placement estimate only, with the leaf buffer left where it was and the pad buffer left unloaded. It was not legalized, routed, extracted or signed off, and hold at every pin of the shared net was not read.
- The tree builder's own estimate at the tree stage was not read. The nominal placement of the pins was taken on the final database's placement estimate, after every later repair.
- Only SS and setup were read for the table clocks. FF, hold at the address pins beyond level 3, and ``shift`` were not.
- ECO 1 to ECO 3 and the late revision were not traced.
- The net lengths in the table are half perimeters of the pins. Routed lengths were not summed.
- The fakeram views are typical only, so every read-cycle figure rests on the corner factor and is an estimate.
