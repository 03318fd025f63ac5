Floorplan and clocking
----------------------

The block is a 1.5:1 rectangle with the eight SRAMs in two columns, one
against the west edge and one against the east edge below the keep-out for
the baseband PLL in the north-east corner. Each column holds two facing
pairs of macros, and each pair shares a band of logic that opens onto the
central region between the columns. The sample and test pins are on the
west edge below the west column, and the three core_clk links are on the
south edge. The outline was derived from the synthesized netlist at RTL
freeze and is now fixed in ``flow/impl/cse.tcl``, so that spare cells or an
ECO can't move it. ``flow/floorplan.tcl`` derives the bands and the macro
places from that outline and finds the macros by their master and wrapper
names.

Outline
~~~~~~~

Utilization here counts standard cells and macros over the core less the
keep-out, which holds none of our cells. With the core height H, the width
1.5H and the keep-out (H/3)², the usable area is

    A_usable = 1.5 H² − H²/9 = 1.389 H²

and the starting utilization of 52% gives

    H = √(A_synth / (0.52 × 1.389))

where A_synth is the area of the synthesized cells and macros. H is rounded
up to whole rows (3.78 um), W to whole sites (0.48 um), and the keep-out
side up to whole rows, so that it covers a full third of H. The die adds
10.08 um to the core in x and 11.34 um in y for the pins.

For the first synthesis of the complete RTL, with two correlator lanes:

================================ ========================
Quantity                         Value
================================ ========================
synthesized cells                838,425 um²
macros, 8 x 784.48 x 191.34 um   1,200,819 um²
core H x W                       1,682.10 x 2,523.36 um
keep-out side                    563.22 um (H/3 = 560.70)
starting utilization (plan)      51.9%
utilisation_pct (whole core)     48.0%
================================ ========================

Sign-off's ``utilisation_pct`` divides by the whole core, keep-out
included, so it reads 48.0% for the same start. Both figures are given
with their definitions wherever a utilization is quoted. The rounding of H
to whole rows leaves the start a little under 52%.

These figures are the outline of RTL freeze: core 2,523.36 x 1,682.10 um,
die 2,543.52 x 1,704.78 um (4,336,142 um²) and keep-out 563.22 um. The
floorplan script no longer computes them. It reports the starting
utilization of the netlist it is given by the definition above, and stops
when that leaves 50% to 54%, because a netlist that far from the plan
needs a new floorplan rather than the old one. The fault
``tests/faults/floorplan_utilization.patch`` widens the core to 2,880 um,
and ``make outline`` then stops at a starting utilization of 45.12%.

The netlists of later releases start on the same outline: 50.33% for
release 1.1's (775,712 um² of cells) and 50.76% for release 1.2's
(792,700 um²), both inside the band, by ``make outline`` on each
release's synthesized netlist.

Macro columns and bands
~~~~~~~~~~~~~~~~~~~~~~~

A macro is 784.48 x 191.34 um with all its signal pins on Metal2 along
one long edge, which is the south edge in R0. A macro in R0 therefore faces
a band below it, and one in MX faces a band above it.

======== =================================== ============ =====================
Column   Macro, from the top                 Orientation  Pins face
======== =================================== ============ =====================
west     u_pss_bank0                         R0           band 1, south
west     u_pss_bank1                         MX           band 1, north
west     u_pss_bank2                         R0           band 2, south
west     u_pss_bank3                         MX           band 2, north
east     u_pss_bank4                         R0           band 3, south
east     u_sss_bank                          MX           band 3, north
east     u_pbch_ring0                        R0           band 4, south
east     u_pbch_ring1                        MX           band 4, north
======== =================================== ============ =====================

The west column is flush with the west core edge and starts 10 um below the
north edge. The east column is flush with the east core edge and starts
10 um below the keep-out. Between the two pairs of a column there is a
10 um gap, which no pins face. Both columns must fit in the 2H/3 below the
keep-out, so the band width b follows from

    4 × 191.34 + 2b + 10 + 10 ≤ 2H/3

and is rounded down to whole rows. The script stops if b comes out below
90 um, which leaves 50 um of rows between the halos for the read and
write registers of two macros (about 280 flops). For the first synthesis
b is 166.32 um, and each column is 1,118.00 um tall with its gaps, out of
the 1,118.88 um below the keep-out.

