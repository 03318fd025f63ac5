Packet control
--------------

``cse_pkt_ctrl`` owns the RE link and the status link. It takes the beats of
the RE link in order, one a cycle at most, routes each symbol to the SSS
detector or the PBCH combiner, keeps the configuration registers, starts and
aborts the three searches, and turns their results and every error into
status packets. It is built from three modules: ``cse_pkt_re_skid`` (the RE
link port flops and skid buffer), ``cse_pkt_ctrl`` itself (parser, symbol
routing, registers and commands) and ``cse_pkt_status`` (the status packet
builder and the status port register). The rules that the modem sees are
in *Figurine-CSE interface*. This section gives the decisions behind them and
the timing that the unit testbench checks.

Ports
~~~~~

The ports are those of the ``u_pkt_ctrl`` instance in ``cse_top``, and
*Connections between the units* describes the signals between the units.

=================================================== ==== ====================================================
Port                                                Dir  Function
=================================================== ==== ====================================================
clk, rst_n                                          in   core clock and logic reset
port_rst_n                                          in   port reset, one edge ahead of ``rst_n``
re_valid, re_data[39:0]                             in   RE link beat
re_ready                                            out  RE link ready, from a flop
st_valid, st_data[31:0]                             out  status beat, from flops
st_ready                                            in   status ready
pss_start, sss_start, pbch_start                    out  one-cycle start pulses
pss_abort, sss_abort, pbch_abort                    out  one-cycle abort pulses
cfg_* (ten buses)                                   out  configuration registers 0x00 to 0x09
pss_running, sss_running, pbch_running              in   the units' running flags
pss_done, pss_candidates[335:0]                     in   PSS result, valid from ``pss_done`` to the next start
pss_stopped                                         in   not used (see Abort and sample gap)
sss_done, sss_result[31:0]                          in   SSS result, valid from ``sss_done`` to the next start
pbch_announce_valid, pbch_announce[11:0]            in   request for a PBCH_STREAM packet
pbch_announce_ready                                 out  one-cycle pulse after the PBCH_STREAM header is taken
pbch_error_valid, pbch_error_code, pbch_error_frame in   OVERRUN and CUT events
pss_sample_cycles[7:0], pbch_fold_cycles[15:0]      in   read-only registers 0x11 and 0x12
rf_in_reset                                         in   sample side in reset, synchronized
sss_beat_valid, pbch_beat_valid                     out  a beat for that unit
sss_beat_ready, pbch_beat_ready                     in   the unit takes it
beat_header, beat_data[35:0], beat_index[6:0]       out  the beat, shared by both units
=================================================== ==== ====================================================

RE link input
~~~~~~~~~~~~~

``re_data`` and ``re_valid`` go straight into a two-entry buffer (the skid
buffer), whose entries are written at a write pointer and read at a read
pointer. ``re_ready`` is a flop. Its next value is computed from the fill of
the buffer after this cycle's read and from the present ``re_ready``, never
from ``re_valid``:

  ready_next = (fill_after_read == 0) or (fill_after_read == 1 and not re_ready)

A ready of 1 in this cycle may still bring one beat in at the next edge, so
it counts as an occupied entry. When the parser stops reading, ``re_ready``
therefore falls one cycle late, and the beat that arrives in that cycle
finds the second entry free. While the parser reads every cycle the fill
stays at one and ``re_ready`` stays high, so the link runs at one beat a
cycle.

For example, with the parser stalled by a busy unit and one beat in the
buffer, ``re_ready`` is 1 because of the rule above. It falls at the next
edge, which also takes the last beat the modem offered, and the buffer is
then full with ``re_ready`` low.

Parsing
~~~~~~~

The parser looks at the buffer head and reads it when it can act on it.

============ ==============================================================================================
Kind         Action at the head
============ ==============================================================================================
0 idle       read and ignored, even inside a symbol
1 header     opens a symbol and picks its unit. A header into a unit waits until the beat register is free
2 RE         counted in the open symbol and passed to its unit, or dropped. An RE with no open symbol gives RE_COUNT
3 config     writes a register or gives BAD_CONFIG
4 command    executes the command. Some commands wait at the head (see Commands)
5 to 15      read and dropped with BAD_KIND
============ ==============================================================================================

A header, config, command or unknown kind that arrives while a symbol is
open (fewer than 72 REs taken) closes the symbol with error RE_COUNT and is
then handled as usual. Idle beats neither count nor close a symbol. An RE
after the 72nd is an RE with no open symbol.

Symbol routing
~~~~~~~~~~~~~~

