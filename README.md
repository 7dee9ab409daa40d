# Nacrite-PCE

Nacrite-PCE is the range-tree packet classifier of a firewall ASIC, one per 400GbE port. A 104-bit 5-tuple key and a 16-bit tag enter on the west edge, walk eleven tree levels and a leaf bucket of eight rules in each of two rule-set partitions, and leave on the east edge exactly 30 core cycles later with a hit bit and the lowest matching 10-bit rule ID. The block takes one key every two cycles at 1.2 GHz on ASAP7, or at 1.4 GHz in its faster speed grade, with 13 SRAM macros, and software loads its tables through a request and acknowledge port on its own clock. A six-rule derivative holds 1,536 rule slots in 12 macros on a smaller outline.

![Routed layout: the tree SRAMs in two facing columns at the west, the five leaf SRAMs, the spare cell islands, the monitor square at the south-east corner](doc/layout.png)

The picture is written by `make flow-routed-picture` from the routed base layout of run release-1.2. The grade's layout, from `make grade-final`, is [doc/layout-g1400.png](doc/layout-g1400.png), and the six-rule derivative's, from `make grade-final GRADE=r6`, is [doc/layout-r6.png](doc/layout-r6.png), with its macro sites in [doc/floorplan-r6.svg](doc/floorplan-r6.svg).

## Targets and results

