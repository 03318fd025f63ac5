Figurine-CSE specification
==========================

Figurine-CSE is the cell search engine of our LTE-M modem. It finds the PSS
timing and root in the 1.92 Msps sample stream, detects the SSS on the
resource elements (REs) of the shared OFDM demodulator, combines PBCH
repetitions over eight frames of history, and streams soft bits to the shared
convolutional decoder. It is one flat level (``cse``, top module ``cse_top``)
in IHP SG13G2 with about 49,000 synthesized cells and eight single-port 512x64 SRAMs
(RM_IHPSG13_1P_512x64_c2_bm_bist). It signs off at 118.75 MHz, and a timing
ECO on the routed database takes it to 122.88 MHz for the next stepping.

What the modem sees at the ports is in *Figurine-CSE interface*. This
document describes how the block works inside, unit by unit, with every
number that the reference model and the testbench need.

Data flow
---------

Samples enter on ``rf_clk`` and cross into ``core_clk`` through an
eight-entry FIFO with Gray-coded pointers. The front end removes the
frequency offset given by NCO_FREQ and halves the rate to 0.96 Msps. The PSS
correlator compares the last 64 decimated samples with the three PSS roots
in four segments of 16 taps, and sums the four segment magnitudes into one
energy per root, so a residual offset that turns the phase across the symbol
costs little. The accumulator adds these energies per position over the
4,800 positions of a half-frame, in block floating point over five SRAM
banks, and keeps the best four positions per root in the last half-frame.

REs arrive on the RE link with symbol headers and configuration packets
in-band. The packet control parses the link, keeps the configuration
registers, starts and stops the units, and builds the status packets. SSS
symbols go to the SSS detector, which waits for the following PSS symbol as
its phase reference, tests every group and both subframe hypotheses under
five phase hypotheses, and accumulates the metrics in the SSS bank. PBCH
symbols go to the PBCH combiner, which estimates the channel from the CRS,
equalizes, forms LLRs and folds them into the ring slot of their target
frame. When a frame is complete, the last four frames are streamed to the
decoder with the four PBCH scrambling segments.

============== ================================================================ =====
Unit           Function                                                         Banks
============== ================================================================ =====
cse_sample_cdc rf_clk input flops, Gray-pointer FIFO into core_clk
cse_front_end  NCO derotation and half-band decimation to 0.96 Msps
cse_pss_corr   64-sample delay line, CORR_LANES complex MAC lanes, energies
cse_pss_accum  block floating-point accumulation, best four per root            5
cse_sss        SSS store, PSS-referenced combining, FHT correlation, metrics    1
cse_pbch       CRS channel estimates, transmit-diversity equalizer, LLR rings   2
cse_pkt_ctrl   RE link parser, configuration, sequencing, status packets
cse_rmw        the read-modify-write engine that every accumulator uses
============== ================================================================ =====

Size
----

The requirements estimated about 32,000 cells. The first synthesis of the
complete RTL counted 48,970 cells with two correlator lanes, 51,721 with four
and 54,499 with six, so ``CORR_LANES`` is 2, the setting nearest the
estimate. The planned size is therefore about 49,000 synthesized cells, or
58,000 placed with scan, clock trees and repair. The specification's ceiling
of 64,000 synthesized cells holds. No unit was padded or cut to reach a
figure.

============== ====== ===== ============
Unit           Cells  Flops First plan
============== ====== ===== ============
cse_sample_cdc 1,078  329   0.6k
cse_front_end  3,509  427   3.5k
cse_pss_corr   6,234  2,046 9k (4 lanes)
cse_pss_accum  15,234 2,698 3.5k
cse_sss        7,157  1,512 5k
cse_pbch       13,839 2,295 7k
cse_pkt_ctrl   1,893  307   2.9k
cse_top        26     6     0.5k
total          48,970 9,620 32k
============== ====== ===== ============

Cells are from the first synthesis at two lanes, flops from the synthesis
of the frozen RTL. The accumulator and the PBCH combiner hold the excess.
The accumulator has five read-modify-write engines, one per bank, each a
72-bit word pipeline (three roots) with its own forwarding compare, and
block floating-point alignment in front of every adder. Its three peak
trackers keep four entries each, compare every candidate with all of them
and remove weaker entries within two positions on a circular range of
4,800. The first estimate counted one shared engine. The PBCH combiner
carries channel estimates for four ports, the transmit-diversity equalizer
with two 12x12 multipliers and its LLR scaling, the staging of two symbols
of data REs, and the fold and stream logic over two ring banks, each with
its own registers.

Clocks, resets and modes
------------------------

========= ============================ ==================== ==========================================
Clock     Frequency                    Period               Source
========= ============================ ==================== ==========================================
core_clk  118.75 MHz, 122.88 MHz (ECO) 8.421 ns, 8.138 ns   application PLL / 4, later the baseband PLL
rf_clk    30.72 MHz                    32.552 ns            RF interface, asynchronous to core_clk
scan_clk  50 MHz                       20.0 ns              tester, test modes only
========= ============================ ==================== ==========================================

