Run 16: the build of release 1.0.1 and the release runs of both revisions
=========================================================================

Run 16 rebuilt the block from a clean checkout of commit 1926668 with
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``. The
commit is release 1.0's with revision B's configuration changed. It has no
``[frozen]`` table while the ECO's change list holds no edit, ``make eco``
ends with the guard that holds the two together, and the pending row of
``frozen`` is gone. Nothing that the layout reads changed.

The rebuild
-----------

The flow reached the GDS in under five minutes. ``make eco`` found no
endpoint under zero slack at 8.138 ns and copied the base through, and its
change list reads::

    No endpoint is under 0.0 ns of setup or 0.0 ns of hold in any scene (timing_base.rpt).
    No change: cells added 0, resized 0, rewired 0, moved 0, nets rerouted 0.

``make eco-guard`` printed ``eco-guard: 0 edits, signoff/cse_eco.toml: no
edit, so no [frozen] table``. ``make release-checksums`` on this build gave
the GDS, DEF, netlists and SPEF of both revisions the same SHA-256 sums as
release 1.0 (run 15), so the layout is unchanged.

Sign-off
--------

The two release runs ran side by side with ``-j 6`` each, next to other
jobs on the machine, and took about 65 minutes. Revision A (run 16a)::

    PASS  rtl          7 of 7 items passed, 3510 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 120 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

Revision B (run 16b)::

    N/A   frozen       the configuration freezes nothing
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 116 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

Revision B's faults include the new ``eco_edits_unfrozen``, which planted
three rewired cells in a copy of the built change list: "the command
exited with 2 and printed 'eco-guard FAILED'". Every figure of both runs
equals run 15's: setup +1.422 ns (A) and +1.139 ns (B) at slow in func,
hold +0.083 ns at fast (shift and capture), 44.3 and 45.2 mW, drop
0.687 and 0.711 mV.

Own checks
----------

``make signoff`` then ran the own checks on the same build, and all of
them passed, with ``make signoff`` ending with exit 0:

- scan shift through all eight chains (``SCAN PASS: 8 chains``);
- four-state runs on the RTL and the synthesized netlist (``XCHECK PASS:
  539 cycles``);
- clock check of both revisions: core_clk insertion 2.518 to 2.663 ns at
  slow (skew 0.145 ns) and 1.067 to 1.125 ns at fast, and every SRAM's
  input flops 0.754 to 0.998 ns after its A_CLK at slow;
- timing models of both revisions, 735 arcs at each corner within
  tolerance;
- the stricter antenna deck on the final GDS: ``PASS: 0 items, none over
  the kit's limit``.

The hold report on sign-off's fast parasitics gave +0.098 ns in func and
+0.082 ns in shift and capture, the same endpoints as in run 15.

The kit's extra rules
---------------------

A release run of over 10,000 cells leaves the kit's extra DRC rules out
(590 rules ran in 16a and 16b). Run 16c ran ``signoff run
signoff/cse.toml --only drc -j 6 --out build/signoff/cse-drc-extra``
without ``--release`` on the same GDS::

    PASS  drc          3 of 3 items passed, 4220 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules and found no marker. A first try of the same run
with ``-j 1`` ran the whole deck in one process and had not ended after
115 minutes, so it was stopped and started again with ``-j 6``.

The drc check notes in every run that density was not checked. The block
carries no metal fill, and the chip checks density after its own fill.

The ECO stage at the release commit
-----------------------------------

The ECO probe (run 17) changed the stage after run 16 was built. It logs
every edit that it tries and takes ``ECO_ALLOW_MISSES``, which only the
probe sets. ``make eco`` at commit ae5224e on run 16's build reran the
stage and again printed the change list above and ``eco-guard: 0 edits,
signoff/cse_eco.toml: no edit, so no [frozen] table``. Its final database,
DEF, netlist, SPEF and GDS are equal to the base's byte for byte, and the
equivalence proof of the final netlist passed.

Worst setup paths
-----------------

``make setup-paths SETUP_RUN=build/signoff/cse`` (and ``.../cse-eco``)
took the ten worst setup endpoints of each mode at slow from each run's
own endpoint slacks, and timed each one's worst path again on the run's
layout, parasitics and applied constraints. Every slack agreed with the
run's within 1 ps, as the script requires. Depth counts the cells between
the launching register's output and the endpoint. The clock columns give
each edge's arrival at the launching and the capturing cell's clock pin,
with the 5% derates, so a late launch costs the path. For the lockup
latch, which passes its data while the clock is low, the launch column
gives the rising arrival at its clock pin, and the path itself starts
half a period later.

