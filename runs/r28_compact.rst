Runs 28 to 31: the compact derivative, release 1.4
==================================================

``cse_compact`` puts revision B's function on an outline 21% smaller
than the revisions', with the same keep-out for the PLL, so the placed
cells fill about 60% of the rows against 40% in revision A. The runs
below chose the floorplan at placement and global route, closed the
layout in five full builds, and signed off the last one. Every figure
names the run that gave it. Overflow here is the global router's count of
gcell edges over their adjusted capacity (the capacity less the layer
adjustments it keeps for the detailed router); in every run below each of
those edges still had free tracks, so no edge was over its real
capacity.

Run 28: the floorplan at placement
----------------------------------

Run 28a was the first placement with the plan's floorplan
(``flow/impl/cse_compact.tcl``): five PSS banks in the west column with
120.96 um bands above a 154.86 um pin stretch, the SSS bank and the PBCH
pair in the east column with 177.66 um bands, 72 spare clusters and the
planned reset trees. Its global route estimate (``make compact-timing``)
had 730 edges over by 1,730 tracks. They lay in two places
(``congestion.rpt``, summed by 150 um tiles):

- a column of vertical overflow at x = 0 to 7 um along the west column,
  931 tracks, in the 5.28 um strip between the die edge and the macros;
- the east half of band 2 (between banks 2 and 3) and its mouth, x = 450
  to 900 um, about 700 tracks, mostly horizontal.

The nets in the west strip are the PSS engines' result words
(``g_engine[k].u_rmw.res_word``). The accumulator ORs all five engines'
64-bit results into one word, and placement put that OR tree in band 2,
near the middle of the five banks, so the results of the engines in bands
1 and 3 must pass the macros vertically, and the west strip is shorter for
those near the west edge. The macros block every vertical layer, so only
the strips beside the column carry that traffic.

Five changes were tried, each at placement from the same netlist:

=== ============================================== ============== ============== =========
Run Change                                         Overflow       WNS at 8.138   Kept
=== ============================================== ============== ============== =========
28a plan's floorplan, halos 10 x 20 um             730 / 1,730    +0.665 ns      yes
28b row halo at the macros' long edges 10 um        923 / 2,241    +0.396 ns      no
28c west bands held to 50% density                 7,575 / 25,166 −2.230 ns      no
28d west bands exclusive to their engines, 40 um   about 12,200   −0.192 ns      no
    of the central region added
28e the same without the central strip              about 11,200   −0.797 ns      no
28f routability-driven global placement             791 / 1,663    +0.600 ns      no
=== ============================================== ============== ============== =========

A shorter halo (28b) gave the bands more rows, which filled with more
logic and crowded the macro pins. Holding the bands' density down (28c)
or keeping other logic out of them (28d, 28e) forced the two engines of a
band into rows too few for them, and the horizontal overflow inside the
bands rose ten-fold. Routability-driven placement (28f) moved the count
by 4% and cost 0.065 ns. A 30 um channel west of the column (28g) did not
reach placement: its rows, kept free of cells, left the spare planner no
place within reach of the channel's points. Run 28a's floorplan was kept,
and the question went to the global and detailed routes of run 29.

Run 29: full builds
-------------------

========== ============================================= ============= ======= =========== =========== ===============
Run        Change                                        Global route  DRC     Setup       Hold        SRAM leads, slow
========== ============================================= ============= ======= =========== =========== ===============
29a        run 28a's floorplan to GDS                    857 / 1,806   0       +1.054 ns   +0.052 ns   0.739 to 0.986 ns
29b        SRAM clock aim 0.84 to 1.02 ns                927 / 1,801   0       +1.062 ns   +0.060 ns   0.781 to 0.993 ns
29c        design repair with 20% margins, and again     1,374 / 2,761 0       +0.388 ns   +0.064 ns   0.780 to 0.991 ns
           on the global routes
29d        a setup repair after that on the global       1,380 / 2,791 0       +0.944 (gr) +0.120 (gr) not run
           routes
