Run 02: first synthesis of the complete RTL, and the lane count
===============================================================

Once every unit had landed (commit 8fce696), the RTL was synthesized at
the slow corner for 8.138 ns with two, four and six correlator lanes. The
design file still listed only 16 of the 27 sources, so these runs read all
of ``rtl/``. Every build met 8.138 ns by synthesis's own estimate.

===== ====== ========= ==========
Lanes Cells  Registers Area (um²)
===== ====== ========= ==========
2     48,970 9,620     2,038,976
4     51,721 9,859     2,073,030
6     54,499 10,102    2,110,953
===== ====== ========= ==========

Each lane costs about 1,380 cells. The plan expected 32,000 cells at four
lanes, and the areas include 1,200,819 um² of macros.

Two lanes come nearest the planned 32,000 cells, so the flow builds with
``CORR_LANES`` = 2. Two lanes take 96 cycles per 0.96 Msps sample, within
the 123.7 cycles at 118.75 MHz. Note that the RTL's default is still four,
and sign-off elaborates the RTL with its default, so the default has to
follow before sign-off can compare the layout with the RTL.

The excess over the plan does not come from the correlator. Cells by unit
at two lanes, from ``cells.txt``:

============== ====== ============ ========== ===============
Unit           Cells  Area (um²)   Of which   Plan
                                   buffers
============== ====== ============ ========== ===============
cse_sample_cdc 1,078  22,617       340        0.6k
cse_front_end  3,509  50,410       473        3.5k
cse_pss_corr   6,234  139,930      705        9k (four lanes)
cse_pss_accum  15,234 1,001,747    2,964      3.5k
cse_sss        7,157  276,406      1,159      5k
cse_pbch       13,839 518,145      2,954      7k
cse_pkt_ctrl   1,893  29,222       409        2.9k
cse_top        26     499          12         0.5k (wrappers)
total          48,970 2,038,976    9,016      32k
============== ====== ============ ========== ===============

Areas include the macros: five in the accumulator, one in the SSS
detector, two in the PBCH combiner, 150,102 um² each. The accumulator
(four times its estimate) and the PBCH combiner (twice) hold most of the
difference. Without buffers and inverters the design has 39,954 cells,
under sign-off's ceiling of 64,000 for the synthesized netlist.
