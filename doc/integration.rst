Figurine-CSE integration notes
==============================

Figurine-CSE is delivered as one hard block, ``cse_top``, for the modem's
IHP SG13G2 die. The die of the block is 2,543.52 x 1,704.78 um with the
core 10.08 um in from the east and west edges and 11.34 um from the north
and south edges. A square of 563.22 um in the north-east corner of the
core is kept free for the baseband PLL and its guard ring. The block holds
no cell and no metal of its own there, from Metal1 to TopMetal1. Signals
stay on Metal1 to Metal5, the supplies use Metal5 and TopMetal1, and
TopMetal2 is left to the chip over the whole block.

What the ports do is in *Figurine-CSE interface*, and where they sit is in
the pin table of the floorplan section of the specification.

Supply pins
-----------

Both supplies enter on TopMetal1 straps that run north to south over the
whole core. They are the block's only supply pins.

==== ========= ====== ======================= ======== ======= =====================
Net  Layer     Straps Centre of the first (x) Pitch    Width   Extent (y)
==== ========= ====== ======================= ======== ======= =====================
VDD  TopMetal1 33     66.78 um                75.6 um  5.0 um  11.1 to 1,693.7 um
VSS  TopMetal1 34     28.98 um                75.6 um  5.0 um  10.7 to 1,693.7 um
==== ========= ====== ======================= ======== ======= =====================

The straps east of x = 1,970 um stop at y = 1,128.6 um, at the lower edge of
the keep-out. The SRAMs' array supply (VDDARRAY!) is tied to VDD inside the
block.

Feed points
-----------

We assume that the chip runs its TopMetal2 supply straps east to west
across the block, one VDD and one VSS strap every 300 um, with VDD at
y = 150 + 300k um and VSS at y = 300 + 300k um in block coordinates, and
that a TopVia2 array joins each strap to every TopMetal1 strap of its net
that it crosses. That gives 184 feed points on VDD and 154 on VSS.
Sign-off's static drop analysis takes exactly these points as its sources
(``[power]`` in ``signoff/cse.toml``, written by ``flow/feed_points.py``).

In sign-off run 25a (release 1.2, revision A) the workload drew
14.14 mW, and the worst static drop inside the block was 0.420 mV (0.035%
of 1.2 V) on the worse rail. Revision B drew 14.40 mW with a drop of
0.435 mV (0.036%, run 25b). Release 1.1 drew 30.09 and 30.54 mW with
0.569 mV.

The specification allows 3% of static drop per rail for the whole chip.
The drops of the chip's grid and of the block add, so the chip's own grid
down to the TopVia2 arrays must stay within what is left. A chip grid
coarser than 300 um raises the block's share, and a finer one lowers it.
The block can be placed at any vertical offset against the chip's straps,
because the TopMetal1 straps run the full height of the core.

Clock gating and power
----------------------

The block gates its clocks at two levels. The RTL's own 20 gates
(``cse_clock_gate``) shut whole datapaths, and synthesis puts a gate in
front of every group of at least three registers that share an enable,
which brings the total to 324. Three bits is the least group for which a
gate (30.8 um²) is smaller than the enable multiplexers that it replaces
(16.3 um² a bit). Every gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on its
test enable, so each passes the clock in shift. Since release 1.2 the RTL
gives an enable to every register that used to load in each cycle of its
unit: the correlator's delay line loads once a sample, and the words at
the SRAMs (read data, write data, add-stage operands) load only when their
value is used. Of the 9,733 flops, 9,381 (96.4%) sit behind a gate
(``make gating-report`` on the final netlist):

============== ====== ====== ====== ================ ================
Unit           Flops  Behind Share  Revision B,      Revision B,
                      a gate        release 1.1 (mW) release 1.2 (mW)
============== ====== ====== ====== ================ ================
u_front_end    427    418    97.9%  0.35             0.33
u_pss_corr     2,142  2,027  94.6%  14.86            4.58
u_pss_accum    2,704  2,696  99.7%  3.56             1.10
u_sss          1,513  1,433  94.7%  3.19             2.28
u_pbch         2,297  2,297  100%   6.18             3.81
u_pkt_ctrl     315    278    88.3%  0.38             0.40
u_sample_cdc   329    232    70.5%  0.34             0.32
shared tree                         1.52             1.41
============== ====== ====== ====== ================ ================

