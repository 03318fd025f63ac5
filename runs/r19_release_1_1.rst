Runs 19 to 21: the builds of release 1.1 and the release runs of both revisions
===============================================================================

Release 1.1 is the clock-gated layout of run 18d. Run 19 rebuilt it from a
clean checkout of commit 2edaa04 and signed off both revisions with
``--release``. The machine that ran it was replaced before all of run 19's
results had been read, and its build folder went with it, so run 20 rebuilt
the same from a clean checkout of commit b2ce5a7 on the new machine. The
commits between the two change only documents and layout pictures, and
run 20's DEF and GDS are run 19's byte for byte. Every figure below names
the run that gave it.

Before the release runs
-----------------------

A build of commit cbb24a2 (run 18d's sources) went through ``make gds
views stage-timing`` and ``make eco views-eco``. Its views of both
revisions were committed (commit 4eadb06), and ``signoff run
signoff/cse.toml --record`` and ``signoff run signoff/cse_eco.toml
--record``, each with ``--only bench,size,placement,routing,power,slack,
constrained,exceptions,goals``, wrote the figures of that build into
``runs/signoff.csv`` (commit 2edaa04). A ``--record`` run can't be a
release run, so the release runs came after.

Run 19
------

``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 2edaa04. The DEF and GDS had the SHA-256 sums
83fb9926... and 10ff69bd..., the same as the build of commit cbb24a2, so
the committed views and the recorded figures belong to this layout. The
ECO at 8.138 ns found no endpoint to mend and copied the base through.
Both release runs passed:

========== ============================================ ===================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================
A          run 19a, ``signoff run signoff/cse.toml      **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
B          run 19b, ``signoff run signoff/cse_eco.toml  **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
========== ============================================ ===================================================

Of the own checks that ``make signoff`` runs after the two sign-off runs,
these were read before the machine was replaced: the scan shift through
the eight chains (``SCAN PASS: 8 chains``), the four-state runs
(``XCHECK PASS``), the clock check with every SRAM clock lead in its
window, and the timing models of both revisions (735 arcs at each corner).
The stricter antenna deck was still running, the extra-rules DRC run had
started, and the setup paths had not been taken; none of their results
was read. Run 20 gives them.

Sign-off's rtl check of run 19 rested 181 of its 31,318 compare points on
20,000 random cycles.

Run 20
------

The same command on a clean checkout of commit b2ce5a7, on the new
machine. The flow reached the GDS in about three minutes, and its DEF and
GDS have run 19's sums (``make release-checksums`` gives the table in the
release notes). The ECO again printed::

    No endpoint is under 0.0 ns of setup or 0.0 ns of hold in any scene (timing_base.rpt).

