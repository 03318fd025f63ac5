PSS correlator
--------------

``cse_pss_corr`` correlates the last 64 decimated samples with the time-domain
PSS of the three roots for every new decimated sample and returns one energy
per root. Each 64-tap correlation is split into four segments of 16 taps,
and the magnitudes of the four segment sums are added, so that a residual
frequency offset that turns the phase across the symbol costs little energy.
``CORR_LANES`` complex multiply-accumulate lanes share the 12 segment sums of
a sample. The reference model is ``root_energies(decimated)`` in
``model/pss_corr.py``.

Ports
~~~~~

============= ==== ===== ================================================================
Port          Dir  Width Function
============= ==== ===== ================================================================
clk           in   1     core clock
rst_n         in   1     core logic reset
test_enable   in   1     test enable of the clock gates (``scan_en``)
clear         in   1     ``pss_start``: zero the delay line, drop work in progress
dec_valid     in   1     one-cycle pulse per decimated sample
dec_i, dec_q  in   12    decimated sample, valid with ``dec_valid``
energy_valid  out  1     one-cycle pulse when the energies of a sample are ready
energy        out  72    root r in bits 24r+23 to 24r, unsigned, held until the next pulse
sample_cycles out  8     tap cycles of the last sample, 0 after reset (PSS_SAMPLE_CYCLES)
============= ==== ===== ================================================================

The parameter ``CORR_LANES`` is 2 to 6 (4 as planned).

Coefficients
~~~~~~~~~~~~

The PSS roots are u = 25, 29 and 34 for roots 0, 1 and 2. The Zadoff-Chu
sequence is

  d_u(n) = exp(-j pi u n (n+1) / 63) for n = 0 to 30

  d_u(n) = exp(-j pi u (n+1) (n+2) / 63) for n = 31 to 61

and d_u(n) is placed on subcarrier k = n - 31 for n up to 30 and k = n - 30
from n = 31, so that k runs from -31 to 31 with DC empty. The time-domain
symbol on the 64-point grid is s(t) = sum over k of D(k) exp(+j 2 pi k t / 64)
for t = 0 to 63. Each component is quantized to a 4-bit two's complement
coefficient, round(7 x / A), where A = 11.6906 is the largest absolute
component over all three roots and both components, so no value needs
clipping. None lies within 0.0004 of a rounding boundary, so float error
cannot change the tables. ``model/gen_pss_tables.py`` computes them and
writes them into the package ``cse_pss_tables_pkg`` (``PSS_COEF_I`` and
``PSS_COEF_Q``, root by tap).

Correlation
~~~~~~~~~~~

For the decimated sample n (numbered from 0 after a clear), the window is
w(t) = z_(n-63+t) for t = 0 to 63, with z of a negative index taken as 0.
The newest sample is w(63). The segment sum of root r and segment g
(0 to 3) is

  P_(r,g) = sum over t = 16g to 16g+15 of w(t) conj(c_r(t))

in exact integers, with the I part w_I c_I + w_Q c_Q and the Q part
w_Q c_I - w_I c_Q. The magnitude is approximated as

  mag(a, b) = max(abs(a), abs(b)) + (min(abs(a), abs(b)) >> 1)

and the root energy is E_r = sum over g of mag(P_(r,g)).

None of these can overflow. A component of a tap product is at most
2 x 2048 x 7 = 28,672 in magnitude (16 bits), a segment component at most
16 times that, 458,752 (20 bits), a magnitude at most 1.5 times that,
688,128 (20 bits unsigned), and an energy at most four times that,
2,752,512, which is below 2^22 and fits the 24-bit output with room.

Work schedule
~~~~~~~~~~~~~

One (root, segment) pair is a work unit u = 4 root + segment, 12 per sample.
The sample is worked in rounds of 16 tap cycles. In round j, lane l takes
unit j L + l (L = ``CORR_LANES``) if that is below 12 and idles otherwise, and
in tap cycle t of the round it takes tap 16 segment + t. A sample therefore
takes 16 ceil(12 / L) tap cycles.

=========== ====== ========== ============================== ====================
CORR_LANES  Rounds Tap cycles Segments each lane reads       Busy cycles a sample
=========== ====== ========== ============================== ====================
2           6      96         lane 0: 0, 2; lane 1: 1, 3     97
3           4      64         all four                       65
4           3      48         lane l: l                      49
5           3      48         two or three each              49
6           2      32         two each                       33
=========== ====== ========== ============================== ====================

A sample keeps the delay line busy for one shift cycle and its tap cycles.
Decimated samples are 123.7 core cycles apart at 118.75 MHz with the 16
rf_clk cycles per input sample that the interface supports, and every lane
count keeps up with them. Four or more lanes would also keep up with input
samples 8 rf_clk cycles apart (decimated samples 61.8 core cycles apart).
That is a margin of the design, and the interface does not allow it.

