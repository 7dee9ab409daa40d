Second review of the plan: directed tests
=========================================

The second review's cases S1 to S3 (doc/design_review.rst) were turned into directed tests and run on the design as it stood at commit 5b226ff, with the RTL of the freeze. Case S4 concerns ECO 2 and is tested in that revision's bench. The bench ran under sign-off, ``signoff run signoff/nacrite_pce.toml --only bench`` with its own ``--out``, and one case by hand from the bench that sign-off built.

S1, live-rule replacement
-------------------------

A bucket holds rule 5 (destination port 80) and rule 9 (every port), and keys to port 80 arrive at the full rate while rule 5 is widened to ports 80 and 81. With the in-place procedure that the specification then allowed (``+test=update +procedure=in_place``, not in the run list), the bench's check that every result during a rule change equals what the rules before it or after it give failed:

.. code-block:: text

   [16977.839 ns] MISMATCH tag 085f key 82301901a31f48a9904200502c: result hit 1 rule 9 during a rule change, where the rules before it give 1 5 and those after it 1 5
   [16979.505 ns] MISMATCH tag 0860 key 88829bf3a46e57ad8aa80050e0: result hit 1 rule 9 during a rule change, where the rules before it give 1 5 and those after it 1 5
   BENCH FAIL: 5 mismatches in test update

With ``+max_errors=100000``, 1,015 of the 1,436 results during the change were rule 9. The block did what the specification said, so the fix is in the specification: a live rule is replaced only through a free bucket and one write of the parent node, and the in-place order serves only to add a rule to an inert slot. ``+test=update`` now makes nine rule changes, three by each allowed procedure, and the rule 5 and 9 change through a free bucket, and rewrites the old bucket as soon as the handshake allows. It passes: 9,710 results were held to the rules before and after their change, and the closest table writes were 33 core cycles apart. The check was seen to fail on a copy of the bench that skipped the parent node write.

S2 and S3, core reset
---------------------

``+test=core_reset`` passes with a core reset between staging and the command, and with one that came 120 cycles into a command's wait behind keys at 126 in 253 (acknowledged 11.2 ns after the reset ended, and lookups showed the staged word). It also passes the key window with the first high sample of the synchronizer moved over edges 0 to 3: no key at edge 1 gave a result or set the overrun flag, and every key at edge 5 gave its exact result. Of the keys at edges 2 to 4, 7 were accepted and 9 ignored. Each check was seen to fail on a scratch copy of the RTL with a matching fault: a cut-off write acknowledged without being performed, data registers cleared by the core reset, and the key input released one edge early. The RTL under ``rtl/`` was not changed.

Not checked: the time from the end of a core reset to the acknowledge of a restarted table write has no bound in the specification, and the bench holds it only to its watchdog.
