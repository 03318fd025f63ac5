Sample crossing
---------------

``cse_sample_cdc`` takes the 1.92 Msps samples on ``rf_clk`` and hands them to
the core clock as one-cycle ``sample_valid`` pulses. The three sample ports
land in flops with nothing in front of them, pass two more rf stages and are
written into an 8-entry FIFO of flops. Only the FIFO write pointer crosses
the clock boundary, Gray-coded, each bit through its own ``cse_sync``. The core
side compares the synchronized write pointer with its own read pointer and
reads one entry per cycle while they differ.

Ports
~~~~~

============ ==== ===== ======== =========================================================
Port         Dir  Width Clock    Function
============ ==== ===== ======== =========================================================
rf_clk       in   1              sample clock (the rf tree root)
rf_rst_n     in   1              rf logic reset, asserted asynchronously, released on rf_clk
smp_i        in   12    rf_clk   sample I, straight from the block port
smp_q        in   12    rf_clk   sample Q, straight from the block port
smp_valid    in   1     rf_clk   sample strobe, straight from the block port
clk          in   1              core clock
rst_n        in   1     clk      core logic reset
enable       in   1     clk      deliver samples (``pss_running``)
sample_valid out  1     clk      one-cycle pulse per delivered sample
sample_i     out  12    clk      sample I, valid with ``sample_valid``
sample_q     out  12    clk      sample Q, valid with ``sample_valid``
rf_in_reset  out  1     clk      1 while the rf side is in reset, synchronized
============ ==== ===== ======== =========================================================

Normal operation
~~~~~~~~~~~~~~~~

On every rf_clk edge the ports are copied into the port registers and pushed
down a hold chain of two more stages. No stage has a reset, so a sample is
never lost in them. A sample that reaches the end of the chain is written into
the FIFO entry addressed by the write pointer, and the pointer counts on.
The pointer has four bits (three address bits and a wrap bit), is kept in
binary for the address and in a registered Gray copy for the crossing.

In the core domain the four Gray bits pass through ``cse_sync`` and one more
flop. While this copy differs from the read pointer, the entry under the read
pointer is copied into ``sample_i`` and ``sample_q`` and the read pointer counts
on. ``sample_valid`` is 1 in the following cycle if ``enable`` was 1 in the
reading cycle. A sample read while ``enable`` is 0 is dropped, so the FIFO
drains whatever the core is doing. The FIFO data crosses as a qualified
path: an entry is written at least three core edges before the synchronized
pointer can select it, and it is not written again for seven more samples.

A sample takes three rf_clk edges to the FIFO write and four or five core_clk
edges from the write to ``sample_valid``, about 130 ns in all at the nominal
clocks.

FIFO depth
~~~~~~~~~~

The modem sends one sample every 16 rf_clk cycles (521 ns), the only
spacing that the interface supports. A written entry is read at most five
core_clk cycles later, which is under 45 ns at 118.75 MHz. The FIFO therefore
holds at most one sample and never fills, so it has no full flag and the
read pointer does not cross back. This holds with samples as close as 8
rf_clk cycles (260 ns), which is a margin of the design and not a spacing
that the interface allows. The eight entries leave the data path a
full seven samples between a write and the next write of the same entry.

Resets
~~~~~~

Each side holds its pointer at zero while it is in reset, and also until it
knows that the other side has cleared its own. Two flags carry this across:

=========== ======== ===================================================================
Flag        Domain   Value
=========== ======== ===================================================================
core_live   core     0 in core reset; set once the rf side is seen to hold its pointer
rf_ack      rf       0 in rf reset; otherwise follows ``core_live`` as synchronized into rf_clk
rf_live     rf       0 in rf reset, 1 otherwise; synchronized and inverted it is ``rf_in_reset``
=========== ======== ===================================================================

The rf side writes only while the synchronized ``core_live`` is 1, and holds
its write pointer at zero otherwise. The core side reads only while
``core_live`` and the synchronized ``rf_ack`` are both 1, and holds its read
pointer at zero otherwise. ``core_live`` waits for ``rf_ack`` to be seen at 0,
so a core reset of only a few core cycles, too short to be caught by the rf
synchronizer, is still passed to the rf side and acknowledged. The
synchronizers of ``core_live`` (rf side), ``rf_ack`` and ``rf_live`` (core side)
reset to 1, so that after a reset of one side the other side is assumed
alive until its real state arrives.

A reset of the rf side alone clears the write pointer and ``rf_ack`` at once.
The rf logic reset lasts at least two rf_clk periods, so the core always sees
``rf_ack`` at 0 and clears its read pointer. The extra flop after the pointer
synchronizers makes the pointer arrive no earlier than ``rf_ack``, so the
multi-bit jump of the write pointer to zero is never read as new entries.
Samples still in the FIFO when the reset asserts may be delivered or lost.
The core sees ``rf_in_reset`` for the length of the reset plus two or three
core cycles.

A reset of the core side alone clears the read pointer and ``core_live``. The
rf side sees ``core_live`` fall, clears its write pointer and drops ``rf_ack``,
and the core then sets ``core_live`` again. Samples that arrive from the core
reset until about six rf_clk cycles after it ends are dropped.

The hold chain is as long as the rf reset synchronizer: ``rf_rst_n`` of this
unit is released three rf_clk edges after the block port ``rf_rst_n`` rises.
A sample taken on the first rf_clk edge after the port rises reaches the
write stage on the fourth edge, which is the first one out of reset, and is
written then. A sample taken on any earlier edge reaches the write stage
while the write side is still in reset and is dropped. The chain and the
reset synchronizer must keep the same length.

The core drops that first sample too unless a PSS search is running when it
is read. A START_PSS while the core still sees the rf reset stops with
SAMPLE_GAP, so only a START_PSS in a window of at most one core cycle, whose
place depends on the rf_clk phase, starts a search that begins with this
sample.

Crossings
~~~~~~~~~

================= ============ ============ =================================================
Signal            From         To           Method
================= ============ ============ =================================================
write_gray[3:0]   rf_clk flop  clk          one ``cse_sync`` per bit, reset value 0
rf_ack            rf_clk flop  clk          ``cse_sync``, reset value 1
rf_live           rf_clk flop  clk          ``cse_sync``, reset value 1
core_live         clk flop     rf_clk       ``cse_sync``, reset value 1
FIFO entries      rf_clk flops clk          qualified by the synchronized write pointer
================= ============ ============ =================================================