Placement rows are cut 10 um from the macros' short edges and 20 um from
their long edges, so no cell sits on the macros' pin access. The columns
leave the central region (954.08 um wide) free over the full height
below the keep-out. Placement puts the accumulator at the mouths of
the west bands, the SSS detector and the PBCH combiner at the mouths of the
east bands, the correlator in the middle and the front end near the sample
pins, by connectivity alone. Read data leaves a macro about 6.8 ns after
the clock at the slow corner, so the first global placement weights every
A_DOUT net eight times. Each read flop then sits at its macro's pins, and
the long wire to the engine comes after the flop, where the whole period is
left.

Keep-out
~~~~~~~~

The keep-out is the square of side H/3 (rounded up to rows) in the
north-east corner of the core. It is a hard placement blockage, and a
routing blockage on Metal1 to Metal5 and TopMetal1 out to the die edge.
The rows inside it are removed, so no rail is drawn there, and the power
grid script stops if any supply shape reaches into it.

Pins
~~~~

Signal pins use Metal2 on the south edge and Metal3 on the west edge.

================================================= ===== ================================================== ===================
Ports                                             Edge  Stretch                                            First synthesis
================================================= ===== ================================================== ===================
rf_clk, rf_rst_n, smp_valid, smp_i, smp_q         west  below the west column, upper half                  y 293 to 555 um
scan_clk, test_mode, scan_en                      west  below the west column, lower half                  y 91 to 283 um
scan_in, scan_out (added by scan insertion)       west  the lowest 60 um, 2.52 um apart                    y 31 to 69 um
st_valid, st_data, st_ready                       south 25% to 38% of the core width                       x 641 to 969 um
core_clk, core_rst_n, re_valid, re_data, re_ready south 44% to 56% of the core width                       x 1,120 to 1,423 um
sb_valid, sb_data, sb_ready                       south 60% of the width to 20 um short of the east column x 1,524 to 1,729 um
================================================= ===== ================================================== ===================

The RE link and core_clk sit at the centre of the south edge, the status
link west of them and the soft-bit link east of them, so the three links
leave in the order of their units.

Spare cells
~~~~~~~~~~~

The next stepping takes the 122.88 MHz ECO and any later fix, and a change
in metal only is the cheapest way. The placement stage
(``flow/spares.tcl``) therefore puts clusters of spare cells on a regular
grid over the whole core, after the incremental global placement and
before legalization. A grid point is skipped where its cluster would touch
a macro with its halo or the keep-out, so the clusters fall in the logic
region, the bands and the central region. The script takes the coarsest
grid at 1.5:1 that gives 1% of the cell area, and the grid steps make it a
little more.

=============================== =============================================
Item                            Value
=============================== =============================================
grid                            13 columns x 9 rows, 194.1 x 186.9 um pitch
clusters                        76 (41 grid points fall on macros or the keep-out)
cells per cluster               14, 43.2 um of one row
spare cells                     1,064, of which 76 flops
area                            12,962 um², 1.26% of the 1,024,875 um² of cells
=============================== =============================================

Each cluster holds, in one row:

============== ===== ================================ ===============
Cell           Count Inputs tied to                    dont_touch
============== ===== ================================ ===============
sg13g2_inv_1   1     tie 0                             yes
sg13g2_inv_4   1     tie 0                             yes
sg13g2_buf_1   1     tie 0                             yes
sg13g2_buf_4   1     tie 0                             yes
sg13g2_nand2_1 1     tie 0                             yes
sg13g2_nor2_1  1     tie 1                             yes
sg13g2_a21oi_1 1     tie 1                             yes
sg13g2_o21ai_1 1     tie 1                             yes
sg13g2_mux2_1  1     tie 2                             yes
sg13g2_dfrbp_1 1     tie 3 (D, CLK and RESET_B)        no
sg13g2_tielo   4     outputs to the groups above       yes, but tie 3
============== ===== ================================ ===============

