Figurine-CSE verification
=========================

The top-level testbench ``tb/cse_tb.sv`` drives ``cse_top`` at its ports only
and checks every status packet and every soft-bit beat bit by bit against a
reference model. It is written from *Figurine-CSE interface* and the unit
sections of the specification, not from the RTL. Each run is a case folder
under ``tests/cases``, which ``tests/gen_cases.py`` writes from the model, so
the bench itself holds no expected values.

Bench
-----

The bench reads four files per run with ``$readmemh``, each starting with its
entry count:

============ ==========================================================================
File         Contents
============ ==========================================================================
ops.hex      the sequencer program: RE beats, waits, sample bursts, resets, ready modes
samples.hex  the 1.92 Msps samples, ``{I, Q}`` 24 bits each, in the order they are sent
status.hex   every expected status beat with its compare mask, phase and flags
soft.hex     the 240 beats of every expected stream, in the order of the PBCH_STREAM packets
============ ==========================================================================

One process runs the ops. It sends RE beats under the valid/ready rule, starts
sample bursts on rf_clk (one sample every 16 rf_clk cycles), applies the
two resets, and sets the ready pattern of each output link. A SYNC op closes
a phase: it waits until every packet and stream that the model expects in that
phase has arrived, under a watchdog, and prints one line for the phase when it
has a label. A global cycle limit stops any run that hangs.

A monitor judges the links half a cycle before each rising edge of core_clk,
where the block's outputs and the bench's inputs are both stable, so the two
never race. In every cycle after the first reset it checks:

* no unknown value on ``re_ready``, ``st_valid``, ``sb_valid``, or on the data of a valid beat;
* a beat that was not taken is offered again unchanged in the next cycle;
* ``re_ready``, ``st_valid`` and ``sb_valid`` change only at a core_clk edge;
* all three are low from the second edge after ``core_rst_n`` falls until after its release;
* a soft-bit beat is offered only after its PBCH_STREAM header has been taken;
* the first packet after every core reset is RESET_DONE.

Status packets are matched per type, and errors per code, so the order within
one type is exact while the order across types is free, as the interface has
it. Where the interface fixes the order of packets that wait together, a group
of packets carries an order flag and must arrive in the order of types
RESET_DONE, ERROR, REG_VALUE, PSS_RESULT, SSS_RESULT, PBCH_STREAM, after the
packet already on the port. Header and payload bits that neither the interface
nor the packet control section defines are masked: bits 23 to 4 of RESET_DONE,
23 to 12 of PBCH_STREAM, 15 to 10 of ERROR, 23 to 8 of the REG_VALUE header and
31 to 24 of its payload. The correlator lane count is taken from the first
RESET_DONE and must stay the same in later ones and in CAPABILITY.

The ready patterns of ``st_ready`` and ``sb_ready`` are: always high, always
low, a random drop in each cycle, random stalls of up to 200 cycles, and (for
``sb_ready``) high until a given beat of the stream is on the port. The random
patterns come from the bench's own generator, seeded by ``+seed``, so a run
repeats under every simulator.

Sign-off takes at most twelve runs from one bench, and at a release only the
runs of the bench in ``design.json`` count for coverage and mutants. Every
case is therefore one of those twelve runs, and a check that needs no run of
its own is added to the end of the run nearest to it in subject. The carrier
search that catches a wrong sine table entry, for example, ends the pss run.

Reference model
---------------

``model/cse_model.py`` is the block at its ports. Its own part follows the
interface and the packet control section: the RE link parser with its symbol
counting and RE_COUNT, the registers with their fields and refusals, the
commands with BUSY and ABORT, the error codes with their details, REG_VALUE,
RESET_DONE and the packet formats. For the searches it calls the unit models,
which were written together with each unit's RTL, from the same section:

=================== ====================================================== ==================
Unit                Model                                                  Section
=================== ====================================================== ==================
front end           ``front_end(samples, nco_freq)``                       Front end
PSS correlator      ``root_energies(decimated)``                           PSS correlator
PSS accumulator     ``pss_search(energies, half_frames, shift)``           PSS accumulator
SSS detector        ``pair_symbols``, ``sss_detect``                       SSS detector
PBCH combiner       ``PbchCombiner``                                       PBCH combiner
=================== ====================================================== ==================

