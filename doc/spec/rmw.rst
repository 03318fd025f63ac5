Read-modify-write engine
------------------------

``cse_rmw`` adds operands into the words of one single-port bank. Every
accumulator in the block goes through it: the PSS accumulator with block
floating-point words (FORMAT 0, five engines), the SSS detector with unsigned
16-bit sums (FORMAT 1) and the PBCH combiner with signed 16-bit sums (FORMAT
2). An update reads its word, adds the operand when the read data comes back
and writes the result, so it takes one read and one write of the port. Beside
updates, the engine passes plain reads and plain writes to the bank. The
reference model is ``model/rmw.py``.

Ports
~~~~~

============= ==== ===== ======================================================================
Port          Dir  Width Function
============= ==== ===== ======================================================================
clk           in   1     core clock, also the bank clock
rst_n         in   1     logic reset, asynchronous
upd_valid     in   1     update request: add ``upd_operand`` into word ``upd_addr``
upd_ready     out  1     the update is taken in this cycle if ``upd_valid`` is 1
upd_addr      in   9     word of the update
upd_operand   in   64    addends in the lanes of FORMAT
upd_clear     in   1     take the stored word as zero for this update
wr_valid      in   1     plain write request
wr_ready      out  1     the plain write is taken in this cycle if ``wr_valid`` is 1
wr_addr       in   9     word of the plain write
wr_data       in   64    data of the plain write
rd_valid      in   1     plain read request
rd_ready      out  1     the plain read is taken in this cycle if ``rd_valid`` is 1
rd_addr       in   9     word of the plain read
rd_data_valid out  1     one-cycle pulse with the word of a plain read, in request order
rd_data       out  64    the word, valid with ``rd_data_valid`` only
res_valid     out  1     one-cycle pulse with the result of every update, in issue order
res_addr      out  9     word of the result
res_word      out  64    the result as written to the bank
idle          out  1     no update between acceptance and its write
sram_enable   out  1     to ``cse_sram_512x64``, from a flop
sram_write    out  1     to ``cse_sram_512x64``, from a flop
sram_addr     out  9     to ``cse_sram_512x64``, from a flop
sram_wdata    out  64    to ``cse_sram_512x64``, from a flop
sram_rdata    in   64    registered read data of ``cse_sram_512x64``
============= ==== ===== ======================================================================

A request is taken in a cycle in which its valid and ready are both 1. A
ready may depend on the valids of requests of higher priority in the same
cycle, so no valid may depend on a ready.

Word formats
~~~~~~~~~~~~

====== ================================================== ============================================
FORMAT Stored word                                        Operand
====== ================================================== ============================================
0      exponent [63:60], six 10-bit unsigned mantissas,   six 10-bit unsigned values in the same
       lane j in [10j+9:10j]                              lanes, [63:60] zero
1      four unsigned 16-bit sums, lane j in [16j+15:16j]  four unsigned 16-bit values
2      four two's complement 16-bit sums, the same lanes  four two's complement 16-bit values
====== ================================================== ============================================

FORMAT 1 adds each lane and saturates at 65535. FORMAT 2 adds each lane and
saturates to -32768 and 32767. With ``upd_clear`` the stored word is taken
as zero, so the result is the operand added to zero.

FORMAT 0 is block floating point, so the value of lane j is m_j x 2^e. For a
stored word (e, m_j) and operand values v_j the engine forms
a_j = v_j >> e and the 11-bit sums s_j = m_j + a_j. If e < 15 and any s_j
exceeds 1023, the result is e + 1 with every mantissa s_j >> 1. If e = 15,
every mantissa is min(s_j, 1023). Otherwise the result is e with the
mantissas s_j. For example, the word e = 0, m = (1000, 20, 0, 0, 0, 5) plus
v = (30, 0, 0, 0, 0, 1) gives s_0 = 1030, so the result is e = 1,
m = (515, 10, 0, 0, 0, 3).

Note that the rule at e = 15 never acts. A 10-bit value shifted right by 10
or more is zero, so from exponent 10 on every a_j is zero, no sum carries
and the word does not change. Updates therefore never take a word past
exponent 10, and a word at 10 to 15 (which only a plain write can make)
stays as it is. The engine has no saturation logic for FORMAT 0 for this
reason, and the model keeps the rule as written.

Port priority
~~~~~~~~~~~~~

The bank has one port, and its operation in each cycle comes from flops
that were loaded at the edge before. The order of priority is:

#. the write of an update result,
#. a plain write,
#. the read of an update,
#. a plain read.

This gives the ready rules below. An update result is due on the port in the
cycle after its add cycle, so all requests are refused in the add cycle.

============= =======================================================================================
Ready         Is 1 when
============= =======================================================================================
``wr_ready``  no update is in its add cycle
``upd_ready`` as ``wr_ready``, no plain write is waiting, and no update was taken in the previous cycle
``rd_ready``  as ``wr_ready``, no plain write is waiting, and no update waits that could be taken
============= =======================================================================================

Every ready is 0 in reset and in the first cycle after reset is released.
Updates run at one per two cycles at most, which the PBCH fold needs (240
cycles per 120-word copy). Two updates are taken 2 cycles apart or 4 or
more, never 1 or 3.

Update schedule
~~~~~~~~~~~~~~~

An update taken in cycle a (``upd_valid`` and ``upd_ready`` at 1 in that
cycle) goes through these cycles.

