Front end
---------

``cse_front_end`` removes the frequency offset of the 1.92 Msps samples with a
numerically controlled oscillator and halves the rate with an 11-tap
half-band filter. Samples arrive some 30 core cycles apart or more, so the
front end shares its hardware between the two components of a sample: two
12 x 12 multipliers make both derotated components in two passes, and one
filter datapath makes the I and then the Q output. The reference model is
``front_end(samples, nco_freq)`` in ``model/front_end.py``.

Ports
~~~~~

============ ==== ===== ===========================================================
Port         Dir  Width Function
============ ==== ===== ===========================================================
clk          in   1     core clock
rst_n        in   1     core logic reset
test_enable  in   1     test enable of the clock gates (``scan_en``)
clear        in   1     ``pss_start``: clear the state and copy ``nco_freq``
nco_freq     in   16    ``cfg_nco_freq``, read only in the ``clear`` cycle
sample_valid in   1     one-cycle pulse per 1.92 Msps sample
sample_i     in   12    sample I, two's complement
sample_q     in   12    sample Q, two's complement
dec_valid    out  1     one-cycle pulse per decimated sample
dec_i        out  12    decimated I, held until the next ``dec_valid``
dec_q        out  12    decimated Q, held until the next ``dec_valid``
============ ==== ===== ===========================================================

Derotation
~~~~~~~~~~

The samples after a clear are numbered x_0, x_1 and so on. A 16-bit phase
register starts at 0. Sample n uses the phase before the increment,
theta_n, and the phase then advances by ``nco_freq`` modulo 2^16. The table
index is k = theta_n[15:8].

The sine table has 256 steps over a full cycle, S(k) = round(2047 sin(2 pi
k / 256)), and C(k) = S((k + 64) mod 256). Only the first quarter and its end
point, S(0) to S(64), are stored (``SINE_QUARTER`` in the generated tables
package). The other quarters are folded from it: with k = 64 q + j,

======== ============= =============
q        S(k)          C(k)
======== ============= =============
0        S(j)          S(64 - j)
1        S(64 - j)     -S(j)
2        -S(j)         -S(64 - j)
3        -S(64 - j)    S(j)
======== ============= =============

The generator checks that the folded table equals the formula at all 256
steps. The derotated sample is y_n = x_n (C - jS), rounded and saturated:

  y_I = sat12((x_I C + x_Q S + 1024) >>> 11)

  y_Q = sat12((x_Q C - x_I S + 1024) >>> 11)

where >>> is an arithmetic shift (rounding toward minus infinity after the
1024 is added) and sat12 clips to -2048 to 2047. Each product has at most
2048 x 2047 in magnitude and fits 23 bits, and the sum with the rounding
term fits 24 bits. A positive ``nco_freq`` removes a positive frequency
offset of ``nco_freq`` x 29.3 Hz.

Half-band decimation
~~~~~~~~~~~~~~~~~~~~

The filter is h = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3) / 512.
Output m is computed when y_(2m+1) is ready:

  z_m = sat12((sum over k = 0 to 10 of h_k y_(2m+1-k) + 256) >>> 9)

with y of a negative index taken as 0 after a clear. So the first output uses
y_1 and y_0 only, and the first five outputs still see zeros in the filter.
The odd taps are zero, so the filter needs the odd samples y_(2m+1) to
y_(2m-9) and one even sample, y_(2m-4). The sum is split into two parts that
are registered before the final add:

  outer = 3 (y_(2m+1) + y_(2m-9)) - 25 (y_(2m-1) + y_(2m-7))

  inner = 150 (y_(2m-3) + y_(2m-5)) + 256 y_(2m-4) + 256

``outer`` fits 18 bits (at most 114,688 in magnitude) and ``inner`` 22 bits
(at most 1,139,968), and so does their sum.

Pipeline
~~~~~~~~

A sample accepted in cycle t moves through the stages below, and for an odd
sample ``dec_valid`` is 1 in cycle t+7.

===== ============================================== ======================================
Cycle Work                                           Registers loaded at the end
===== ============================================== ======================================
t     fold the quarter table at theta_n[15:8]        C, S, first = x_I, second = x_Q
t+1   first C, second S                              two 23-bit products, first and second swapped
t+2   round and saturate the sum (y_I), x_Q C, x_I S y_I, the two products
t+3   round and saturate the difference (y_Q)        y_Q
t+4   filter pass on the I history (odd samples)     ``outer``, ``inner``
t+5   filter pass on the Q history, final I add      ``outer``, ``inner``, I result, history shifted
t+6   final Q add                                    ``dec_i``, ``dec_q``
===== ============================================== ======================================

The history holds three even samples, y_(2m) to y_(2m-4), and five odd
ones, y_(2m-1) to y_(2m-9), for each component. Both components shift in
cycle t+5, the even history for an even sample and the odd history for an
odd one. The I result waits one cycle, so that ``dec_i`` and ``dec_q`` change
together and hold until the next ``dec_valid``.

Because y_I and y_Q of a sample are held until cycle t+5, two accepted
samples must be at least four cycles apart. The sample crossing gives about
30 cycles or more, and the front end does not check the spacing.

Clear
~~~~~

The state is cleared in the ``clear`` cycle: the phase and the history become
zero, the odd-even count restarts at y_0, samples in flight are dropped and
``nco_freq`` is copied. A ``sample_valid`` in the ``clear`` cycle is dropped too.

Clock gates
~~~~~~~~~~~

The pipeline registers are behind a clock gate that is enabled while a
sample is in any stage and in the ``clear`` cycle. The even and odd history
registers have a gate each, enabled in cycle t+5 of a sample of their parity
and by ``clear``, so that they need no hold multiplexers.

Size
~~~~

A first synthesis at the slow corner gave 3,482 cells, 425 of them
registers. Sharing the multipliers and the filter between I and Q saves
about 1,700 cells against a datapath for each component, which gave 5,202.