The model has no clock. Where an outcome depends on timing, the case fixes the
timing instead: it waits for a packet before it causes the next error of the
same code, it holds ``st_ready`` low to make errors merge, and it holds
``sb_ready`` low at a known beat before an ABORT, a CUT or a core reset. The
PBCH model runs with held streams in the overrun case, so that it knows which
stream is on the port when a fold overtakes it.

The test signals are made in ``tests/gen_cases.py``: time-domain PSS bursts
of the three roots with noise and a carrier offset, SSS and PSS symbol pairs
from the SSS model's reference sequences through a flat channel with a phase
turn, and PBCH copies from ``pbch_reference_copy`` with one gain per antenna
port and noise. The generator also asserts that each case still exercises what
it is meant to (for example that the PSS case uses every top-four rule, and
that the stream on a 40 ms boundary gives back the transmitted bits).

Runs
----

=============== ========================================================================= ================
Run             What it does and checks                                                   Covers
=============== ========================================================================= ================
workload        All three searches at once for one half-frame at the modem's sample rate. R5, R8, R2,
                PSS root 1 at a known position with a 7.5 kHz offset that NCO_FREQ        throughput
                removes, two frames of SSS pairs with the half-frame labels swapped
                (h = 1) and a phase turn, and 16 frames of five-copy PBCH on two ports
                in automatic mode, with SSS and other symbols between PBCH symbols.
                Reads PSS_SAMPLE_CYCLES, CAPABILITY and PBCH_FOLD_CYCLES and prints
                them as FIGURE lines, checked against 16 ceil(12 / lanes) and 240
pss             Two half-frames at the modem's sample rate. A single root 0 burst peaks   R8, one peak
                across the 4799-to-0 wrap and clamps at 1023, with equal mantissas in     in several
                one word, and a root 1 cell repeats. Config beats in mid-search must not  places,
                change the result. Then a second search over one half-frame of a          config
                full-scale carrier at +361.7 kHz, which NCO_FREQ 12345 turns into a       during a
                constant, with PSS_SHIFT 10. Every position then has nearly the same      search,
                energy, so the twelve candidates rest on the rounding of the sine table   derotation
                entries that the phase walk reads, and one entry a few LSB off moves      table
                them
sss             One frame of SSS then PSS pairs of root 2 with a pi/8 turn, with other    R5, R8,
                symbol types around them, a refused SSS_FRAMES of 129, and config beats   config
                during the detection. Then two frames of back-to-back pairs of a strong   during a
                root 1 cell (group 150). After each of the first three pairs, about       search, RE
                7,900 beats of SSS symbols cut short after 71 REs follow at the full      writes
                link rate, so that RE writes meet the metric updates of the observation   against
                on the bank port. The result must still be exact                          metric
                                                                                          updates
pbch_ports      One, two and four ports fixed, and the automatic choice on cells of one,  R4, config
                two and four ports, one stream each, with config beats after the first    during a
                frame of each search. Then a copy whose core symbol 0 is cut short on     search
                the link, which must leave PBCH_FOLD_CYCLES at 192, and a copy that
                stops after core symbol 2, after which a whole copy reads 240 again
pbch_boundary   Seven frames from each of the four offsets to a 40 ms boundary, with      R2, R3,
                frame numbers across 1023 to 0, copies in subframe 9 at slot and ring     frame
                boundaries, frames of 2, 3 and 5 copies ended by the last flag, and the   completion
                last flag on core symbol 0 once
ready           PBCH streams and bursts of READs under single-cycle drops, random ready   R1
                and long stalls on both output links, with gaps on the RE link
rf_reset        An rf reset in mid-half-frame gives SAMPLE_GAP and no PSS_RESULT. A       R6, empty
                START_PSS while the sample side is held in reset gives SAMPLE_GAP again,  ranks
                and a sample is offered on the first rf_clk edge after the release. A
                START_PSS seven core cycles after rf_rst_n rises still finds the sample
                side in reset and gives SAMPLE_GAP. The next search is correct, and its
                PSS_SHIFT of 15 leaves roots 0 and 1 with one and two candidates and zero
                beats in their other ranks
