Run 07: clock tree, repair and routing to GDS
=============================================

The placed design of the flow went on through the three new stages:
clock tree (``flow/cts.tcl``), repair on the tree (``flow/repair.tcl``)
and routing (``flow/route.tcl``), then to the final DEF and the merged
GDS. The first pass ran on a copy of run 06's placement, and the figures
below come from ``make signoff`` on commit 3b29fdb, which rebuilt every
stage from synthesis. Both gave the same tree, leads and slacks. Each
stage took under a minute on four threads, detailed routing eight
seconds.

Tree and SRAM clocks
--------------------

The first tree took its root from where placement had put the core root
mux, at the scan_clk pin on the west edge. Moved to the core_clk pin, the
core tree came out at 2.00 to 2.09 ns with 86 ps of skew (9,338 sinks,
1,504 buffers), and the rf tree at 0.72 to 0.74 ns.

Hanging the six SRAM branches straight on the root net loaded the mux so
much that the whole core tree slowed down, and the flops that drive the
macros drifted from 2.1 to 3.0 ns as the branches were added. A
trunk buffer at the mux now carries all six branches. With one stage
straight from the PBCH clock gate, the rings led their flops by only 0.46
and 0.52 ns. A copy of the gate for the two rings, clocked from the same
tree net, gives 0.80 and 0.83 ns.

Without a balance, capture mode missed hold by up to 1.27 ns on every path
from the rf tree to the core tree, for example

.. code-block:: text

    u_sample_cdc/g_write_sync[0].u_sync.stage1$_DFF_PN0_/D    2.62    1.35   -1.27 (VIOLATED)

because the rf registers were clocked from 0.98 ns and the core registers
up to 2.83 ns after scan_clk. Three delay cells and a buffer on the rf
root's scan_clk input brought their means to 2.87 and 2.91 ns.

Timing by stage
---------------

Slack in ns at 8.421 ns, the worst over each mode's scenes, in
``build/cse/cts/`` and ``build/cse/route/``:

==================================== ============ ============ ============ ============
Stage, parasitics                    Setup, func  Hold, func   Hold, shift  Hold, capture
==================================== ============ ============ ============ ============
tree, placement estimate             +0.589       −0.022       −0.066       −0.089
repair on the tree, estimate         +1.200       +0.100       +0.100       +0.100
routed, extracted                    +1.214       +0.078       +0.078       +0.078
==================================== ============ ============ ============ ============

At 8.138 ns the routed setup slack is +0.939 ns. Repair added 184 port
buffers, 56 buffers for slew and fanout and 352 hold buffers, and resized
3,121 cells. At global route the worst hold was −0.033 ns before and
+0.101 ns after 135 more hold buffers. Global route left 12 gcell edges
over their adjusted capacity by 13 tracks in all, each with free tracks,
and detailed routing ended with no violation and no antenna fault after
9 diodes and 89 jumpers.

SRAM inputs and read data after routing, slack in ns:

=============== ========= ========= ========= ========= ========== ==========
Macro           Lead slow Lead fast Hold slow Hold fast A_DOUT     A_DOUT
                                                        setup slow setup fast
=============== ========= ========= ========= ========= ========== ==========
u_pss_bank0     0.963     0.423     +0.272    +0.132    +1.732     +5.865
u_pss_bank1     0.880     0.388     +0.183    +0.092    +1.657     +5.832
u_pss_bank2     0.924     0.408     +0.150    +0.078    +1.726     +5.863
u_pss_bank3     0.934     0.413     +0.151    +0.079    +1.712     +5.857
u_pss_bank4     0.882     0.387     +0.244    +0.117    +1.509     +5.752
u_sss_bank      0.884     0.384     +0.159    +0.079    +1.753     +5.857
u_pbch_ring0    0.819     0.347     +0.219    +0.087    +1.744     +5.841
u_pbch_ring1    0.803     0.339     +0.322    +0.128    +1.718     +5.831
=============== ========= ========= ========= ========= ========== ==========

Sign-off's own timing
---------------------

``signoff run --only slack,electrical,clocks`` on the first routed layout
passed the clocks but failed twice:

.. code-block:: text

    fail hold/shift/fast_1p32V_m40C: -0.036866 ns (at least 0), scan_in[7] to u_pss_accum/u_pss_bank1.rdata[19]$_DFF_P_/SCD; 3 of 19857 endpoints miss
    fail port_buffers: 50 ports meet logic with no buffer or pad between: re_data[0], re_data[10], ...

The placement estimate had the long wires from the scan inputs short, and
the ports went straight into logic. Repair now buffers every port, and
routing repairs hold again on the global routes. The next layout passed
all three checks, with +1.174 ns of setup and +0.072 ns of hold.

Not checked in this run: DRC and LVS of the GDS, the drop analysis and
the equivalence of the routed netlist, which run 08 covers.
