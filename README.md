# Nacrite-PCE

Nacrite-PCE is the range-tree packet classifier of a firewall ASIC, one per 400GbE port. A 104-bit 5-tuple key and a 16-bit tag enter on the west edge, walk eleven tree levels and a leaf bucket of eight rules in each of two rule-set partitions, and leave on the east edge exactly 30 core cycles later with a hit bit and the lowest matching 10-bit rule ID. The block takes one key every two cycles at 1.2 GHz on ASAP7, with 13 SRAM macros, and software loads its tables through a request and acknowledge port on its own clock.

![Routed layout: the tree SRAMs in two facing columns at the west, the five leaf SRAMs, the monitor square at the south-east corner](doc/layout.png)

The picture is written by `make flow-routed-picture` from the routed design of sign-off run signoff-2.

## Targets and results

The base revision is signed off: sign-off run signoff-2 at commit ce15817 ended in SIGNOFF PASS, and run signoff-3, `make signoff` in a fresh clone of commit 98fb7b3 (the same RTL and layout scripts), rebuilt the design from synthesis to GDS, passed the project's own checks and ended in SIGNOFF PASS with the same figures, in 18 minutes. The report lines are in [runs/signoff-2.rst](runs/signoff-2.rst). The two ECO revisions have not been made yet, so the job as a whole (both revisions signed off) is not done. Figures that rest on the fakeram macros' typical-only Liberty (SRAM paths, power, IR drop) are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock, setup | 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV | +44.1 ps worst slack (func, SS) | signoff-2 |
| hold | at FF too, 8 ps uncertainty | +6.8 ps worst slack (func and shift, FF) | signoff-2 |
| control clock | 250 MHz, asynchronous | met; every crossing bounded by 833 ps and listed with its scheme | signoff-2 |
| scan shift | 100 MHz, 8 chains | setup +498 ps, hold +6.8 ps; chains of 613 to 615 flops shift correctly | signoff-2, `make check-scan` |
| port budgets | key in 340 ps, result out 420 ps, control 1.8 ns each way | met; port registers within 8.6 ps of the mean clock arrival | signoff-2 |
| throughput | at least 595 M lookups/s | 597.9 M lookups/s at 126 keys in 253 cycles | signoff-2 (bench workload) |
| latency | fixed, at most 30 cycles | 30 cycles | signoff-2 (bench) |
| SLVT share | at most 35% of instances | 5.85% of standard cells (3.98% with taps and fill) | `make check-vt` on signoff-2's layout |
| outline | 1.6:1, 46% at the start of placement | 269.568 x 168.480 um (1.600:1, 45,417 um2), 46.0% | `scripts/check_floorplan.py` in signoff-3 |
| monitor square | 16 um at the south-east corner, no cells, no M1 to M5 shapes | none found, blockages kept through routing | `make flow-check-final` |
| routing layers | signals on M1 to M7, chip grid on M8 and M9 | no signal above M7 | signoff-2 |
| static IR drop | at most 2% per rail, macros at 4 and 1.5 mW | 1.07% VDD, 1.03% VSS (estimate) | signoff-2 |
| power | not bounded | 90.5 mW at TT over the workload, 76.3 mW of it in the macros (estimate) | signoff-2 |
| DRC, LVS | no class of error beyond a stock block's | pass, no router violations | signoff-2 |
| clock gating, reset | every stage gated, synchronous reset | 78 clock gates, no asynchronous reset | synthesis of commit 1634352 |
| size | about 48,000 instances planned | 12,661 synthesized cells, 4,911 flops, 19,572 placed cells | signoff-2 |
| rules per bucket | 8, 6 to 8 accepted | 8 | trial synthesis |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 20 of 20 | signoff-2 |

The RTL is frozen at commit 1634352 (see the specification, RTL freeze). The design is far below the planned instance count because the plan's own count was 5,500 flops and 12,000 gates, and it was neither padded nor cut. Open items, with their figures, are in [signoff/pending](signoff/pending): the locked planned size of 96,000 cells is twice the requirements' 48,000. One mutant survives (the enable of the core's control capture gate), as [runs/signoff-2.rst](runs/signoff-2.rst) explains.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, then synthesis, the floorplan, the scan swap, global placement with the scan chains stitched, the constraints of every mode against the placed netlist, the floorplan and scan check with its failure test, the equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed DEF.

| Target | What it does |
|---|---|
| `make flow-final` | RTL to the routed DEF, netlist, database and GDS under `build/flow/final/` |
| `make views` | the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC) under `build/views/`, with the GDS in `build/flow/final/` |
| `make signoff` | everything from a clean checkout, the own checks, equivalence of the routed netlist, and the whole sign-off run |
| `make check-own` | the own checks: scan shift through every chain, no unknown output after reset, SLVT share, clock insertion and skew |
| `make test-own-checks` | each own check run on a broken input, where it must fail |
| `make cases` | the testbench's inputs in `tests/cases/`, from the reference model in `model/` |

Each stage of the flow saves its database under `build/flow/` and is redone only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3. Everything that names those four tools stands in `tools/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, the timing budgets, the floorplan, clocking and scan
- [doc/interface.rst](doc/interface.rst): ports, registers, the control handshake, table writes and resets
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and of the later pipeline change, with the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run that decided something