Delay line
~~~~~~~~~~

The delay line is held as four segments of 16 registers. Register k of
segment g holds w(16g + k), and the line stands still between samples. It
moves one place toward register 0 of each segment only in a shift or a flush
cycle, and only the value that enters register 15 differs:

========= ==================================================================
Move      Register 15 of segment g takes
========= ==================================================================
shift     register 0 of segment g+1 (the new sample for segment 3)
flush     zero
========= ==================================================================

Each segment has a 24-bit head register, and a lane reads only heads,
through a multiplexer over the segments that its units use (none with four
lanes). A head loads tap t of its segment in the cycle before tap cycle t,
through a 16-to-1 multiplexer on the tap count, so that in tap cycle t of a
round the head of segment g shows w(16g + t). In the shift cycle the line
moves at the same edge, so the head then takes register 1, which becomes
register 0. The heads load in the shift cycle and in the tap cycles.

Release 1.1 rotated each segment by one place in every tap cycle instead,
so that its register 0 was the head, and its 1,536 line registers loaded in
about 78% of the cycles at the workload run. The line now loads once a
sample, and the 96 head registers take the tap cycles. The line registers
hold other values than release 1.1's in the middle of a sample, so the
correlator is proved equal to release 1.1's at its outputs
(``tests/formal/corr``), not register by register.

A new sample is kept in an incoming register. When the line is idle, the
sample is shifted in and the tap cycles start in the next cycle, so the
correlator accepts a sample while it still works on the previous one and
starts it after the last tap cycle. At the supported spacing this never
happens with any lane count, because the tap cycles end before the next
sample arrives. Only samples closer than the interface allows can wait, and
a sample that arrives while another waits replaces it.

Pipeline
~~~~~~~~

=========== =============================================== ===========================
Stage       Work                                            Registers
=========== =============================================== ===========================
fetch       coefficients of the next tap cycle              sign and magnitude per part
tap         head select, products, the sum of each part     products (16 bits)
accumulate  start the segment sum at tap 0, else add        sums (20 bits)
result      copy the sum after tap 15                       results (20 bits)
absolute    one lane per cycle: absolute values             two 19-bit values, unit
magnitude   max + min / 2                                   20 bits, unit
energy      set E_r at segment 0, else add                  E_0 to E_2 (24 bits)
=========== =============================================== ===========================

The coefficient is fetched one cycle ahead and kept as sign and magnitude,
so a product is the sum of up to three shifted copies of the sample. The
lanes start the next round at once, so every lane copies its two sums into
result registers after tap 15. In the 16 cycles of the next round, the
results are taken one lane per cycle through the absolute and magnitude
stages. A lane that idles in a round is skipped. When the unit of root 2
and segment 3 has been added, ``energy`` is loaded and ``energy_valid`` is 1
in the same cycle.

With the line idle, ``energy_valid`` comes 16 ceil(12 / L) + 6 + k cycles
after the ``dec_valid`` of the sample, where k is the lane of unit 11. That is
57 cycles with four lanes, 103 with two and 43 with six. ``energy`` then
holds until the next ``energy_valid``.

``sample_cycles`` is loaded at the last tap cycle of every sample with the
number of tap cycles from the first to the last of them, inclusive. It
equals 16 ceil(12 / L) and is kept through ``clear``.

Clear
~~~~~

``clear`` drops the incoming sample and all work in progress, so no
``energy_valid`` follows for a sample that was not finished. The delay line is
then flushed with zeros for 16 cycles, all segments at once, and a reset
flushes it the same way. A ``dec_valid`` during the flush waits in the
incoming register. The front end is cleared at the same time and gives its
first output no earlier than two input samples later, so in practice the
flush always ends first.

Clock gates
~~~~~~~~~~~

The delay line and the datapath each have a clock gate. The line's gate is
enabled in shift and flush cycles, which are exactly the cycles in which it
moves. The head registers load under their own enable, which synthesis turns
into a gate. The datapath gate is enabled in the shift cycle (the first
coefficient fetch), the tap cycles, and while a product, a set of results,
an absolute value or a magnitude is in flight. Registers that must hold a
value through enabled cycles (results, energies, output) load only under
their own condition. The incoming register and the control state are on the
free-running clock.

Size
~~~~

A first synthesis at the slow corner gave 8,719 cells for four lanes, of
which 2,278 are registers (1,536 of them in the delay line). Each lane adds
about 1,260 to 1,500 cells: 6,188 cells with two lanes and 11,717 with six.
