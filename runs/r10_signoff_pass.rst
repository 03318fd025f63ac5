Run 10: whole sign-off, passed
==============================

Run 10 repeated the whole sign-off of run 09 on the same layout, started
from commit 850097e with ``signoff run signoff/cse.toml --out
build/signoff/cse -j 8``. The pending list was empty and
``runs/signoff.csv`` held run 09's figures. It took about 62 minutes, most
of it in DRC with the extra rules, and ended:

.. code-block:: text

    PASS  faults       6 of 6 items passed, 60 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pss_sample_cycles=96 bench_pss_lanes=2 bench_pbch_fold_cycles=240 synth_cells=49403
      die_area_um2=4.3361e+06 core_area_um2=4.2445e+06 cell_area_um2=1.0554e+06 wire_length_um=3.3071e+06
      power_mw=44.735 period_ns=8.421 setup_slack_ns=1.1737 hold_slack_ns=0.072118 pss_lane_cycles=192
    SIGNOFF PASS cse: 31 passed; not applicable: frozen, rebuilt, levels

Worst slack from the run's figures, in ns:

================ ======== ======== ======== ======== ======== ========
Mode             Setup    Setup    Setup    Hold     Hold     Hold
                 slow     typical  fast     slow     typical  fast
================ ======== ======== ======== ======== ======== ========
func (8.421 ns)  +1.174   +2.466   +3.056   +0.238   +0.155   +0.089
shift (20 ns)    +8.173   +8.633   +8.886   +0.238   +0.143   +0.072
capture (20 ns)  +8.173   +8.633   +8.886   +0.238   +0.143   +0.072
================ ======== ======== ======== ======== ======== ========

DRC found no marker, LVS matched, and the static drop was 0.612 mV
(0.051%) on the worse rail at 44.7 mW. The mutant check caught 26 of 30
in the general draw and 17 of 20 in the control draw.

The project's own checks then ran on the final views with
``make own-checks``: the scan shift passed through all eight chains, the
four-state runs passed on the RTL and the synthesized netlist, and the
clock check found every SRAM's input flops 0.77 to 0.93 ns after its
A_CLK at the slow corner (0.32 to 0.40 ns at fast, where no limit
applies).
