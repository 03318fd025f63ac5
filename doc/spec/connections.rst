Connections between the units
-----------------------------

Every unit runs on the core clock ``clk`` and the logic reset ``rst_n``, and
``test_enable`` (``scan_en``) goes to the test enable of its clock gates.
``cse_top`` holds nothing but the clock muxes, the two reset synchronizers
and the unit instances, so the signals below are the whole of the internal
interface.

Control from the packet control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pss_start``, ``sss_start`` and ``pbch_start`` are one-cycle pulses, sent only
to a unit that is not running. The ``cfg_*`` buses always show the packet
control's registers, and a unit copies the ones it uses in the cycle of its
start pulse, so later config beats do not reach a running search.
``pss_abort``, ``sss_abort`` and ``pbch_abort`` are one-cycle pulses. The packet
control sends ``pss_abort`` on ABORT and when ``rf_in_reset`` is 1 while the
PSS search runs.

PSS chain
~~~~~~~~~

=================== ======================================================================
Signal              Meaning
=================== ======================================================================
sample_valid        one-cycle pulse per 1.92 Msps sample, only while ``enable`` (``pss_running``) is 1
sample_i, sample_q  the sample, valid with ``sample_valid``
rf_in_reset         1 while the sample side is in reset, synchronized to ``clk``
dec_valid           one-cycle pulse per 0.96 Msps sample from the front end
dec_i, dec_q        the decimated sample
energy_valid        one-cycle pulse per decimated sample, when the three root energies are ready
energy              root r in bits 24r+23 to 24r
sample_cycles       correlator cycles of the last sample (register PSS_SAMPLE_CYCLES)
pss_running         1 from the cycle after ``pss_start`` until done or stopped
pss_done            one-cycle pulse; ``pss_candidates`` is valid from then until the next start
pss_stopped         one-cycle pulse when an abort ended a running search
pss_candidates      entry 4r+k (root r, rank k) in bits 28(4r+k)+27 to 28(4r+k), laid out as bits 27 to 0 of a PSS_RESULT payload beat
=================== ======================================================================

The front end and the correlator clear their state on ``pss_start``, and the
accumulator numbers the first ``energy_valid`` after ``pss_start`` as
position 0.

RE beats
~~~~~~~~

The packet control routes each symbol (its header and 72 REs) to one unit:
PSS and SSS symbols to ``cse_sss`` while ``sss_running`` is 1, PBCH symbols to
``cse_pbch`` while ``pbch_running`` is 1. It drops every other symbol. The
routing is fixed at the header. Both units see the same beat fields.

================ ==========================================================================
Signal           Meaning
================ ==========================================================================
``*_beat_valid`` a beat for this unit
``*_beat_ready`` the unit takes it; a beat moves when both are 1
beat_header      1 for the header, 0 for an RE
beat_data        the header's ``re_data[35:0]``, or ``{12'b0, I, Q}`` for an RE
beat_index       the RE's subcarrier index 0 to 71 (0 with a header)
================ ==========================================================================

SSS and PBCH results
~~~~~~~~~~~~~~~~~~~~

``sss_done`` is a one-cycle pulse with ``sss_result`` laid out as the
SSS_RESULT payload beat, valid until the next start. The packet control forms
the cell identity from the group and its own copy of ``cfg_sss_nid2``, taken
at ``sss_start``.

``pbch_announce_valid`` asks for a PBCH_STREAM packet with ``pbch_announce``
(``[11:10]`` ports used, ``[9:0]`` first frame). It stays 1 until
``pbch_announce_ready``, a one-cycle pulse from a flop in the cycle after
that packet's header beat is taken on the status link, and falls on the next
edge. The packet control does not look at ``pbch_announce_valid`` in the
pulse cycle. The combiner offers the first soft-bit beat after the pulse. ``pbch_error_valid`` is a one-cycle pulse
with ``pbch_error_code`` (5 OVERRUN or 6 CUT) and ``pbch_error_frame``.
``pbch_fold_cycles`` is register PBCH_FOLD_CYCLES.

The soft-bit port flops are in ``cse_pbch``, and ``sb_valid`` is cleared by
``port_rst_n``. The RE link and status port flops are in ``cse_pkt_ctrl``,
with ``re_ready`` and ``st_valid`` cleared by ``port_rst_n``.