The power per unit is sign-off's instance table of the workload run at
8.138 ns (runs 19b and 23b), with each clock buffer counted to the unit
whose flops it drives. In all, sign-off's power check gives:

=================== ==================== ==================== ====================
Part                Release 1.1, B (mW)  Release 1.2, A (mW)  Release 1.2, B (mW)
=================== ==================== ==================== ====================
sequential          18.64                5.29                 5.38
clock network       8.78                 5.43                 5.59
combinational       1.57                 1.89                 1.89
macros              1.56                 1.52                 1.53
total               30.54                14.14                14.40
=================== ==================== ==================== ====================

The correlator is the largest share left: its lanes and head registers
run in every tap cycle (78% of the cycles at the workload run), and the
16-to-1 tap multiplexers add 0.3 mW of combinational power. The
correlator's line, the SRAM words and the engines' add stages together
took about 13 mW in release 1.1 and take under 1 mW now.

The trees that the tree builder made for the gated design:

========= ====== ======= ====== ===================== ============= =========
Clock     Sinks  Buffers Levels Insertion, slow (ns)  Skew, slow    Leaf
                                                      (ns)          buffers
========= ====== ======= ====== ===================== ============= =========
core_clk  9,451  1,906   13     2.223 to 2.462        0.239         1,512
rf_clk    283    68      6      0.972 to 1.023        0.051         54
========= ====== ======= ====== ===================== ============= =========

Insertion and skew are the project's clock check on the routed layout
(flops only, the SRAMs' early branches aside); at fast, core_clk inserts
0.965 to 1.072 ns. Release 1.1's core_clk tree had 1,810 buffers in 14
levels and inserted 2.073 to 2.284 ns, and release 1.0's had 1,514
buffers and 2.518 to 2.663 ns. The 54 more gates of release 1.2 each get a
subtree of their own, which adds buffers and about 0.15 ns of insertion.
The root clock muxes keep the ``sg13g2_mux2_2`` of the RTL: the tree stage
sets the cell and holds it, since release 1.0's repair once cut the core
root to an ``sg13g2_mux2_1`` and added about 0.5 ns. Each SRAM's clock
branch leads the flops that drive the macro by 0.75 to 1.0 ns at slow
(0.781 to 0.985 ns in run 22b).

The trunk is the tree builder's own, and no gate is cloned. ``make
gate-spread`` gives, for each gate with more than 32 flops, the box of its
flops and the gate's distance from their centre. In run 22b no gate's
flops cover more than 17.1% of the core's area (``u_pss_accum``'s RTL
gate, 69 flops over 1,223 x 594 um), so none spans a quarter of the core.
Along one side, 35 of the 67 reach more than a quarter of the core's width
or height, in long, thin boxes: the 64 data flops of one macro along its
784 um pin edge, or the flops of a band between two macros. A clone of such a gate would move the split above the gate, so the
wires out to the far flops would switch in every cycle instead of only in
the cycles that the gate passes, and the tree already meets its skew and
the SRAM leads. We therefore clone none.

Port timing
-----------

Every port budget of the specification counts from the mean arrival of the
clock at the block's registers, not from the clock pin. The chip therefore
times the block's ports with the insertion delay of the block's trees,
which the timing models below carry. In sign-off run 25a the mean
arrivals were:

======== ======= ======== ======== ========
Clock    Mode    Slow     Typical  Fast
======== ======= ======== ======== ========
core_clk func    2.361 ns 1.496 ns 0.995 ns
rf_clk   func    0.969 ns 0.610 ns 0.404 ns
scan_clk shift   2.824 ns 1.773 ns 1.178 ns
scan_clk capture 2.824 ns 1.773 ns 1.178 ns
======== ======= ======== ======== ========

Sign-off's port skew figure (``port_skew_ns``) for the port registers was
0.092 ns. The sample port needs nothing more, because it is
registered on rf_clk as it enters. ``st_ready`` and ``sb_ready`` pass one
mux level before their flops, inside the 4.0 ns budget.

