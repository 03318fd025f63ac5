Run 32: cse_compact against its new locked limits
=================================================

The compact's locked limits changed after release 1.4 in two places.
core_clk's setup uncertainty is now 0.245 ns, 3% of 8.138 ns rounded up,
which is what the functional constraints already apply, so no path is
timed differently. The limits also add the memory test's goal,
``bench_mbist_cycles`` of at most 10,400 cycles from the synchronized
start to done. The memory test is not built, so the bench prints no such
figure, and the goal is listed in ``signoff/pending``. Nothing in the RTL,
the constraints or the flow changed.

Run 32 rebuilt the compact from an empty build folder (``make
compact-gds``, 5 min 38 s, then ``make compact-views`` and ``make
compact-stage-timing``, 55 s). Its DEF (869c8674…) and GDS (327fd457…)
are release 1.4's byte for byte. Sign-off (``signoff run signoff/...``)
then ran on it in parts and as a whole:

==================== =========================================== ===================================================
Configuration        Selection                                   Verdict
==================== =========================================== ===================================================
``cse.toml``         ``--only lock``                             SIGNOFF PARTIAL, lock 3 of 3 items
``cse_eco.toml``     ``--only lock``                             SIGNOFF PARTIAL, lock 2 of 2 items
``cse_compact.toml`` ``--only lock``                             SIGNOFF PARTIAL, lock 3 of 3 items
``cse_compact.toml`` ``--only lock,bench,goals``                 SIGNOFF FAIL, goals 2 of 5: this selection measures
                                                                 neither ``die_area_um2`` nor ``power_mw``
``cse_compact.toml`` ``--only lock,bench,placement,power,goals`` SIGNOFF PARTIAL, open: goals (4 of 5 passed)
``cse_compact.toml`` whole run (27 min 33 s)                     **SIGNOFF OPEN**, 31 passed; open: goals; not
                                                                 applicable: frozen, levels
==================== =========================================== ===================================================

``signoff lock`` gave LOCK PASS (0 of 47 locked files missing or changed,
0 pending rows off the locked list). The goals of the whole run, against
release 1.4's run 31c:

========================== ============ =============== ==================
Goal                       Bound        Run 31c         Run 32
========================== ============ =============== ==================
``pss_lane_cycles``        192 at most  192             192
``bench_pbch_fold_cycles`` 240 at most  240             240
``die_area_um2``           3,436,400    3,436,335       3,436,335
``power_mw``               14.40        14.19           14.19
``bench_mbist_cycles``     10,400       not a goal      not measured, open
========================== ============ =============== ==================

The last lines of the whole run::

    OPEN  goals        4 of 5 items passed, 0 s
            error bench_mbist_cycles: this run measured no figure bench_mbist_cycles; ... [open: the memory test (March C- with solid and checkerboard backgrounds) is not built yet, so the bench reports no bench_mbist_cycles]
    PASS  faults       7 of 7 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=3.4363e+06 ... power_mw=14.19 period_ns=8.138 setup_slack_ns=0.90717 hold_slack_ns=0.064759 ...
    SIGNOFF OPEN cse_compact (not signed off): 31 passed; open: goals; not applicable: frozen, levels

Every other check gave the figures of run 31c. The run did not use
``--release``, so the kit's extra DRC rules ran (3 of 3 items), and the
project's own checks were not run again, since the layout is unchanged.
Revisions A and B were not rebuilt or signed off again: their locked
limits did not change.