29e        repair on the global routes with -case_ports  1,380 / 2,791 0       +0.943 ns   +0.067 ns   0.783 to 0.988 ns
29f        repair on the global routes with scan_en free 1,427 / 2,871 0       +0.941 ns   +0.066 ns   0.783 to 0.984 ns
========== ============================================= ============= ======= =========== =========== ===============

Setup is at slow for core_clk at 8.138 ns and hold the worst of the
three modes at fast, from the route stage's report (nominal extraction,
``route/timing_8.138.rpt``), except where marked as a global-route
estimate (gr). Global route is after the last hold repair of the stage.
The DRC column is the router's count.

Run 29a routed clean, and sign-off (whole run, 29a) passed every timing,
routing, LVS and drop check, with three misses. Eleven result words of
the PSS engines, the nets that detour round the west column, had 365 to
369 fF at the slow corner against the library's 300 fF (``electrical``).
The project's clock check found bank 4's A_CLK only 0.739 ns ahead of its
earliest input flop, 0.083 ns below the tree's global-route estimate,
where revision A's leads had lost 0.01 to 0.05 ns. The views had not yet
been committed (``rebuilt``). The stricter antenna deck found 0 items on
its GDS and the port diode check 83 of 83.

Run 29b raised the tree's aim for the leads to 0.84 to 1.02 ns on global
routes, and every routed lead came inside the window. Run 29c added a
design repair with 20% margins on slew and capacitance, and another on
the global routes: the capacitance misses went, but the fanout buffers of
that second repair cost 0.67 ns of setup, and sign-off found two clock
gates' SCE pins at 2.515 ns of slew against 2.507 ns. Run 29d put a setup
repair after it, which won the setup back on the global routes. The SCE
pins hang on the tree of ``scan_en``, which every mode holds constant, so
repair treats those nets as constants. ``-case_ports`` (29e) did not
change that (nine pins at 2.59 ns). Run 29f frees ``scan_en`` for that
repair only, and sign-off's electrical check passed 28 of 28.

Run 30: sign-off of run 29f
---------------------------

Run 30 was ``signoff run signoff/cse_compact.toml --record`` on run 29f's
build, without ``--release``, so the kit's extra DRC rules ran (3 of 3
items, no marker). It passed 30 checks, among them LVS, ``equiv`` and
``rtl`` against the patched RTL, ``electrical`` (28 of 28) and ``ir``,
with 14.19 mW at the workload run, setup +0.907 ns at 8.138 ns and hold
+0.065 ns, and it recorded those figures (``runs/signoff.csv``). It failed
on one fault, ``spare_grid_missing_band``: in sign-off's copy of the
project the placed databases are left out, so the floorplan check that
the fault ran rebuilt the placement and overwrote the damaged DEF, and the
damage went unseen. The fault now runs the check on the placed files as
they stand (``make check-floorplan-as-built``), which fails the spare
reach at 666.3 um on the damaged DEF and passes on the intact one. The
views in ``views/compact/`` and the pictures ``doc/layout_compact.png``
and ``doc/layout_compact_placed.png`` are from this build.

Run 31: release run of all three implementations
------------------------------------------------

Run 31 rebuilt everything from a clean checkout of commit 7833286 beside
the locked limits, with ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release``, in 86 min
43 s on 15 cores, and exited 0:

=========== ================================================ ====================================================
Run         Sign-off                                         Verdict
=========== ================================================ ====================================================
31 (A)      ``signoff run signoff/cse.toml --release``       **SIGNOFF PASS**, 32 passed; not applicable: frozen,
                                                             levels
31 (B)      ``signoff run signoff/cse_eco.toml --release``   **SIGNOFF PASS**, 33 passed (frozen 6 of 6); not
                                                             applicable: levels
31c         ``signoff run signoff/cse_compact.toml           **SIGNOFF PASS**, 32 passed; not applicable: frozen,
            --release``                                      levels
=========== ================================================ ====================================================