No tie cell drives more than eight inputs, the library's fanout limit.
Every input is tied low, so the spare flop is held in reset and its
outputs are constant, and every output is left open. The flop is a plain
``sg13g2_dfrbp_1``, placed after scan insertion, so it is in no chain. It
is not dont_touch because the clock tree builder stops on a dont_touch
register. The names are ``spare_c<column>_r<row>_<cell>`` for the gates
and ``spare_c<column>_r<row>_tielo_<group>`` for the ties, with the tie
nets ``spare_c<column>_r<row>_lo_<group>``, so an ECO script finds them by
the prefix ``spare_`` and picks the nearest cluster by its grid place.

The placed netlist with the spares is proved equivalent to the RTL, and
sign-off's structure, crossings, clocks and rtl checks pass with them
without any entry under ``[[allow]]``. The floorplan check counts the
spare flops separately and fails if one of them is in a chain or a
functional flop has no scan twin.

Port diodes
~~~~~~~~~~~

The chip reaches our inputs with long wires on any of Metal1 to Metal5,
and a port's first cell is a gate. After the port buffers are inserted,
``flow/repair.tcl`` puts an ``sg13g2_antennanp`` (``port_diode_<port>``)
on each input port's net, beside the port's first cell, and
legalization places it. There are 83, one for every input, clocks, resets
and scan ports included. The diode adds 2.0154 um² of diffusion to the pin,
which the abstract states (see *Figurine-CSE integration notes*).

Power grid
~~~~~~~~~~

============= ============ ======= ======== ============================================
Layer         Direction    Width   Pitch    Role
============= ============ ======= ======== ============================================
Metal1        east-west    0.44    3.78     rails on the rows
Metal5        east-west    1.0     52.92    straps over the cells, between two rails
Metal5        east-west    2.0     20.16    straps over each SRAM, on its Metal4 supply pins
TopMetal1     north-south  5.0     75.6     straps over the whole core, the block's supply pins
============= ============ ======= ======== ============================================

Metal1 and Metal5 run in the same direction, so the rails join the grid
only through the via stacks under the TopMetal1 straps. Each Metal5 strap
lies midway between two rails and the strap pitch is a whole number of
rows, so no strap covers a stack. The SRAMs' supply pins VDD!, VDDARRAY!
and VSS! are upright Metal4 bars, which the SRAM grid crosses with Metal5
and joins to TopMetal1. Both nets pass check_power_grid after the grid is
built.

The drop is small because the chip's TopMetal2 feeds every TopMetal1
strap. We take 40 mW, twice what a first estimate of the placed design
gave at the slow corner before the clock tree. Over the 3.9 mm² of usable
core that is about 9 mA/mm².
A rail between two straps of its net, 75.6 um apart, carries
9 nA/um² × 3.78 um per micron and drops r·i·L²/8 = 0.31 Ω/um × 34 nA/um ×
75.6² / 8, about 7 uV. A TopMetal1 strap (0.0042 Ω/um) that carried a
75.6 um column over the full height of 1.7 mm from one end would drop
about 4 mV, a third of a percent of 1.2 V.

Feed points
~~~~~~~~~~~

The chip feeds the block from its own TopMetal2 straps, which cross our
TopMetal1 straps at right angles. We assume one VDD and one VSS strap every
300 um, VDD at y = 150 + 300k um and VSS at y = 300 + 300k um, each joined
to every TopMetal1 strap of its net that it crosses. The crossings are the
feed points that sign-off's drop analysis takes as its sources, 184 on VDD
and 154 on VSS, where straps under the keep-out end early. They stand in
``[power]`` of ``signoff/cse.toml``, and ``flow/feed_points.py`` writes
them from the routed DEF, so a new pitch is a matter of one command.

In run 08 the workload drew 44.7 mW, and the worst static drop was
0.46 mV on VDD and 0.61 mV on VSS, 0.04% and 0.05% of 1.2 V against the
limit of 3%. The integration notes give the same pitch to the chip.

Clocks and modes
~~~~~~~~~~~~~~~~

Clocks are created on the ports, and the two root muxes (``cse_clock_mux``)
pick their input by case analysis on ``test_mode``. Each mode has its own
constraints file in ``constraints/``.

