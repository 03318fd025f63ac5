PSS accumulator
---------------

``cse_pss_accum`` adds the three root energies of every decimated sample
into a grid of 4,800 positions (one half-frame at 0.96 Msps) over
``half_frames`` half-frames, and in the last half-frame keeps the best four
positions of each root. The grid lives in five banks (``u_pss_bank0`` to
``u_pss_bank4``) as block floating-point words of two positions and three
roots, and each bank has its own read-modify-write engine with FORMAT 0 (see
Read-modify-write engine). The reference model is ``pss_search(energies,
half_frames, shift)`` in ``model/pss_accum.py``, which returns the twelve
candidates in payload order.

Ports
~~~~~

============ ==== ===== ===========================================================================
Port         Dir  Width Function
============ ==== ===== ===========================================================================
clk          in   1     core clock
rst_n        in   1     core logic reset
test_enable  in   1     test enable of the clock gate (``scan_en``)
start        in   1     ``pss_start``: copy ``half_frames`` and ``shift`` and start, if not running
half_frames  in   8     ``cfg_pss_halfframes``, 1 to 255
shift        in   5     ``cfg_pss_shift``, 0 to 24
abort        in   1     ``pss_abort``: stop a running search, with no ``done``
energy_valid in   1     one-cycle pulse per decimated sample
energy       in   72    root r energy E_r, unsigned, in bits 24r+23 to 24r
running      out  1     1 from the cycle after ``start`` until ``done`` or ``stopped``
done         out  1     one-cycle pulse; ``candidates`` is valid from then until the next start
stopped      out  1     one-cycle pulse in the cycle after an ``abort`` that stopped a search
candidates   out  336   entry 4r+k (root r, rank k) in bits 28(4r+k)+27 to 28(4r+k)
============ ==== ===== ===========================================================================

Accumulation
~~~~~~~~~~~~

The k-th ``energy_valid`` after ``start`` (counting from 0) is position
p = k mod 4800 of half-frame h = k div 4800. An ``energy_valid`` in the cycle
of ``start`` does not count. The search takes ``half_frames`` x 4800 pulses,
and later pulses are ignored. Each root energy becomes a 10-bit value

    v_r = min(1023, E_r >> shift).

Position p belongs to word p/2, which is row (p/2) div 5 of bank (p/2) mod 5,
so each bank holds 480 rows. Position 4799, for example, is in word 2399,
row 479 of bank 4. A word is updated once per half-frame, when the energies
of its odd position arrive, and the even position's three values wait in a
register until then. The operand holds the even position's roots 0 to 2 in
lanes 0 to 2 and the odd position's in lanes 3 to 5. In half-frame 0 the
update has ``upd_clear`` set, so each search starts from zero without
clearing the banks first.

The value of a position for root r is m << e, with m the mantissa of its
lane and e the exponent of the word. The six mantissas share the exponent,
so a strong position halves the resolution of its neighbour. Since v_r is at
most 1023 and the exponent only rises when a sum carries, e stays at 10 or
below.

Peak search
~~~~~~~~~~~

During the last half-frame every result word of the engines goes to one
tracker per root (``cse_pss_peak``). The even position is offered before the
odd one, and the words come in order, so the positions are offered as 0, 1,
2 to 4799. A tracker keeps at most four entries (position, exponent,
mantissa), best first, and compares values as 25-bit numbers m << e.

The distance between two positions is circular over 4800, so 4799 and 0 are
1 apart. An offered candidate c is handled as follows.

#. If its value is 0, it is dropped.
#. If a kept entry within distance 2 of c has a value equal to or above c's,
   c is dropped.
#. Otherwise every kept entry within distance 2 of c, all of them weaker, is
   removed.
#. c is inserted after every kept entry whose value is equal to or above
   its own. If the list then has five entries, the last one is dropped. So
   c is dropped when the list is full and c is no better than the weakest,
   and a tie keeps the older entry ahead.

For example, with 800, 600, 550 and 450 kept at distant positions, the
candidates 500 at 100, 700 at 101 and 900 at 102 end as 900 at 102, 800, 600
and 550. The 500 goes in at rank 3 and pushes out 450, 700 at 101 removes it
and goes in at rank 1, and 900 at 102 removes 700 and goes in at rank 0. Two
equal mantissas at positions 2k and 2k+1 keep only the even position, and a
peak at 4799 removes a weaker entry at 0 (or is dropped by a stronger one).

