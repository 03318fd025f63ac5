Figurine-CSE interface
======================

Figurine-CSE (level ``cse``, top module ``cse_top``) takes the 1.92 Msps sample
stream on ``rf_clk`` and the resource elements (REs) of the shared OFDM
demodulator on ``core_clk``. It returns status packets and streams PBCH soft
bits to the shared convolutional decoder. This document gives what is seen at
the ports, fully enough to verify the block from it. The numbers of the
algorithms are in the specification.

Ports
-----

============== ==== ===== ======== ====== =========================================
Port           Dir  Width Clock    Side   Function
============== ==== ===== ======== ====== =========================================
core_clk       in   1              S      core clock, 118.75 MHz (122.88 MHz after the ECO)
core_rst_n     in   1     core_clk S      core reset, active low
rf_clk         in   1              W      sample clock, 30.72 MHz
rf_rst_n       in   1     rf_clk   W      sample-side reset, active low
smp_i, smp_q   in   12    rf_clk   W      sample, two's complement
smp_valid      in   1     rf_clk   W      sample strobe, one cycle per sample
re_valid       in   1     core_clk S      RE link beat valid
re_data        in   40    core_clk S      RE link beat
re_ready       out  1     core_clk S      RE link ready
st_valid       out  1     core_clk S      status beat valid
st_data        out  32    core_clk S      status beat
st_ready       in   1     core_clk S      status ready
sb_valid       out  1     core_clk S      soft-bit beat valid
sb_data        out  64    core_clk S      eight 8-bit LLRs, the first in bits 7 to 0
sb_ready       in   1     core_clk S      soft-bit ready
scan_clk       in   1              W      test clock, 50 MHz, shift mode only
test_mode      in   1     scan_clk W      test mode: test clock and tester resets
scan_en        in   1     scan_clk W      scan shift enable
scan_in        in   8     scan_clk W      scan chain inputs (added by scan insertion)
scan_out       out  8     scan_clk W      scan chain outputs (added by scan insertion)
============== ==== ===== ======== ====== =========================================

In functional use ``test_mode`` and ``scan_en`` are held at 0.

All three core_clk links use the same rule: a beat is transferred on a rising
edge of ``core_clk`` at which valid and ready are both 1. A sender keeps valid
and the data stable until the beat is taken. ``re_ready``, ``st_valid`` and
``sb_valid`` leave flops. ``st_ready`` and ``sb_ready`` may change in any
cycle, and the block never drops or repeats a beat whatever their pattern.

Samples
-------

A sample is taken on each rising edge of ``rf_clk`` with ``smp_valid`` at 1.
The modem sends one sample every 16 cycles of ``rf_clk`` (1.92 Msps).
Closer samples are not supported, because with two correlator lanes a
decimated sample keeps the correlator busy for 97 of the 123.7 core cycles
between decimated samples at 118.75 MHz. Samples are ignored while either
reset is active, and while no PSS search is running.

RE link
-------

Every beat carries a kind in bits 39 to 36.

==== ============ ====================================================================
Kind Name         Fields
==== ============ ====================================================================
0    idle         ignored
1    header       symbol header, followed by exactly 72 RE beats
2    RE           ``re_data[23:12]`` I, ``re_data[11:0]`` Q, two's complement; bits 35 to 24 are 0
3    config       ``re_data[35:28]`` register address, ``re_data[23:0]`` value
4    command      ``re_data[35:32]`` opcode, ``re_data[31:24]`` register address for a read
==== ============ ====================================================================

Other kinds are dropped with error BAD_KIND.

Symbol header fields:

============= ======= ======================================================================
Field         Bits    Meaning
============= ======= ======================================================================
last          35      PBCH only: the last PBCH symbol that the modem sends for ``target``
type          34:32   0 other, 1 PSS, 2 SSS, 3 PBCH; other values are treated as 0
frame         31:22   frame number as the modem counts it (modulo 1024)
subframe      21:18   0 to 9
symbol        17:14   symbol in the subframe, 0 to 13
target        13:4    PBCH only: the frame whose PBCH this symbol carries
core          3:2     PBCH only: core symbol index 0 to 3 (symbol 7 + core of slot 1)
============= ======= ======================================================================

