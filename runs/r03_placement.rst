Run 03: placement of the complete design
========================================

The flow ran from a clean export of commit f430d01 with two correlator
lanes, from synthesis to the placed database, in 56 seconds on four
threads. Timing is at the slow corner with 5% derates, the setup
uncertainty of each period and ideal clocks, since the tree comes later.

The floorplan came out as derived: a core of 2,523.36 x 1,682.10 um, a
keep-out of 563.22 um, bands of 166.32 um, and 51.9% starting
utilization by the plan's definition. Scan insertion swapped 9,620 flops,
and the stitcher made eight chains of 1,202 and 1,203 flops with one
lockup latch, where chain 0 passes from the rf tree to the core tree.

=============================== ============ ============
Placed design                   8.421 ns     8.138 ns
=============================== ============ ============
WNS (ns)                        +0.500       +0.225
TNS (ns)                        0            0
worst hold, ideal clocks (ns)   −0.662       −0.662
=============================== ============ ============

Before the read flops were pulled to their macros the same flow gave
+0.335 and +0.060 ns, with PSS bank 4's read data and the PBCH stream
buffer worst. The worst paths now all end in the read-modify-write engine
of PSS bank 4:

.. code-block:: text

    u_pss_accum/u_pss_bank4.rdata[63]/Q          1.075   cap 0.193 pF, slew 1.21 ns
    ... exponent compare, align and add, about thirty cells
    u_pss_accum/g_engine[4].u_rmw.res_word[42]/D 7.328   slack +0.500 at 8.421 ns

The worst endpoint of each unit at 8.138 ns:

============== ========= ===========================================
Unit           Slack     Endpoint
============== ========= ===========================================
cse_pss_accum  +0.225    g_engine[4].u_rmw.res_word[42]
cse_pbch       +0.793    u_pbch_ring0.rdata[0], SRAM read
cse_sss        +0.795    u_sss_bank.rdata[9], SRAM read
cse_front_end  +1.000    inner[20]
cse_pss_corr   +1.051    magnitude[18]
cse_pkt_ctrl   +1.078    u_status.aborted_detail[1]
status link    +1.896    st_data[18], against its 4.0 ns budget
soft-bit link  +3.333    sb_data[58]
cse_sample_cdc +4.533    sample_i[9]
============== ========= ===========================================

Bank 4 sits in the east column, and its engine sits with the other four
in the north-west, so its read data crosses the central region from a
single small flop. Upsizing that flop or buffering its net, which timing
repair will do, recovers most of the 1.1 ns. The logic of the add stage
itself takes about 5.4 ns, a little over the plan's 5 ns. The hold
figure is the SRAM inputs' hold of about 1.05 ns against ideal clocks,
which the early A_CLK of the clock tree is to remove.

Placement put each unit where the plan expects it, by connectivity alone
(centres in um): the accumulator at (1016, 1162) between the west bands,
the SSS detector at (1649, 1083) at the mouth of the upper east band, the
PBCH combiner at (1496, 333) at the lower east band, the correlator at
(935, 662) in the middle, the front end at (528, 316) and the sample
crossing at (179, 389) near the sample pins, and the packet control at
(1296, 721).

A global route of the placed design with the layer adjustments of the
flow found 21 gcell edges over their adjusted capacity by 23 tracks in
all, every one with free tracks left, at the mouth of the upper east band
where bank 4's read and write data meet the SSS detector's.

Repair added 393 buffers, resized 86 cells and left no slew, capacitance
or fanout violation. scan_en drives three loads at its port, the root of its buffer tree. The
floorplan check passed all 51 rules.

Not run at this stage: the clock tree, timing with extracted parasitics,
the fast corner, the shift and capture modes' slack, and detailed routing
with its DRC.
