Setup slack and hold cells of release 1.2 against release 1.1
=============================================================

Both releases lay out the same RTL at 833 ps. The base of run release-1.1 signed off at +40.5 ps of setup at SS and holds 7,343 hold cells, 729 of them on other logic. The base of run release-1.2 signed off at +25.8 ps and holds 2,495, 908 of them on other logic. This record traces both changes from sign-off's timing of the two routed layouts and from their final netlists. No layout was built again.

Setup at SS
-----------

The read cycle limits both layouts, and its path is the same in both: the SRAM's read (329.6 ps with the corner factor), a compare chain of 12 to 16 gates and the node register's setup, with no hold cell and at most 15 ps of wire. Release 1.1's worst read cycle was level 6 (+40.5 ps), release 1.2's is level 3 (+25.8 ps), and level 3 lost 20.9 ps of its +46.7 ps of release 1.1. Of that, 10.3 ps is in the compare. Its first two gates are LVT in release 1.2 and SLVT in release 1.1, which costs about 15 ps, and the other eleven gates are 4.4 ps faster. The clock takes 9.3 ps, because the SRAM's clock pin is reached 24.2 ps later and the node register 6.8 ps later, and the common path gives 8.1 ps more back. The node register's setup time is 1.3 ps longer. Sign-off's lines for level 3:

.. code-block:: text

   release-1.1
                       0.0285    0.0036    0.2848 ^ u_level3.u_bank.u_ram/clk (fakeram7_128x64)
       11    6.7158    0.0098    0.3296    0.6144 v u_level3.u_bank.u_ram/rd_out[2] (fakeram7_128x64)
        1    0.6195    0.0160    0.0293    0.6437 v _21421_/Y (AO32x1_ASAP7_75t_SL)
        1    0.7897    0.0182    0.0353    0.6791 v _21423_/Y (AO331x1_ASAP7_75t_SL)
                       0.0196    0.0000    1.0039 v u_level3.u_logic.take_left_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       0.0314    0.0013    1.0799 ^ u_level3.u_logic.take_left_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0120    1.0669   clock reconvergence pessimism
                                           0.0467   slack (MET)
   release-1.2
                       0.0268    0.0066    0.3090 ^ u_level3.u_bank.u_ram/clk (fakeram7_128x64)
       11    6.8825    0.0098    0.3296    0.6386 v u_level3.u_bank.u_ram/rd_out[2] (fakeram7_128x64)
        1    0.6259    0.0163    0.0361    0.6747 v _21421_/Y (AO32x1_ASAP7_75t_L)
        1    0.7296    0.0184    0.0434    0.7180 v _21423_/Y (AO331x1_ASAP7_75t_L)
                       0.0180    0.0000    1.0384 v u_level3.u_logic.take_left_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       0.0248    0.0008    1.0867 ^ u_level3.u_logic.take_left_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0201    1.0818   clock reconvergence pessimism
                                           0.0258   slack (MET)

Over the eight SRAM levels the compare is the common loss. Every worst read-cycle path of release 1.1 is SLVT throughout, while in release 1.2 six of the eight hold 2 to 9 LVT gates. On average the compare with its wire grew by 17.0 ps and the setup times by 1.7 ps, the clocks gained 5.8 ps, and the slack fell by 12.7 ps (table below). The fan-in of the read-cycle node registers of levels 3 to 10 holds 516 SLVT cells in release 1.1, 285 in release 1.2 and 205 in the synthesized netlist, so the flow of release 1.1 added 311 SLVT cells there and the flow of release 1.2 added 80. ``_21423_`` was SLVT in synthesis, and the flow of release 1.2 changed it to LVT. Over the whole block SLVT fell from 1,697 cells to 930. The flop levels show the same, at +62.7 against +45.7 ps, with 11 LVT gates of 21 on release 1.2's worst path against 3 of 22.