Four revisions are built: the base revision, ECO 1 (the rule's reserved bit inverts the destination port range) on top of it, ECO 2 (a walk that leaves level 10 without a bucket returns a miss and sets a sticky flag) on top of ECO 1, and ECO 3 (`ID` reads 0x4E504303, so that software can tell the revisions apart) on top of ECO 2. The base revision and ECO 3, the late revision, are handed off, from release 1.3 the 1.4 GHz grade of the late revision as well, and from release 1.4 the six-rule derivative. The base layout holds 386 spare cells in 46 islands, and ECO 3 was made from two of them in metal and vias only. Each late change is a script on the routed database of the revision before it, with its RTL and test changes as patches in `eco/`, and has its own sign-off configuration with the same limits and a frozen table. The fakeram macros have a typical-only Liberty view, so their arcs are scaled by corner factors taken from the kit's cells (the specification, Macro corner factors), and every figure that rests on those views (SRAM paths, power, IR drop) is an estimate.

Release 1.4 adds the six-rule derivative `nacrite_pce-r6`: the late revision's function with six rules per bucket, its 960-bit leaf word sliced by rule over four `fakeram7_256x256` tables, 12 macros in all, laid out at 1.2 GHz on an outline of its own, 250.128 x 156.330 um ([doc/release.rst](doc/release.rst)). It holds 1,536 rule slots against 2,048, reads `ID` 0x4E504306, and flags a write to its absent fifth leaf table in `STATUS` bit 2, so that a loader written for eight rules sees its mistake (the interface specification, Six-rule derivative). Its change set and its bench are patches of their own over the late changes' (`eco/r6`), and the locked bench is unchanged. Its floorplan was designed from its data flow (the specification, Six-rule derivative), and each table's clock hangs on the branch of the registers that capture its read data, which the trace of release 1.3 found to be the cause of level 3's late table clock ([runs/trace-1.3.rst](runs/trace-1.3.rst), [runs/r6.rst](runs/r6.rst)). The 1.4 GHz grade of release 1.3 has 700 M lookup slots a second, against 600 M at 1.2 GHz; it is built and signed off as before. Releases 1.4, 1.3, 1.2, 1.1 and 1.0 stay described, with their own commits and runs, in the same file.

Release 1.5 changes no layout. Its `shift` constraints hold `scan_en` at 1 on the scan registers' SE pins and not on the port, since sign-off's timer turns off the clock arc of a clock gate whose SE pin is held constant; every register is clocked in `shift`, and every chain hop, the lockup latches included, has a setup and a hold check at every corner. The constraint check fails on any register without a clock, any unconstrained endpoint or any name that matches nothing, in every mode, on the placed netlist in CI, on every layout's final netlist and on each hand-off SDC. ECO 2's frozen exception names only the two flops that ECO 2 adds. The `shift` figures of releases 1.0 to 1.4 timed only the registers on ungated clock leaves (doc/release.rst, Correction to releases 1.0 to 1.4; [runs/shift.rst](runs/shift.rst)). The figures below come from run release-1.5, `make signoff` in a fresh clone of commit 135e85c with an empty build folder, which rebuilt all six layouts from synthesis to GDS and views, passed the own checks and the equivalence proof of each, ended in SIGNOFF PASS for the base (29 passed), ECO 1 (30), ECO 2 (30), ECO 3 (31), the grade (30) and the derivative (29), lock and record checks included, and ran the spare trial; it exited with status 0 after 44 minutes, and `make signoff-release` then passed on all six ([runs/release-1.5.rst](runs/release-1.5.rst)). Every figure but the `shift` mode's setup equals release 1.4's, and CI passed on the release commit in 9 minutes (run ci-17).

The derivative against the late revision of release 1.2:

| Target | Requirement | Derivative `nacrite_pce-r6` | Late revision (ECO 3) |
|---|---|---|---|
| core clock, setup | 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05 | +47.5 ps (estimate): read cycle +47.5, child cycle +73.8, flop levels +53.1, rule match +97.4, leaf read +478.7, macros' write data +231.6, chip enable +87.8, crossings +96.3 | +25.9 ps (estimate): read cycle +25.9, child cycle +54.8, flop levels +45.7, rule match +53.6 |
| hold | at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95 | +8.7 ps (estimate) in both modes | +5.7 ps (estimate) |
| scan shift | 100 MHz, 8 chains, tester pin skew 100 ps, every register timed | setup +236.1 ps (`scan_en` under the 833 ps bound), hold +8.7 ps, chain hops +8.7 ps; chains of 573 to 574 flops | setup +155.2 ps, hold +5.7 ps; 613 to 621 flops |
| port budgets | key in 340 ps, result out 420 ps, control 1.8 ns | met: key +235.4 ps, result +158.0 ps; port registers within 16.7 ps of the mean arrival | met; 7.9 ps |
| throughput, latency | at least 595 M lookups/s, 30 cycles | 597.9 M/s, 30 | 597.9 M/s, 30 |
| rule slots, macros | six rules in four leaf tables | 1,536, 12 macros | 2,048, 13 macros |
| die area, outline | at most 39,400 um2, 1.6:1, 46% at the start of placement | 250.128 x 156.330 um (39,103 um2), 45.85% | 269.568 x 168.480 um (45,417 um2) |
| cells | at most 23,400 | 11,799 synthesized, 15,944 placed standard cells, 2,702 um2 of cells, 226.7 mm of wire | 12,706; 17,720; 2,995 um2; 274.8 mm |
| hold cells | counted by what they reach | 1,747: 82 on scan inputs alone, 442 on macro pins, 757 on D pins alone, 466 on other logic | 2,495 |
| SLVT share | at most 35% of instances | 3.74% of standard cells | 5.42% |
| clock tree | built for the derivative, tables on their capture registers' branches | 273 ps insertion at SS, 32.6 ps skew | 282 ps, 19.0 ps |
| power | not bounded | 81.20 mW at TT over the workload (macros 68.77, clock 2.88, sequential 6.69, combinational 2.86; leakage 1.574) (estimate) | 90.18 mW (estimate) |
| static IR drop | at most 2% per rail | 1.06% VDD, 1.02% VSS (estimate) | 1.07%, 1.02% (estimate) |
| monitor square, layers | 16 um at the south-east corner; signals on M1 to M7 | none found; no signal above M7 | the same |
| equivalence | routed netlist proved against its RTL | EQUIVALENT (own proof, and sign-off's equiv and rtl) | EQUIVALENT |
| DRC, LVS | no class of error beyond a stock block's | pass, no router violations | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 | 100%; 29 of 30 and 20 of 20 |

The base revision, ECO 1 to ECO 3 and the grade:

| Target | Requirement | Base | ECO 1 | ECO 2 | ECO 3 (late) |
|---|---|---|---|---|---|
| core clock, setup | 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05 | +25.8 ps (estimate) | +25.8 ps (estimate); rule match +53.6 ps | +25.9 ps (estimate) | +25.9 ps (estimate) |
| hold | at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95 | +7.1 ps (estimate) | +7.6 ps (estimate) | +5.7 ps (estimate) | +5.7 ps (estimate) |
| scan shift | 100 MHz, 8 chains, both clock pins from the tester within 100 ps, every register timed | setup +155.9 ps (`scan_en` to a clock gate under the 833 ps bound), hold +7.1 ps, chain hops +8.1 ps, lockup latches +19.0 ps; chains of 613 to 614 flops in clock tree order, spare flops off the chains | setup +154.6 ps, hold +7.6 ps; 613 to 620 flops | setup +154.5 ps, hold +5.7 ps; 613 to 621 flops | setup +155.2 ps, hold +5.7 ps; 613 to 621 flops |
| control clock | 250 MHz, asynchronous | every crossing bounded by 833 ps and listed | same | same | same |
| port budgets | key in 340 ps, result out 420 ps, control 1.8 ns | met; port registers within 8.0 ps of the mean arrival | met, 7.9 ps | met, 7.9 ps | met, 7.9 ps |
| throughput | at least 595 M lookups/s | 597.9 M/s at 126 keys in 253 cycles | 597.9 M/s | 597.9 M/s | 597.9 M/s |
| latency | fixed, at most 30 cycles | 30 cycles | 30 | 30 | 30 |
| clock tree | frozen through the changes | 282 ps insertion at SS, 19 ps skew | unchanged (19 ps) | unchanged (19 ps) | unchanged (19 ps) |
| late change size | at most 150 cells added and 600 moved; ECO 3 metal only |  | 38 added, 0 moved, 0 resized, 86 nets routed again | 42 added, 0 moved, 0 resized, 88 nets routed again | 0 added, 0 moved, 2 spares wired, 5 nets routed again, base layers frozen |
| ID | software tells the revisions apart | 0x4E504301 | 0x4E504301 | 0x4E504301 | 0x4E504303 |
| hold cells | at most half of release 1.1's 7,343 (3,671) | 2,495: 112 on scan inputs alone, 769 on macro pins, 706 on D pins alone, 908 on other logic |  |  |  |
| spare cells | planned from the late changes, release 1.1's sites and mix | 386 in 46 islands, 2.19% of 17,640 standard cells | unused | unused | 2 used |
| equivalence | each revision proved against its RTL | routed netlist = RTL | EQUIVALENT (own proof and sign-off's equiv and rtl) | EQUIVALENT (same) | EQUIVALENT (same) |
| SLVT share | at most 35% of instances | 5.27% of standard cells | 5.43% | 5.42% | 5.42% |
| outline | 1.6:1, 46% at the start of placement, die area at most 45,417 um2 | 269.568 x 168.480 um (45,417 um2), unchanged | unchanged | unchanged | unchanged |
| monitor square | 16 um at the south-east corner, no cells, no M1 to M5 shapes | none found | none found | none found | none found |
| routing layers | signals on M1 to M7, chip grid on M8 and M9 | no signal above M7 | same | same | same |
| static IR drop | at most 2% per rail | 1.07% VDD, 1.02% VSS (estimate) | 1.07%, 1.02% (estimate) | 1.07%, 1.02% (estimate) | 1.07%, 1.02% (estimate) |
| power | not bounded | 90.0 mW at TT, 76.3 mW in the macros (estimate; 91.4 mW in release 1.1) | 90.1 mW (estimate) | 90.2 mW (estimate) | 90.2 mW (estimate) |
| DRC, LVS | no class of error beyond a stock block's | pass, no router violations | pass | pass | pass |
| size | 25,400 cells planned | 12,610 synthesized cells, 4,911 flops, 17,640 placed, 2,982 um2 of cells | 12,677; 4,919 flops; 17,678 placed | 12,709; 4,929 flops; 17,720 placed | 12,706; 4,929 flops; 17,720 placed |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 20 of 20 | 100%; 29 of 30 and 19 of 20 | 100%; 29 of 30 and 20 of 20 | 100%; 29 of 30 and 20 of 20 |
| spare trial | ECO 1 from spares alone, metal only (not delivered) | setup +25.8 ps at SS (rule match +60.8 ps), hold +7.5 ps at FF, frozen check clean, all 38 cells from spares within 30 um |  |  |  |

The grade against the late revision of release 1.2:

| Target | Requirement | Grade `nacrite_pce-g1400` | Late revision (ECO 3) |
|---|---|---|---|
| core clock, setup | 714 ps for the grade, 833 ps for the revisions; SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05 | +19.8 ps (estimate): read cycle +19.8, child cycle +26.8, flop levels +22.2, rule match +36.1, macros' write data +46.0, chip enable +37.0 | +25.9 ps (estimate) |
| hold | at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95 | +8.5 ps (estimate) in both modes | +5.7 ps (estimate) |
| scan shift | 100 MHz, 8 chains, tester pin skew 100 ps, every register timed | setup +99.5 ps (`scan_en` under the 714 ps bound), hold +8.5 ps, chain hops +8.5 ps; chains of 616 to 617 flops | setup +155.2 ps, hold +5.7 ps |
| crossings | bounded by one core period | every crossing bounded by 714 ps; worst `scan_in[4]` into the control port +33.7 ps | bounded by 833 ps |
| port budgets | key in 340 ps, result out 420 ps, control 1.8 ns | met: key +112.5 ps, result +87.4 ps; port registers within 6.1 ps of the mean arrival | met; 7.9 ps |
| throughput | at least 695 M lookups/s for the grade, 595 M/s for the revisions | 697.5 M/s at 126 keys in 253 cycles | 597.9 M/s |
| latency | fixed, 30 cycles | 30 | 30 |
| clock tree | built afresh | 264 ps insertion at SS, 18.1 ps skew | 282 ps, 19.0 ps |
| SLVT share | at most 35% of instances | 9.61% of standard cells | 5.42% |
| hold cells | counted by what they reach | 2,235: 81 on scan inputs alone, 630 on macro pins, 786 on D pins alone, 738 on other logic | 2,495 |
| size | placed cells and cell area | 12,839 synthesized, 17,665 placed, 2,984 um2 of cells, 277.5 mm of wire | 12,706; 17,720; 2,995 um2; 274.8 mm |
| power | not bounded | 99.95 mW at TT over the workload at 714 ps (macros 83.45, clock 3.84, sequential 8.83, combinational 3.84; leakage 1.719), 1,155.5 nJ for the workload (estimate) | 90.18 mW at 833 ps, 1,216.3 nJ (estimate) |
| static IR drop | at most 2% per rail | 1.19% VDD, 1.14% VSS (estimate) | 1.07%, 1.02% (estimate) |
| floorplan | the released outline, macro sites, pins, monitor square, grid and spare islands | kept: outline 269.568 x 168.480 um, ports, pins, pin order and the grid's own layers unchanged (sign-off's frozen check against the base) | the release's |
| equivalence | the routed netlist proved against its RTL | EQUIVALENT (own proof, and sign-off's equiv and rtl) | EQUIVALENT |
| DRC, LVS | no class of error beyond a stock block's | pass, no router violations | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 20 of 20 | 100%; 29 of 30 and 20 of 20 |

The RTL is frozen at commit 1634352 (see the specification, RTL freeze), and the outline is fixed; ECO 3's ID is a late change with its own patch, as ECO 1's and ECO 2's are. The planned size was corrected to the design's own count, 25,400 cells, twice the 12,661 synthesized cells of the frozen RTL with eight rules per bucket; the requirements' 48,000 instances was an estimate. Every unit is present, and against the plan's 5,500 flops and 12,000 gates the design has 4,911 flops and 7,699 gates. The cells and flops of each unit are counted in [doc/units.rst](doc/units.rst), which `make units` writes from the synthesis.

Closed: every target above is met by all six layouts, the three cases of the review of release 1.3 (the design review, D1 to D3) and the six of the repack's review (R6-1 to R6-6) are closed, and [signoff/pending](signoff/pending) is empty. The testbench is the locked copy, unchanged, and the derivative's bench is that copy with its own patch. Open and weak points, with their reasons:

- The margins rest on measured spreads. The 1.2 GHz revisions keep a routed hold margin of 4 ps, under the 5.3 ps by which single register endpoints read better on the flow's extraction than at sign-off; such an endpoint left at the margin would fail sign-off, and a run that meets one needs another routed repair (the specification, Timing margins). The grade's and the derivative's margins are the largest spreads of their own two layouts each, and a third layout may exceed them. Sign-off judges every run.
- The table clock plan is applied to the derivative only. The released layouts keep their trees, so in the grade both cycles of a level stay near-critical (+19.8 ps read cycle, +26.8 ps child cycle at SS), and in the 1.2 GHz revisions level 3's table stays clocked 35 ps after its node register.
- In the derivative, the tables' clock pins on their capture registers' branches raise the clock skew at SS to 32.6 ps (20.6 ps with the tree as built), and the leaf tables run up to 45 ps ahead of their data registers; the child cycle into them keeps +151 ps. Only one floorplan of the derivative was laid out.
- The derivative's random cases hit less often than the eight-rule bench's, because more of their walks fail under ECO 2, so the directed cases carry the leaf checks. Its two ordering checks after a control reset fail only on a break of two faults together (runs r6-neg-2).
- The 1.2 GHz revisions' layout constraints give the macros' clock pins 2.5 ps of extra hold uncertainty in every repair; the grade and the derivative give it to the routed repair alone.
- Every layout still gets hold repair on ideal clocks at placement (516 cells in the grade, 295 in the derivative). Taking it out cost 1,106 more hold cells on the grade (run g1400-c), so it stays.
- ECO 1's rule match keeps its margin because the base holds 100 ps of setup reserve there, planned from ECO 1; a change elsewhere in the leaf compare has none. The grade and the derivative have ECO 1 in their RTL, carry no reserve, and their spare islands are placed but unused.
- The base's spare islands keep release 1.1's sites and mix, 2.19% of its standard cells, and the derivative's 292 spare cells are 1.8% of its own. No spare flop is on `ctl_clk`.
- Power recovery by resizing and threshold swaps gave 0.07 mW on the base and was left out.
- In `shift`, `scan_en` is bounded from the pin by the crossing bound and has no hold check, as the reset ports, because the tester holds it through the shift; its change between shift and capture is not timed.
- Sign-off's checks passed the `shift` constraints of releases 1.0 to 1.4, under which its own timer leaves 9,749 endpoints of the base unconstrained, so they are not relied on for that case: the project's constraint check (`check-constraints`, `check-handoff-constraints`, and `flow-sdc-check` in CI) stands in for it in every mode.
- Two mutants survive within the bars, in every revision and in the derivative, and are reasoned to be invisible at the ports within the specification ([runs/eco.rst](runs/eco.rst), [runs/r6.rst](runs/r6.rst)).
- A walk failure and a `STATUS` clear in the same core cycle cannot be told apart at the ports, and the bench accepts either.
- The bound on a restarted table write is held by the bench, but the design restarts at once, so the bench never comes near it.
- Not judged: antenna rules (the kit has none), DRC outside the windows drawn, the SRAMs' own timing beyond their typical views, glitch power, the spare trial beyond sign-off's timing and frozen checks, and the `shift` mode class by class beyond the worst chain hop, lockup latch and `scan_en` wire of each product (sign-off's slack check judged it whole; [runs/shift.rst](runs/shift.rst)) ([doc/release.rst](doc/release.rst)).

Release 1.3 said that the flow's timer reads paths under the clock-crossing bounds up to 2.9 ns more optimistically than sign-off. That figure came from the correlation script, not from the timer: both timers bound those paths alike, within 0.7 ps (run trace-1.3).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks and the macros' corner factor check, then synthesis, the floorplan, the scan swap, global placement with the scan chains stitched, the constraints of every mode against the placed netlist (every register clocked, every endpoint constrained, in OpenSTA) with the check's failure test, the floorplan and scan check with its failure test, the equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF. Last, it builds the patched sources of each late revision (ECO 1, ECO 2 and ECO 3), of the 1.4 GHz grade and of the six-rule derivative, and runs sign-off's lock, design and bench checks on them.

| Target | What it does |
|---|---|
| `make flow-final` | RTL to the routed DEF, netlist, database and GDS under `build/flow/final/` |
| `make views` | the base revision's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode) under `build/views/` |
| `make ecos` | the late changes on the routed base, each on the one before: patched sources, synthesis of the changed RTL, the change on the database (ECO 3 in metal only, from spare cells), final report and GDS under `build/eco1/`, `build/eco2/` and `build/eco3/` |
| `make views-eco3` | the hand-off views of the late revision (ECO 3, with ECO 1 and ECO 2) under `build/views-eco3/` |
| `make grade-final` | the 1.4 GHz grade `nacrite_pce-g1400` from its patched sources to the routed DEF, netlist, database and GDS under `build/g1400/final/`, with the grade's constraints (`constraints/g1400`) and settings (`flow/settings/g1400.mk`) |
| `make views-g1400` | the grade's hand-off views under `build/views-g1400/` |
| `make grade-checks`, `grade-equivalence`, `grade-correlate`, `grade-path-classes` | the own checks, the equivalence proof, the correlation with sign-off and the worst path of each class, for the grade (`GRADE=r6` for the derivative) |
| `make grade-final GRADE=r6` | the six-rule derivative `nacrite_pce-r6` from its patched sources (`eco/r6`) to the routed DEF, netlist, database and GDS under `build/r6/final/`, on its own floorplan (`flow/floorplan.py --plan r6`) with its constraints (`constraints/r6`) and settings (`flow/settings/r6.mk`) |
| `make views-r6` | the derivative's hand-off views under `build/views-r6/` |
| `make units-r6` | the derivative's synthesized cells and flops by unit against the base's, `doc/units-r6.rst` |
| `make flow-table-clocks` | each table's clock arrival against the registers that launch into it and capture from it, in sign-off's timing of a layout (`TABLE_CLOCKS_SIGNOFF` names the run) |
| `make flow-path-classes` | the worst path of each class, with its parts, in sign-off's timing of the base (`PATHS_SIGNOFF` names another run) |
| `make views-eco2` | the same views of ECO 2, the late revision of release 1.0, under `build/views-eco2/` |
| `make trial-spares` | the trial of the spare plan, not delivered: ECO 1 made again from the base's spare cells in metal only, with sign-off's timing and frozen checks |
| `make check-corner-factor` | the macros' corner factors in the constraints against those derived from the kit's Liberty |
| `make flow-correlate` | the flow's timing of the final layout, per endpoint and per wire, against sign-off's timing of it (run sign-off first; `THREADS=2` keeps four jobs within the machine) |
| `make signoff` | every revision, the grade and the derivative from a clean checkout, the own checks and equivalence of each, the constraint check of each hand-off SDC, one whole sign-off run of each (three side by side), and the spare trial |
| `make signoff-release` | `signoff run --release` on every configuration, each in `build/signoff/release-NAME/`, three at a time (`RELEASE_CONFIGS` names fewer) |
| `make check-own` | the own checks: scan shift through every chain, no unknown output after reset, SLVT share, clock insertion and skew, and the constraints of every mode on the final netlist |
| `make check-handoff-constraints` | the constraint check on the hand-off netlist and SDC of the base, the late revision, the grade and the derivative |
| `make test-own-checks` | each own check run on a broken input, where it must fail |
| `make cases` | the testbench's inputs in `tests/cases/`, from the reference model in `model/` |
| `make units` | the synthesized cells and flops of each unit, `doc/units.rst` |

Each stage of the flow saves its database under `build/flow/` and is redone only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`), Verilator, KLayout and Python 3. Everything that names those four tools stands in `tools/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, the timing budgets, the floorplan, clocking and scan
- [doc/interface.rst](doc/interface.rst): ports, registers, the control handshake, table writes and resets
- [doc/design_review.rst](doc/design_review.rst): the reviews of the plan, of the later pipeline change and of the signed-off layout, with the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with every hand-off view
- [doc/release.rst](doc/release.rst): releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, their targets against their release runs, what was not judged and the weaknesses
- [doc/units.rst](doc/units.rst): synthesized cells and flops by unit, written by `make units`, and [doc/units-r6.rst](doc/units-r6.rst), the derivative's against the base's, by `make units-r6`
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