Every core path is designed for 8.138 ns. Synthesis and timing repair in the
base flow use that period, so the base database has 0.283 ns of setup margin
at 8.421 ns and the ECO only has to mend what routing and extraction move.
The ECO freezes the clock tree, so the early SRAM clock (see below) is built
into the base.

``core_rst_n`` is sampled on ``core_clk`` by a three-flop chain
(``cse_reset_sync``). The port reset falls on the second edge and the logic
reset on the third, and both rise on the same edge. The flops that drive
``re_ready``, ``st_valid`` and ``sb_valid`` are therefore low for one edge
before the logic behind them is cleared, and no beat is transferred into or
out of logic in reset. Note that this makes the core reset synchronous in
both directions, so ``core_clk`` must run while ``core_rst_n`` is low.
``rf_rst_n`` asserts asynchronously and is released through the same kind of
chain in the rf domain. Under ``test_mode`` both synchronizers are bypassed,
so the tester drives the resets.

The sample FIFO is cleared while either side is in reset: each side holds
its pointers while in reset and until the other side's reset, synchronized,
is released. A reset of rf_clk alone loses samples, so the PSS grid would
slip. The core sees the synchronized rf reset as a sample gap, stops a
running PSS search with error SAMPLE_GAP and waits for a new command.

There are three timing modes. ``func`` holds ``test_mode`` and ``scan_en``
at 0. ``shift`` holds both at 1, and the clock muxes at the roots of the
core and rf trees select ``scan_clk``. ``capture`` holds ``test_mode`` at 1
and ``scan_en`` at 0, so that the paths between the rf and core trees, which
one ``scan_clk`` pulse drives in a capture cycle, are timed for hold. Every
clock gate is an ``sg13g2_slgcp_1`` and takes ``scan_en`` as its test
enable, both the RTL's own (``cse_clock_gate``) and those that synthesis
puts in front of registers that share an enable.

.. include:: spec/connections.rst

.. include:: spec/sample_cdc.rst

.. include:: spec/front_end.rst

.. include:: spec/pss_corr.rst

.. include:: spec/rmw.rst

.. include:: spec/pss_accum.rst

.. include:: spec/sss.rst

.. include:: spec/pbch.rst

.. include:: spec/pkt_ctrl.rst

Memories
--------

All eight macros sit behind ``cse_sram_512x64``, which ties the BIST port
off, ties A_DLY to 1 as the datasheet asks, and registers A_DOUT in a flop
with no logic in between. That flop loads only in the cycle after a read on
the port and holds the word until the next read returns. The instances are ``u_pss_bank0`` to
``u_pss_bank4`` in the accumulator, ``u_sss_bank`` in the SSS detector, and
``u_pbch_ring0`` and ``u_pbch_ring1`` in the PBCH combiner.

============== ==================================== ===============================================
Bank           Word                                 Rows
============== ==================================== ===============================================
PSS 0 to 4     exponent [63:60], six 10-bit values  0 to 479: word p/2 of position p
SSS            four unsigned 16-bit metrics         0 to 419 metrics, 420 to 450 SSS REs
PBCH ring 0, 1 four signed 16-bit LLR sums          0 to 479: four slots of 120 rows; 480 to 511 RE buffer
============== ==================================== ===============================================

Timing budget
-------------

The budget is for 8.138 ns at the slow corner (1.08 V, 125 C) with 5% OCV.
Setup uncertainty is 3% of the period (0.245 ns) and hold uncertainty is
0.05 ns.

=================================== =============================================== ==================================
Path                                Room                                            Rule
=================================== =============================================== ==================================
SRAM A_DOUT to its flop             8.138 - 0.245 - 6.48 x 1.05 - 0.30 = 0.79 ns,   flop at the pin, no logic
                                    plus the early A_CLK, about 1.5 ns
flop to SRAM address, data, enables 8.138 - 0.245 - 0.75 - 0.44 - 0.5, about 6.2 ns registered in the engine
SRAM input hold                     1.05 ns (slow), 0.41 ns (fast) in Liberty       met by the early A_CLK
RE link input                       8.138 - 3.7 - 0.245, about 4.2 ns               port straight to a flop
status and soft-bit outputs         8.138 - 4.0 - 0.245, about 3.9 ns               flop straight to the port
st_ready, sb_ready to output flops  about 3.9 ns                                    one mux level
accumulator forward loop            one cycle                                       align, add, renormalize, saturate
complex multiplies                  two stages                                      product register, then the adds
peak compare                        two stages                                      compare, then insert
=================================== =============================================== ==================================

The SRAM clock pins hang near the root of the core tree, so A_CLK arrives
0.75 to 1.0 ns (slow corner) before the flops that drive the macro inputs.
Liberty gives A_DIN and A_ADDR a hold of about 1.05 ns at slow and 0.41 ns
at fast with a negative setup, so the early clock removes the hold problem
and gives the A_DOUT path the same time.

.. include:: floorplan.rst