The 72 RE beats after a header are the subcarriers of the six central
resource blocks in increasing frequency, index 0 to 71 (the DC subcarrier is
not sent, so index 36 is the first one above DC). REs of type 0 symbols are
dropped. An RE beat with no header before it, and a header or other beat
that arrives before the 72 REs of the previous header are complete, give
error RE_COUNT. In the second case the incomplete symbol is dropped and the
new beat is taken as usual.

A PSS symbol is used by the SSS detector as its phase reference, an SSS symbol
waits in the SSS bank until the PSS symbol that follows it, and PBCH symbols
are folded into the ring slot of their ``target`` frame. Symbols of a unit
that is not running are dropped without error.

``re_ready`` may fall while a unit is busy (for example the PBCH combiner
while it folds). The modem must not count on any fixed rate.

Commands
--------

====== ========== ==========================================================================
Opcode Name       Action
====== ========== ==========================================================================
1      START_PSS  start a PSS search with the configuration at this moment
2      START_SSS  start an SSS detection
3      START_PBCH start PBCH combining and streaming
4      ABORT      stop every running unit, with status ABORTED for each one stopped
5      READ       return the register named in bits 31 to 24 as a REG_VALUE packet
====== ========== ==========================================================================

A START for a unit that is running gives error BUSY and changes nothing.
Other opcodes give error BAD_KIND. Each unit copies its configuration when it
starts, so a config beat during a search takes effect at the next START of
that unit, and the running search is not disturbed. This holds for every
register.

Configuration registers
-----------------------

Values are right-aligned in the 24-bit field, and the bits above a field are
ignored. A value outside its range is refused with error BAD_CONFIG and the
register keeps its old value. All registers reset to the value given.

======= ============== ===== ======= ===============================================================
Address Name           Bits  Reset   Meaning
======= ============== ===== ======= ===============================================================
0x00    NCO_FREQ       16    0       derotation per 1.92 Msps sample, two's complement, in units of 1.92 MHz / 65536 (29.3 Hz)
0x01    PSS_HALFFRAMES 8     1       half-frames accumulated, 1 to 255
0x02    PSS_SHIFT      5     0       right shift of a root energy before accumulation, 0 to 24
0x03    SSS_NID2       2     0       PSS root of the cell, 0 to 2
0x04    SSS_FRAMES     8     1       frames accumulated (two SSS symbols each), 1 to 128
0x05    SSS_SHIFT      4     0       right shift of an SSS correlation before the 8-bit clamp
0x06    CELL_ID        9     0       physical cell identity, 0 to 503
0x07    PBCH_PORTS     2     0       0 automatic, 1 one port, 2 two ports, 3 four ports
0x08    LLR_SHIFT      4     0       right shift of an equalized value before the 8-bit LLR clamp
0x09    STREAM_SHIFT   3     0       right shift of a ring sum before the 8-bit output clamp, 0 to 4
======= ============== ===== ======= ===============================================================

Read-only registers (a config beat to them gives BAD_CONFIG):

======= ================= ========================================================================
Address Name              Value
======= ================= ========================================================================
0x10    CAPABILITY        bits 3 to 0: correlator lanes (CORR_LANES); bits 7 to 4: stepping, 0 on revision A (118.75 MHz),
                          1 on revision B and the compact derivative (122.88 MHz); bits 23 to 8: 0
0x11    PSS_SAMPLE_CYCLES tap cycles of the last 0.96 Msps sample in the correlator, 0 after reset
0x12    PBCH_FOLD_CYCLES  ring-port cycles of the last folded copy (four symbols), 0 before the first
0x13    STATE             bit 0 PSS running, bit 1 SSS running, bit 2 PBCH running
======= ================= ========================================================================

A READ of any other address returns 0, and a config beat to any other address is ignored.

The stepping field tells software which revision it runs on: revision A
returns 0x000002 for CAPABILITY, and revision B and the compact derivative
(``cse_compact``) return 0x000012 (with CORR_LANES = 2). The derivative
has revision B's function on a layout of its own, so it reads stepping 1
from its first build. Only the implementations that read stepping 1 may
run core_clk at 122.88 MHz. RESET_DONE carries
CORR_LANES alone, with bits 23 to 4 at 0, on both revisions.

Status packets
--------------

A packet is a header beat and ``length`` payload beats, sent back to back in
the order given. Header: ``st_data[31:28]`` type, ``st_data[27:24]`` length,
``st_data[23:0]`` as below. Packets never interleave.