In the test modes scan_clk reaches both trees through the root muxes, and
the block balances the two trees itself, so the tester sees one insertion
delay for every scan port.

Hand-off views
--------------

``make gds views`` builds every view from the routed database, and ``make
views-commit`` copies the abstract, the three timing models and the
constraints as timed into ``views/base/``. The ECO's routed database in
``build/cse-eco/final`` gives the same set with ``make views-eco`` and
``make views-eco-commit``, into ``build/cse-eco/views`` and ``views/eco/``.
The timing models and the constraints are for the functional mode. The test
modes are timed from their own files in ``constraints/``.

======================= ============================================== =========================== ==========
File (build/cse)        Content                                        Corner                      Parasitics
======================= ============================================== =========================== ==========
final/cse_top.gds       layout with the kit's cell and SRAM layouts
final/cse_top.def       routed layout, as sign-off reads it
views/cse_top.v         netlist with scan and the lockup latch
views/cse_top_pg.v      the same netlist with VDD and VSS on each cell
views/cse_top.lef       abstract: outline, pins with antenna figures,
                        every layer in use blocked
views/cse_top_slow.lib  timing model                                   1.08 V, 125 C               max RC
views/cse_top_typ.lib   timing model                                   1.2 V, 25 C                 nominal
views/cse_top_fast.lib  timing model                                   1.32 V, -40 C (SRAMs -55 C) min RC
views/cse_top_slow.spef parasitics of the routed block                 slow                        max RC
views/cse_top_typ.spef  parasitics of the routed block                 typical                     nominal
views/cse_top_fast.spef parasitics of the routed block                 fast                        min RC
views/cse_top.sdc       functional constraints as timed on the tree    slow                        max RC
======================= ============================================== =========================== ==========

Each timing model is written in a session that loads only its own corner's
libraries and parasitics, so that a fast model never carries slow delays.
It is written from the functional constraints without their
``set_driving_cell`` line, because a model can count the port driver into
every arc. The constraints as timed (``cse_top.sdc``) keep the drivers and
name the register clock pins that the port budgets count from.

Parasitics
~~~~~~~~~~

The kit's reference extraction rules for OpenRCX are nominal only, so one
extraction is made and the corners are derived from it. The slow file
scales every capacitance by 1.12 and the fast file by 0.88 (the
``*C_UNIT`` line), and resistance stays nominal. That is the spread of the
kit's max and min rule sets about their own nominal set, about 11% in total
capacitance over their tables, and it is how sign-off derives its max and
min corners too. We do not extract with those sets directly, because their
nominal set does not agree with the reference rules (its table capacitances
are a median 1.9 times the reference ones). A routed folder that holds a
corner's own extraction (``cse_top_slow.spef``, say) is taken as it is.

The models carry the clock insertion delay at their clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's
tree must allow for. For a rising edge at zero input slew, read from the
first entry of each table in the committed Liberty files, they are (in ns):

==================== ======== ============== ============== ==============
Implementation       Clock    Slow           Typical        Fast
==================== ======== ============== ============== ==============
revisions A and B    core_clk 1.303 to 2.312 0.817 to 1.445 0.536 to 0.947
revisions A and B    rf_clk   0.864 to 0.909 0.535 to 0.573 0.354 to 0.381
cse_compact          core_clk 1.137 to 2.178 0.707 to 1.354 0.464 to 0.875
cse_compact          rf_clk   0.884 to 0.930 0.555 to 0.586 0.374 to 0.395
==================== ======== ============== ============== ==============

The falling-edge tables differ from these by up to 0.12 ns. Revisions A and B have
the same figures because the ECO touched no clock net.