The header picks the unit for the whole symbol.

=========================== ======================================
Header type ``[34:32]``     Unit
=========================== ======================================
1 PSS, 2 SSS                ``cse_sss`` while the SSS detector is active
3 PBCH                      ``cse_pbch`` while the PBCH combiner is active
0 and 4 to 7                none, the symbol is dropped
=========================== ======================================

A unit is active when its running flag is 1 and it is not stopping after an
abort, or when its start pulse is out in this cycle. The start pulse counts
because ``running`` rises only in the cycle after it, and a header directly
behind START_SSS must still go to the detector. A dropped symbol is read at
full rate and counted like any other, so RE_COUNT works the same for it.

Routed beats pass through one beat register, which drives ``beat_header``,
``beat_data`` and ``beat_index`` to both units. ``sss_beat_valid`` is the
register's valid bit for an SSS beat and'ed with ``sss_running``, and the
same holds for the PBCH beats. A beat leaves the register when its unit
takes it, or at once when its unit's running flag is 0, so a unit that
finishes or is aborted in the middle of a symbol never holds the parser.
The rest of that symbol is dropped. ``beat_data`` is ``re_data[35:0]`` for a
header and ``{12'b0, I, Q}`` for an RE, so bits 35 to 24 of an RE beat never
reach a unit. ``beat_index`` counts the REs 0 to 71 and is 0 for a header.

Cut symbols
~~~~~~~~~~~

When a symbol is closed early, the unit that got it has seen the header and
REs 0 to k-1 and gets nothing more of that symbol. We deliver no filler REs,
because the interface drops an incomplete symbol, and zeros would count as a
symbol in the unit's own sums. This gives each unit two rules:

* A header can arrive before RE 71 of the symbol under way. The unit drops
  the partial symbol and starts on the new one.
* After a cut by any other beat, the unit sees no beat until its next
  header, which again drops the partial symbol.

A unit never sees an RE without its header, and REs always come in index
order with no gap.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A config beat carries the address in ``re_data[35:28]`` and the value in
``re_data[23:0]``. The bits above a register's field are ignored before the
range check, so 0x000100 to PSS_HALFFRAMES is a field value of 0 and is
refused. A refused value keeps the old one and gives BAD_CONFIG. The
``cfg_*`` outputs are the registers themselves.

======= ============== ===== ===== ===================== ====================
Address Name           Bits  Reset Accepted field values Output
======= ============== ===== ===== ===================== ====================
0x00    NCO_FREQ       16    0     all                   ``cfg_nco_freq``
0x01    PSS_HALFFRAMES 8     1     1 to 255              ``cfg_pss_halfframes``
0x02    PSS_SHIFT      5     0     0 to 24               ``cfg_pss_shift``
0x03    SSS_NID2       2     0     0 to 2                ``cfg_sss_nid2``
0x04    SSS_FRAMES     8     1     1 to 128              ``cfg_sss_frames``
0x05    SSS_SHIFT      4     0     all                   ``cfg_sss_shift``
0x06    CELL_ID        9     0     0 to 503              ``cfg_cell_id``
0x07    PBCH_PORTS     2     0     all                   ``cfg_pbch_ports``
0x08    LLR_SHIFT      4     0     all                   ``cfg_llr_shift``
0x09    STREAM_SHIFT   3     0     0 to 4                ``cfg_stream_shift``
======= ============== ===== ===== ===================== ====================

======= ================= =====================================================
Address Name              Read value
======= ================= =====================================================
0x10    CAPABILITY        CORR_LANES in bits 3 to 0
0x11    PSS_SAMPLE_CYCLES ``pss_sample_cycles``
0x12    PBCH_FOLD_CYCLES  ``pbch_fold_cycles``
0x13    STATE             ``{pbch_running, sss_running, pss_running}`` in bits 2 to 0
======= ================= =====================================================

A config beat to 0x10 to 0x13 gives BAD_CONFIG. A config beat to any other
address is ignored without an error, because the interface names no error
for it. A READ returns the field zero-extended to 24 bits (NCO_FREQ is not
sign-extended), and 0 for an address outside both tables. The value is taken
when the READ is parsed, so a config beat that follows the READ on the link
does not change it. STATE shows the units' own flags, and the PBCH combiner
keeps ``pbch_running`` at 1 after an ABORT until its started stream is
complete.

Commands
~~~~~~~~

The opcode is ``re_data[35:32]`` and a READ address is ``re_data[31:24]``.

========== ============================================================================================
Command    Action
========== ============================================================================================
START_PSS  BUSY if PSS is running or its start pulse is out, else a ``pss_start`` pulse
START_SSS  the same with SSS, and the packet control keeps a copy of ``cfg_sss_nid2`` for the result
START_PBCH the same with PBCH
ABORT      abort pulses to the active units, and one ERROR ABORTED naming them. Nothing if none is active
READ       a REG_VALUE packet with the value at this moment
others     BAD_KIND (opcodes 0 and 6 to 15)
========== ============================================================================================

Three cases hold a command at the buffer head, and the link fills behind it:

* Any command waits while a start or abort pulse is out, so a unit never sees
  a start and an abort in one cycle, and a READ of STATE right after a START
  already sees the unit running.
* A START_PSS waits while ``pss_done`` is 1 or a PSS_RESULT is still to be
  sent, and a START_SSS waits in the same way for its SSS_RESULT. The result
  packet reads the unit's result bus while it goes out, and a start would
  clear that bus. Waiting keeps BUSY for running units only, as the interface
  has it, and the outcome does not depend on how fast the status link drains.
* A READ waits while the previous REG_VALUE is still to be sent, because the
  packet control holds one read value.

A modem that stops reading the status link while it sends a START after a
result, or two READs, therefore sees ``re_ready`` fall until it reads again.

Abort and sample gap
~~~~~~~~~~~~~~~~~~~~

A unit ends its search some cycles after its abort pulse (the PBCH combiner
only once its started stream is complete). In the meantime the packet
control marks it as stopping, and clears the mark once the unit's running
flag has fallen. A stopping unit gets no second abort and is not named in a
second ABORTED. It is still running, so a START to it gives BUSY. Its
``done``, if it comes, is ignored, and so is a ``done`` in the cycle of the
abort decision, so a unit named in ABORTED or stopped by a sample gap never
sends a result as well. ``pss_stopped`` is not needed for this and is left
unconnected inside the packet control.

While the PSS search is active and ``rf_in_reset`` is 1, the packet control
sends one ``pss_abort`` pulse and one ERROR SAMPLE_GAP, and the stopping
mark holds off any repeat while ``rf_in_reset`` stays 1. The check is on the
level of ``rf_in_reset``, so a START_PSS given while the sample side is
still in reset starts the search and stops it again in the next cycle, with
SAMPLE_GAP. If an ABORT is parsed in the cycle of a sample gap, the gap
takes the PSS search and the ABORTED names only the other units.

Status packets
~~~~~~~~~~~~~~

Every source of a packet waits as a flag, and the builder chooses the next
header from the flags only between packets. A packet with a payload then
holds the link until its last beat, so packets never interleave.

============ ====================================== ==============================================
Packet       Waits from                             Until
============ ====================================== ==============================================
RESET_DONE   the logic reset                        its header is loaded
ERROR        the error event, one flag per code     its header is taken on the link
REG_VALUE    the READ is parsed                     its payload beat is loaded
PSS_RESULT   ``pss_done``                           its twelfth payload beat is loaded
SSS_RESULT   ``sss_done``                           its payload beat is loaded
PBCH_STREAM  ``pbch_announce_valid``                ``pbch_announce_ready``
============ ====================================== ==============================================

When several wait, the order is RESET_DONE, ERROR, REG_VALUE, PSS_RESULT,
SSS_RESULT, PBCH_STREAM, and among errors the lowest code goes first. A
packet whose header already waits in the output register keeps its place,
so for example a PBCH_STREAM header offered to a stalled link still goes
before an ERROR that arrives after it.

The headers and payloads are as the interface gives them. A PSS_RESULT
payload beat k (0 to 11) is ``{k[3:0], pss_candidates[28k+27:28k]}``, that
is root k div 4 and rank k mod 4 in front of the unit's entry, so the PSS
accumulator must give an all-zero entry for a rank it has not filled. The
SSS_RESULT header carries 3 x ``sss_result[31:24]`` + the SSS_NID2 copy taken
at the start, and its payload is ``sss_result``. A PBCH_STREAM header
carries ``pbch_announce`` in bits 11 to 0. RESET_DONE carries CORR_LANES in
bits 3 to 0.

Errors
~~~~~~

Each error code has one flag. A repeat of a code while its flag is set, or
while its ERROR header moves into or waits in the output register, is
merged into the waiting packet. The detail field (bits 9 to 0 of the
header) is given below.

========== ==================================================================================
Code       Detail and merging
========== ==================================================================================
1 to 4, 7  0
5 OVERRUN  the frame of the first event. A later event while one waits is dropped
6 CUT      the same as OVERRUN
8 ABORTED  the units, 1 PSS, 2 SSS, 4 PBCH. Units of a later ABORT are or'ed in while the flag
           is set. Once the header is loaded its bits cannot change, so an ABORTED that
           names a further unit then waits as a new packet
========== ==================================================================================

Each ``pbch_error_valid`` pulse is one event of its code (5 or 6), and other
codes from the combiner are ignored.

Status port timing
~~~~~~~~~~~~~~~~~~

The output register loads whenever it is empty or its beat is taken:

  load = st_ready or not st_valid

The beat that it loads is computed from flops alone, so ``st_ready`` only
selects between holding and loading, one mux level ahead of the flops.
Every pending flag and the packet state advance on the same ``load``, which
is why no beat is lost or repeated under any ``st_ready`` pattern, and a
packet runs back to back while ``st_ready`` stays high.

``pbch_announce_ready`` is a flop that pulses in the cycle after the
PBCH_STREAM header is taken on the link. We register it rather than derive
it from ``st_ready`` in the cycle of the transfer, because the pulse goes to
the PBCH combiner at the far side of the block and ``st_ready`` arrives
late. The combiner offers its first soft-bit beat after the pulse, so the
order on the links is unchanged. The builder chooses no PBCH_STREAM while a
PBCH_STREAM header waits in the output register or while the pulse is out,
so one announcement gives exactly one packet, provided the combiner drops
``pbch_announce_valid`` in the cycle after the pulse.

Resets
~~~~~~

``re_ready`` and ``st_valid`` are cleared by ``port_rst_n`` and every other
flop by ``rst_n``, except the buffer entries, the beat data and the read
value, which their valid bits qualify. The table counts core_clk edges from
the fall of ``core_rst_n`` (edge 1 is the first one after it).

=============================================== ==================================================================
Edge                                            Packet control
=============================================== ==================================================================
1                                               no change
2                                               ``port_rst_n`` falls, ``re_ready`` and ``st_valid`` low
3                                               ``rst_n`` falls, every other flop cleared
r, the third edge after ``core_rst_n`` rises    both resets rise
r + 1                                           ``re_ready`` rises, the RESET_DONE header is loaded
r + 2                                           earliest transfer on either link
=============================================== ==================================================================

A packet cut by the reset is never completed, and a beat taken at edge 2 is
lost with the rest of the logic state. After the reset the parser has no
open symbol, so the first RE link beat is parsed as if the link were new.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================== ============================================================
Case                                        Outcome
=========================================== ============================================================
header right behind START_SSS or START_PBCH routed to the unit that was just started
config beat right after a START             the unit has already copied the old value
READ then config to the same register       REG_VALUE gives the old value
START while the unit's result waits         the START waits at the head until the result packet has left
second READ while a REG_VALUE waits         the READ waits at the head
ABORT while a unit is stopping              that unit is not aborted again or named again
``done`` with the abort of its unit         no result packet
ABORT and sample gap in one cycle           SAMPLE_GAP for PSS, ABORTED for the others
error repeat while its packet waits         merged, also while its header is in the output register
unit stops during a symbol routed to it     the rest of the symbol is dropped
=========================================== ============================================================

Size and timing
~~~~~~~~~~~~~~~

Synthesized alone against the slow corner at 8.138 ns, the unit has 1,905
cells, 315 of them flops, and meets the period with 0.82 ns to spare by the
synthesis estimate, which trades the rest for area. The latest path runs
from the buffer read pointer through the head decode and the config range
check into a configuration register. The figures are from a run with only
the clock and the link port delays constrained.

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/pkt_ctrl`` drives the RE link with random
gaps and ``st_ready`` with four patterns (always high, one-cycle drops,
random, long stalls), and holds it low to make packets wait. Behavioural
stand-ins of the three units record their configuration at start, count
starts and aborts, and log every beat they take, with random
``beat_ready``. Every status packet is compared bit for bit with an expected
list, every unit beat with the symbols sent, and a refused status beat must
stay unchanged until taken. The tests cover the registers with their limits
and refusals, READ, unknown kinds and opcodes, BUSY, the START held behind a
result, ABORT with every mix of units, SAMPLE_GAP, routing by type and
running state, RE_COUNT in all its forms, merging on the port (also in the
cycle in which the first header loads), the priority
order, and a core reset in the middle of a PSS_RESULT with a READ offered
in the first cycle after it. ``make`` in that folder runs it (about a
second), and ``SEED=n`` picks the seed.