==== ============ ====== ===================================================================
Type Name         Length Header bits 23 to 0, then payload
==== ============ ====== ===================================================================
1    RESET_DONE   0      ``[3:0]`` CORR_LANES. The first packet after every core reset
2    PSS_RESULT   12     0. Payload: root 0 ranks 0 to 3, root 1, root 2, best first
3    SSS_RESULT   1      ``[8:0]`` cell identity 3 x group + SSS_NID2. Payload below
4    PBCH_STREAM  0      ``[9:0]`` first frame f-3 of the stream, ``[11:10]`` ports used (1, 2 or 3 for four)
5    ERROR        0      ``[23:16]`` code, ``[9:0]`` detail (the frame for the overrun codes)
6    REG_VALUE    1      ``[7:0]`` address. Payload ``[23:0]`` value
==== ============ ====== ===================================================================

PSS_RESULT payload beat: ``[31:30]`` root, ``[29:28]`` rank, ``[27:15]``
position 0 to 4799, ``[14:11]`` exponent, ``[10:1]`` mantissa, ``[0]`` valid.
A root with fewer than four candidates fills its last ranks with zero beats
that have only root and rank set.

SSS_RESULT payload beat: ``[31:24]`` group 0 to 167, ``[23]`` subframe
hypothesis (1 when the modem's subframe 0 is really subframe 5), ``[22:20]``
frequency hypothesis 0 to 4 (phase step -2 to +2), ``[15:0]`` metric.

Header and payload bits that are not named above are 0.

Error codes:

==== ========== ========================================================================
Code Name       Cause
==== ========== ========================================================================
1    BAD_KIND   an unknown beat kind or opcode
2    BAD_CONFIG a refused register value, or a write to a read-only register
3    BUSY       START of a running unit
4    SAMPLE_GAP the sample-side reset asserted during a PSS search, which is stopped
5    OVERRUN    a PBCH stream was skipped before it started, because its oldest frame was overwritten
6    CUT        a PBCH stream that had started was completed with zero LLRs
7    RE_COUNT   RE beats out of place
8    ABORTED    detail ``[2:0]``: 1 PSS, 2 SSS, 4 PBCH, for the units that ABORT stopped
==== ========== ========================================================================

An error that repeats while its packet still waits is sent once.

Soft-bit streams
----------------

Every stream is exactly 240 beats on the soft-bit link, and its PBCH_STREAM
packet has been taken on the status link before the first beat is offered.
Beat b holds LLRs 8b to 8b+7 of the 1,920 bits of frames f-3, f-2, f-1 and f
(480 each, in that order), descrambled with PBCH segments 0, 1, 2 and 3.
A positive LLR means bit 0.

Resets
------

``core_rst_n`` is sampled on ``core_clk`` and must be held low for at least
four core_clk cycles with the clock running. The port flops fall first
(``re_ready``, ``st_valid`` and ``sb_valid`` are low from the second edge),
and the logic behind them is cleared one edge later, so no beat is ever
transferred into or out of logic in reset. The block leaves reset on the
third core_clk edge after ``core_rst_n`` rises, and on the fourth
``re_ready`` rises and the RESET_DONE header is offered on the status link.
RESET_DONE is the first status packet after the reset, and the modem must
flush its decoder input on it, because a stream may have been cut.

``rf_rst_n`` clears the sample side at once. The core sees it, synchronized,
as a sample gap: a running PSS search stops with error SAMPLE_GAP and sends no
PSS_RESULT, and the next START_PSS runs normally. Other units continue. A
sample in the first rf_clk cycle after ``rf_rst_n`` rises is taken into the
sample FIFO. A search started after the core has seen the reset end may
begin with that sample or a later one.

An ABORT never cuts a soft-bit stream short: a stream that has started is
completed to 240 beats with zero LLRs.

Where requests meet
-------------------

=========================================== ================================================================
Case                                        Outcome
=========================================== ================================================================
Two updates of one accumulator word         both additions are kept, at any spacing, in issue order
PBCH fold and stream on one ring port       the fold goes first, and the stream waits
Fold of a slot that a stream still needs    not started: the stream is skipped (OVERRUN); started: the rest is zeros (CUT)
Config beat during a search                 the search keeps its own copy; the new value counts from the next START
Ready dropped in the middle of a packet     the packet waits; nothing is lost or repeated
Two status packets ready at once            order: RESET_DONE, ERROR, REG_VALUE, PSS_RESULT, SSS_RESULT, PBCH_STREAM
READ while a result packet waits            the order above holds
=========================================== ================================================================