======= ========= ======= ====================================== ==========================================
Mode    test_mode scan_en Clocks                                 Timed here
======= ========= ======= ====================================== ==========================================
func    0         0       core_clk 8.421 ns, rf_clk 32.552 ns    functional paths, port budgets, crossings bounded
shift   1         1       scan_clk 20 ns on both trees           scan shift, resets held released
capture 1         0       scan_clk 20 ns on both trees           capture, including hold between the rf and core trees
======= ========= ======= ====================================== ==========================================

Every mode has 5% derates early and late on cells and nets, setup
uncertainty of 3% of the period and hold uncertainty of 0.05 ns. Every
input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.
Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), as the specification's budget table gives them.
In the test modes the tester takes a fifth of the 20 ns period on every
port.

Synthesis and timing repair set ``cse_core_period`` to 8.138 ns before they
read ``cse_func.sdc``, so the base layout keeps the margin that the
122.88 MHz ECO needs. Sign-off reads the file as it stands, at 8.421 ns.

Timing exceptions
~~~~~~~~~~~~~~~~~

==================================== ===================================================== ===================================================================
Paths                                Constraint                                            Reason
==================================== ===================================================== ===================================================================
core_rst_n to its synchronizer       max delay of one core period, no hold                 sampled by the first synchronizer flop, not timed to our clock
rf_rst_n to the rf reset flops       max delay of one core period, no hold                 asserts asynchronously, only its release is synchronized
rf_clk to core_clk and back          max delay of one core period, no hold                 Gray pointers, FIFO words, reset flags and lockup latches crossing
scan_in, scan_out in func            max delay of one core period                          only the tester uses them, in the test modes, which time them
test_mode, scan_en                   case analysis, per mode                               the mode itself
core_rst_n, rf_rst_n in shift        case analysis 1                                       the tester holds the resets released while it shifts
==================================== ===================================================== ===================================================================

The crossings are bounded rather than cut, so that a pointer never arrives
a cycle after the data it qualifies. The scan ports exist only after scan
insertion, so their constraints apply only where the ports are found.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the core_clk and rf_clk trees on the placed
design. Placement had pulled the core root mux to the scan_clk pin on the
west edge, 1,100 um from core_clk, so the script first moves it to the
core_clk pin. The tree builder then works with at most eight sinks a leaf,
because IHP's Liberty fanout limit of 8 holds on clock nets too, a skew
bound of 0.15 ns, buffers only, and no copies of the clock gates. Run 07
gave these trees (latency and skew as the tree builder estimates them at
the slow corner):

======== ===== ======= ====== =============== ======
Tree     Sinks Buffers Levels Latency         Skew
======== ===== ======= ====== =============== ======
core_clk 9,338 1,504   10-12  2.00 to 2.09 ns 86 ps
rf_clk   283   45      4      0.72 to 0.74 ns 17 ps
======== ===== ======= ====== =============== ======

scan_clk has no tree of its own. It reaches both trees through the A1
inputs of the root muxes, over a chain of ``sg13g2_buf_8`` to the core mux
on the south edge.

SRAM clocks
...........

Liberty gives A_DIN and A_ADDR a hold of about 1.05 ns at slow, so A_CLK
has to arrive 0.75 to 1.0 ns before the flops that drive them. The ECO
freezes the tree, so this lead is built into the base. The eight A_CLK
pins are taken off their nets before the tree is built, so the tree
builder never balances them against the flops. Afterwards each pin hangs
on a chain of ``sg13g2_buf_8`` of its own, laid along y from its source
and then along x into its band. The script measures the mean arrival of
the flops that drive each macro, and adds or removes one stage a round
until every lead is in the window. A branch that had to lose a stage and
is still too early takes small buffers (``sg13g2_buf_2``) at its end
instead, one a round.

The six macros on the ungated core clock share one trunk buffer at the
root mux, so that their chains do not load the mux. The PBCH rings sit
behind the PBCH clock gate, whose output comes only about 0.5 ns before
the PBCH flops. They therefore get a copy of that gate
(``u_pbch_u_clock_gate_u_cell_sram``, with the same enable and test
enable), clocked from the same tree net as the original. Every branch
cell is dont_touch, and the ECO must keep it.

Leads after routing and extraction (run 07, ``build/cse/route/timing_8.421.rpt``):

