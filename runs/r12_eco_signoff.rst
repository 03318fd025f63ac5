Run 12: timing ECO to 122.88 MHz and sign-off of revision B
===========================================================

``make signoff`` of run 11 ran ``make eco`` on the rebuilt base. At
8.138 ns the stage found nothing to mend, and its change list reads::

    Timing ECO of cse_top at core_clk 8.138 ns on build/cse/final/cse_top.odb
    No endpoint is under 0.0 ns of setup or 0.0 ns of hold in any scene (timing_base.rpt).
    No change: cells added 0, resized 0, rewired 0, moved 0, nets rerouted 0.

The stage's own timing, on the base's SPEF with its capacitance scaled by
1.12 for slow and 0.88 for fast, gave setup +1.036 ns at slow in func and
hold +0.057 ns at fast in every mode. The equivalence checker proved the
copied netlist equal to the base's, register by register, with
``scan_en`` held at 0. ``make views-eco`` then wrote revision B's views
with core_clk at 8.138 ns, and the model check passed at all three
corners.

The first sign-off of ``signoff/cse_eco.toml`` failed ``power``: the
workload ran core_clk at the bench's 8.421 ns against the mode's 8.138 ns.
The configuration now passes ``+period_ns=8.138`` to the workload, and we
stopped that run and started it again on the same build with ``signoff
run signoff/cse_eco.toml -j 6 --out build/signoff/cse-eco --record``. It
took 78 minutes beside run 11a and ended::

    OPEN  frozen       0 of 1 items passed, 25 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4472 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 97 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=45.245 period_ns=8.138 setup_slack_ns=1.1386 hold_slack_ns=0.082701 ...
    SIGNOFF OPEN cse-eco (not signed off): 31 passed; open: frozen; not applicable: levels, record

Every other check passed, ``rebuilt`` on the committed ``views/eco``
included. ``frozen`` stays open with a ``tool:`` row in
``signoff/pending``: the command refuses a final layout that equals its
start, and an ECO that finds no miss must not edit for its own sake. What
the frozen check would judge is shown instead by ``make eco`` itself
(every final view is a copy of the base's) and by its equivalence proof.

Worst slack in ns:

================ ======== ======== ======== ======== ======== ========
Mode             Setup    Setup    Setup    Hold     Hold     Hold
                 slow     typical  fast     slow     typical  fast
================ ======== ======== ======== ======== ======== ========
func (8.138 ns)  +1.139   +2.198   +2.778   +0.238   +0.154   +0.098
shift (20 ns)    +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
capture (20 ns)  +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
================ ======== ======== ======== ======== ======== ========

At 8.138 ns the workload drew 45.2 mW and the worst static drop was
0.711 mV (0.059%). DRC found no marker and LVS matched. The SRAM clock
leads are those of revision A (0.754 to 0.998 ns at slow), since the
layout is the same.