The tracker takes one candidate per cycle in two stages. The compare stage
tests the candidate against the four entries (distance and value) and against
the candidate in the insert stage. The insert stage drops, removes and
inserts in one step. The list can change at the edge between the two stages,
so the compare results of the next candidate are moved the same way as the
entries before they are registered. Values are compared as a 15-bit key
{place of the leading one of m plus e, m shifted up to bit 9}, which orders
exactly as m << e and avoids a 25-bit shift per entry.

``candidates`` holds entry 4r+k as the PSS_RESULT payload bits 27 to 0.

========= ===== ==============================
Field     Bits  Meaning
========= ===== ==============================
position  27:15 0 to 4799
exponent  14:11 exponent of the word
mantissa  10:1  mantissa of the position's lane
valid     0     1 for a kept entry
========= ===== ==============================

Ranks without an entry are all zero. The trackers are cleared in the cycle
after ``start`` and hold their entries after ``done`` until then. During a search
``candidates`` changes and means nothing until ``done``.

Control and schedule
~~~~~~~~~~~~~~~~~~~~

``start`` is taken only while ``running`` is 0, since the packet control
never starts a running unit. ``running`` is 1 from the next cycle. The table
gives the cycles that follow the last odd energy pulse of a word, in cycle t.

====== ================================================================
Cycle  Work
====== ================================================================
t      the odd energies are shifted and saturated, the counters advance
t+1    the update request is on the engine of its bank and is taken
t+2    read on the port
t+5    result (``res_valid``), write on the port
t+6    even position in the compare stage (last half-frame only)
t+7    odd position in the compare stage, even position inserted
t+8    odd position inserted
t+9    ``done`` and ``running`` at 0, after the last word of the search
====== ================================================================

A bank receives one update in ten energy pulses, so its engine is always
ready when a request arrives, and results come at least two cycles apart.
``energy_valid`` may come in every cycle. The correlator sends one pulse in
32 cycles or more.

``abort`` while ``running`` is 1 stops the search: ``running`` falls and
``stopped`` pulses in the next cycle, and no ``done`` follows, even when the
abort comes in the cycle of the last insert. Updates already taken finish in
their banks. ``abort`` while ``running`` is 0 does nothing. Reset clears the
control, the trackers and ``candidates``.

The registers of the unit, the engines and the trackers run on a clock from
``cse_clock_gate`` whose enable is ``start``, ``abort``, ``energy_valid`` or
any work in flight (a request, an engine that is not idle, a result, an
offer or a tracker stage), so the clock stops between energy pulses and
after a search. The banks and the three control flops (``running``,
``done``, ``stopped``) stay on ``clk``.

Verification
~~~~~~~~~~~~

``tests/unit/pss_accum`` runs searches against the model (``make`` in that
folder, about 5 s). ``gen_cases.py`` writes the energies and expected
candidates into the build folder.

=============== ============ ===== ==================================================================
Case            Half-frames  Shift What it covers
=============== ============ ===== ==================================================================
rules           1            2     root 0 the worked example, root 1 an equal pair and a peak at 4799
                                   over one at 0, root 2 five saturated positions and ties with kept
                                   entries, including a full list
sparse          1            3     fewer than four peaks (none, one, two), so zero values and empty
                                   ranks
two_half_frames 2            6     clearing and accumulation, exponents 0 and 1, peaks across the wrap
abort           3            0     abort in half-frame 0, then energy pulses and an abort while idle
after_abort     1            11    a search right after the aborted one
full_rate       3            5     ``energy_valid`` in every cycle, exponents 0 to 2
late_abort      1            4     fourteen searches with the abort 1 to 14 cycles after the last
                                   pulse, each ending with exactly one of ``done`` and ``stopped``
=============== ============ ===== ==================================================================

Each search also checks that ``running`` rises after ``start``, that ``done``
and ``stopped`` last one cycle, that pulses after the last one are ignored,
that ``candidates`` holds after ``done``, and that the unit clock stops when
the search is over. The last search is cut by a reset and run again from a
``start`` in the first cycle after the reset.
