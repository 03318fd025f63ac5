PBCH combiner
-------------

``cse_pbch`` turns the PBCH symbols of the RE link into soft bits for the
decoder. For every copy of the PBCH it estimates the channel of each antenna
port from the CRS, undoes the transmit diversity, forms two QPSK LLRs per
data RE and adds them into the ring slot of the copy's target frame. The
two PBCH rings hold the last eight frames. Each time a frame is complete,
the four newest frames are streamed once, descrambled as one 40 ms period
that starts at the oldest of them, so that over four frames every boundary
hypothesis reaches the decoder once. The reference model is
``PbchCombiner`` in ``model/pbch.py``.

Ports
~~~~~

============== ==== ===== ====================================================================
Port           Dir  Width Function
============== ==== ===== ====================================================================
clk            in   1     core clock
rst_n          in   1     core logic reset
port_rst_n     in   1     port reset, clears ``sb_valid`` one edge before ``rst_n`` falls
test_enable    in   1     test enable of the clock gate (``scan_en``)
start          in   1     ``pbch_start``, copies the four configuration inputs
abort          in   1     ``pbch_abort``
cell_id        in   9     ``cfg_cell_id``, 0 to 503
ports_mode     in   2     ``cfg_pbch_ports``: 0 automatic, 1 one port, 2 two ports, 3 four ports
llr_shift      in   4     ``cfg_llr_shift``
stream_shift   in   3     ``cfg_stream_shift``, 0 to 4
beat_valid     in   1     ``pbch_beat_valid``
beat_ready     out  1     ``pbch_beat_ready``
beat_header    in   1     1 for a symbol header
beat_data      in   36    header fields, or ``{12'b0, I, Q}`` for an RE
beat_index     in   7     subcarrier index of an RE
running        out  1     ``pbch_running``
announce_valid out  1     asks for a PBCH_STREAM packet
announce       out  12    ``[11:10]`` ports used, ``[9:0]`` first frame of the stream
announce_ready in   1     the packet's header beat is taken
error_valid    out  1     one-cycle error pulse
error_code     out  3     5 OVERRUN or 6 CUT
error_frame    out  10    first frame of the stream concerned
fold_cycles    out  16    register PBCH_FOLD_CYCLES
sb_valid       out  1     soft-bit beat valid, from a flop
sb_data        out  64    eight LLRs, from flops
sb_ready       in   1     soft-bit ready, straight to the load enable of the two port registers
============== ==== ===== ====================================================================

The unit holds the two ring banks ``u_pbch_ring0`` and ``u_pbch_ring1``,
each behind its own read-modify-write engine in the signed format. Its
clock is gated off while it is not running, except for the cycle of
``start``.

Start, running and abort
~~~~~~~~~~~~~~~~~~~~~~~~

``start`` copies ``cell_id``, ``ports_mode``, ``llr_shift`` and
``stream_shift``, forgets every frame in the rings, every waiting stream and
the channel estimates, and raises ``running`` in the next cycle. The unit
then spends about 460 cycles working out the CRS sequences, with
``beat_ready`` low. Ring contents are not cleared, because a slot is only
read after its frame has been written again.

``abort`` stops the folding and drops every waiting stream. A stream that has
already asked for its announcement is completed to 240 beats with zero LLRs,
and ``running`` falls once its last beat is taken and the ring engines are
idle. While the unit is not running, or stopping after an abort, it takes
every beat on ``beat_valid`` and drops it, so a symbol that was routed to it
before the abort drains normally.

Symbols and CRS
~~~~~~~~~~~~~~~

A PBCH symbol is a header and 72 REs, index k = 0 to 71 in the order of the
link. The header gives the target frame t (``[13:4]``), the core symbol c
(``[3:2]``) and the last flag (``[35]``). The unit counts the REs itself and
does not use ``beat_index``, which carries the same number. A copy of the PBCH is the four core
symbols 0 to 3 of one target, and a repetition uses the layout and CRS of the
core symbol that it repeats. The modem must send the symbols of a copy in
core order. Frame, subframe and symbol of the header are not used.

With v_shift = cell_id mod 6, RE k of core symbols 0 and 1 is a pilot when
(k - v_shift) mod 6 is 0 (role *a*) or 3 (role *b*). The PBCH always leaves
room for four ports' CRS, so these 24 REs are never data.

============ ============ ============
Core symbol  Role a       Role b
============ ============ ============
0            port 0       port 1
1            port 3       port 2
============ ============ ============

Core symbols 0 and 1 have 48 data REs each and core symbols 2 and 3 have 72,
so a copy has 240 data REs and 480 coded bits.

The pilots follow TS 36.211, 6.10.1. Pilot m of a port in the six central
resource blocks sits at k = 6m + offset, m = 0 to 11. In the full band of
N_RB blocks the same RE has full-band index 6 N_RB - 36 + k, so its pilot
index is N_RB - 6 + m, and the sequence index m' = m + 110 - N_RB becomes
m + 104 whatever the bandwidth. The pilot value is

  r(m') = (1 - 2 c(2m')) + j (1 - 2 c(2m' + 1))

without the 1/sqrt(2). c is the length-31 Gold sequence of TS 36.211, 7.2
(Nc = 1600) with

  c_init = 2^10 (7 (n_s + 1) + l + 1) (2 cell_id + 1) + 2 cell_id + 1

for slot n_s = 1, with l = 0 in core symbol 0 and l = 1 in core symbol 1.
So the unit needs c(208) to c(231) for each of the two symbols. It runs the
generator eight steps a cycle after ``start`` and keeps these 48 bits. The
pilot count that picks a pair of bits has four bits and stays below 12 for
every pilot taken. The read pads the symbol's 24 bits with zeros to 16
pairs, so that a count of 12 to 15 in a cycle without a pilot reads a
defined value. For
cell 0 in core symbol 0 (c_init = 15,361), c(208) to c(215) are 1, 1, 1, 0,
1, 1, 1, 0.

Channel estimates
~~~~~~~~~~~~~~~~~

For each role the unit adds the 12 products y(k) conj(r(104 + m)) exactly.
Each component of a sum lies within 12 x 2 x 2048 = 49,152 and fits 17 bits.
The estimate is the sum shifted right by 5 (arithmetic, per component), a
12-bit value within -1,536 to 1,536. A channel of gain H gives an estimate
of about 24 H / 32 = 0.75 H, which keeps 8 bits of it for REs of a few
hundred and lets the equalizer use 12 x 12 multipliers.

The estimates of ports 0 and 1 are taken at the end of every core symbol 0.
At the end of every core symbol 1 all four are set, ports 0 and 1 from the
latest core symbol 0 and ports 2 and 3 from this one, and they hold until
the end of the next core symbol 1. They are zero after ``start``.

Port count
~~~~~~~~~~

``ports_mode`` 1, 2 and 3 fix one, two and four ports. In automatic mode the
count is decided at the end of the first core symbol 1 after ``start``,
before the REs of that copy are equalized, and holds until the next
``start``. With h_p = a + jb the energy is

  E_p = a (a >>> 2) + b (b >>> 2)

which is about ``|h_p|^2 / 4``. The count is four if 8 (E_2 + E_3) > E_0 + E_1,
otherwise two if 8 E_1 > E_0, otherwise one. Symbols equalized before the
decision use one port. Every PBCH_STREAM announcement reports the count as
1, 2 or 3 (four).

Equalizer and LLRs
~~~~~~~~~~~~~~~~~~

The data REs of a symbol are taken in pairs (y0, y1) of consecutive data REs
(data REs 2i and 2i + 1). With P(h, y) = conj(h) y the unit forms

=========== ======================================== =====================================
Port count  x0                                       x1
=========== ======================================== =====================================
one         P(h0, y0)                                P(h0, y1)
two         P(ha, y0) + conj(P(hb, y1))              P(ha, y1) - conj(P(hb, y0))
four        as two ports                             as two ports
=========== ======================================== =====================================

with (ha, hb) = (h0, h1) for two ports. For four ports, pair i uses
(h0, h2) when i is even and (h1, h3) when i is odd. This is the receiver of
TS 36.211, 6.3.4.3: for two ports the transmitter sends d(2i) and
-conj(d(2i+1)) on REs 2i of ports 0 and 1, and d(2i+1) and conj(d(2i)) on RE
2i+1, and conj(ha) y0 + hb conj(y1) gives ``(|ha|^2 + |hb|^2) d(2i)``. For four
ports the first pair of each group of four REs is sent on ports 0 and 2 and
the second on ports 1 and 3. Since 48 and 72 are multiples of four, the
groups line up with the symbols.

Each product fits 23 bits and each component of x, a sum of four products,
fits 25 bits. Data RE i of the copy gives LLR 2i from Re(x) and LLR 2i + 1
from Im(x), each

  L = clamp(-127, 127, v >>> (2 + llr_shift))

as an 8-bit two's complement value, positive for bit 0. With one port and
channel gain H the value is about ``0.75 |H|^2`` per unit QPSK component, and
with two ports ``0.75 (|H0|^2 + |H1|^2)``. For REs of a few hundred (gain about 200 on
each of two ports), ``llr_shift`` = 8 gives LLRs around 60.

Data REs of core symbols 0 and 1 need all four estimates, so they wait in the
spare rows of the rings until core symbol 1 has ended. REs of core symbols 2
and 3 are equalized as they arrive.

Rings and folding
~~~~~~~~~~~~~~~~~

Target frame t lives in ring t mod 2, slot (t div 2) mod 4, rows 120 slot to
120 slot + 119. LLR j of a frame (j = 0 to 479 in copy order) is lane j mod 4
(bits 16 (j mod 4) + 15 to 16 (j mod 4)) of row 120 slot + j div 4. So core
symbol 0 takes words 0 to 23 of the slot, core symbol 1 words 24 to 47, core
symbol 2 words 48 to 83 and core symbol 3 words 84 to 119. A fold adds the
four sign-extended LLRs of a word to the 16-bit lanes with saturation.

The first symbol folded into a slot for a new target frame claims it, and
from then on the slot holds that frame (it held frame t - 8 or nothing). The
first fold of each core symbol after the claim uses ``upd_clear``, so the
old contents are never read. Up to five copies fold into one frame.

Every fold is fed from the spare rows 480 to 511 of the ring that does not
hold the target (ring O), so that it can run back to back on the target ring
(ring T):

============================== ================================================
Data                           Spare rows
============================== ================================================
REs of core symbol 0           ring O, rows 480 to 503, two REs a row
REs of core symbol 1           ring T, rows 480 to 503, two REs a row
LLRs of core symbols 0 and 1   ring O, rows 480 to 491 and 492 to 503, eight LLRs a row
LLRs of core symbol 2 or 3     ring O, rows 480 to 497
============================== ================================================

At the end of core symbol 1, the unit stops taking beats, equalizes the REs
of core symbol 0 in place, then those of core symbol 1, and folds the 48
words in one burst. Core symbols 2 and 3 are folded in a burst of 36 words
at the end of each symbol. An update takes two port cycles, so a full copy
folds in 96 + 72 + 72 = 240 cycles. While the unit equalizes from the rings
or folds, a stream on either ring waits between beats.

``beat_ready`` is low from the end of a symbol until its burst is done. In
the unit test this took 504 cycles after core symbol 1 with two or four
ports (404 with one port) and about 110 cycles after core symbols 2 and 3.
In core symbols 2 and 3 the unit takes one RE every four cycles with two
or four ports and every three with one port. The equalizer has two
multipliers and takes a pair of data REs every eight cycles with two or four
ports and every four with one port. With one port the rate is set instead by
the combiner, which holds at most three LLR words between the equalizer's
input and the row write into the ring, and so takes a pair every six cycles.
REs of core symbols 0 and 1 only go to the rings and can come every cycle.

``fold_cycles`` gives the cycles of the last complete copy. A burst counts
from the cycle in which its first update is accepted to the cycle in which
the last one is, plus two. A burst of core symbol 1 starts the sum and every
other burst adds to it. At the end of every burst of core symbol 3 the
register takes the sum, and the sum is cleared then and at ``start``. The
register reads 240 when every burst runs back to back. A copy whose core
symbol 0 was discarded folds 24 words fewer and gives 192, and a copy of
core symbols 2 and 3 alone (``start`` followed by those two symbols of one
target) gives 144.

Frames and streams
~~~~~~~~~~~~~~~~~~

A frame is complete after the burst of its symbol with the last flag. A
frame is present when its slot holds it, it is complete and all four core
symbols have been folded since the claim. When frame f completes and frames
f - 3, f - 2, f - 1 and f are all present (frame numbers modulo 1024), a
stream with first frame f - 3 is due.

A due stream waits in a queue of four behind the stream that is running.
When the unit takes a stream from the queue, it raises ``announce_valid``,
and from then on the stream has started. The beats follow
``announce_ready``. Beat b (0 to 239) holds LLRs 8b to 8b + 7 of the 1,920
LLRs of frames f - 3 to f, LLR 8b in bits 7 to 0. Output LLR i (frame
f - 3 + i div 480, frame LLR i mod 480) is

  O(i) = (1 - 2 c(i)) clamp(-127, 127, R >>> stream_shift)

where R is the 16-bit ring sum and c is the Gold sequence with
c_init = cell_id, so frame f - 3 is descrambled with segment 0
(i = 0 to 479) and frame f with segment 3. A stream reads two ring words a
beat and gives up to one beat in six cycles.

Overrun and cut
~~~~~~~~~~~~~~~

A claim overwrites frame t - 8, and every stream that still needs it is
stopped before the first update of the claim. A stream needs frame x if
(x - first frame) mod 1024 < 4, and a started stream needs its frames until
all its ring words have been read.

================================= ============================================================
Stream                            Outcome
================================= ============================================================
waiting in the queue              dropped, error OVERRUN (5), frame = its first frame
started                           the rest of its beats are zero, error CUT (6), frame = its first frame
due while four streams wait       dropped, error OVERRUN (5)
================================= ============================================================

A started stream always gives 240 beats. The beat on the port when the
stream is cut, and every beat before it, keep their data, and every later
beat is zero. For example, if ``sb_ready`` is held low while beat 100 is
offered until after the CUT pulse, beats 0 to 100 carry LLRs and beats 101
to 239 are zero. Abort acts on a started stream in the same way without an
error. One claim can stop several streams. The errors then come one a cycle,
CUT first and the OVERRUNs in queue order.

Special cases
~~~~~~~~~~~~~

========================================== =========================================================
Case                                       Outcome
========================================== =========================================================
symbol whose target is complete and held   dropped at its header, so a late copy never changes a streamed frame
core symbol 0 without a matching core 1    its data are discarded at the end of the next symbol, unless that is core symbol 1 of the same target
symbol cut short on the link               dropped, and waiting core symbol 0 data are discarded
core symbol 2 or 3 before any core 1       equalized with zero estimates, so its LLRs are zero
last flag on core symbol 0                 the frame completes with the burst of the following core symbol 1
frame completed with a core symbol missing never present, so no stream uses it
========================================== =========================================================

Reference model
~~~~~~~~~~~~~~~

``PbchCombiner(cell_id, ports_mode, llr_shift, stream_shift)`` is the unit
after ``start``. ``symbol(header, res)`` takes a header as a dict (keys
``frame``, ``subframe``, ``symbol``, ``target``, ``core``, ``last``) and the
72 REs as (I, Q) pairs, and returns the events that the symbol causes, in
order: ``('error', code, frame)`` and ``('stream', first_frame, ports_code,
beats)`` with the 240 beats as 64-bit integers. The model takes every stream
as sent before the next symbol. ``abort()`` and ``symbol_cut()`` return no
events. With ``hold_streams=True`` a started stream stays running until
``stream_done()``, which returns the events of the next stream, so a test
can let a fold overtake a stream and see OVERRUN and CUT. The unit takes the
next stream from its queue once the last beat of the running one has moved
to the port registers, so the two views agree when ``stream_done()`` is called after
the last beat has been taken and no claim comes in between.

``pbch_reference_copy(cell_id, ports, frame, bits)`` builds one transmitted
copy for tests. ``bits`` is the 1,920-bit coded block of a 40 ms period, and
the copy carries segment frame mod 4, scrambled with c_init = cell_id. It
returns one 4 x 72 grid of (I, Q) per antenna port (1, 2 or 4 ports), with
QPSK data at +-1 +-j after transmit-diversity precoding, each port's CRS at
its pilots, and zero on the pilots of other ports. A test adds the grids
times the channel gains of the ports, and noise.
