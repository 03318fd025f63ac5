Run 14: release run of both revisions with a bench that reached inside
======================================================================

Run 14 rebuilt the block from a clean checkout of commit 04f26df with
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``, so
that both revisions had a release run on one build. Two changes since
run 11 were in that commit:

- the bench held a checker, bound into the SRAM wrapper, that failed a run
  when a macro's read word changed while the wrapper's clock was low. It
  was meant for the surviving mutant that inverts ``A_CLK`` in the wrapper,
  and on a copy with that change all twelve runs of ``signoff run
  signoff/cse.toml --only bench`` failed with "read word changed while its
  clock was low";
- the GDS is written without time stamps.

The rebuild
-----------

The flow took about four minutes to the GDS. The DEF was byte for byte the
DEF of run 11, and the views equal to the committed ``views/base``. The GDS
differed from run 11's in 3,094 bytes. With the date fields of the
library and structure headers set to zero, both have the same 8,125,061
records, so the time stamps were the only difference. Two writes of the
GDS from the same DEF now give the same file.

Sign-off
--------

Both sign-off runs took about 45 minutes side by side and ended::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/cse_tb.sv:822 bind cse_sram_512x64
    PASS  mutants      2 of 2 items passed, 2503 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cse (not signed off): 31 passed; failed: design; not applicable: frozen, levels

    FAIL  design       13 of 14 items passed, 5 s
    ERROR frozen       0 of 1 items passed, 38 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL cse-eco (not signed off): 31 passed; failed: design, frozen; not applicable: levels

Sign-off's design check does not let the bench reach inside the design,
so the checker was taken out again (commit bb3121e). The checker would not
have changed the mutant count either: the check counted 26 of 30 and 17 of
20, as without it, and the clock mutant (number 19 in its
``mutants.csv``, "inverted at pin A_CLK of
u_pss_accum.u_pss_bank1.u_macro") survived again. Sign-off mutates a
design that it elaborates itself, and we did not find out whether the
checker was bound into it. Every other check passed in both runs, and
every figure equalled the record: setup +1.422 ns (8.421 ns) and +1.139 ns (8.138 ns) at slow in
func, hold +0.083 ns at fast, 44.3 and 45.2 mW, 0.687 and 0.711 mV.

Own checks
----------

``make signoff`` went on to the own checks of revision A. Scan shift (8
chains), both four-state runs, the clock check (SRAM leads 0.754 to 0.998 ns
at slow) and the model checks of both revisions (735 arcs at each corner)
passed. We stopped the run during the stricter antenna deck, once the
design check had failed, and started run 15 on the commit without the
checker.