core_reset      A core reset while beat 100 of a stream and a REG_VALUE header wait on    R7, port
                the ports, with a READ offered in the first cycle after the reset. Then   flops in
                a whole stream after a new start, and a core reset in mid-traffic on the  reset
                RE link with the beat after it offered during the reset. Six more resets
                at staggered points of SSS and PBCH traffic, then a whole stream and a
                correct SSS result
abort           ABORT while beat 100 waits on the port: beats 101 to 239 are zero, no     R7
                CUT, then whole streams after a new start
overrun         A stream held at beat 30 while frames go on. Four streams wait, the       delayed
                fifth finds the queue full (OVERRUN), a claim cuts the held stream        streams
                (CUT, zeros after beat 30), and the next claim overruns the oldest
                waiting one
registers       Reset values, writes with bits above each field, refused values,          R8
                read-only registers, unknown kinds and opcodes, error merging while the
                status link is stalled, RE_COUNT in its forms, BUSY for each unit, ABORT
                of all three and of none, and the order of waiting packets
=============== ========================================================================= ================

Same-word updates of an accumulator at close spacing happen inside every SSS
detection by construction (the metric updates of one group walk), so the
sss and workload runs cover the forwarding path of the read-modify-write
engine without a case of their own.

R8 names saturated positions at exponent 15 as a source of ties. The
exponent cannot get there, because each addend is at most 1023 and a search
has at most 255 half-frames (see PSS accumulator, Accumulation), so the pss run
covers the clamp of an energy at 1023 instead, which gives the same ties.

Every run sends one sample every 16 rf_clk cycles, the modem's nominal rate.
With two correlator lanes a decimated sample takes 96 tap cycles against the
123.7 core cycles between decimated samples at that rate, and a steady input
at 8 cycles would overrun the correlator (see PSS correlator, Work schedule).
The bench therefore never sends samples closer than 16 rf_clk cycles.

Run lengths
-----------

The PSS runs set the length, because a half-frame is about 594,000 core
cycles at the modem's sample rate. The figures are those of the bench check
in ``signoff run signoff/cse.toml --only bench,coverage,mutants -j 4``, on
the RTL at 8.421 ns, four runs at a time and beside the coverage and mutant
builds:

================= ============ ============== ================ ==========
Run               Cycles       Status packets Soft-bit beats   Seconds
================= ============ ============== ================ ==========
workload          595,895      21             3,120            4.6
pss               1,783,344    9              0                10.2
sss               211,134      8              0                1.6
pbch_ports        89,144       31             1,440            1.2
pbch_boundary     121,547      25             3,840            0.8
ready, seed 1     47,519       79             1,440            0.3
rf_reset          1,033,403    12             0                7.3
core_reset        106,971      24             580              0.7
abort             32,352       6              720              0.2
overrun           36,847       9              1,200            0.3
registers         3,496        120            0                0.02
ready, seed 2     47,501       79             1,440            0.5
================= ============ ============== ================ ==========

Sign-off's figure ``rtl_simulation_s``, the time of the twelve runs
together, was 26.8 s in that run, 23.6 s in the CI subset named under
Mutants and 25.4 s in ``signoff run signoff/cse.toml --only bench -j 4``,
within the 40 s that sign-off allows. The carrier search adds 593,792 cycles to the pss run.

Coverage
--------

``signoff run signoff/cse.toml --only bench,coverage,mutants -j 4`` gives
the figures of the twelve runs. The main bench gave the same figures before
the carrier search was added to it, which therefore reaches no line that the
other runs miss:

========== ===== ============================
Measure    Bar   Main bench
========== ===== ============================
lines      90%   99.46% (2,207 of 2,219)
branches   90%   98.66% (1,031 of 1,045)
========== ===== ============================

