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

In sign-off run 08 the workload drew 44.7 mW, and the worst static drop
inside the block was 0.46 mV on VDD and 0.61 mV on VSS (0.04% and 0.05%
of 1.2 V).

The specification allows 3% of static drop per rail for the whole chip.
The drops of the chip's grid and of the block add, so the chip's own grid
down to the TopVia2 arrays must stay within what is left. A chip grid
coarser than 300 um raises the block's share, and a finer one lowers it.
The block can be placed at any vertical offset against the chip's straps,
because the TopMetal1 straps run the full height of the core.

Port timing
-----------

Every port budget of the specification counts from the mean arrival of the
clock at the block's registers, not from the clock pin. The chip therefore
times the block's ports with the insertion delay of the block's trees,
which the timing models below carry. In sign-off run 08 the mean
arrivals were:

======== ======= ======== ======== ======== ==========================
Clock    Mode    Slow     Typical  Fast     Registers at ports, spread
======== ======= ======== ======== ======== ==========================
core_clk func    2.112 ns 1.331 ns 0.884 ns 0.076 ns
rf_clk   func    0.727 ns 0.462 ns 0.306 ns 0.007 ns
scan_clk shift   2.578 ns 1.620 ns 1.081 ns 0.080 ns
scan_clk capture 2.578 ns 1.620 ns 1.081 ns 0.104 ns
======== ======= ======== ======== ======== ==========================

The last column is the largest distance of a port register from the mean,
at any corner. The sample port needs nothing more, because it is
registered on rf_clk as it enters. ``st_ready`` and ``sb_ready`` pass one
mux level before their flops, inside the 4.0 ns budget.

In the test modes scan_clk reaches both trees through the root muxes, and
the block balances the two trees itself, so the tester sees one insertion
delay for every scan port.

Hand-off views
--------------

``make gds views`` builds every view from the routed database. None is
committed.

=================================== ====================================================================
File (under build/cse)              Content
=================================== ====================================================================
final/cse_top.gds                   layout, with the kit's cell and SRAM layouts merged in
final/cse_top.def                   routed layout, as sign-off reads it
final/cse_top.v                     netlist of the routed block, with scan and the lockup latch
final/cse_top.spef                  parasitics extracted with the kit's rules
views/cse_top.lef                   abstract: outline, pins, and every layer in use blocked
views/cse_top_slow.lib              timing model at 1.08 V, 125 C
views/cse_top_fast.lib              timing model at 1.32 V, -40 C
views/cse_top.sdc                   functional constraints as timed on the built tree
=================================== ====================================================================

Each timing model is written in a session that loads only its own corner,
so that a fast model never carries slow delays. The models leave out the
exceptions that name pins with -through or -to, so they can be tighter
than the block. The source constraints of all three modes are in
``constraints/``, and the test modes need only their own files.