The worst path of func, in both revisions, runs from the PBCH equalizer's
``sum_energy`` flag through the operand select of the 26-bit adder that
synthesis shares between ``x`` and ``hold``, and then through 49 cells of
ripple carry into ``hold[25]``. Its launch clock arrives 0.25 ns after the
capture clock, the derates on a tree of 2.5 ns, of which reconvergence
gives 0.14 ns back. A faster adder on that path, or a shorter clock tree
with less derated insertion, would move it, but the next nine endpoints
(PSS magnitude, front-end filter, accumulator read-modify-write) lie
within 0.06 ns of it, so the worst slack would gain little until they
move too.

Shift and capture run at 20 ns. Their worst path is the hop from the
lockup latch into the first flop of the core tree's chain, with no logic
between. The next endpoints have 9.0 ns of slack in shift and 8.8 ns in
capture, where the resets' recovery follows. These two modes gave the same
ten endpoints in both revisions.

The script's slack comparison was seen to fail once on a bad input: with
the fifth endpoint's slack in a copy of run 15a's endpoint list changed
from 1.445848 to 1.400000 ns, it stopped with this line::

    setup-paths FAILED: u_pss_accum/g_engine[1].u_rmw.res_word[54]$_DFFE_PP_/D has slack 1.4458478858614399 here and 1.400000 in the run