The flow repairs setup without a margin and sizes every cell for slack and area before detailed routing (Nacrite-PCE specification, Timing margins), so the read cycle ends where that sizing stops. In release 1.1 the tree step's repair ended with the read cycle as its worst endpoint (level 4, +30.6 ps on its estimate). In release 1.2 it ended with the rule match registers under the 100 ps reserve (+24.3 ps against 125 ps of uncertainty), and after global routing it found no setup path to repair. Runs of release 1.2's flow, while it was being set up, signed off at +30.0, +22.9, +46.5 and +25.8 ps (runs hold-4 to hold-7 in the run record Hold repair and area recovery for release 1.2), so the 14.7 ps between the two releases lies within that spread. On release 1.1's layout the placement estimate of release 1.1's flow read the eight read-cycle endpoints 1.2 ps better to 7.1 ps worse than the estimate of release 1.2's flow (run correlation-1.1 against correlation-1.1-rules), which accounts for part of the extra SLVT in release 1.1 (a guess, not separated by a run). The hold work did not cost setup. No hold cell lies on a worst read-cycle or flop-level path in either release, and the worst paths with 4 to 7 hold cells in series (child cycle, the macros' enables and write data, crossings) keep +54.8 ps or more in release 1.2, where release 1.1 had 3 to 7. Why level 3's SRAM clock pin is reached at 309.0 ps, the latest of the eight, was not traced. The tree was built on a different placement.

.. list-table:: Worst read-cycle path of each SRAM level at SS (ps), clocks given as the SRAM's clock pin, the node register's clock pin and the credit of the common path
   :header-rows: 1
   :widths: 8 14 22 22 18 16

   * - Level
     - Slack, 1.1 / 1.2
     - Clocks, release-1.1
     - Clocks, release-1.2
     - Compare with wire (LVT gates), 1.1 / 1.2
     - Setup, 1.1 / 1.2
   * - 3
     - 46.7 / 25.8
     - 284.8 / 246.9 / 12.0
     - 309.0 / 253.7 / 20.1
     - 389.6 (0) / 400.0 (2)
     - 16.3 / 17.6
   * - 4
     - 43.1 / 35.2
     - 297.9 / 249.0 / 24.9
     - 307.6 / 254.9 / 34.0
     - 395.8 (0) / 408.6 (0)
     - 15.5 / 16.1
   * - 5
     - 56.6 / 36.3
     - 293.2 / 250.3 / 17.9
     - 305.9 / 255.4 / 32.1
     - 373.5 (0) / 401.1 (8)
     - 23.1 / 22.8
   * - 6
     - 40.5 / 39.9
     - 296.3 / 250.0 / 17.9
     - 296.5 / 255.6 / 26.3
     - 392.7 (0) / 407.6 (2)
     - 16.6 / 16.5
   * - 7
     - 67.8 / 40.9
     - 299.8 / 248.0 / 17.9
     - 307.7 / 258.0 / 26.3
     - 359.2 (0) / 389.1 (9)
     - 17.7 / 25.2
   * - 8
     - 63.5 / 45.4
     - 298.1 / 250.3 / 28.8
     - 305.1 / 256.3 / 12.3
     - 378.2 (0) / 379.3 (0)
     - 17.5 / 17.6
   * - 9
     - 47.4 / 36.5
     - 295.1 / 244.9 / 12.0
     - 307.1 / 255.6 / 30.0
     - 375.2 (0) / 405.9 (4)
     - 17.8 / 14.7
   * - 10
     - 44.2 / 47.9
     - 296.1 / 245.9 / 12.0
     - 307.6 / 265.1 / 24.2
     - 383.4 (0) / 392.2 (7)
     - 12.6 / 20.2

Worst setup path by class
-------------------------

``scripts/path_classes.py`` sorts every endpoint of sign-off's ``sta.tsv`` into the classes below and takes the worst path of each from a path report with input pins. Clocks are launch, capture and the credit of the common path, and a bounded crossing has no capture clock. Logic counts the cells other than hold cells, with the LVT ones in parentheses and the rest SLVT. Hold cells are those named ``hold*`` or of an HB master. The check is the setup time, or the output delay at a port. All figures are in ps at SS, and the SRAM figures are estimates (Nacrite-PCE specification, Macro corner factors).