======= ======= =============================================================== ==================
Cycle   Stage   Work                                                            Port
======= ======= =============================================================== ==================
a       request the update is taken                                             another request
a+1     issue   read of the word is on the port                                 read
a+2     wait    the macro reads, its output is registered in the wrapper        another request
a+3     add     the stored word is selected, the operand added and renormalized refused
a+4     result  ``res_valid``, ``res_addr`` and ``res_word``; write on the port write
======= ======= =============================================================== ==================

So the result is written three cycles after the read issues, and
``res_valid`` comes exactly four cycles after the update was taken. ``idle``
is 0 in cycles a+1 to a+4. A plain write taken in cycle a is on the port in
cycle a+1. A plain read taken in cycle a is on the port in cycle a+1, and its
``rd_data_valid`` pulse is in cycle a+3, with ``rd_data`` straight from the
wrapper's read register.

Forwarding
~~~~~~~~~~

The read of an update misses every earlier update of the same word whose
write has not yet reached the macro. With the schedule above only one earlier
update can be in that state. Take update A in cycle a. It writes the macro at
the end of cycle a+4, so an update that reads in cycle a+5 or later (taken
in a+4 or later) finds A's result in the bank. An update taken in a+1 is
refused by the spacing rule, and one taken in a+3 is refused because a+3 is
A's add cycle. That leaves update B taken in a+2, which reads in a+3 and
misses A's write.

For that case the engine compares B's address with the address in the add
stage while B is in its issue cycle (A is in its add cycle then). On a match
B's add cycle, a+5, takes the result register in place of the read data. The
result register was loaded with A's result at the end of a+3 and is only
loaded again at the end of an add cycle. There is no add cycle in a+4,
because it would belong to an update taken in a+1, so the register still
holds A's result. The stored word in an add cycle is therefore always one
of: zero (``upd_clear``), the result register (forward), or the read data.

Once forwarded, B's own result includes A's addition, and an update C taken
in a+4 (B's add cycle is a+5, so a+4 is free) reads in a+5, after A's write,
and forwards from B if it has B's word. A chain of same-word updates two
cycles apart thus forwards from each result to the next.

The plan's review case is an example: A reads word W in cycle 0, another
word is read in cycle 2, and B reads W in cycle 4. Here A writes W in cycle 3,
so B's read in cycle 4 finds the new word in the bank and needs no forward.

The select, alignment, add and renormalization of the add cycle form the
loop from the result register back to itself, one cycle long, and it is one
of the paths that set the clock. The read-data path through the same logic
is as long, so the loop gets no special treatment beyond keeping the select
to an AND-OR of flop-driven selects.

Port and pipeline registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data register of the engine and of the wrapper loads only when it
takes a value that is used, and holds otherwise, so that synthesis can put
its bits behind a clock gate.

================== ============================== ===========================================
Register           Loads in                       Used with
================== ============================== ===========================================
``issue_*``        the cycle an update is taken   the issue and wait cycles
``add_addr``,      the wait cycle                 the add cycle
``add_operand``
``res_addr``,      the add cycle                  ``res_valid``, and the forward
``res_word``
``sram_wdata``     a cycle that puts a write on   the write on the port
                   the port (result or plain)
wrapper ``rdata``  the cycle after a read on the  the add cycle, or ``rd_data_valid``
                   port
================== ============================== ===========================================

Release 1.1 loaded the add-stage registers, ``res_addr``, the write data and
the wrapper's read data in every cycle. They now keep values that release
1.1 overwrote with values that nothing read, so the engine and the wrapper
are proved equal to release 1.1's at their ports (``tests/formal/port``),
with ``rd_data`` compared under ``rd_data_valid``, ``res_addr`` under
``res_valid`` and the macro's data input in write cycles.

Plain reads and writes do not forward. A plain read returns the word as
stored in the bank, and a caller must not issue a plain read or write of a
word while an update of that word is between acceptance and its write
(``idle`` tells when none is).

Reset
~~~~~

``rst_n`` clears the pipeline valid bits and the port flops at once, so the
port is disabled and no ``res_valid`` or ``rd_data_valid`` pulse follows.
An update in flight is lost, and its word keeps the old value unless the
write had already reached the macro. A request offered in the first cycle
after reset is released is taken one cycle later.

Verification
~~~~~~~~~~~~

``tests/unit/rmw`` runs the testbench once per FORMAT against streams that
``gen_vectors.py`` makes with the model (``make`` in that folder). The
testbench checks every result and every plain read, the port operation of
every cycle against the schedule and the priority rules, and the priority
sequence below, which starts with update A in flight and a plain write, a
second update and a plain read asking in the same cycle, and a second plain
write behind the first.

====== ======================== ===================================
Cycle  Port                     Why
====== ======================== ===================================
a+1    read A                   A was taken in cycle a
a+2    write W1                 a plain write goes before an update
a+3    write W2                 the same
a+4    write result A           the result write goes before all
a+5    read B                   an update goes before a plain read
a+6    read R1                  port free
a+7    idle                     B in its add cycle
a+8    write result B
====== ======================== ===================================

The directed part offers a second update of a word 1 to 8 cycles after the
first was taken, with zero, one or two other words between, and a chain of
twelve updates of one word at full rate. The random part has 4,000 updates
over six words with random gaps and clears, beside plain writes and reads of
other words. Every run counts the spacing between same-word updates and
fails unless 2 and 4 to 8 cycles all occur and 1 and 3 never do. Words near
the limits of each format (saturation of every lane, exponent 9 to 10, words
at exponent 14 and 15) and a reset in mid-traffic followed by an update in
the first cycle after it are included.