Revision A, func at slow (core_clk 8.421 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start
     - End
     - Depth
     - Launch clock (ns)
     - Capture clock (ns)
   * - +1.422
     - setup
     - ``u_pbch/u_equalizer.sum_energy$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.hold[25]$_DFFE_PP_/D``
     - 49
     - core_clk 2.733
     - core_clk 2.481
   * - +1.425
     - setup
     - ``u_pss_corr/absolute_q[1]$_DFF_P_/Q``
     - ``u_pss_corr/magnitude[19]$_DFF_P_/D``
     - 42
     - core_clk 2.76
     - core_clk 2.490
   * - +1.433
     - setup
     - ``u_pbch/u_equalizer.operand_a_h[1]$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.product_a[22]$_DFFE_PP_/D``
     - 32
     - core_clk 2.721
     - core_clk 2.475
   * - +1.443
     - setup
     - ``u_front_end/filter_q_pass$_DFF_PN0_/Q``
     - ``u_front_end/inner[20]$_DFF_P_/D``
     - 36
     - core_clk 2.7
     - core_clk 2.493
   * - +1.446
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[54]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.557
   * - +1.447
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[55]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.559
   * - +1.460
     - setup
     - ``u_pss_corr/absolute_q[1]$_DFF_P_/Q``
     - ``u_pss_corr/magnitude[18]$_DFF_P_/D``
     - 41
     - core_clk 2.76
     - core_clk 2.490
   * - +1.460
     - setup
     - ``u_front_end/filter_q_pass$_DFF_PN0_/Q``
     - ``u_front_end/inner[21]$_DFF_P_/D``
     - 37
     - core_clk 2.7
     - core_clk 2.493
   * - +1.471
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[18]$_DFFE_PP_/D``
     - 34
     - core_clk 2.839
     - core_clk 2.543
   * - +1.483
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[24]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.548

Revision B, func at slow (core_clk 8.138 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start
     - End
     - Depth
     - Launch clock (ns)
     - Capture clock (ns)
   * - +1.139
     - setup
     - ``u_pbch/u_equalizer.sum_energy$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.hold[25]$_DFFE_PP_/D``
     - 49
     - core_clk 2.733
     - core_clk 2.481
   * - +1.142
     - setup
     - ``u_pss_corr/absolute_q[1]$_DFF_P_/Q``
     - ``u_pss_corr/magnitude[19]$_DFF_P_/D``
     - 42
     - core_clk 2.76
     - core_clk 2.490
   * - +1.150
     - setup
     - ``u_pbch/u_equalizer.operand_a_h[1]$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.product_a[22]$_DFFE_PP_/D``
     - 32
     - core_clk 2.721
     - core_clk 2.475
   * - +1.160
     - setup
     - ``u_front_end/filter_q_pass$_DFF_PN0_/Q``
     - ``u_front_end/inner[20]$_DFF_P_/D``
     - 36
     - core_clk 2.7
     - core_clk 2.493
   * - +1.163
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[54]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.557
   * - +1.164
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[55]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.559
   * - +1.177
     - setup
     - ``u_pss_corr/absolute_q[1]$_DFF_P_/Q``
     - ``u_pss_corr/magnitude[18]$_DFF_P_/D``
     - 41
     - core_clk 2.76
     - core_clk 2.490
   * - +1.177
     - setup
     - ``u_front_end/filter_q_pass$_DFF_PN0_/Q``
     - ``u_front_end/inner[21]$_DFF_P_/D``
     - 37
     - core_clk 2.7
     - core_clk 2.493
   * - +1.188
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[18]$_DFFE_PP_/D``
     - 34
     - core_clk 2.839
     - core_clk 2.543
   * - +1.200
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[24]$_DFFE_PP_/D``
     - 33
     - core_clk 2.839
     - core_clk 2.548

Both revisions, shift at slow (scan_clk 20 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start
     - End
     - Depth
     - Launch clock (ns)
     - Capture clock (ns)
   * - +8.048
     - setup
     - ``scan_lockup_0/Q``
     - ``u_front_end/even_i[1][0]$_SDFF_PP0_/SCD``
     - 0
     - scan_clk 3.473
     - scan_clk 2.997
   * - +9.004
     - latch setup
     - ``u_sample_cdc/rf_live$_DFF_PN0_/Q``
     - ``scan_lockup_0/D``
     - 0
     - scan_clk 3.478
     - scan_clk 3.276
   * - +12.594
     - output setup
     - ``u_pss_accum/g_root[1].u_peak.slot_mantissa[3][8]$_DFFE_PN0P_/Q``
     - ``scan_out[5]``
     - 4
     - scan_clk 3.368
     - scan_clk 3.324
   * - +12.654
     - setup
     - ``u_pbch/u_equalizer.sum_energy$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.hold[25]$_DFFE_PP_/D``
     - 49
     - scan_clk 3.299
     - scan_clk 2.993
   * - +12.657
     - setup
     - ``u_pss_corr/absolute_q[1]$_DFF_P_/Q``
     - ``u_pss_corr/magnitude[19]$_DFF_P_/D``
     - 42
     - scan_clk 3.327
     - scan_clk 3.003
   * - +12.658
     - setup
     - ``st_ready``
     - ``u_pkt_ctrl/u_status.aborted_detail[0]$_DFFE_PN0P_/D``
     - 18
     - input port
     - scan_clk 2.991
   * - +12.660
     - setup
     - ``st_ready``
     - ``u_pkt_ctrl/u_status.aborted_detail[1]$_DFFE_PN0P_/D``
     - 18
     - input port
     - scan_clk 2.991
   * - +12.664
     - setup
     - ``st_ready``
     - ``u_pkt_ctrl/u_status.aborted_detail[2]$_DFFE_PN0P_/D``
     - 18
     - input port
     - scan_clk 2.990
   * - +12.665
     - setup
     - ``u_pbch/u_equalizer.operand_a_h[1]$_DFFE_PP_/Q``
     - ``u_pbch/u_equalizer.product_a[22]$_DFFE_PP_/D``
     - 32
     - scan_clk 3.287
     - scan_clk 2.988
   * - +12.675
     - setup
     - ``u_front_end/filter_q_pass$_DFF_PN0_/Q``
     - ``u_front_end/inner[20]$_DFF_P_/D``
     - 36
     - scan_clk 3.266
     - scan_clk 3.005

Both revisions, capture at slow (scan_clk 20 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Start
     - End
     - Depth
     - Launch clock (ns)
     - Capture clock (ns)
   * - +8.048
     - setup
     - ``scan_lockup_0/Q``
     - ``u_front_end/even_i[1][0]$_SDFF_PP0_/SCD``
     - 0
     - scan_clk 3.473
     - scan_clk 2.997
   * - +8.846
     - recovery
     - ``core_rst_n``
     - ``u_pkt_ctrl/beat_header$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.966
   * - +8.846
     - recovery
     - ``core_rst_n``
     - ``u_sss/best_metric[0]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.966
   * - +8.846
     - recovery
     - ``core_rst_n``
     - ``u_sss/best_metric[6]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.966
   * - +8.846
     - recovery
     - ``core_rst_n``
     - ``u_sss/best_metric[5]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.966
   * - +8.847
     - recovery
     - ``core_rst_n``
     - ``u_sss/best_metric[7]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.966
   * - +8.847
     - recovery
     - ``core_rst_n``
     - ``u_sss/best_metric[8]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.967
   * - +8.847
     - recovery
     - ``core_rst_n``
     - ``u_sss/intake_write_row[3]$_DFFE_PN0P_/RESET_B``
     - 24
     - input port
     - scan_clk 2.967
   * - +8.864
     - recovery
     - ``core_rst_n``
     - ``u_pbch/slot_complete[7]$_DFFE_PN0P_/RESET_B``
     - 19
     - input port
     - scan_clk 2.963
   * - +8.878
     - recovery
     - ``core_rst_n``
     - ``u_pbch/slot_folded[0][2]$_DFFE_PN0P_/RESET_B``
     - 19
     - input port
     - scan_clk 2.975