The two release runs ran side by side with ``-j 6`` each and took about 50
minutes. Their last lines::

    PASS  rtl          7 of 7 items passed, 2965 s
            note: not a full proof: 208 of 31318 compare points rest on 20000 random cycles (u_front_end.derotated_i[0], u_front_end.inner[10], u_front_end.inner[11] and 205 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 105 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pss_sample_cycles=96 bench_pss_lanes=2 bench_pbch_fold_cycles=240 synth_cells=41373 die_area_um2=4.3361e+06 core_area_um2=4.2445e+06 cell_area_um2=1.0198e+06 wire_length_um=3.1605e+06 power_mw=30.085 period_ns=8.421 setup_slack_ns=1.0401 hold_slack_ns=0.05227 timed_endpoints=63861 exceptions=18 excepted_endpoints=106 max_delays_ns=8.421 pss_lane_cycles=192
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    N/A   frozen       the configuration freezes nothing
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=30.543 period_ns=8.138 setup_slack_ns=0.75708 hold_slack_ns=0.05227 ...
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

Every figure of the two runs equals run 19's, but for the rtl check's
random points: 208 in run 20 against 181 in run 19, on the same netlist.
How many points the check settles by proof differs between runs, not
between designs. The equivalence checker's proofs (``make equiv``) cover
the whole netlist: each unit against its RTL, then the placed netlist
against the joined one.

Slack in ns at the slow, typical and fast corners, from the runs' slack
check:

============================ ========================= =========================
Mode, check                  Revision A (8.421 ns)     Revision B (8.138 ns)
============================ ========================= =========================
func, setup                  +1.040 / +2.599 / +3.141  +0.757 / +2.316 / +2.858
func, hold                   +0.204 / +0.135 / +0.070  the same
shift and capture, setup     +7.448 / +8.252 / +8.689  the same
shift and capture, hold      +0.204 / +0.135 / +0.052  the same
============================ ========================= =========================

Power at the workload run, from the power check: revision A 30.085 mW
(sequential 18.39, clock network 8.58, combinational 1.57, macros 1.55),
revision B 30.543 mW (18.64, 8.78, 1.57, 1.56). The static drop was
0.569 mV (0.047%) in both. The integration notes give the power per unit
and the trees.

Own checks
----------

``make signoff`` ran the own checks of run 20 on the same build:

- scan shift through all eight chains of 1,203 and 1,204 flops
  (``SCAN PASS: 8 chains``);
- four-state runs on the RTL and the synthesized netlist (``XCHECK PASS:
  539 cycles, 8 status beats, no unknown control output``);
- clock check of both revisions: core_clk insertion 2.073 to 2.284 ns at
  slow (skew 0.211 ns) and 0.891 to 0.982 ns at fast (skew 0.090 ns),
  rf_clk 1.109 to 1.148 ns at slow, and every SRAM's input flops 0.787
  to 0.990 ns after its A_CLK at slow (``PASS: every macro's input flops
  0.75 to 1.0 ns after its A_CLK``);
- timing models of both revisions, 735 arcs at each corner within
  tolerance;
- the stricter antenna deck on the final GDS: ``PASS: 0 items, none over
  the kit's limit``, then ``own checks PASSED``.

``make signoff`` ended with exit 0.

The hold report on sign-off's fast parasitics gave +0.072 ns in func and
+0.054 ns in shift and capture, 2 ps above the slack check's figures, at
the same endpoint: the RE skid buffer's first entry from ``re_data[27]``.
The ten worst hold endpoints of func are the skid buffer's entries from
``re_data`` and one SRAM data input (``u_pss_bank2`` ``A_DIN[54]``,
+0.078 ns).

Runs 21a and 21b: the release runs with the power row pending
-------------------------------------------------------------

Revision B's power miss is listed in ``signoff/pending`` as a row of the
project's own, ``power-target:revision-B``, whose key names no
configuration, so it covers no check. To be sure that the release bars
take it, runs 21a and 21b repeated ``signoff run signoff/cse.toml -j 6
--release`` and ``signoff run signoff/cse_eco.toml -j 6 --release`` side
by side on run 20's build (checkout of commit b2ce5a7) with that row in
``signoff/pending``. They took 43 minutes and ended::

    figures: ... power_mw=30.085 period_ns=8.421 setup_slack_ns=1.0401 hold_slack_ns=0.05227 ...
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    figures: ... power_mw=30.543 period_ns=8.138 setup_slack_ns=0.75708 hold_slack_ns=0.05227 ...
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

Every figure equals run 20's, and the rtl check again rested 208 compare
points on random cycles. A row keyed to one of the two configurations
must name one of its checks, and the run refuses the file otherwise; that
was seen with ``cse-eco:power_target``.

Continuous integration
----------------------

``.ci/run`` on another clean checkout of commit b2ce5a7, with an empty
``HOME``, ran beside run 20's own checks: the unit tests, ``signoff run
signoff/cse.toml --only lock,design,bench,coverage,mutants`` (5 passed)
and ``make ci-flow`` with the unit and placed-netlist equivalence proofs,
the early check and the floorplan check. It ended with ``3 passed, 0
failed`` and exit 0.

The kit's extra rules
---------------------

A release run of over 10,000 cells leaves the kit's extra DRC rules out
(590 rules ran in each release run). Run 20c ran ``signoff run
signoff/cse.toml --only drc -j 3 --out build/signoff/cse-drc-extra``
without ``--release`` on run 20's GDS, beside the own checks::

    PASS  drc          3 of 3 items passed, 5714 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules and found no marker. The block carries no metal
fill, and the chip checks density after its own fill.

Worst setup paths
-----------------

``make setup-paths SETUP_RUN=build/signoff/cse`` (and ``.../cse-eco``)
took the ten worst setup endpoints of each mode at slow from runs 20a and
20b, and timed each one's worst path again on the run's layout,
parasitics and applied constraints. Every slack agreed with the run's
within 1 ps. Depth counts the cells between the launching register's
output and the endpoint; the clock columns give each edge's arrival at
the launching and the capturing cell's clock pin, with the 5% derates.

The worst path of func, in both revisions, is the PSS accumulator's
read-modify-write in engine 1 (``report_checks`` on run 20a's layout and
parasitics). ``add_use_read`` selects the SRAM word as the adder's
operand. Its fan-out takes 1.9 ns through two inverters, a multiplexer and
five buffers before the carry logic, the carry logic 3.0 ns through 17
cells, and the carry's own fan-out 0.8 ns more before the result
multiplexer of ``res_word[51]``, whose scan flop asks 0.40 ns of setup.
The launch clock arrives 0.19 ns after the capture clock, but 0.16 ns of
that is the derates on the shared part of the tree, which reconvergence
gives back, so the clock costs the path 0.03 ns. Copies of the select
register beside its loads would save most of the 1.9 ns, and a faster
adder some of the 3.0 ns; the other nine of the ten endpoints are the
read-modify-write in engines 1 to 3, within 0.17 ns of it.

Shift and capture run at 20 ns. Their worst path is the hop from the
lockup latch into ``u_pbch/u_equalizer.product_b[19]``, with no logic
between. Shift's next endpoints are the latch's own input (+9.027 ns) and
then the func paths above with 20 ns to spend; capture's are the resets'
recovery (+7.981 ns).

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
   * - +1.040
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[51]$_DFFE_PP_/D``
     - 31
     - core_clk 2.315
     - core_clk 2.126
   * - +1.065
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[50]$_DFFE_PP_/D``
     - 31
     - core_clk 2.315
     - core_clk 2.126
   * - +1.131
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - core_clk 2.325
     - core_clk 2.106
   * - +1.134
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[9]$_DFF_P_/D``
     - 30
     - core_clk 2.325
     - core_clk 2.139
   * - +1.145
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[62]$_DFF_P_/D``
     - 33
     - core_clk 2.325
     - core_clk 2.106
   * - +1.158
     - setup
     - ``u_pss_accum/g_engine[3].u_rmw.res_word[62]$_DFFE_PP_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - core_clk 2.377
     - core_clk 2.100
   * - +1.177
     - setup
     - ``u_pss_accum/u_pss_bank3.rdata[61]$_DFF_P_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[49]$_DFF_P_/D``
     - 32
     - core_clk 2.28
     - core_clk 2.100
   * - +1.181
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[24]$_DFF_P_/D``
     - 30
     - core_clk 2.325
     - core_clk 2.134
   * - +1.188
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[18]$_DFF_P_/D``
     - 32
     - core_clk 2.325
     - core_clk 2.135
   * - +1.212
     - setup
     - ``u_pss_accum/u_pss_bank3.rdata[61]$_DFF_P_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[29]$_DFF_P_/D``
     - 31
     - core_clk 2.28
     - core_clk 2.137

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
   * - +0.757
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[51]$_DFFE_PP_/D``
     - 31
     - core_clk 2.315
     - core_clk 2.126
   * - +0.782
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[50]$_DFFE_PP_/D``
     - 31
     - core_clk 2.315
     - core_clk 2.126
   * - +0.848
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - core_clk 2.325
     - core_clk 2.106
   * - +0.851
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[9]$_DFF_P_/D``
     - 30
     - core_clk 2.325
     - core_clk 2.139
   * - +0.862
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[62]$_DFF_P_/D``
     - 33
     - core_clk 2.325
     - core_clk 2.106
   * - +0.875
     - setup
     - ``u_pss_accum/g_engine[3].u_rmw.res_word[62]$_DFFE_PP_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - core_clk 2.377
     - core_clk 2.100
   * - +0.894
     - setup
     - ``u_pss_accum/u_pss_bank3.rdata[61]$_DFF_P_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[49]$_DFF_P_/D``
     - 32
     - core_clk 2.28
     - core_clk 2.100
   * - +0.898
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[24]$_DFF_P_/D``
     - 30
     - core_clk 2.325
     - core_clk 2.134
   * - +0.905
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[18]$_DFF_P_/D``
     - 32
     - core_clk 2.325
     - core_clk 2.135
   * - +0.929
     - setup
     - ``u_pss_accum/u_pss_bank3.rdata[61]$_DFF_P_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[29]$_DFF_P_/D``
     - 31
     - core_clk 2.28
     - core_clk 2.137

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
   * - +7.448
     - setup
     - ``scan_lockup_0/Q``
     - ``u_pbch/u_equalizer.product_b[19]$_DFFE_PP_/SCD``
     - 1
     - scan_clk 2.786
     - scan_clk 2.529
   * - +9.027
     - latch setup
     - ``u_sample_cdc/entry_q[1][3]$_DFFE_PP_/Q``
     - ``scan_lockup_0/D``
     - 0
     - scan_clk 2.805
     - scan_clk 2.583
   * - +12.272
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[51]$_DFFE_PP_/D``
     - 31
     - scan_clk 2.795
     - scan_clk 2.560
   * - +12.297
     - setup
     - ``u_pss_accum/g_engine[1].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[1].u_rmw.res_word[50]$_DFFE_PP_/D``
     - 31
     - scan_clk 2.795
     - scan_clk 2.560
   * - +12.363
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - scan_clk 2.805
     - scan_clk 2.540
   * - +12.366
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[9]$_DFF_P_/D``
     - 30
     - scan_clk 2.805
     - scan_clk 2.573
   * - +12.377
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_read$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[62]$_DFF_P_/D``
     - 33
     - scan_clk 2.805
     - scan_clk 2.540
   * - +12.390
     - setup
     - ``u_pss_accum/g_engine[3].u_rmw.res_word[62]$_DFFE_PP_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[63]$_DFF_P_/D``
     - 33
     - scan_clk 2.857
     - scan_clk 2.534
   * - +12.409
     - setup
     - ``u_pss_accum/u_pss_bank3.rdata[61]$_DFF_P_/Q``
     - ``u_pss_accum/g_engine[3].u_rmw.sram_wdata[49]$_DFF_P_/D``
     - 32
     - scan_clk 2.759
     - scan_clk 2.534
   * - +12.412
     - setup
     - ``u_pss_accum/g_engine[2].u_rmw.add_use_result$_DFF_PN0_/Q``
     - ``u_pss_accum/g_engine[2].u_rmw.sram_wdata[24]$_DFF_P_/D``
     - 30
     - scan_clk 2.805
     - scan_clk 2.568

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
   * - +7.448
     - setup
     - ``scan_lockup_0/Q``
     - ``u_pbch/u_equalizer.product_b[19]$_DFFE_PP_/SCD``
     - 1
     - scan_clk 2.786
     - scan_clk 2.529
   * - +7.981
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[0][0]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.981
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[0][1]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.981
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[0][3]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.982
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[0][9]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.982
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[1][9]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.983
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[3][5]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.984
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[2][5]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +7.984
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_root[0].u_peak.slot_position[2][9]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.525
   * - +8.010
     - recovery
     - ``core_rst_n``
     - ``u_pss_accum/g_engine[0].u_rmw.sram_addr[3]$_DFFE_PN0P_/RESET_B``
     - 35
     - input port
     - scan_clk 2.468