``make release-compare RELEASE_FILES=/final/`` found revision A's DEF and
GDS (ae53bd53…, a46aa0da…) and revision B's (60154cd8…, 5c90401a…) equal
to release 1.3's. ``cse_compact``'s DEF (869c8674…) and GDS (327fd457…)
are run 29f's byte for byte, so run 30's figures hold for it, and
sign-off read the same figures again. The last lines of 31c::

    PASS  ir           2 of 2 items passed, 2083 s
            note: static, with ideal supplies: VDD at the 134 points of power.sources; VSS at the 136 points of power.sources
    PASS  rtl          7 of 7 items passed, 2509 s
            note: not a full proof: 180 of 31630 compare points rest on 20000 random cycles (u_front_end.inner[11], u_front_end.inner[12], u_front_end.inner[13] and 177 more)
    PASS  mutants      2 of 2 items passed, 2561 s
    PASS  faults       7 of 7 items passed, 75 s
    figures: ... synth_cells=42329 die_area_um2=3.4363e+06 ... power_mw=14.19 period_ns=8.138 setup_slack_ns=0.90717 hold_slack_ns=0.064759 ...
    SIGNOFF PASS cse_compact: 32 passed; not applicable: frozen, levels

Worst slack per mode of 31c, from sign-off's slack check (ns):

=========================== =========== ======================================================================
Check                       Slack       Path
=========================== =========== ======================================================================
func setup, slow            +0.907      ``u_front_end/filter_q_pass`` to ``u_front_end/inner[20]``
func hold, fast             +0.093      ``g_engine[4].u_rmw.sram_wdata[25]`` to ``u_pss_bank4`` A_DIN[25]
func recovery, slow         +5.568      ``u_core_reset_sync.stage3`` to ``g_engine[4].u_rmw.add_use_result``
func removal, fast          +0.322      ``u_rf_reset_sync.stage3`` to ``u_sample_cdc/write_bin[2]``
shift and capture setup,    +8.267      ``scan_lockup_0`` to ``u_sample_cdc/sample_i[7]`` SCD
slow
shift and capture hold,     +0.065      port ``smp_q[9]`` to ``u_sample_cdc/port_q[9]``
fast
capture removal, fast       +0.102      port ``rf_rst_n`` to ``u_rf_reset_sync.stage2``
=========================== =========== ======================================================================

Power at the workload run (typical corner): 14.19 mW, of which clock
network 5.39, sequential 5.32, combinational 1.95 and macros 1.53 mW.
Static drop: 0.521 mV (0.043%) on VDD at ``clkbuf_0__0666_`` and 0.445 mV
(0.037%) on VSS. Mutants: 27 of 30 and 17 of 20 caught.

The own checks of ``make signoff`` passed on all three: on
``cse_compact`` scan shift through the eight chains, the four-state runs
(539 cycles, no unknown control output), the SRAM clock leads (0.783 to
0.984 ns at slow, 0.338 to 0.420 ns at fast), 735 model arcs within
tolerance at each corner, the stricter antenna deck (0 items), the port
diodes (83 of 83 input ports) and the patched bench on the routed netlist
(stepping 1 passes, stepping 0 stops on the stepping). The reset report
of the same run:

====== ================== ===== ====== ======= ======= ============ ========= ========
Corner Synchronizer       Loads Depth  Buffers Latest  Earliest     Recovery  Removal
====== ================== ===== ====== ======= ======= ============ ========= ========
slow   u_core_reset_sync  1,636 4      236     1.369   1.077        +5.725    +1.295
fast   u_core_reset_sync  1,636 4      236     0.620   0.464        +6.976    +0.506
slow   u_rf_reset_sync    13    2      3       0.547   0.518        +30.440   +0.853
fast   u_rf_reset_sync    13    2      3       0.230   0.216        +31.109   +0.320
====== ================== ===== ====== ======= ======= ============ ========= ========

Latest and earliest are the insertion delays in ns from the synchronizer's
output to its loads; recovery and removal are the worst over those loads,
from the final layout's nominal parasitics with each corner's libraries
(``make compact-reset-report``), so they differ slightly from sign-off's
figures above, which scale the parasitics per corner.