================ ====== ========== ==========
Macro            Stages Lead, slow Lead, fast
================ ====== ========== ==========
u_pss_bank0      3      0.963 ns   0.423 ns
u_pss_bank1      4      0.880 ns   0.388 ns
u_pss_bank2      4      0.924 ns   0.408 ns
u_pss_bank3      4      0.934 ns   0.413 ns
u_pss_bank4      4      0.882 ns   0.387 ns
u_sss_bank       4      0.884 ns   0.384 ns
u_pbch_ring0     1      0.819 ns   0.347 ns
u_pbch_ring1     1      0.803 ns   0.339 ns
================ ====== ========== ==========

The lead shrinks with the delays at the fast corner, and so does the
SRAM's hold (0.41 ns), so the inputs keep their hold at both corners.

Test clock balance
..................

In shift and capture, scan_clk drives both trees. The rf tree is about
1.3 ns shallower than the core tree, and the scan_clk chain to the core
mux adds 0.6 ns more. Before the balance, capture paths from the rf tree
to the core tree missed hold by up to 1.27 ns, and the rf port registers
stood far outside the 0.6 ns that sign-off allows between a port register
and the mean scan_clk arrival. Delay cells
(``sg13g2_dlygate4sd3_1``) on the rf mux's A1 input close the gap, and a
buffer replaces the last delay cell once one overshoots. In run 07 three
delay cells and one buffer put the rf registers at 2.87 ns and the core
registers at 2.91 ns (capture, slow). The functional rf_clk path does not
pass through them.

Repair on the tree
..................

``flow/repair.tcl`` reads all three modes at the slow and fast corners
with the tree built, so port budgets count from the mean arrival. It
gives every switching port a buffer of its own, repairs slew,
capacitance and fanout (the buffer tree of scan_en included), repairs
setup toward 8.138 ns without rebuilding logic, and pads hold to 0.1 ns,
the margin that IHP's SRAM inputs need. ``flow/route.tcl`` repairs hold
once more on the global routes, where the long scan input wires first
show, before antennas, fill and detailed routing.

Scan
~~~~

After the floorplan every flop is replaced by its mux-D twin
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on) under its own name,
and every scan enable joins ``scan_en``. The scan ports are created on the
west edge at the same time. After a first global placement eight chains
are stitched by location:

* Flops are sorted into east-west sweeps over 16 bands of the core, in
  alternate directions, the rf tree's flops first.
* A flop whose output feeds only the data input of one flop of its own tree
  keeps that flop as its chain successor, so synchronizer stages stay in
  order and no first stage drives anything but its second stage.
* The sequence is cut into eight equal shares. A cut that would fall right
  after a synchronizer's first stage moves on by a flop, so no chain ends on
  one. A first stage is a flop whose data input comes from an input port, a
  tie cell or a register of the other tree. For the first synthesis the
  chains hold 1,202 and 1,203 flops.
* Where a chain passes from the rf tree to the core tree, a negative-level
  latch (``sg13g2_dllrq_1``) clocked by the launching flop's clock holds the
  data for half a cycle, whatever the skew between the trees.

Repair builds the buffer tree of ``scan_en``. ``build/cse/place/scan_chains.txt``
lists every chain in shift order, for the shift simulation.
``scripts/check_floorplan.py`` traces each link pin to pin in the placed
DEF.

The compact derivative
----------------------

``cse_compact`` takes revision B's function (the patched RTL, stepping 1)
onto a smaller outline for a cost-down chip. It is a layout of its own,
built for core_clk at 8.138 ns from the first placement, and its settings
are ``flow/impl/cse_compact.tcl``. Revision A's settings
(``flow/impl/cse.tcl``) rebuild release 1.3 byte for byte, and ``make
release-compare`` checks that against ``release/1.3.sha256``.

Outline
~~~~~~~

The outline keeps the 1.5:1 shape and the PLL keep-out, which does not
shrink with the block because the PLL and its guard ring keep their size.
With the keep-out side K fixed at 563.22 um, the core is the smallest
1.5:1 rectangle for which

    A_synth / (1.5 H² - K²) = 0.65

rounded to whole rows and sites. The die adds 10.08 um across and
11.34 um down, half of revision A's margins, and a die-area ceiling of
3,436,400 um² holds it in the locked limits.