Of the 14 branch arms that no run takes, seven are saturation arms that the
case signals stay clear of (the sums of the read-modify-write engine, the
copy length, the SSS z value and the metric clamp). Two are the
``test_mode`` arms of the reset synchronizer, which the bench holds low, and
five are arms of control logic in the PBCH combiner and its stream, the
status packets and the SSS detector. Sign-off lists them in
``coverage/uncovered.txt``.

Mutants
-------

Sign-off draws 30 mutants over all modules, of which 26 must be caught, and
20 in control logic, of which 14 must be caught. At a release it counts only
the twelve runs of the main bench. With the cases of the four lanes only
regenerated for two, the benches caught 23 and 16. The sss flood, the late
START_PSS of rf_reset, the partial copy of pbch_ports and the carrier search
at the end of the pss run each catch one that survived then:

====================================================== ======= ==========
Mutant                                                 Draw    Caught by
====================================================== ======= ==========
``cse_sss.sv:462``, ``upd_take`` stuck at 1            all     sss
``cse_reset_sync.sv:24``, rf ``stage2`` stuck at 1     all     rf_reset
``cse_front_end.sv:135``, bit 3 of S(45) in the fold   all     pss
``cse_pbch.sv:885``, ``fold_core == 2'd1`` as ``2'd0`` control pbch_ports
====================================================== ======= ==========

The carrier search was first a run of a second bench. The main bench alone
then caught 25 of 30, measured with
``signoff run CONFIG --only coverage,mutants -j 4`` on a copy of
``signoff/cse.toml`` without that bench, since a release run takes no
``--only``. With the carrier search in the pss run, the second bench is
gone and the same configuration counts at a release and in CI:

============ ===== ====================== ======================
Draw         Bar   Carrier search apart   Carrier search in pss
============ ===== ====================== ======================
all          26    25 of 30               26 of 30, or 27
control      14    17 of 20               17 of 20
============ ===== ====================== ======================

The figures on the right come from
``signoff run signoff/cse.toml --only bench,coverage,mutants -j 4`` (27 of
30) and from the CI subset
``signoff run signoff/cse.toml --only lock,design,bench,coverage,mutants -j 4``
(26 of 30). The difference is the ``res_valid`` mutant below, which
sign-off's prover settled as equivalent in the first run and left undecided
in the second, and the mutant drawn in its place was caught. The
survivors below change no output that the interface defines, so we answer
them with a reason rather than a test.

* ``cse_sss.sv:864``, the load condition of ``lane_odd`` changed from the
  walk state to the even-read state that always follows it. ``m0``, the
  diagonal and the subframe half do not change between the two states, so
  ``lane_odd`` gets the same value one cycle later, and it is first used when
  the odd word returns several cycles after that.
* ``cse_pbch.sv:466``, ``estimate_busy`` ignored in ``quiet``. The combiner
  then leaves its header state one cycle early in two cases. After a core
  symbol 0 whose last RE is a pilot, the clear of the pilot sums lands on the
  same edge as the copy of the port 0 and 1 estimates, which still reads the
  old sums. After a symbol cut right behind a pilot, that pilot's term is
  dropped by the clear instead of being added and then cleared. The
  estimates come out the same, and only the cycle in which the next beat is
  taken moves, which the interface leaves free.
* ``cse_sram_512x64.sv:14``, A_CLK of PSS bank 1 inverted. The zero-delay
  macro model then acts on the falling edge in the middle of each port cycle,
  with the same port flops. A read's word reaches the read register one edge
  early and stays there, because the macro keeps A_DOUT while it is not
  enabled, so the add stage sees the right word unless the port works in the
  cycle after the read. A PSS bank never does: an update reads, idles two
  cycles and writes, and the next update of the same bank comes ten energy
  pulses later (at least 970 cycles with two lanes). A write lands half a
  cycle early with the same data. On silicon this would be a timing fault,
  which static timing covers. We tried a checker bound into the SRAM
  wrapper, which failed a run when a macro's read word changed while the
  wrapper's clock was low. It failed all twelve runs on a copy with
  ``A_CLK`` inverted in the wrapper, but in sign-off's own mutant run
  (run 14) this mutant survived with the checker in the bench, and
  sign-off's design check fails a bench that reaches inside the design
  ("places where the bench reaches inside the design"). The checker was
  taken out again. The bench drives and watches the ports only, and can't
  tell the two edges apart.