.. list-table:: Worst setup path of each class at SS (ps)
   :header-rows: 1
   :widths: 9 8 6 25 11 9 10 7 5 10

   * - Class
     - Run
     - Slack
     - Worst path
     - Clocks
     - Start arc
     - Logic (LVT)
     - Hold cells
     - Wire
     - Check
   * - crossings
     - release-1.1
     - +64.7
     - ``scan_in[6]`` to ``u_ctl_port.request_data[6]/SI``
     - 289.9 / bound 833.0
     - input delay 333.2
     - 0, 0.0 (0 LVT)
     - 5, 126.1
     - 1.4
     - 17.5
   * -
     - release-1.2
     - +57.5
     - ``scan_in[6]`` to ``u_ctl_port.request_data[6]/SI``
     - 301.9 / bound 833.0
     - input delay 333.2
     - 0, 0.0 (0 LVT)
     - 4, 122.6
     - 1.3
     - 16.4
   * - key input
     - release-1.1
     - +225.7
     - ``key_valid`` to ``u_key_input.u_input_gate.u_icg/ENA``
     - 289.9 / 174.8 / +0.0
     - input delay 340.0
     - 0, 0.0 (0 LVT)
     - 1, 67.2
     - 4.2
     - 55.7
   * -
     - release-1.2
     - +230.8
     - ``key_valid`` to ``u_key_input.u_input_gate.u_icg/ENA``
     - 301.9 / 184.5 / +0.0
     - input delay 340.0
     - 0, 0.0 (0 LVT)
     - 1, 60.9
     - 3.2
     - 55.8
   * - result output
     - release-1.1
     - +160.9
     - ``u_resolve.result_valid/QN`` to ``result_valid``
     - 292.9 / 289.9 / +0.0
     - clock to Q 106.9
     - 2, 94.8 (2 LVT)
     - 0, 0.0
     - 22.4
     - output delay 420.0
   * -
     - release-1.2
     - +156.8
     - ``u_resolve.result_rule[1]/QN`` to ``result_rule[1]``
     - 304.6 / 301.9 / +0.0
     - clock to Q 74.8
     - 2, 126.2 (2 LVT)
     - 0, 0.0
     - 27.5
     - output delay 420.0
   * - read cycle
     - release-1.1
     - +40.5
     - ``u_level6.u_bank.u_ram/rd_out[0]`` to ``u_level6.u_logic.take_left_q/D``
     - 296.3 / 250.0 / +17.9
     - SRAM read 329.6
     - 14, 390.0 (0 LVT)
     - 0, 0.0
     - 2.7
     - 16.6
   * -
     - release-1.2
     - +25.8
     - ``u_level3.u_bank.u_ram/rd_out[2]`` to ``u_level3.u_logic.take_left_q/D``
     - 309.0 / 253.7 / +20.1
     - SRAM read 329.6
     - 13, 397.8 (2 LVT)
     - 0, 0.0
     - 2.2
     - 17.6
   * - child cycle
     - release-1.1
     - +57.1
     - ``u_level7.u_logic.take_left_q/QN`` to ``u_level8.u_bank.u_ram/addr_in[0]``
     - 289.7 / 259.2 / +17.9
     - clock to Q 125.6
     - 6, 251.9 (3 LVT)
     - 7, 278.6
     - 6.6
     - 75.6
   * -
     - release-1.2
     - +54.8
     - ``u_control.command_table[0]/QN`` to ``u_level5.u_bank.u_ram/addr_in[0]``
     - 296.9 / 264.2 / +12.3
     - clock to Q 93.9
     - 6, 270.6 (6 LVT)
     - 7, 274.4
     - 18.2
     - 75.6
   * - macro write data
     - release-1.1
     - +151.5
     - ``u_control.g_data[1].word_q[16]/QN`` to ``u_level3.u_bank.u_ram/wd_in[48]``
     - 295.2 / 248.1 / +12.0
     - clock to Q 103.7
     - 6, 253.3 (1 LVT)
     - 3, 129.2
     - 59.7
     - 75.6
   * -
     - release-1.2
     - +96.2
     - ``u_control.g_data[0].word_q[20]/QN`` to ``u_level7.u_bank.u_ram/wd_in[20]``
     - 298.9 / 265.6 / +12.3
     - clock to Q 81.5
     - 5, 319.4 (5 LVT)
     - 4, 170.6
     - 43.8
     - 75.6
   * - macro write enable
     - release-1.1
     - +235.5
     - ``u_control.command_table[3]/QN`` to ``u_level9.u_bank.u_ram/we_in``
     - 291.3 / 256.9 / +12.0
     - clock to Q 84.6
     - 7, 225.8 (1 LVT)
     - 4, 146.8
     - 17.1
     - 75.6
   * -
     - release-1.2
     - +154.1
     - ``u_level10.u_logic.node_valid/QN`` to ``u_leaf.u_bank2.u_ram/we_in``
     - 303.9 / 260.5 / +12.3
     - clock to Q 105.2
     - 6, 262.9 (4 LVT)
     - 4, 156.6
     - 22.5
     - 75.6
   * - macro chip enable
     - release-1.1
     - +145.3
     - ``u_level2.u_logic.take_left_q/QN`` to ``u_level3.u_bank.u_ram/ce_in``
     - 292.9 / 248.1 / +12.0
     - clock to Q 102.9
     - 8, 254.8 (5 LVT)
     - 3, 187.2
     - 9.2
     - 75.6
   * -
     - release-1.2
     - +95.9
     - ``u_level10.u_logic.node_valid/QN`` to ``u_leaf.u_bank2.u_ram/ce_in``
     - 303.9 / 260.5 / +12.3
     - clock to Q 105.2
     - 7, 320.9 (5 LVT)
     - 4, 156.6
     - 22.7
     - 75.6
   * - scan hops
     - release-1.1
     - +282.6
     - ``scan_in[1]`` to ``u_level1.g_entry[3].entry_q[50]/SI``
     - 289.9 / 246.2 / +0.0
     - input delay 333.2
     - 0, 0.0 (0 LVT)
     - 3, 98.8
     - 29.9
     - 19.7
   * -
     - release-1.2
     - +283.6
     - ``scan_in[5]`` to ``u_level9.u_logic.key_q[8]/SI``
     - 301.9 / 263.9 / +0.0
     - input delay 333.2
     - 1, 49.1 (1 LVT)
     - 2, 60.1
     - 24.9
     - 19.1
   * - flop levels
     - release-1.1
     - +62.7
     - ``u_level1.node_q[3]/QN`` to ``u_level1.u_logic.take_left_q/D``
     - 289.4 / 248.5 / +24.4
     - clock to Q 67.4
     - 22, 629.5 (3 LVT)
     - 0, 0.0
     - 3.8
     - 28.1
   * -
     - release-1.2
     - +45.7
     - ``u_level0.u_logic.key_q[89]/QN`` to ``u_level0.u_logic.take_left_q/D``
     - 302.2 / 260.1 / +20.1
     - clock to Q 66.6
     - 21, 648.0 (11 LVT)
     - 0, 0.0
     - 3.5
     - 22.6
   * - leaf read
     - release-1.1
     - +406.6
     - ``u_leaf.u_bank4.u_ram/rd_out[58]`` to ``u_leaf.info_q[56]/D``
     - 297.8 / 250.8 / +12.0
     - SRAM read 329.6
     - 0, 0.0 (0 LVT)
     - 0, 0.0
     - 13.5
     - 23.3
   * -
     - release-1.2
     - +403.6
     - ``u_leaf.u_bank4.u_ram/rd_out[63]`` to ``u_leaf.info_q[61]/D``
     - 310.2 / 261.5 / +12.3
     - SRAM read 329.6
     - 0, 0.0 (0 LVT)
     - 0, 0.0
     - 15.5
     - 23.0
   * - rule match
     - release-1.1
     - +108.3
     - ``u_leaf.compare_key_q[40]/QN`` to ``u_leaf.match_hit[3]/D``
     - 287.5 / 247.5 / +12.0
     - clock to Q 77.6
     - 15, 556.3 (12 LVT)
     - 0, 0.0
     - 14.2
     - 23.7
   * -
     - release-1.2
     - +165.4
     - ``u_leaf.compare_key_q[41]/QN`` to ``u_leaf.match_hit[4]/D``
     - 302.6 / 264.1 / +12.3
     - clock to Q 78.4
     - 16, 497.8 (6 LVT)
     - 0, 0.0
     - 17.0
     - 22.9
   * - leaf other
     - release-1.1
     - +389.9
     - ``u_leaf.read_valid/QN`` to ``u_leaf.g_data_gate[3].u_data_gate.u_icg/ENA``
     - 292.8 / 164.0 / +17.5
     - clock to Q 66.2
     - 2, 152.7 (1 LVT)
     - 0, 0.0
     - 29.3
     - 58.5
   * -
     - release-1.2
     - +362.2
     - ``u_leaf.read_valid/QN`` to ``u_leaf.g_data_gate[3].u_data_gate.u_icg/ENA``
     - 303.3 / 181.5 / +12.3
     - clock to Q 107.2
     - 2, 151.8 (2 LVT)
     - 0, 0.0
     - 22.5
     - 54.8
   * - other
     - release-1.1
     - +91.1
     - ``u_level7.u_logic.take_left_q/QN`` to ``u_control.state[0]/D``
     - 289.7 / 248.7 / +12.0
     - clock to Q 118.4
     - 12, 412.5 (4 LVT)
     - 3, 116.8
     - 17.2
     - 22.8
   * -
     - release-1.2
     - +94.8
     - ``u_leaf.destination_ports_q[253]/QN`` to ``scan_out[7]``
     - 307.7 / 301.9 / +0.0
     - clock to Q 111.2
     - 4, 220.8 (4 LVT)
     - 0, 0.0
     - 42.2
     - output delay 333.2