The earliest core_clk sinks are the SRAM clock pins, which the tree feeds
up to 1 ns ahead of the flops. These figures carry no derate. The delay
arcs of the models carry none either, since the chip's timer derates them
like any cell, while their setup and hold values already hold the block's
5%. The chip's constraints must therefore derate cell delays by 5% as the
block's do, and must not derate timing checks (``-cell_check``) on the
block again.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the abstract states what the chip's router must
protect at it. An input gives the gate area of the cell inputs on its net
(``ANTENNAGATEAREA``), and the diffusion of any antenna diode on that net
(``ANTENNADIFFAREA``, 2.0154 um² for each ``sg13g2_antennanp`` placed
beside the input's buffer). An output
gives the diffusion of the cell that drives it. ``flow/abstract_antenna.py``
works these out from the routed DEF and the cell LEFs, adds any that the
router's abstract leaves out, and stops on a pin whose net or cells it
cannot find, or where the abstract states another figure. On the layout
of release 1.2, with its 83 port diodes, the router's abstract had all 190
and they agreed (``antenna.txt`` of ``make views``, run 25):

====================================== ========= ==================== =====================
Pins                                   Direction Gate area (um²)      Diffusion area (um²)
====================================== ========= ==================== =====================
re_data[*], smp_i[*]                   input     0.1092 or 0.1807     2.0154
re_valid, sb_ready, scan_en,           input     0.1807               2.0154
smp_q[*], smp_valid
core_clk, st_ready                     input     1.4508               2.0154
rf_clk                                 input     0.2262               2.0154
scan_clk                               input     0.8346               2.0154
core_rst_n                             input     0.2132               2.0154
rf_rst_n                               input     0.1092               2.0154
scan_in[*]                             input     0.1092 to 0.2132     2.0154
test_mode, revision A                  input     0.1807               none
test_mode, revision B                  input     0.1807               2.0154
re_ready, st_valid, st_data[*],        output                         0.7086
sb_valid, sb_data[*], scan_out[*]
====================================== ========= ==================== =====================

Every input carries an ``sg13g2_antennanp`` on its net beside the port's
first cell, so the chip may reach it with a wire of any length on Metal1 to
Metal5 without a diode of its own, with one exception. In revision A the
repair after the tree put a slew buffer on ``test_mode`` after the port
diodes were placed, and the diode went to the buffer's side of the net
(``net12500`` with the rf root mux). Revision A's abstract therefore gives
``test_mode`` no diffusion, and a chip that uses revision A must protect
that pin itself, with a diode or a short wire. Revision B puts the diode
back on the port's net in metal only (*Revision B: the 122.88 MHz
stepping*), and its abstract gives ``test_mode`` the diode's 2.0154 um²
(``views/eco/cse_top.lef``). An output is protected by the drain of its
driver, as the table gives it.

Exceptions the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A Liberty arc runs from a pin to a pin and has no place for a path
exception. The models keep the hold false paths from the two resets (those
pins have no hold arc) and time every other port as a clocked one. The
chip's constraints must add the rest:

=============================================== =================================== ===========================================
Exception in ``constraints/cse_func.sdc``       In the models                       The chip's constraints must
=============================================== =================================== ===========================================
maximum delay of one core period, ignoring      a setup arc against core_clk        bound the reset wire up to the pin. The
clock latency, from core_rst_n and rf_rst_n     (core_rst_n) or rf_clk (rf_rst_n)   block's own part, from the pin to the
                                                                                    first synchronizer flop, is 0.39 ns
                                                                                    (core_rst_n) and 0.75 ns (rf_rst_n) at
                                                                                    the slow corner
maximum delay of one core period from           setup, hold and clock-to-output     bound the chip's scan wires in the
scan_in[*] and to scan_out[*] (``-to``)         arcs against core_clk (rf_clk for   functional mode
                                                scan_in[0])
maximum delay and hold false path between       nothing, the crossings lie inside   nothing for the block
rf_clk and core_clk (``-from`` and ``-to``      the block
clocks)
=============================================== =================================== ===========================================

The test modes have no path exception.

Revisions
---------

Two revisions of the block are delivered. Revision A runs core_clk at
8.421 ns (118.75 MHz, from the application PLL divided by four). Revision B
runs it at 8.138 ns (122.88 MHz, from the baseband PLL) and is revision A's
routed database changed in metal only (*Revision B: the 122.88 MHz
stepping*). rf_clk (32.552 ns) and scan_clk (20 ns) are the same in both.

========== ============ =============== ========== =================== ==================== =====================
Revision   core_clk     Setup margin    Stepping   test_mode diode     Views                Sign-off configuration
========== ============ =============== ========== =================== ==================== =====================
A          8.421 ns     3% uncertainty  0          none, chip's own    ``views/base/``      ``signoff/cse.toml``
B          8.138 ns     0.253 ns        1          on the port's net   ``views/eco/``       ``signoff/cse_eco.toml``
========== ============ =============== ========== =================== ==================== =====================

