# Nacrite-PCE

Nacrite-PCE is the range-tree packet classifier of a firewall ASIC, one per 400GbE port. A 104-bit 5-tuple key and a 16-bit tag enter on the west edge, walk eleven tree levels and a leaf bucket of eight rules in each of two rule-set partitions, and leave on the east edge exactly 30 core cycles later with a hit bit and the lowest matching 10-bit rule ID. The block takes one key every two cycles at 1.2 GHz on ASAP7, with 13 SRAM macros, and software loads its tables through a request and acknowledge port on its own clock.

![Routed layout: the tree SRAMs in two facing columns at the west, the five leaf SRAMs, the monitor square at the south-east corner](doc/layout.png)

The picture is written by `make flow-routed-picture` from the routed base layout of runs closure-base and release-1.0, which are the same.

## Targets and results

Three revisions are built: the base revision, ECO 1 (the rule's reserved bit inverts the destination port range) on top of it, and ECO 2 (a walk that leaves level 10 without a bucket returns a miss and sets a sticky flag) on top of ECO 1. The base revision and the revision with both changes are handed off. Each late change is a script on the routed database of the revision before it, with its RTL and test changes as patches in `eco/`, and has its own sign-off configuration with the same limits and a frozen table. The fakeram macros have a typical-only Liberty view, so their arcs are scaled by corner factors taken from the kit's cells (the specification, Macro corner factors), and every figure that rests on those views (SRAM paths, power, IR drop) is an estimate.

Release 1.0 hands off the base revision and the revision with both late changes ([doc/release.rst](doc/release.rst)). Its figures come from run release-1.0, `make signoff` in a fresh clone of commit 36ec2a0 with an empty build folder, which rebuilt all three revisions from synthesis to GDS and views, passed the own checks and the equivalence proofs of each, and ended in SIGNOFF PASS for the base, ECO 1 and ECO 2 in 60 minutes. `signoff run --release` then passed on all three with nothing open ([runs/release-1.0.rst](runs/release-1.0.rst)). The same figures came from the whole runs closure-base, closure-eco1 and closure-eco2 ([runs/closure.rst](runs/closure.rst)).

| Target | Requirement | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| core clock, setup | 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05 | +37.1 ps (estimate) | +4.7 ps (estimate) | +4.8 ps (estimate) |
| hold | at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95 | +5.1 ps (estimate) | +5.4 ps (estimate) | +6.1 ps (estimate) |
| scan shift | 100 MHz, 8 chains, both clock pins from the tester within 100 ps | setup +483 ps, hold +5.1 ps; lockup latches' hold at FF +21.6 ps or more; chains of 613 to 614 flops | setup +483 ps; 613 to 620 flops | setup +483 ps; 613 to 621 flops |
| control clock | 250 MHz, asynchronous | every crossing bounded by 833 ps and listed | same | same |
| port budgets | key in 340 ps, result out 420 ps, control 1.8 ns | met; port registers within 8.5 ps of the mean arrival | met, 8.5 ps | met, 8.5 ps |
| throughput | at least 595 M lookups/s | 597.9 M/s at 126 keys in 253 cycles | 597.9 M/s | 597.9 M/s |
| latency | fixed, at most 30 cycles | 30 cycles | 30 | 30 |
| clock tree | frozen through the changes | 271 ps insertion at SS, 19 ps skew | unchanged | unchanged |
| late change size | at most 150 cells added and 600 moved, new flops on existing gate leaves and chains | | 38 added, 0 moved, 82 nets routed again | 42 added, 0 moved, 92 nets routed again |
| equivalence | each change proved against its changed RTL | routed netlist = RTL | EQUIVALENT (own proof and sign-off's equiv and rtl) | EQUIVALENT (own proof and sign-off's equiv and rtl) |
| SLVT share | at most 35% of instances | 8.16% of standard cells | 8.29% | 8.28% |
| outline | 1.6:1, 46% at the start of placement, die area at most 45,417 um2 | 269.568 x 168.480 um (45,417 um2), 46.01% | unchanged | unchanged |
| monitor square | 16 um at the south-east corner, no cells, no M1 to M5 shapes | none found | none found | none found |
| routing layers | signals on M1 to M7, chip grid on M8 and M9 | no signal above M7 | same | same |
| static IR drop | at most 2% per rail | 1.08% VDD, 1.03% VSS (estimate) | 1.08%, 1.03% (estimate) | 1.08%, 1.03% (estimate) |
| power | not bounded | 90.8 mW at TT, 76.3 mW in the macros (estimate) | 90.9 mW (estimate) | 91.0 mW (estimate) |
| DRC, LVS | no class of error beyond a stock block's | pass, no router violations | pass | pass |
| size | 25,400 cells planned | 12,610 synthesized cells, 4,911 flops, 20,302 placed | 4,919 flops, 20,340 placed | 4,929 flops, 20,382 placed |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 20 of 20 | 100%; 29 of 30 and 19 of 20 | 100%; 29 of 30 and 20 of 20 |

The RTL is frozen at commit 1634352 (see the specification, RTL freeze), and the outline is fixed. The planned size was corrected to the design's own count, 25,400 cells, twice the 12,661 synthesized cells of the frozen RTL with eight rules per bucket; the requirements' 48,000 instances was an estimate. Every unit is present, and against the plan's 5,500 flops and 12,000 gates the design has 4,911 flops and 7,699 gates. The cells and flops of each unit are counted in [doc/units.rst](doc/units.rst), which `make units` writes from the synthesis. Synthesis now gives 12,610 cells, because the macros' corner factors made it build a faster read-cycle compare.

Closed: every target above is met in all three revisions, and [signoff/pending](signoff/pending) is empty. Open and weak points, with their reasons:

- The late revisions meet SS by under 5 ps, on a leaf rule's match that the ECO 1 gates lengthen ([runs/closure.rst](runs/closure.rst)).
- Two mutants survive within the bars and are reasoned to be invisible at the ports within the specification ([runs/eco.rst](runs/eco.rst)).
- A walk failure and a `STATUS` clear in the same core cycle cannot be told apart at the ports, and the bench accepts either.
- The bound on a restarted table write is held by the bench, but the design restarts at once, so the bench never comes near it.
- Not judged: antenna rules (the kit has none), DRC outside the windows drawn (187 of 459 over five draws, with 7 of ECO 1's added cells and 1 of ECO 2's outside them), the SRAMs' own timing beyond their typical views, and glitch power ([doc/release.rst](doc/release.rst)).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks and the macros' corner factor check, then synthesis, the floorplan, the scan swap, global placement with the scan chains stitched, the constraints of every mode against the placed netlist, the floorplan and scan check with its failure test, the equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF. Last, it builds each late revision's patched sources and runs sign-off's lock, design and bench checks on them.

| Target | What it does |
|---|---|
| `make flow-final` | RTL to the routed DEF, netlist, database and GDS under `build/flow/final/` |
| `make views` | the base revision's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode) under `build/views/` |
| `make ecos` | both late changes on the routed base: patched sources, synthesis of the changed RTL, the change on the database, final report and GDS under `build/eco1/` and `build/eco2/` |
| `make views-eco2` | the hand-off views of the revision with both changes under `build/views-eco2/` |
| `make check-corner-factor` | the macros' corner factors in the constraints against those derived from the kit's Liberty |
| `make signoff` | every revision from a clean checkout, the own checks and equivalence of each, and one whole sign-off run per revision |
| `make check-own` | the own checks: scan shift through every chain, no unknown output after reset, SLVT share, clock insertion and skew |
| `make test-own-checks` | each own check run on a broken input, where it must fail |
| `make cases` | the testbench's inputs in `tests/cases/`, from the reference model in `model/` |
| `make units` | the synthesized cells and flops of each unit, `doc/units.rst` |

Each stage of the flow saves its database under `build/flow/` and is redone only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3. Everything that names those four tools stands in `tools/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, the timing budgets, the floorplan, clocking and scan
- [doc/interface.rst](doc/interface.rst): ports, registers, the control handshake, table writes and resets
- [doc/design_review.rst](doc/design_review.rst): the reviews of the plan, of the later pipeline change and of the signed-off layout, with the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with every hand-off view
- [doc/release.rst](doc/release.rst): release 1.0, its targets against the release run, what was not judged and the weaknesses
- [doc/units.rst](doc/units.rst): synthesized cells and flops by unit, written by `make units`
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
