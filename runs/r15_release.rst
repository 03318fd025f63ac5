Run 15: the build of release 1.0 and the release runs of both revisions
=======================================================================

Run 15 rebuilt the block from a clean checkout of commit bb3121e with
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``. The
commit is run 14's without the bench checker, with the GDS written
without time stamps and ``make clock-check-eco`` in ``make signoff``.

The rebuild
-----------

The flow reached the GDS in four and a half minutes. The DEF, the final netlist,
the SPEF, the netlist with supply pins and the scaled SPEF of the views
have the same MD5 sums as in runs 11 and 14, the GDS the same as in run
14, and the views equal the committed ``views/base`` and ``views/eco``
byte for byte. ``make eco`` found no endpoint under zero slack at
8.138 ns and copied the base through, so revision B's DEF equals revision
A's.

Sign-off
--------

The two release runs took about 47 minutes side by side. Revision A
(run 15a, ``signoff run signoff/cse.toml --release -j 6``)::

    PASS  drc          3 of 3 items passed, 2093 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  rtl          7 of 7 items passed, 2620 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 178 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=49403 die_area_um2=4.3361e+06 ... power_mw=44.319
      period_ns=8.421 setup_slack_ns=1.4216 hold_slack_ns=0.082701 ... pss_lane_cycles=192
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

Revision B (run 15b, ``signoff run signoff/cse_eco.toml --release -j 6``)::

    ERROR frozen       0 of 1 items passed, 27 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2470 s
    PASS  rtl          7 of 7 items passed, 2612 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 150 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=45.245 period_ns=8.138 setup_slack_ns=1.1386 hold_slack_ns=0.082701 ...
    SIGNOFF FAIL cse-eco (not signed off): 32 passed; failed: frozen; not applicable: levels

A release run needs nothing open, so the ``tool:`` row of ``frozen`` does
not hold there and the verdict is FAIL. Before the run, ``signoff run
signoff/cse_eco.toml --only frozen`` with signoff 1.6d gave the same
refusal on the base's DEF. With the base's database as the start (a
scratch copy of the configuration) it stopped with "incompatible database
schema revision 0.139 > 0.129".

Worst slack in ns, the same in both runs except func setup:

================ ======== ======== ======== ======== ======== ========
Mode             Setup    Setup    Setup    Hold     Hold     Hold
                 slow     typical  fast     slow     typical  fast
================ ======== ======== ======== ======== ======== ========
func, A 8.421 ns +1.422   +2.481   +3.061   +0.238   +0.154   +0.098
func, B 8.138 ns +1.139   +2.198   +2.778   +0.238   +0.154   +0.098
shift (20 ns)    +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
capture (20 ns)  +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
================ ======== ======== ======== ======== ======== ========

Both runs found no DRC marker with the extra rules, matched LVS, caught
26 of 30 and 17 of 20 mutants, and covered 99.46% of lines and 98.66% of
branches. The workload drew 44.3 mW (A) and 45.2 mW (B), with a worst
static drop of 0.687 mV (0.057%) and 0.711 mV (0.059%).

Own checks
----------

``make signoff`` then ran the own checks on the same build, and all of
them passed (``own checks PASSED``):

- scan shift through all eight chains of 1,202 and 1,203 flops
  (``SCAN PASS: 8 chains``);
- four-state runs on the RTL and the synthesized netlist (``XCHECK PASS:
  539 cycles``);
- clock check of revision A: core_clk insertion 2.518 to 2.663 ns at slow
  (skew 0.145 ns) and 1.067 to 1.125 ns at fast, and every SRAM's input
  flops 0.754 to 0.998 ns after its A_CLK at slow (0.325 to 0.429 ns at
  fast);
- timing models of revision A, 735 arcs at each corner within tolerance;
- the stricter antenna deck on the final GDS: ``PASS: 0 items, none over
  the kit's limit``;
- ``make model-check-eco``: revision B's models, 735 arcs at each corner
  within tolerance;
- ``make clock-check-eco``: the ECO's layout gave the same figures as
  revision A's, leads 0.754 to 0.998 ns at slow and 0.325 to 0.429 ns at
  fast.

The hold report on sign-off's fast parasitics gave +0.098 ns in func
(``u_sss/u_sss_bank.u_macro/A_DIN[44]`` from its write-data flop) and
+0.082 ns in shift and capture (``u_pss_accum/u_pss_bank1.rdata[19]`` from
``scan_in[7]``), the same ten endpoints per mode as in run 11.

``make signoff`` ended with exit 2, because the release run of revision B
failed; every other step passed.