The modem boots the block at 118.75 MHz, which both revisions meet, and
reads CAPABILITY (address 0x10) before it raises core_clk. Bits 7 to 4
give the stepping, so a READ returns 0x000002 on revision A and 0x000012
on revision B (with CORR_LANES = 2). Only revision B may run at
122.88 MHz. RESET_DONE is the same on both.

Revision B's cells, places and pins are revision A's. One spare gate and
the ``test_mode`` diode are wired differently, and seven nets are routed
differently, so its netlist, parasitics and timing models differ slightly
from revision A's. Revision B keeps core_clk's setup uncertainty at
0.253 ns, the figure of revision A, which is more than 3% of its own
period.

The compact derivative
----------------------

``cse_compact`` is a third implementation for a cost-down chip: revision
B's function (CAPABILITY reads 0x000012, stepping 1) on a layout of its
own, built for core_clk at 8.138 ns with no ECO. Its ports, their
function and budgets, the modes, the scan plan and the keep-out for the
PLL are the same as revision A's. The outline, the pin places, the feed
points and the timing models differ, and its hand-off views are in
``views/compact/`` (``make compact-views`` and ``make
compact-views-commit``) and judged by ``signoff/cse_compact.toml``. It
meets every locked limit except the memory-test goal, which waits for the
memory test and is listed in ``signoff/pending`` (run 32, SIGNOFF OPEN).

========================== ====================================== ======================================
Item                       Revisions A and B                      cse_compact
========================== ====================================== ======================================
die                        2,543.52 x 1,704.78 um (4,336,142 um²) 2,267.04 x 1,515.78 um (3,436,335 um²)
core inset, west and east  10.08 and 10.08 um                     5.28 and 4.80 um
core inset, south, north   11.34 and 11.34 um                     7.56 and 3.78 um
keep-out                   563.22 um square, north-east corner    the same
core_clk                   8.421 ns (A), 8.138 ns (B)             8.138 ns
========================== ====================================== ======================================

Pins
~~~~

All 46 west pins sit below the west column, between 27.6 and 155.6 um
above the die's south edge: the 16 scan ports lowest, then scan_clk,
test_mode and scan_en, then the sample port with rf_clk and rf_rst_n.
The south links keep their order (status, RE link with core_clk and
core_rst_n, soft bits), between x = 569.5 and 1,457.4 um. The pin table of
``doc/floorplan.rst`` gives each group's stretch. Every signal pin is on
Metal2 (south) or Metal3 (west), as in the revisions.

Supply and feed points
~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS enter on 30 TopMetal1 straps each, 5.0 um wide at a pitch of
75.6 um, the first VDD strap centred at x = 61.98 um and the first VSS
strap at x = 24.18 um. They run from y = 7 um to 1,512 um, and the eight
VDD and seven VSS straps east of x = 1,700 um stop at y = 947.1 um, below
the keep-out. With the chip's TopMetal2 straps at the same 300 um pitch as
for the revisions, there are 134 feed points on VDD and 136 on VSS
(``[power]`` of ``signoff/cse_compact.toml``, from ``flow/feed_points.py``).

Reset distribution
~~~~~~~~~~~~~~~~~~

Each synchronized reset of the derivative reaches its flops through a
buffer tree that the placement stage plans (``flow/reset_tree.tcl``): the
loads are split by place into groups of at most eight, each driven by a
buffer at its centre, level by level, so every flop is the same number of
buffers from the synchronizer. Repair leaves the tree alone. The figures
of the routed layout (run 31, ``make compact-reset-report``,
the final layout's nominal parasitics with each corner's libraries;
insertion delays from the synchronizer's output to its loads, slack the
worst over the loads, in ns):

====== ================== ===== ===== ======= ============== ======== =======
Corner Synchronizer       Loads Depth Buffers Insertion      Recovery Removal
====== ================== ===== ===== ======= ============== ======== =======
slow   u_core_reset_sync  1,636 4     236     1.077 to 1.369 +5.725   +1.295
fast   u_core_reset_sync  1,636 4     236     0.464 to 0.620 +6.976   +0.506
slow   u_rf_reset_sync    13    2     3       0.518 to 0.547 +30.440  +0.853
fast   u_rf_reset_sync    13    2     3       0.216 to 0.230 +31.109  +0.320
====== ================== ===== ===== ======= ============== ======== =======