================================= =========================================
Quantity                          Value
================================= =========================================
synthesized cells (patched RTL)   792,735 um²
macros                            1,200,819 um²
core H x W                        1,504.44 x 2,256.96 um (398 rows, 4,702 sites)
keep-out side                     563.22 um
starting utilization (plan)       64.76%
utilisation_pct (whole core)      58.7%
die                               2,267.04 x 1,515.78 um, 3,436,335 um²
================================= =========================================

The core's corner must lie on the site and row grid counted from the
die's origin, so the margins are split unevenly: 5.28 um west and
4.80 um east, 7.56 um (two rows) south and 3.78 um north. The south edge
keeps the larger margin because most pins are there. The floorplan stage
stops when a netlist starts outside 63% to 67%.

Columns and bands
~~~~~~~~~~~~~~~~~

Two four-macro columns no longer fit. Below the keep-out there are
941.22 um, and four macros with two bands of 90 um and their gaps need
965.4 um. The five PSS banks therefore stand in the west column, which
also keeps all accumulator traffic on one side, and the SSS bank and the
two PBCH rings stand in the east column below the keep-out.

======== =================== ============ ===================================
Column   Macro, from the top Orientation  Pins face
======== =================== ============ ===================================
west     u_pss_bank0         R0           band 1, south
west     u_pss_bank1         MX           band 1, north
west     u_pss_bank2         R0           band 2, south
west     u_pss_bank3         MX           band 2, north
west     u_pss_bank4         R0           band 3, south, above the pin stretch
east     u_sss_bank          R0           band 4, south
east     u_pbch_ring0        R0           band 5, south
east     u_pbch_ring1        MX           band 5, north
======== =================== ============ ===================================

The 46 west pins (the sample port and rf_clk, the test pins and the 16
scan ports) need a stretch S of their own below the west column, at
2.52 um a pin about 116 um. With a 10 um gap at the top and 10 um between
the pairs, the west column needs

    10 + 5 × 191.34 + 20 + 3b + S ≤ 1,504.44

so b is at most (517.74 - S) / 3. We reserve S = 150 um, and b rounds
down to 120.96 um (32 rows), which leaves S = 154.86 um. Band 3 opens
onto the pin stretch, so engine 4 and the front end share 276 um below
bank 4. In the east column each band fills the room below the keep-out:

    10 + 3 × 191.34 + 2b ≤ 941.22

gives 177.66 um (47 rows), and the column ends 1.9 um above the core's
south edge. The central region between the columns is 687.68 um wide.
Rows are cut 10 um from the macros' short edges and 20 um from their long
edges, as in revision A.

Pins
~~~~

=========================================== ===== ====================================== ======================
Ports                                       Edge  Stretch                                Placed (run 29f)
=========================================== ===== ====================================== ======================
scan_in, scan_out (added by scan insertion) west  from 20 um above the core, 2.52 um     y 27.7 to 65.5 um
scan_clk, test_mode, scan_en                west  64 to 74 um above the core             y 79.4 to 81.1 um
rf_clk, rf_rst_n, smp_valid, smp_i, smp_q   west  78 to 148 um above the core            y 86.1 to 155.0 um
st_valid, st_data, st_ready                 south 25% to 38% of the core width           x 830.9 to 862.6 um
core_clk, core_rst_n, re_valid, re_data,    south 44% to 56% of the core width           x 998.9 to 1,153.4 um
re_ready
sb_valid, sb_data, sb_ready                 south 60% of the width to 20 um short of     x 1,359.8 to 1,456.8 um
                                                  the east column
=========================================== ===== ====================================== ======================

The stretches are heights above the core's south edge (y = 7.56 um) and
shares of the core width from its west edge. The pin placer packs each
group toward its cells within the stretch.

The floorplan check holds all 46 west ports below bank 4's band and the
stretch to at least 46 x 2.52 um (design review D1).

Spare cells
~~~~~~~~~~~

