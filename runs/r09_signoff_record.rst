Run 09: whole sign-off with the figures recorded
================================================

Run 08 failed the record check only because ``runs/signoff.csv`` had no
row for the block. Run 09 repeated the whole sign-off on the same layout
with ``--record``, which wrote the file. It started on the working tree
of commit 1e1b78e, whose pending list held run 08's two rows, with the
crossing entries of commit 0d700e1 already in the configuration.

.. code-block:: text

    FAIL  crossings    9 of 10 items passed, 221 s
            fail pending/unlisted/func: nothing fails under the pending row cse:crossings:unlisted/func: remove the row
    PASS  drc          3 of 3 items passed, 3761 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cse:record: remove the row
    SIGNOFF FAIL cse (not signed off): 29 passed; failed: crossings, record; not applicable: frozen, rebuilt, levels

Both failures are the two pending rows, under which nothing failed any
more. Every design check passed, the crossings and the record included,
and every figure equalled run 08's (setup +1.174 ns, hold +0.072 ns,
44.7 mW, no DRC marker). The pending list was cleared in commit d84e094
while the run was going, and ``runs/signoff.csv`` now holds its figures.
Run 10 then repeated the whole sign-off with the pending list empty.
