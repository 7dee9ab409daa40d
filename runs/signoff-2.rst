Sign-off run signoff-2
======================

The first whole sign-off run of the routed design, at commit ce15817 (``signoff run signoff/nacrite_pce.toml -j 11 --record``, 15 minutes). It follows run signoff-1 at commit 3f2b1f2 (the same RTL, flow and layout), which failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_4, scan_lockup_6
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 76 crossings with no [[crossing]] entry: ctl_rst_n (asynchronous) to u_ctl_reset_sync.stage1 (ctl_clk), ...
   ERROR record       runs/signoff.csv has no row for nacrite_pce

The lockup latches were listed under ``[[allow]]``, and the crossings with their schemes: the two reset synchronizers, the request and state synchronizers, and the two held-data crossings (address, data and write flag into the core, read data back), each qualified by a listed synchronizer. Nothing in the design or the layout changed between the two runs. Run signoff-2 wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 7 (all): rtl/pce_clock_gate.sv:8: u_control.u_capture_gate.enable inverted at pin ENA of u_control.u_capture_gate.u_icg
   PASS  ir           2 of 2 items passed
         drop/VDD 1.0749 % (at most 2), 7.52 mV at u_level6.u_bank.u_ram
         drop/VSS 1.0254 % (at most 2), 7.18 mV at u_level6.u_bank.u_ram
   PASS  drc          3 of 3 items passed
         note: the deck ran on 92 of the die's 459 windows; --seed draws others
         note: 62455 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   SIGNOFF PASS nacrite_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +44.1 / +182.9 / +250.8 ps
   * - hold slack, func and shift, SS / TT / FF
     - +21.9 / +13.9 / +6.8 ps
   * - setup slack, shift, SS
     - +498.4 ps
   * - core_clk insertion at SS, skew
     - 259 ps, 18.0 ps
   * - port register skew
     - 8.6 ps
   * - clock slew at the registers (TT)
     - 28.8 ps
   * - power at TT, workload window (macros)
     - 90.5 mW (76.3 mW)
   * - static drop VDD / VSS
     - 1.07% / 1.03%
   * - synthesized cells, placed cells, registers
     - 12,661, 19,572, 4,911
   * - die
     - 269.568 x 168.480 um (45,417 um2)
   * - utilization (sign-off figure, final)
     - 47.3%
   * - wire length, vias
     - 263,724 um, 187,420
   * - coverage, mutants (all / control)
     - 100% lines and branches, 29 of 30 / 20 of 20

Not judged here: antenna rules (the kit has none), the SRAMs' own timing beyond their typical view, glitch power, and DRC outside the 92 windows the deck drew. The surviving mutant inverts the enable of the clock gate on the core's capture registers for the control address and data. Those registers copy ``ctl_clk`` registers that hold still from one forward to the next, so in a simulation without delays the inverted enable changes nothing at the ports, and sign-off's proof did not show it equivalent. It stays listed as a weakness of the bench, since only the timing of the crossing would show it.

Rebuild from a clean checkout (signoff-3)
-----------------------------------------

A first ``make signoff`` in a fresh clone of commit 5b7fb7c rebuilt the design from synthesis to GDS in about 2 minutes and then stopped at the routed design's floorplan check, because the final stage did not write the stage DEFs that the check reads. Commit 14411e5 fixed that. Run signoff-3 is ``make signoff`` in a fresh clone of commit 98fb7b3, with an empty build folder. It rebuilt everything from synthesis to GDS and the views, ran the own checks (scan shift through all eight chains, no unknown output after reset in the RTL and the netlist, SLVT 5.85%, port registers within the clock window), their failure tests, the routed netlist's equivalence and the whole sign-off run, 18 minutes in all, 14.6 of them in the sign-off run:

.. code-block:: text

   pass  utilization at the start of placement 46.01% (target 46.0% +- 1.0)
   own checks passed: check-scan check-xprop check-vt check-clocks
   Verdict: EQUIVALENT (exit 0)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every sign-off figure equalled signoff-2's, since the flow gives the same layout from the same inputs. The utilization at the start of placement read 46.01% here, against 45.77% from a stage DEF of the working build that the flow had not rewritten since an earlier netlist.
