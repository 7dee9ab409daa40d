Late changes ECO 1 and ECO 2
============================

Both changes were made as scripts on routed databases: ECO 1 on the base layout of commit 314de3a (the layout of sign-off runs signoff-2 and signoff-3), and ECO 2 on the ECO 1 layout. Each script adds cells only, legalizes them with every old cell locked and routes the touched nets again. The runs below were made with ``make eco ECO=eco1`` and ``make eco ECO=eco2``, the stage timing with ``make eco-timing`` (extracted, SS and FF, the flow's own timer), and sign-off with ``signoff run signoff/nacrite_pce-eco1.toml --only logic,timing,layout,decks`` (and eco2), each with its own ``--out``.

ECO 1: the splice and its timing
--------------------------------

No net of the routed netlist is named after the destination port match, so the splice points come from simulating the netlist (``scripts/eco_points.py``). A first search for one net per rule that carries the match found it for rule 0 only. The other rules take the two bound compares at gate pins of their own, in either polarity, for example rule 6:

.. code-block:: text

   rule 0: cut at [('_09928_', 'true'), ('_09912_', 'true')], 2 true and 0 complemented loads
   rule 1: cut at [('net3137', 'complement'), ('_10374_', 'complement')], 0 true and 2 complemented loads
   rule 2: cut at [('_10683_', 'complement')], 0 true and 1 complemented loads
   rule 6: cut at [('net3129', 'complement'), ('_11823_', 'complement')], 0 true and 2 complemented loads
   cuts checked together at 8 register inputs and outputs

The search now cuts at the match net where there is one and at the two bound compares otherwise, and the ECO rebuilds the match from them with a NOR2 before the XOR with the reserved bit.

The first layout of the change missed setup in the flow's timer by 12.7 ps at ``u_leaf.match_hit[6]``:

.. code-block:: text

     1    9.4   97.6   61.1  943.7 v eco1_match_6/Y (NOR2x1_ASAP7_75t_L)
     2    2.1   42.9   54.2  997.9 v eco1_range_complement_6/Y (XOR2x1_ASAP7_75t_L)
     1    0.9   79.5   48.5 1046.4 ^ remap3177/Y (NOR5xp2_ASAP7_75t_SL)
                             -12.7   slack (VIOLATED)

Each new gate had started at the middle of every cell on its nets, so the XOR was drawn towards the new reserved-bit flop, which sits beside the rule's info flops, and the NOR2 drove 9.4 fF of wire. The fix places each flop on the register that it joins, and starts each gate at the drivers of its inputs and the loads of its outputs, where a new flop's output does not count because it has a whole cycle. The two gates on the compare path are SLVT.

.. list-table:: ECO 1, worst setup slack at SS (func)
   :header-rows: 1

   * - Layout
     - Flow's timer
     - Sign-off
   * - base (``build/flow``)
     - +18.9 ps
     - +44.1 ps (signoff-2)
   * - ECO 1, first placement
     - -12.7 ps
     - not run
   * - ECO 1, SLVT gates, flops on their registers
     - -7.5 ps
     - not run
   * - ECO 1, new flops do not pull their loads
     - +5.3 ps
     - +44.1 ps

The flow's timer reads the base about 25 ps worse than sign-off. Sign-off's worst path is the same level 5 read path as in the base, and the match registers are no longer the worst.

Results
-------

.. list-table:: Both revisions (sign-off groups logic, timing, layout and decks)
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - cells added, removed, resized, moved
     - 33, 0, 0, 0
     - 41, 0, 0, 0
   * - nets routed again
     - 80
     - 87
   * - setup (func, SS), hold (FF)
     - +44.1 ps, +6.8 ps
     - +44.1 ps, +6.7 ps
   * - router violations
     - 0
     - 0
   * - equivalence with the patched RTL (``make eco-equivalence``)
     - EQUIVALENT
     - EQUIVALENT

Whole sign-off
--------------

With the revisions' bench patches in place, whole sign-off runs of both configurations passed and recorded their figures in ``runs/signoff.csv`` (runs signoff-eco1 at commit 1ec5ab1 and signoff-eco2 at 0117052, ``signoff run signoff/nacrite_pce-eco2.toml --record``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 186 s
   PASS  bench        15 of 15 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  gatesim      22 of 22 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS nacrite_pce-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the specification's throughput and latency and the change's budget (at most 150 cells added and 600 moved). Power over the workload was 90.6 mW (ECO 1) and 90.7 mW (ECO 2) at TT, and the static drop 1.08% on VDD, both estimates on the macros' typical-only views.

The mutant draws of the revisions differ from the base's, and two survivors were left in each, within the bars (28 of 30, and 19 or 20 of 20 in control logic): the core's control capture gate with its enable inverted, as in the base, and level 6's compare for field codes 5 to 7 with bit 28 of the split stuck at 1 in its zero test. ECO 1's draw also left level 2's node valid bit without its reset.

The bench then got a better test for the second: the directed case now walks codes 5, 6 and 7 with split zero and with each single-bit split at every level of both partitions, towards two buckets that tell the outcomes apart. On scratch copies of the RTL with bit 28 stuck at 1 or at 0 in each level's compare, all 22 runs failed, for example ``MISMATCH tag 0127 key 14c89f223ca0a83990ac058926: result hit 1 rule 120, expected 1 121`` at level 6, and the ECO 1 draw's mutant run (``--only mutants``) caught it. The other two were worked through and no sequence within the specification shows them, so no test was added:

- Capture gate enable inverted: the control port loads the request fields only when it forwards a request and keeps them until the next one, which waits for an idle core, so they are stable at least two core edges before the core sees the request, and the inverted gate captures the same values. Fields loaded while idle reach no output.
- Level 2's node valid without its reset: on the second edge of a reset it takes the reset value of the read valid bit, and the one stale valid that it can pass on after the first edge is cleared by level 3's own reset. The specification requires the reset low for at least three edges. The base bench catches this mutant only because its core reset runs also apply pulses of one and two edges, beyond that minimum, which the design passes.

A build fault was found on the way: the first ``make eco-views ECO=eco2`` went through the flow's make rules with the revision's folder, which rebuilt the base flow there and overwrote the ECO 2 layout with a base one. A sign-off run on it failed frozen and rtl (the ECO 1 cells "removed", 18 registers of the RTL without a partner). The views now come from a target that only reads the finished layout, and ECO 2 was made again.