At FF the worst hold of release 1.2 is the control port's write data at the pin (+7.1 ps, ``ctl_wdata[16]`` to ``u_ctl_port.data_q[16]``), then the scan hops (+8.1 ps) and the key input (+11.9 ps). Release 1.1 had +9.9 ps on a leaf macro's write data and +12.3 ps on the scan hops.

Hold cells on other logic
-------------------------

``scripts/hold_buffers.py`` follows each hold cell through further hold cells only, and books it as other logic as soon as it reaches any other cell. In both netlists every one of those cells reaches a buffer, an inverter or a gate, and none reaches a clock gate enable or an output port directly. Followed on through buffers, inverters and gates to the pins that are timed, they serve the macros' write data above all:

.. list-table:: Hold cells that the script books as other logic, by what they serve
   :header-rows: 1
   :widths: 52 16 16 16

   * - What the cells reach through buffers, inverters and gates
     - release-1.1
     - release-1.2
     - change
   * - the macros' write data (``wd_in``)
     - 601
     - 794
     - +193
   * - the macros' address, chip enable and write enable
     - 89
     - 93
     - +4
   * - register D pins only (key input, write controller, control port)
     - 39
     - 21
     - -18
   * - clock gate enables or output ports
     - 0
     - 0
     - 0
   * - **other logic**
     - **729**
     - **908**
     - **+179**
   * - of these, first cell reached is a buffer or inverter
     - 670
     - 822
     -
   * - hold cells serving the write data in all (macro pins, other logic, scan and logic)
     - 1,397
     - 1,339
     - -58
   * - of these, booked as macro pins
     - 794
     - 545
     - -249

