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