The core reset tree's root net is ``_0670_`` and the rf reset's
``_0671_``; 1,632 of the first's loads and 12 of the second's are reset
pins, and 4 and 1 are other pins. Sign-off's slack check of run 31c, with
its parasitics scaled per corner, reads recovery +5.568 ns at slow and
removal +0.322 ns at fast for the same trees. On the global routes of run
29f the repair step warned that switching neighbours could move one tree
net (``reset_tree_0_l4_0000_net``) by 0.70 of the supply. No check of the
project or of sign-off judges crosstalk, so that stands as an open point.

Revision A's synchronized core reset instead reaches its 1,632 reset pins
through the repair step's buffers in series, up to 37 of them after the
test-mode multiplexer (396 buffers in all), and spends up to 5.3 ns between
the synchronizer and a reset pin at slow. It meets recovery with +2.108 ns
at 8.421 ns, and it stays as released, a known property of revisions A and
B (design review Z1).

Power, drop and spares
~~~~~~~~~~~~~~~~~~~~~~

At the workload run (typical corner, core_clk at 8.138 ns) the derivative
draws 14.19 mW: clock network 5.39, sequential 5.32, combinational 1.95
and macros 1.53 mW, against revision B's 14.40 mW. The static drop from
the feed points above is 0.521 mV (0.043%) on VDD and 0.445 mV (0.037%)
on VSS (sign-off run 31c). It carries 72 spare clusters of revision A's
kind (1,008 cells, 72 of them flops), named ``spare_`` with their place,
tied and open as in the revisions (*Spare cells and later changes*); the
floorplan notes give the grid. CAPABILITY reads 0x000012, as on
revision B, and the interface document gives the stepping field.

Metal fill and density
----------------------

The block carries no metal fill. Its rows hold filler cells only, and no
fill shapes are drawn on Activ, GatPoly or any metal. The chip adds fill
over the whole die, the block included, and checks density on the
assembled layout with the kit's fill and density decks. The block's
sign-off does not check density.

Spare cells and later changes
-----------------------------

The block carries 76 clusters of spare cells on a grid of 13 x 9 points
(194.1 x 186.9 um), each with an ``inv_1``, ``inv_4``, ``buf_1``,
``buf_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
a ``dfrbp_1`` and four ``tielo`` cells. Revision B uses one of them
(``spare_c06_r03_o21ai_1``), so 75 ``o21ai_1`` and 76 of every other kind
are left for a later change, 759 gates and flops in all. Their names start with ``spare_``
and give the grid place (``spare_c03_r05_nand2_1``). Every input is tied
low and every output is open. A later fix in metal only rewires the
nearest cluster. The spare flop sits in reset and is in no scan chain, so
a fix that uses it must also give it a clock, a reset and a place in the
test plan.

Any change to the block must keep these parts as they are:

- the SRAM clock branches (``*_clock_<n>`` buffers between the root mux or
  a clock gate copy and each macro's A_CLK, and ``sram_clock_trunk``), which
  are dont_touch and give each macro its 0.75 to 1.0 ns lead;
- the test clock chain on the rf root's scan_clk input
  (``scan_clock_rf_<n>``) and the scan_clk leg to the core root
  (``scan_clock_core_<n>``), which balance the two trees in the test modes;
- the port diodes (``port_diode_<port>``).

Static drop at a sparser chip grid
----------------------------------

With the chip's straps at twice the assumed pitch, one VDD and one VSS
strap every 600 um (VDD at y = 150 + 600k um, VSS at y = 450 + 600k um),
the block has 92 feed points on VDD and 94 on VSS. Run 13 judged only the
static drop of the rebuilt base with these points
(``signoff/cse_ir600.toml``, ``--only power,ir``). The workload drew
44.3 mW and the worst drop was 1.09 mV (0.09% of 1.2 V), against 0.05% at
the assumed pitch, so the block's share stays small either way.