* ``cse_rmw.sv:112``, ``res_valid`` of PBCH ring engine 1 never reset. The
  combiner leaves that output open, and inside the engine it only feeds
  ``idle``. Without its reset it holds, for one cycle, the value loaded on
  the edge where the logic reset falls, and then loads the cleared add stage.
  The combiner is in reset all that time, since a core reset lasts at least
  four cycles.
* ``cse_pss_accum.sv:86``, ``done`` never reset, and
  ``cse_pbch_equalizer.sv:253``, ``energy_done`` never reset (control). The
  same argument holds: a pulse that meets the falling edge of the logic
  reset lasts one cycle into the reset, while its only user is in reset too.
* ``cse_pbch.sv:363``, ``estimate_busy`` ignored when a stopping combiner
  drops ``running`` (control). In the stop state no pilot is taken, so the
  estimate pipeline drains within two cycles, and ``running`` may fall up to
  two cycles early. A START_PBCH can only reach the combiner after the packet
  control has seen ``running`` fall, by which time the pipeline is empty, and
  the start clears the estimates anyway. Only the cycle from which STATE and
  BUSY see the unit stopped moves, and the interface gives no such cycle.

Sign-off also sets aside ``cse_clock_gate.sv:9``, the test enable of a
clock gate stuck at 0, because the flow holds that input at 0 outside scan.
It proved ``cse_pbch_estimate.sv:74``, ``pilot_valid`` stuck at 1 as a load
condition (control), equivalent in all three runs named here.

Proofs against release 1.1
--------------------------

Release 1.2 gave enables to registers that release 1.1 loaded in every
cycle, and changed no behaviour at the ports, so the locked bench runs
unchanged. Two SBY proofs in ``tests/formal`` compare the changed RTL with
release 1.1's, whose copies the folders' ``gen_reference.py`` writes from
commit 795d3ad (``make formal`` runs both, and a mutant of each that the
proof must fail):

- ``port``: the read-modify-write engine with its SRAM wrapper, for each
  word format. Both pairs share one set of inputs and one abstract macro,
  whose output is a free word in each cycle. The proof asserts that the
  macro sees the same enable, write, read and address in every cycle and
  the same data in every write cycle, which makes the shared output sound
  as long as the macro ignores its data pins without a write. Every output
  of the engine must be equal, ``rd_data`` under ``rd_data_valid`` and
  ``res_addr`` under ``res_valid``. It passed by k-induction at depth 10
  (about 30 s for the three formats), with auxiliary invariants that tie the
  two pipelines together. A copy whose write data load only for results
  failed at the data check.
- ``corr``: the correlator, with CORR_LANES = 2, at its outputs:
  ``energy_valid`` and ``sample_cycles`` in every cycle and ``energy``
  under ``energy_valid``. The proof script turns each gated flop into a
  flop with its gate's enable (``test_enable`` held at 0), and the
  invariants say that the old line is the new one rotated by the tap count,
  that the new head registers hold the old heads in every tap cycle, and
  that every pipeline register that a later result reads is equal. It
  passed by k-induction in six tasks, each assuming only what the tasks
  before it proved (105 s with four processes). The solvers could not show
  that two copies of the lane's product arithmetic agree, so the miter
  assumes that the product registers are equal one cycle after equal heads
  and coefficients, and the script checks on the lane's netlist that the
  products read nothing else. A copy whose heads fetch the current tap
  instead of the next failed at the head invariants at step 33.

``make equiv-base`` runs the equivalence checker on the four changed units
against release 1.1. Since release 1.3 both sides pass through the same
gating of each macro's ``A_DIN`` by the condition under which the macro
stores the bit (``A_MEN``, ``A_WEN``, ``A_BM`` and ``A_BIST_EN``), so the
held write data no longer count as a difference. The read-modify-write
units of the PSS accumulator then prove equivalent (458 s). The SSS
detector, the PBCH combiner and the correlator end undecided, with no
relation found between the write data or the line registers in up to
2,700 s each, so the target still fails, and the two SBY proofs above
stand for those parts. A copy of the accumulator's netlist with two write
data bits swapped at a macro was found different in 5 s.