The write data did not get more hold cells, and 58 fewer serve it. They moved from the macro pins to the driver side, ahead of a repeater or the data inverter, where the script cannot see what they serve. Most of the change comes from the first hold repair. Hold cells are numbered in the order of insertion, which gives each one's step. The placement step's own timing repair, which repairs hold on ideal clocks at no margin, inserted 555 hold cells in release 1.2 and 407 in release 1.1, although the specification's table of margins counts no hold repair before global routing (Nacrite-PCE specification, Timing margins). In release 1.2, 309 of these (281 on the write data) end ahead of a repeater or gate, against 66 in release 1.1. They directly feed 113 repeaters that were already there when they were inserted and 61 that the tree step's setup repair added behind them afterwards (46 and 0 in release 1.1). The later steps are about even. The global route step of release 1.2 left 593 cells on other logic, against 663 from the tree and global route steps of release 1.1. The placement step found 412 hold ends in release 1.2 (worst -30.4 ps at ``u_leaf.u_bank4.u_ram/wd_in[120]``) against 254 in release 1.1 (worst -28.2 ps at ``wd_in[156]`` of the same macro). The likely reasons are the 2.5 ps of hold uncertainty on the macros' clock pins that the layout's constraints add for every repair, and estimates that follow the extraction rules. No run separated them on the 1.2 GHz layouts; on the 1.4 GHz grade, taking the 2.5 ps away took 465 hold cells off the layout (runs g1400-1 and g1400-2 in the run record of the grade).

