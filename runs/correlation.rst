Correlation of the flow's timing with sign-off's
================================================

Runs correlation-1.1, correlation-1.1-rules and correlation-1.2, 2026-12-20. Each is ``make flow-correlate`` on one routed layout, with sign-off's timing of that same layout: the flow's router times the final database per endpoint and per wire with the placement estimate, the global route estimate (a fresh global route of the routed placement), its own extraction and sign-off's SPEF, in ``func`` and ``shift`` at SS (setup) and FF (hold), and ``scripts/correlate.py`` sets every endpoint against sign-off's slack for it (``timing/MODE/CORNER/sta.tsv`` of sign-off's run) and every wire against the same wire timed on sign-off's parasitics.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 30 50

   * - Run
     - Layout and sign-off timing
     - Flow's wire values
   * - correlation-1.1
     - base of release 1.1 (run release-1.1's build)
     - the platform's per-layer values (``CORRELATE_WIRE_VALUES=platform``), as the flow of release 1.1 had them
   * - correlation-1.1-rules
     - the same
     - the flow of release 1.2: estimates that follow the extraction rules (``tools/parasitics.tcl``)
   * - correlation-1.2
     - base of release 1.2 (the layout of run h6, whose DEF run release-1.2 rebuilt bit for bit; sign-off timing of run h6)
     - the flow of release 1.2

A spread is the flow's slack minus sign-off's, in ps; positive means the flow reads more slack, which a margin must cover. Near-critical endpoints are those within 30 ps of their hold limit at FF, or 100 ps of their setup limit at SS, at sign-off. p0.5 and p99.5 are the 0.5th and 99.5th percentiles.

Hold at FF, near-critical endpoints
-----------------------------------

.. list-table:: Hold spread, flow minus sign-off (ps): p99.5 / largest
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Flow's timing
     - Class
     - correlation-1.1
     - correlation-1.1-rules
     - correlation-1.2
     - n (1.2)
   * - placement estimate
     - register D
     - 13.6 / 21.4
     - 5.6 / 8.8
     - 6.5 / 9.5
     - 1,581
   * - placement estimate
     - scan hop (SI)
     - 9.1 / 40.2
     - 4.4 / 7.9
     - 4.4 / 9.8
     - 4,564
   * - placement estimate
     - macros' write data
     - 53.2
     - 25.6
     - 24.0
     - 25
   * - global route estimate
     - register D
     - 9.5 / 25.7
     - 6.7 / 11.3
     - 6.8 / 8.6
     - 1,581
   * - global route estimate
     - scan hop (SI)
     - 6.2 / 14.3
     - 4.8 / 12.6
     - 4.2 / 7.9
     - 4,564
   * - global route estimate
     - macros' write data
     - 42.1
     - 28.0
     - 22.2
     - 25
   * - flow's extraction
     - register D
     - 2.9 / 5.3
     - same wires
     - 3.6 / 4.5
     - 1,581
   * - flow's extraction
     - scan hop (SI)
     - 2.5 / 3.5
     - same wires
     - 2.4 / 3.5
     - 4,564
   * - flow's extraction
     - macros' write data
     - 6.1
     - same wires
     - 5.4
     - 25
   * - sign-off's SPEF, flow's timer
     - all near-critical
     - 
     - 
     - 0.4 / 0.8
     - 6,172

On release 1.1's layout 124 write data pins of the macros were near-critical; on release 1.2's, 25, since the routed repair closes them at 6.5 ps rather than the global route stage at 20. With fewer than 200 endpoints the p99.5 is the largest value.

Lines from both timers, correlation-1.2, hold at FF in ``func`` (slack in ps):

.. code-block:: text

   endpoint                                   sign-off  placement  global route  extraction  sign-off SPEF
   u_ctl_port.data_q[23]$_DFF_P_/D                7.33       0.99         13.82        5.19           7.37
   u_ctl_port.request_data[15]$_DFF_P_/SI         7.47      11.57         11.16        9.29           7.47
   u_level2.u_logic.right_child_q[1]$_DFF_P_/SI   8.25       8.05          8.09        8.60           8.27
   u_leaf.u_bank0.u_ram/wd_in[160]               15.66      13.04         37.83       17.78          15.67

The first three are the block's three worst hold endpoints at sign-off; the fourth is the worst write data pin of a macro. The flow's own routed repair read the layout as ``Round 1 kept: setup slack 37.236, total 0.000, hold slack 5.465`` (ps, with the macros' 2.5 ps on top, in the route step's log).

Setup at SS, near-critical endpoints
------------------------------------

In correlation-1.2, 33 endpoints lie within 100 ps of their setup limit at sign-off. The flow reads every one of them worse than sign-off, except three scan hops with over 400 ps of slack in ``shift``:

.. list-table:: Setup spread, flow minus sign-off (ps), correlation-1.2: mean, p0.5, largest
   :header-rows: 1
   :widths: 30 23 23 24

   * - Flow's timing
     - register D (11)
     - macros' address and enable (19)
     - scan hop (3)
   * - placement estimate
     - -8.1, -11.7, -0.8
     - -19.4, -28.4, -2.9
     - -0.2, -0.4, +0.1
   * - global route estimate
     - -7.6, -10.4, -0.9
     - -25.5, -40.6, -4.2
     - -0.2, -0.5, +0.1
   * - flow's extraction
     - -9.1, -11.6, -1.6
     - -10.8, -14.8, -7.0
     - +0.2, -0.1, +0.4
   * - sign-off's SPEF, flow's timer
     - -5.6, -9.7, -0.0
     - -0.6, -1.0, -0.3
     - +0.6, +0.6, +0.6

Setup therefore carries no margin in the flow.

Wires and slew, all loads
-------------------------

.. list-table:: Wire delay to each load, flow minus sign-off's parasitics (ps): p0.5 / p99.5 / largest
   :header-rows: 1
   :widths: 26 24 25 25

   * - Class
     - placement, 1.1 / 1.1-rules / 1.2
     - global route, 1.1 / 1.1-rules / 1.2
     - flow's extraction, 1.1 / 1.2
   * - macros' write data
     - -15.3 / 63.0 / 75.8; -40.8 / 22.8 / 27.0; -94.7 / 22.0 / 26.8
     - -18.6 / 32.2 / 41.4; -21.2 / 18.2 / 22.7; -16.0 / 21.2 / 26.5
     - -9.8 / 1.9 / 3.2; -9.3 / 1.3 / 3.6
   * - long signal nets (25 um or more)
     - -10.1 / 22.8 / 46.4; -14.4 / 6.1 / 18.4; -11.9 / 6.6 / 22.2
     - -7.9 / 18.5 / 24.4; -9.8 / 14.0 / 19.2; -6.7 / 11.6 / 19.1
     - -4.9 / 0.7 / 2.0; -3.0 / 0.7 / 1.7
   * - short local nets and scan hops (1.2)
     - -2.8 / 0.3 / 3.0
     - -1.5 / 0.6 / 2.6
     - -0.2 / 0.2 / 1.2
   * - clock nets (1.2)
     - -1.3 / 1.5 / 1.7
     - -1.3 / 2.3 / 2.9
     - -0.3 / 0.1 / 0.3

Slew at each load, flow over sign-off's parasitics, 0.5th percentile (the side a margin must cover), correlation-1.2: global route estimate -8.9% on short local nets, -19.1% on long nets, -23.8% on the macros' write data; flow's extraction -0.1%, -6.4% and -11.5%. In correlation-1.1 the flow's extraction read -12.9% on the macros' write data.

Where the two timings part
--------------------------

- Wire values. The platform's per-layer values of release 1.1 read the long write data nets slow by up to 76 ps at placement; with the router's estimates following the extraction rules, the same wires read within 27 ps.
- Extraction. The flow's router and sign-off extract the same layout differently: over the 24,327 nets of release 1.1's base, the total capacitance of a net in the router's SPEF is a median 16% above sign-off's. None of the router's extraction versions changed the timing by more than 2 ps (``set_extraction_version``, tried on release 1.1's base).
- Timer. On sign-off's SPEF the flow's timer agrees with sign-off within 0.8 ps at every near-critical hold endpoint, but reads hold into the output ports 8 to 18 ps worse and setup there 7 to 31 ps worse (all 69 port endpoints); the reason was not found, and the difference is pessimistic. It also reads some register D endpoints under the clock-crossing bounds (``set_max_delay``) up to 2.8 ns better in setup than sign-off does, optimistic, so the flow does not see those bounds as sign-off does; none of them is within 100 ps of its limit at sign-off, but a crossing path near its bound would not be repaired by the flow (listed as a weakness in the release record).
- Clock arrival. The clock nets' wire delays agree within 3 ps at every estimate; the tree's arrival is not a source of spread.

The margins that follow from these figures are set and reasoned in the specification (Timing margins).