The stepping field of revision B
--------------------------------

Revision B's bench is the bench above with ``eco/tb_stepping.patch``
applied, written from the interface document's CAPABILITY row. It reads
``+stepping=N`` (0 when absent), checks bits 7 to 4 of each CAPABILITY value
against it, and requires bits 23 to 4 of RESET_DONE to be 0, which the case
files leave open. The registers, ready and workload runs read CAPABILITY,
seven reads in all. Sign-off runs the patched bench for revision B with
``+stepping=1`` on every run.

``make stepping-bench`` runs the registers test four times on the RTL, and
``make stepping-netlist`` four times on the routed netlists. A run with the
revision's own stepping must pass, and one with the other stepping must
stop on the stepping check itself, by its message:

==================================== =========== =====================================
Design                               +stepping   Outcome
==================================== =========== =====================================
revision A RTL, routed netlist       0           pass
revision A RTL, routed netlist       1           fail: CAPABILITY stepping is 0
revision B RTL, routed netlist       1           pass
revision B RTL, routed netlist       0           fail: CAPABILITY stepping is 1
cse_compact routed netlist           1           pass
cse_compact routed netlist           0           fail: CAPABILITY stepping is 1
==================================== =========== =====================================

The compact derivative synthesizes the same patched RTL, so its RTL is
revision B's. ``make stepping-netlist-compact`` runs the last two rows on
its routed netlist, and sign-off's bench, equiv and rtl checks of
``cse_compact`` read the patched design, bench and synthesis.

The patched bench with ``+stepping=0`` passed all twelve runs on revision
A's RTL with logs equal, line for line, to the locked bench's. The unit
test of the packet controller (``tests/unit/pkt_ctrl``) expects
CAPABILITY to equal the lane count and runs on revision A's RTL only.

Regenerating the cases
----------------------

From the repository root::

    python3 tests/gen_cases.py            # every run
    python3 tests/gen_cases.py pss sss    # some runs
    python3 tests/gen_cases.py --lanes 3  # for another CORR_LANES

Without ``--lanes`` the generator takes CORR_LANES from ``rtl/cse_top.sv``,
because sign-off elaborates the RTL with that default. The cases must be
regenerated and committed whenever a unit model or the lane count changes.
The runs and their plusargs are listed in the bench object of
``design.json``.

Running
-------

Sign-off builds the bench with Verilator and runs each plusargs entry from the
repository root, with ``+period_ns`` of core_clk added. A run passes when its
last line is ``BENCH PASS``. ``+test=NAME`` picks the case folder and
``+seed=N`` the ready patterns.

Weaknesses
----------

The unit models were written together with the units' RTL, from the same
sections, so a misreading of the specification that is carried into both the
RTL and the model passes this bench. The protocol part of the top-level model is written independently
from the interface and covers the RE link, registers, commands and status
packets. The PSS, SSS and PBCH arithmetic is checked only against the unit
models.

The model has no clock, so the cases avoid timing races instead of modelling
them: errors of one code are separated by a SYNC unless they are meant to
merge, and streams are held at a known beat before an ABORT, a cut or a reset.

Three cases do lean on timing that the specification gives only in the unit
sections. The late START_PSS of rf_reset counts on the rf logic leaving
reset three rf_clk edges after ``rf_rst_n`` rises. A START sent up to ten
core cycles after the release still gave SAMPLE_GAP on the RTL and one sent
after twelve did not, so the run's seven cycles leave three on either side.
The sss flood counts on the detector taking a cut SSS symbol without waiting
for the observation, and on the walk of frequency hypothesis 0 ending within
about 8,000 beats. The carrier search of the pss run checks the table only at the entries
that its carrier happens to expose in the twelve candidates. In the model, 28 of 40
random single-bit errors of the table changed the result.
