Run 08: first whole sign-off
============================

``make signoff`` on commit 3b29fdb removed ``build/cse``, rebuilt every
stage from synthesis to the GDS (run 07's layout), ran
``signoff run signoff/cse.toml -j 8`` and then the project's own checks.
The sign-off command took 62 minutes, most of it in DRC (62 minutes on its
own, the extra rules included), and ended:

.. code-block:: text

    FAIL  crossings    3 of 4 items passed, 219 s
            fail unlisted/func: 203 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_core_reset_sync.stage1 (core_clk), rf_rst_n (asynchronous) to u_rf_reset_sync.stage3 (rf_clk),
            u_sample_cdc.core_live (core_clk) to u_sample_cdc.u_core_live_sync.stage1 (rf_clk) and 5 more.
    PASS  drc          3 of 3 items passed, 3723 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cse: run once with --record, and commit it
    SIGNOFF FAIL cse (not signed off): 29 passed; failed: crossings, record; not applicable: frozen, rebuilt, levels

Every layout and timing check passed: placement, macros, grid, routing,
antenna, power, drop, DRC with no marker, LVS, slack in all three modes
at all three corners, clocks, electrical limits, constraints and
exceptions. The netlist checks passed too (structure, equivalence with
the synthesized netlist, the RTL comparison, gate-level simulation).

=========================== ============= ============= =============
Worst slack (ns)            Slow          Typical       Fast
=========================== ============= ============= =============
func, setup at 8.421 ns     +1.174        +2.466        +3.056
func, hold                  +0.238        +0.155        +0.089
shift, setup at 20 ns       +8.173        +8.633        +8.886
shift, hold                 +0.238        +0.143        +0.072
capture, setup at 20 ns     +8.173        +8.633        +8.886
capture, hold               +0.238        +0.143        +0.072
=========================== ============= ============= =============

Other figures of the run: 58,017 placed cells with 1,055,442 um² of cell
area, 53.2% utilisation over the whole core, 3.31 m of signal wire and
466,288 vias, 44.7 mW on the workload, and a static drop of 0.61 mV
(0.051%) on VSS, the worse rail. Port registers stood at most 0.104 ns
from the mean clock arrival.

The own checks that ran after it passed: the scan shift through all
eight chains, the four-state runs on the RTL and the synthesized netlist,
and the clock check on the routed layout with its extracted parasitics,
which found every SRAM's input flops 0.77 to 0.93 ns after its A_CLK at
the slow corner.

The two misses are listed in ``signoff/pending``. The crossings are the
design's own schemes, which the configuration does not list yet, and the
layout does not change them. The record needs a whole run with
``--record``, which run 09 makes.