Revision A's rule, the coarsest 1.5:1 grid with 1% of the cell area,
would give a 15 x 10 grid here whose rows miss band 2 altogether, so
banks 2 and 3 would have no spare within about 510 um (D2). The compact
therefore puts one line of clusters along the middle row of every band
(and of the strip below bank 4), close enough along x that the band's
outer rows stay in reach, and a grid over the central region
(``flow/spares_bands.tcl``). Any row point still farther than the reach
then gets a cluster of its own, and the central grid is refined until the
clusters hold 1% of the cell area. The clusters are the same as revision
A's (14 cells, ten kinds and four ties).

=============================== =============================================
Item                            Value
=============================== =============================================
clusters                        72: 5 band strips, a 5 x 10 central grid, 4 for reach
spare cells                     1,008, of which 72 flops
area                            12,280 um², 1.25% of the cells
worst reach                     220.2 um (Manhattan) from a row point to every kind of one cluster
=============================== =============================================

The floorplan check (``make compact-check-floorplan``) fails when any
row point is more than 250 um, Manhattan, from a whole cluster. With the
clusters of band 2 taken out (``tests/faults/spare_grid_missing_band.py``)
the worst point is 666.3 um away and the check fails.

Density and routing
~~~~~~~~~~~~~~~~~~~

The placed cells fill 60.0% of the compact's rows and the routed ones
63.2%, against 39.7% and 41.6% in revision A (``scripts/row_density.py``,
filler cells left out; runs 28a and 29f). Every floorplan idea was judged
at placement by the global route estimate and the placed timing, and the
record of runs 28 and 29 gives each trial. The overflow of the first
placement lay in two places: along the 5.28 um strip between the west
column and the die edge, where the PSS engines' result words pass the
macros on their way to the result select in band 2, and at the mouth of
band 2. Shorter row halos, a density cap on the west bands, exclusive
regions for the engines and routability-driven placement all made it
worse or barely moved it, so the plan's floorplan stands.

The router then cleared both places. On run 29f's global routes 1,427
edges are over their adjusted capacity by 2,871 tracks, but every one of
them still has free tracks, and the detailed route ended with no
violation. What the density did cost was on the long nets. The result
words that detour round the west column reached 369 fF at sign-off's slow
corner against the library's 300 fF, so the compact repairs design with
20% margins on slew and capacitance, and again on the global routes with a
setup repair after it. That second repair runs with ``scan_en`` free,
because each mode holds ``scan_en`` constant and repair would otherwise
take its tree for constant nets, which sign-off still holds to the slew
limit.

The SRAM clock leads are set on global routes as in revision A, but the
west banks' branches run past the crowded band mouths, and the first
build's routed leads came out 0.03 to 0.11 ns below their estimates (bank
4 at 0.739 ns). The compact aims at 0.84 to 1.02 ns, and its routed leads
are 0.783 to 0.984 ns at slow (run 29f, ``make clock-check``).

Port diodes and reset trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact places its port diodes after the repair that buffers the
ports held by case analysis, so every input's own net carries its diode,
``test_mode``'s included (83 of 83, ``make compact-diode-check``), and
its abstract gives every input pin 2.0154 um² of diffusion.

Each synchronized reset gets a planned buffer tree at placement, before
the timing-driven placement and repair (``flow/reset_tree.tcl``). The
loads of the reset net behind the test-mode multiplexer are halved by
place, along the wider side of their spread, into groups of at most
eight, each driven by a buffer at its centre, and the buffers are grouped
the same way until one is left. Leaf buffers are ``sg13g2_buf_4`` and the
others ``sg13g2_buf_8``. The tree's buffers and nets are dont_touch, so
neither repair nor the timing-driven placement strings buffers into it,
and only the wire from the multiplexer to the root buffer stays open to
repair. The port reset (stage 2 and stage 3 into the multiplexer of
``port_rst_n``) reaches three flops only and gets no tree.

================== ====== ======= ======= =================================
Reset              Loads  Depth   Buffers Built by
================== ====== ======= ======= =================================
core, compact      1,636  4       236     ``flow/reset_tree.tcl``
rf, compact        13     2       3       ``flow/reset_tree.tcl``
core, revision A   1,636  5 to 37 396     the repair steps, as released
================== ====== ======= ======= =================================

Depth counts the buffers between the multiplexer's output and a load.
The integration notes give the insertion delay and the recovery and
removal slack at both corners.
