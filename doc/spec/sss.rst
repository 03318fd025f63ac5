SSS detector
------------

``cse_sss`` finds the cell identity group and the half-frame of a cell whose
PSS root (``nid2``) is already known. It stores the 62 REs of an SSS symbol in
its bank, waits for the PSS symbol that follows, and uses that PSS as the
channel reference for a coherent combination of the two. Each such pair is
one observation. For every observation we turn the combined REs under five
frequency hypotheses, correlate them with the SSS of all 168 groups in both
subframe hypotheses, and add a clamped 8-bit metric per hypothesis to a 16-bit
sum in the bank. After 2 x ``frames`` observations the largest of the 1,680
sums is the result. The reference model is ``sss_detect(observations, nid2,
frames, shift)`` in ``model/sss.py``, and every value below is defined there
bit for bit.

Ports
~~~~~

=========== ==== ===== =====================================================================
Port        Dir  Width Function
=========== ==== ===== =====================================================================
clk         in   1     core clock
rst_n       in   1     core logic reset
test_enable in   1     test enable of the clock gates (``scan_en``)
start       in   1     ``sss_start``: copy ``nid2``, ``frames`` and ``shift`` and start
abort       in   1     ``sss_abort``: stop a running detection, with no ``done``
nid2        in   2     ``cfg_sss_nid2``, 0 to 2
frames      in   8     ``cfg_sss_frames``, 1 to 128
shift       in   4     ``cfg_sss_shift``
beat_valid  in   1     a beat of a PSS or SSS symbol
beat_ready  out  1     the beat is taken
beat_header in   1     1 for a symbol header
beat_data   in   36    header fields, or ``{12'b0, I, Q}`` for an RE
beat_index  in   7     RE index 0 to 71
running     out  1     1 from the cycle after ``start`` until ``done``, or until the cycle after ``abort``
done        out  1     one-cycle pulse, in the cycle in which ``running`` falls
result      out  32    the SSS_RESULT payload beat, valid from ``done`` until the next run's search
=========== ==== ===== =====================================================================

``result`` holds ``[31:24]`` group, ``[23]`` h, ``[22:20]`` frequency index,
``[19:16]`` zero and ``[15:0]`` the metric sum. It is 0 after reset, and it
changes again only in the search at the end of the next run.

Symbols and observations
~~~~~~~~~~~~~~~~~~~~~~~~

The header gives the type in ``beat_data[34:32]`` and the subframe in
``beat_data[21:18]``. The REs that matter are indices 5 to 66, numbered
n = index - 5 (n = 0 to 30 below DC, 31 to 61 above). I is
``beat_data[23:12]`` and Q is ``beat_data[11:0]``, both two's complement.

* An SSS symbol (type 2) of subframe 0 or 5 is written to the bank, and its
  subframe is kept as the observation's label. It counts as stored once its
  RE 71 has been taken. An SSS symbol of another subframe is dropped.
* A second SSS symbol of subframe 0 or 5 before a PSS symbol replaces the
  first from its header on, so if it is cut short no SSS symbol is stored.
* A PSS symbol (type 1) that comes while an SSS symbol is stored is written
  to the bank too, and when its RE 71 has been taken the pair is one
  observation. The observation uses up the SSS symbol, so a second PSS
  symbol after it is dropped. A PSS symbol with no stored SSS symbol is
  dropped.
* Once 2 x ``frames`` observations have been taken, later symbols are dropped.
  So are all symbols while the unit is not running, and the rest of a symbol
  that was under way at ``start``.

``beat_ready`` is 1 while the unit is not running, so that stray beats drain,
and 0 in reset and in the first cycle after it. While the unit runs, two cases
hold a beat back. An RE waits a cycle when the bank port has not yet accepted
the write of the previous RE pair, which is rare and short. A header waits
while an SSS symbol is stored and an observation is waiting or being
processed, because that observation may still have to read the SSS rows, and
the new symbol may be the PSS that needs the next observation slot. With the
real symbol spacing (an SSS and PSS pair every 5 ms) this never happens,
because an observation takes about 34,000 cycles (see Timing). A modem that
sends pairs faster than that is held back at the header, and nothing is
lost. Note that ``beat_ready`` depends on ``beat_header`` in the same cycle.

Bank layout
~~~~~~~~~~~

The bank is ``u_sss_bank``, accessed through ``cse_rmw`` with FORMAT 1.

========= ================================================================================
Rows      Contents
========= ================================================================================
0-419     metric sums, four 16-bit lanes a word: metric i in row i / 4, lane i mod 4
420-450   SSS REs, REs 2k and 2k+1 in row 420 + k, ``[23:0]`` and ``[47:24]`` as ``{I, Q}``
451-481   PSS REs in the same layout, then the combined values z (below)
482-492   FHT outputs of the even half, three 19-bit values a word
493-503   FHT outputs of the odd half
504-511   unused
========= ================================================================================

Rows 0 to 419 are cleared with plain writes after ``start``, before the first
observation is processed.

Coherent combining
~~~~~~~~~~~~~~~~~~

All rounding below is to the nearest integer with ties away from zero,
written rnd_k(x) for a division by 2^k:

  rnd_k(x) = (x + 2^(k-1) - [x < 0]) >>> k

where >>> is an arithmetic shift and [x < 0] is 1 for a negative x. This
rounding is symmetric, rnd_k(-x) = -rnd_k(x), which the descrambling relies
on (see Correlation by FHT).

The PSS of root u = 25, 29, 34 (``nid2`` 0, 1, 2) is d_u(n) = exp(-j pi u
n(n+1)/63) for n = 0 to 30 and exp(-j pi u (n+1)(n+2)/63) for n = 31 to 61.
Both forms are exp(-j 2 pi k / 63) with k = u T(n') mod 63, where T(m) =
m(m+1)/2, n' = n below DC and n' = n + 1 above. The unit steps k from RE to
RE (k grows by u(n'+1) mod 63, and twice at the DC gap) and looks up
D(k) = (round(127 cos(2 pi k / 63)), -round(127 sin(2 pi k / 63))), a table of
8-bit values. k = 21 and 42 give exact ties (127 cos(2 pi / 3) = -63.5), which
round to -64.

With S(n) the SSS RE and P(n) the PSS RE (12-bit components), and D = D_re +
j D_im:

  H_re = rnd_8(P_re D_re + P_im D_im)      H_im = rnd_8(P_im D_re - P_re D_im)

  z_re = clip(rnd_9(S_re H_re + S_im H_im))      z_im = clip(rnd_9(S_im H_re - S_re H_im))

where clip limits to -4,095 to 4,095. H(n) = P(n) conj(D(n)) / 256 is the
channel estimate at half the RE scale and always fits 12 bits (at most 2,032).
z(n) = S(n) conj(H(n)) / 512 is the combined value in 13 bits. As an example,
a signal of magnitude 1,500 in both symbols gives H of magnitude 744 and z of
magnitude 2,180, one of 300 gives z of magnitude 87, and only inputs near full
scale in both symbols reach the clip.

Frequency hypotheses
~~~~~~~~~~~~~~~~~~~~

A residual offset turns the PSS symbol against the SSS symbol one symbol
earlier (by pi/4 at about 1.75 kHz), and the combination keeps that turn.
Hypothesis f = -2 to 2 (index f + 2 = 0 to 4) undoes a turn of f pi/8 with
R_f = (round(127 cos(f pi/8)), round(127 sin(f pi/8))):

===== ======= ======= =======
Index f       R_re    R_im
===== ======= ======= =======
0     -2      90      -90
1     -1      117     -49
2     0       127     0
3     1       117     49
4     2       90      90
===== ======= ======= =======

  y_f(n) = rnd_7(z_re R_re - z_im R_im)

y is at most 4,095 x 180 / 128 = 5,758 in magnitude, so it fits 14 bits and
needs no clip. The 1,500-magnitude signal above gives y of about 2,170.

Sequences
~~~~~~~~~

Three m-sequences of length 31 start from x(0..4) = 0, 0, 0, 0, 1:

* s~ from x(i+5) = x(i+2) + x(i) mod 2
* c~ from x(i+5) = x(i+3) + x(i) mod 2
* z~ from x(i+5) = x(i+4) + x(i+2) + x(i+1) + x(i) mod 2

A bit b is used as the sign 1 - 2b. Group g has the shifts (m0, m1) of TS
36.211, section 6.11.2.1: q' = floor(g/30), q = floor((g + q'(q'+1)/2)/30),
m' = g + q(q+1)/2, m0 = m' mod 31 and m1 = (m0 + floor(m'/31) + 1) mod 31.
Group 0 is (0, 1), group 30 is (0, 2) and group 167 is (2, 9).

With s0(n) = s~((n + m0) mod 31), s1(n) = s~((n + m1) mod 31), c0(n) =
c~((n + nid2) mod 31), c1(n) = c~((n + nid2 + 3) mod 31) and z1^(m)(n) =
z~((n + (m mod 8)) mod 31), the SSS of subframe 0 is

  d(2n) = s0(n) c0(n)      d(2n+1) = s1(n) c1(n) z1^(m0)(n)

and that of subframe 5 is

  d(2n) = s1(n) c0(n)      d(2n+1) = s0(n) c1(n) z1^(m1)(n)

for n = 0 to 30.

Metrics
~~~~~~~

h = 0 means that the symbol's label is its true subframe, and h = 1 that the
true subframe is the other one. For group g, hypothesis h and frequency index
f + 2, the correlation with the SSS of the true subframe is

  C = sum over n = 0 to 61 of y_f(n) d(n)

an exact integer of at most 20 bits, and the observation adds

  metric = min(255, max(0, C >>> shift))

to the 16-bit sum of metric index i = (2g + h) x 5 + f + 2. Each sum gets at
most 2 x 128 x 255 = 65,280, so it never saturates. ``shift`` should keep the
strongest correlation below 256 x 2^shift, because hypotheses that all clamp
at 255 tie, and a tie goes to the lowest index. With the 1,500-magnitude
signal, C is about 62 x 2,170 = 134,000 and a shift of 10 gives a metric of
about 131.

Correlation by FHT
~~~~~~~~~~~~~~~~~~

We split C into the even half E and the odd half O. For the true subframe 0,
E is the correlation of u_e(n) = y_f(2n) c0(n) with s~ at shift m0, and O the
correlation of u_o(n) = y_f(2n+1) c1(n) z1^(m0)(n) with s~ at shift m1. For
subframe 5 the shifts swap, E takes m1 and O takes m0 with z1^(m1). In both
cases the z1 index is the E shift modulo 8, so per frequency one transform of
u_e and eight transforms of u_o, one for each k = 0 to 7, give every
correlation. (z1 depends on m only through m mod 8, so eight odd transforms
do the work of the 31 that one per m would take.) Each transform gives

  R(m) = sum over n = 0 to 30 of u(n) (1 - 2 s~((n + m) mod 31))

for all 31 shifts. A 32-point Hadamard transform W(a) = sum over x of U(x)
(-1)^popcount(a & x) does this when u(n) is placed at address A_in(n),
address 0 takes zero, and R(m) is read at address A_out(m). A_in(n) = s~(n) +
2 s~(n+1) + 4 s~(n+2) + 8 s~(n+3) + 16 s~(n+4), indices mod 31, is the state
of the s~ register at n. A_out(m) is 2^m for m < 5 and A_out(m-5) xor
A_out(m-3) after, so that s~(n + m) is the parity of A_in(n) and A_out(m).
The model checks this form against the direct sum.

== ======= ======== == ======= ========
n  A_in(n) A_out(n) n  A_in(n) A_out(n)
== ======= ======== == ======= ========
0  16      1        16 3       27
1  8       2        17 17      19
2  4       4        18 24      3
3  18      8        19 12      6
4  9       16       20 22      12
5  20      5        21 27      24
6  26      10       22 29      21
7  13      20       23 14      15
8  6       13       24 23      30
9  19      26       25 11      25
10 25      17       26 21      23
11 28      7        27 10      11
12 30      14       28 5       22
13 31      28       29 2       9
14 15      29       30 1       18
15 7       31
== ======= ======== == ======= ========

The descrambling signs are applied to the products that form y, which is
exact because rnd_7 is symmetric. The generated tables give them by FHT
input address: c0 and c1 for each ``nid2``, and z1 for each k.

Every table of ``cse_sss_tables_pkg`` has a power-of-two number of entries,
with zeros past the defined ones (``PSS_ROOT`` and the c0 and c1 signs for a
``nid2`` of 3, the rotation for ``f_index`` 5 to 7, the output word and lane
for shift 31, D(63)). An index register can then never read past a table's
end, so the RTL has no unknown value there. The detector never uses such an
entry.

The transform is a pipeline of five radix-2 stages with delays of 16, 8, 4,
2 and 1 words (single-path delay feedback). A stage with delay D passes its
input into its delay line for D steps, and for the next D steps outputs the
sum of the line's oldest word and the input while the difference goes into
the line. Every stage has an output register, so stage s sees its first
input at step 0, 17, 26, 31 and 34, and output a is in the last register
after step 35 + a, in natural order. A pass feeds 32 inputs in address order
and drains for 35 more steps, 67 steps in all. The lines grow from 15 bits in
the first stage to 19 bits in the last, which holds any output (at most 31 x
5,758 = 178,498), 576 flops in all. They are clocked through a clock gate that
is enabled for each step, so they need no hold multiplexers.

The outputs are shifted 19 bits at a time into the top of a 64-bit write
word, which is written after outputs 1, 4, 7 and so on to 31. So output a is
in word (a + 1) / 3 of the even or odd area, lane (a + 1) mod 3, at bits
``[19 lane + 18 : 19 lane]``. Lane 0 of word 0 is never used. The even outputs
stay in the bank through the eight odd passes of their frequency.

Processing an observation
~~~~~~~~~~~~~~~~~~~~~~~~~

One multiplier (13 x 12 bits) does every product in turn, behind an operand
register, a product register (23 bits) and an accumulator (24 bits). A sum of
two products can be used four cycles after its last product is issued.

1. Combining. For n = 0 to 61 the PSS and SSS words are read, H takes four
   products and z four more, and each pair z(2k), z(2k+1) overwrites PSS row
   451 + k as ``[15:0]`` z_re(2k), ``[31:16]`` z_im(2k), ``[47:32]``
   z_re(2k+1) and ``[63:48]`` z_im(2k+1), each sign-extended from 13 bits.
   After this step the SSS rows are free for the next SSS symbol.
2. For f index 0 to 4, one even pass: input a = 1 to 31 reads row
   451 + n, where A_in(n) = a, and feeds y_f(2n) with the sign of c0(n).
3. Then for k = 0 to 7, one odd pass of y_f(2n+1) with the sign of c1(n)
   z~((n + k) mod 31), and a walk over the groups whose E shift is k mod 8.
   The groups with m1 - m0 = d form a diagonal, g = G_d + m0 with G_d = 0, 30,
   59, 87, 114, 140 and 165 for d = 1 to 7, and m0 running up to 29, 28, 27,
   26, 25, 24 and 2. For subframe 0 the walk takes m0 = k, k + 8 and so on
   along each diagonal, with the metric E(m0) + O(m1). For subframe 5 it takes
   m0 = (k - d) mod 8, plus 8 and so on, with the metric E(m1) + O(m0). Each
   metric reads its two FHT words, is clamped, and is sent to ``cse_rmw`` as
   one FORMAT 1 update with the metric in its lane and zeros in the other
   three.

An observation makes 45 passes and 1,680 updates, and each (group,
hypothesis, frequency) is updated exactly once.

Result
~~~~~~

After the last observation's updates have left ``cse_rmw`` (``idle``), rows 0
to 419 are read once per metric in index order, and the largest sum wins.
A later sum must be strictly larger to replace the best one, so a tie goes to
the lowest index, and all-zero sums give index 0 with metric 0. The group,
h and frequency index come from i = (2g + h) x 5 + f + 2. ``done`` pulses,
``running`` falls in the same cycle, and ``result`` shows the best sum.

Start and abort
~~~~~~~~~~~~~~~

``start`` copies ``nid2``, ``frames`` and ``shift`` and raises ``running`` in the
next cycle. The unit then waits until ``cse_rmw`` is idle and no read of an
earlier run is in flight, and clears rows 0 to 419 with plain writes (RE
writes go first). An observation that arrives meanwhile waits for the clear.

``abort`` in a running cycle drops ``running`` in the next cycle, gives no
``done`` (also when it meets the last cycle of the search), and returns every
state machine to idle. Updates and reads already inside ``cse_rmw`` finish
there, and the next ``start``, which may come in the next cycle, waits for
them before it clears. An ``abort`` while not running does nothing.

Timing
~~~~~~

With the bank to itself, an observation takes about 33,700 cycles (0.28 ms at
118.75 MHz): about 1,400 for the combining, 16,700 for the 45 passes (370
each) and 15,600 for the 1,680 updates with their walk (about 9 each). The
search at the end takes 1,690 cycles and the clear at start 420 or a few
more. A half-frame is about 594,000 cycles, so an observation uses about 6%
of it.

Clock gates
~~~~~~~~~~~

Besides the FHT lines, every register group that loads on one condition sits
behind its own ``cse_clock_gate``: the held RE and the RE pair of the intake,
the PSS or combined operand, the SSS operand with D, H_re, H_im, the write
word, the FHT input, the correlation, and the three stages of the multiplier.
Control registers have enables and the reset.

Model interface
~~~~~~~~~~~~~~~

============================================== ==========================================================================
Function (``model/sss.py``)                    Returns
============================================== ==========================================================================
sss_detect(observations, nid2, frames, shift)  (group, h, f_index, metric) over the first 2 x ``frames`` observations,
                                               or None while fewer are given
sss_metric_sums(observations, ...)             the 1,680 sums of rows 0 to 419, by metric index
pair_symbols(symbols)                          the observations that a run of (type, subframe, res) symbols forms
sss_reference_symbols(nid2, group, subframe)   (SSS, PSS) on n = 0 to 61: d(n) as +1 or -1, d_u(n) as unit complex numbers
to_res(values, amplitude)                      72 (I, Q) REs with values[n] at index n + 5, rounded and clipped to 12 bits
received_pair(...)                             SSS and PSS REs of one cell through a channel, with a phase step and noise
============================================== ==========================================================================

An observation is (subframe_label, sss_res, pss_res), each res a list of 72
(I, Q) tuples indexed by ``beat_index``, and the label is 0 or 5.