.. list-table:: Other logic by the step that inserted the hold cell
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - release-1.1 (write data, address and enables, D)
     - release-1.2 (write data, address and enables, D)
   * - placement
     - 66 (56, 10, 0)
     - 309 (281, 28, 0)
   * - clock tree
     - 318 (252, 44, 22)
     - 6 (6, 0, 0)
   * - global route
     - 345 (293, 35, 17)
     - 593 (507, 65, 21)

Commands
--------

Sign-off's folders are those of runs release-1.1 and release-1.2. Below, SIGNOFF stands for a run's ``signoff/nacrite_pce`` and BUILD for its ``flow``. ``setup.rpt`` holds five paths per group, so every class but the read cycle and the crossings needed a report of its own. The script writes the ``report_checks`` commands for the worst path of each class, and a timing session with sign-off's state writes them:

.. code-block:: text

   make flow-path-classes PATHS_SIGNOFF=SIGNOFF PATHS_DIR=OUT
       # for each of SS (setup) and FF (hold): path_classes.py --tcl writes the report commands,
       # flow/signoff_paths.tcl reads sign-off's libraries, database, SPEF and effective SDC in
       # OpenROAD and runs them, and path_classes.py --paths writes OUT/classes.SS.txt and classes.FF.txt
   python3 tests/test_path_classes.py
   python3 scripts/hold_buffers.py BUILD/final/nacrite_pce.v

The runs of this record used the same steps by hand, before ``make flow-path-classes`` held them; the target gives the same tables on release 1.2's folder. The session read the same worst slacks as sign-off's ``sta.tsv``: +40.5 and +25.8 ps of setup and +28.1 and +21.4 ps of hold at SS. The read-cycle table comes from the same session with ``report_checks -from [get_cells u_levelN.u_bank.u_ram] -to [get_pins u_levelN.u_logic.take_left_q$_DFF_P_/D]`` for levels 3 to 10. ``scripts/hold_buffers.py`` now also counts every hold cell by the timed pins that it serves through later cells, which gives the breakdown of other logic. The cones of the node registers and the step of each hold cell came from a short script that is not in the repository. The flow's repair figures are from the placement, tree and global route steps' logs of each release's build. pytest is not installed, so the test ran as a plain script. It passed its four cases (a complete folder, a truncated ``setup.rpt``, a folder without ``setup.rpt``, a class with no endpoint), and a copy of the script that let a truncated path through failed it. On release 1.2's folder with ``setup.rpt`` cut after 200 lines, the script stopped with ``path to u_level3.u_logic.take_left_q$_DFF_P_ ends without its slack``.

Not checked
-----------

- The flow was not run again, so the cause of the lost SLVT cells rests on the two builds' logs and the spread of the hold runs. No run separated the reserve, the estimates and the hold margins.
- Why level 3's SRAM clock pin is reached 24.2 ps later in release 1.2 was not traced through the tree.
- The reasons why the placement step found more hold ends in release 1.2 rest on the grade's runs, not on a run of the 1.2 GHz layouts.
- Only ``func`` at SS (setup) and FF (hold) was read. ``shift`` and TT were not, and ECO 1 to ECO 3 were not traced.
- The derate shares that the script prints are derived from ``effective.sdc`` and were not checked against a timing run without derates.
