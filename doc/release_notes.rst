Figurine-CSE release notes
==========================

The block ``cse_top`` is delivered in two revisions from one routed
database and, from release 1.4, a compact derivative of its own layout: revision A with core_clk at 8.421 ns (118.75 MHz) and revision B
at 8.138 ns (122.88 MHz), made by the ECO of *Revision B: the 122.88 MHz
stepping*. Each release below names the commit and the runs that its
figures come from.

Current status
--------------

Revisions A and B are signed off as released in 1.4. ``cse_compact`` is
not signed off: its locked limits now also hold the memory-test goal
(``bench_mbist_cycles``, at most 10,400 cycles), and the memory test is
not built yet. On release 1.4's compact layout, rebuilt byte for byte,
``signoff run signoff/cse_compact.toml`` gave SIGNOFF OPEN, 31 passed,
open goals (run 32). Every locked limit is met except that goal, which
stands in ``signoff/pending``.


Release 1.4
-----------

Release 1.4 adds a third implementation, ``cse_compact``: revision B's
function (CAPABILITY 0x000012) on a layout of its own, built for core_clk
at 8.138 ns from the first placement, on a die of 2,267.04 x 1,515.78 um
(3,436,335 um², 21% less than the revisions') with the same PLL keep-out.
Revisions A and B are release 1.3's, byte for byte.

What changed
~~~~~~~~~~~~

- The flow takes its outline, keep-out, utilization band, macro columns,
  bands, pins, spares, diode order and reset distribution from a file per
  implementation (``flow/impl/cse.tcl``, ``flow/impl/cse_compact.tcl``).
  Revision A's file rebuilds release 1.3 byte for byte, and ``make
  release-compare`` checks the DEF and GDS of both revisions against
  ``release/1.3.sha256`` (CI: revision A's placed DEF).
- ``cse_compact``: five PSS banks in the west column above a pin stretch,
  the SSS bank and the PBCH rings in the east column below the keep-out
  (floorplan notes, *The compact derivative*); 64.76% starting
  utilization by the plan's definition; 72 spare clusters along the bands
  and over the central region, every row point within 220.2 um; port
  diodes after the repair that buffers the ports (83 of 83 input nets,
  ``test_mode`` included); planned buffer trees for both synchronized
  resets; SRAM clock aim 0.84 to 1.02 ns; design repair with 20% margins,
  again on the global routes with ``scan_en`` free.
- New own checks: the port diode check, the floorplan check with spare
  reach per implementation, the reset report, the stepping bench on the
  compact's routed netlist. New faults: compact outline and utilization,
  a spare grid that misses a band, a port without its diode.
- ``make signoff`` builds and signs off all three implementations and
  fails if revision A or B differs from release 1.3. CI also places
  ``cse_compact`` and runs its early sign-off and floorplan check.
- The integration notes' table of the timing models' clock insertion gave
  figures of an earlier build; it now gives those of the committed views
  of all three implementations.

The build and the verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 28 and 29 chose and closed the compact's layout, run 30 signed it off
with the figures recorded, and run 31 rebuilt all three implementations
from a clean checkout of commit 7833286 beside the locked limits, with
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release``, in 86 minutes, exit 0 (*Runs 28 to 31*
in ``runs/``):

=========== ================================================ ====================================================
Build       Sign-off run                                     Verdict
=========== ================================================ ====================================================
A           run 31, ``signoff/cse.toml --release``           **SIGNOFF PASS**, 32 passed; not applicable: frozen,
                                                             levels
B           run 31, ``signoff/cse_eco.toml --release``       **SIGNOFF PASS**, 33 passed (frozen 6 of 6); not
                                                             applicable: levels
cse_compact run 31c, ``signoff/cse_compact.toml --release``  **SIGNOFF PASS**, 32 passed; not applicable: frozen,
                                                             levels
=========== ================================================ ====================================================

Revision A's DEF and GDS (ae53bd53…, a46aa0da…) and revision B's
(60154cd8…, 5c90401a…) equal release 1.3's (``make release-compare``).
``cse_compact``'s DEF (869c8674…) and GDS (327fd457…) equal run 29f's.
The own checks passed on all three; on ``cse_compact``: eight scan
chains, the four-state runs (539 cycles), SRAM leads 0.783 to 0.984 ns at
slow, 735 model arcs at each corner, the stricter antenna deck 0 items,
83 of 83 port diodes, and the patched bench on its routed netlist.

Figures of cse_compact
~~~~~~~~~~~~~~~~~~~~~~

From sign-off run 31c and the own checks of run 31, except where a run is
named. Slack is in ns, setup at slow and hold at fast.

=================================== ==========================================================
Figure                              cse_compact (core_clk 8.138 ns)
=================================== ==========================================================
func setup / hold                   +0.907 / +0.093
shift and capture setup / hold      +8.267 / +0.065
recovery (slow) / removal (fast)    +5.568 / +0.102 (capture, ``rf_rst_n``); func +0.322
power, workload                     14.19 mW (revision B: 14.40 mW)
static drop                         0.521 mV (0.043%) VDD, 0.445 mV (0.037%) VSS
row density                         60.0% placed, 63.2% routed (run 29f; revision A 39.7%, 41.6%)
global route, run 29f               1,427 edges over adjusted capacity by 2,871 tracks, each
                                    with free tracks; detailed route 0 violations
cells                               42,329 synthesized; 53,860 placed instances with 1,008
                                    spare cells, 239 reset tree buffers, 83 port diodes and
                                    8 SRAMs (run 29f)
reset trees                         core: 1,636 loads, depth 4, 236 buffers, insertion 1.077
                                    to 1.369 slow; rf: 13 loads, depth 2, 3 buffers
mutants, main bench                 27 of 30, 17 of 20
=================================== ==========================================================

Checksums
~~~~~~~~~

.. include:: release_checksums.rst

Open
~~~~

- Sign-off's rtl check rests 180 of 31,630 compare points of the compact
  on random cycles, as for the revisions.
- The repair step warned that switching neighbours could move the reset
  tree net ``reset_tree_0_l4_0000_net`` by 0.70 of the supply; nothing
  here judges crosstalk.
- The compact's global routes keep edges over their adjusted capacity
  (never over their real one), so any change in the crowded bands should
  be judged at global route first.
- Revision A keeps ``test_mode`` without a port diode and its core reset
  chain (design review Z1), as released.
- Everything open in release 1.3 stays open (below).

Release 1.3
-----------

Release 1.3 makes revision B the next stepping of the block: a metal-only
change of revision A's routed database, built from cells that the base
already carries. CAPABILITY (address 0x10) now reads 0x000012 on revision
B, so firmware can tell the steppings apart before it raises core_clk to
122.88 MHz, and ``test_mode``'s port diode sits on the port's net again,
so revision B's abstract gives that pin a diffusion. Revision A is release
1.2's, byte for byte.

What changed
~~~~~~~~~~~~

- CAPABILITY bits 7 to 4 carry the stepping: 0 on revision A, 1 on
  revision B (interface document, *Read-only registers*). RESET_DONE is
  unchanged. The RTL and bench changes are patches in ``eco/`` that make
  applies to copies in ``build/cse-revb/``, so ``rtl/``, ``tb/`` and the
  case files stay as revision A and the locked bench have them.
- The ECO stage takes one spare ``sg13g2_o21ai_1``
  (``spare_c06_r03_o21ai_1``) off its ties and wires it as the new next
  state of ``u_pkt_ctrl/u_status.reg_value[4]``, from three existing nets
  that ``scripts/eco_patch_plan.py`` found by simulation. It puts
  ``port_diode_test_mode`` back on the ``test_mode`` net, and routes the
  seven touched nets incrementally. No cell is added, removed, moved or
  resized, and no timing round was needed at 8.138 ns.
- Revision B's configuration has its ``[frozen]`` table again (clock tree,
  placement, base layers, pins, pin order and outline, from revision A's
  final DEF), reads the patched design description, bench and synthesis,
  and takes the bench run ``test=workload,stepping=1`` as its workload.
  Its fault ``eco_changes_flipped`` replaces ``eco_edits_unfrozen``.
- ``make eco`` ends with ``make eco-function-proofs``, and ``make
  signoff`` also runs the scan shift and the stricter antenna deck on
  revision B's layout and the stepping checks on both revisions. CI runs
  ``make stepping-bench``.
- ``make equiv-base`` gates each macro's ``A_DIN`` by its write strobe on
  both sides. ``cse_pss_accum`` now proves against release 1.1.
- Revision B uses 1 of the 760 spare gates and flops. 75 ``o21ai_1`` and 76
  of each other kind are left.

The build and the verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 26 made the ECO and signed off revision B without ``--release``, and
recorded its figures (*Runs 26 and 27* in ``runs/``). Run 27 rebuilt both
revisions from a clean checkout of commit 5c52660, beside the locked
limits, with ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release``:

========== ============================================ ===================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================
A          run 27a, ``signoff run signoff/cse.toml      **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
B          run 27b, ``signoff run signoff/cse_eco.toml  **SIGNOFF PASS**, 33 passed, ``frozen`` among them;
           --release``                                  not applicable: levels (no hardened block)
========== ============================================ ===================================================

Run 27 built revision A's DEF and GDS of release 1.2 byte for byte
(ae53bd53… and a46aa0da…), and revision B's DEF and GDS of run 26
(60154cd8… and 5c90401a…). The last lines of runs 27a and 27b::

    PASS  rtl          7 of 7 items passed, 2170 s
            note: not a full proof: 180 of 31630 compare points rest on 20000 random cycles (u_front_end.inner[11], u_front_end.inner[12], u_front_end.inner[13] and 177 more)
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=42322 ... power_mw=14.139 period_ns=8.421 setup_slack_ns=1.0676 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    PASS  frozen       6 of 6 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 2206 s
            note: not a full proof: 198 of 31630 compare points rest on 20000 random cycles (u_front_end.inner[10], u_front_end.inner[11], u_front_end.inner[12] and 195 more)
    figures: ... synth_cells=42329 ... power_mw=14.398 period_ns=8.138 setup_slack_ns=0.78456 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse-eco: 33 passed; not applicable: levels

Revision B's ``rtl`` and ``bench`` checks read the patched RTL and bench,
and its ``equiv`` check the patched synthesis. The own checks of ``make signoff`` passed on both revisions: scan shift
through the eight chains, four-state runs, the clock figures with every
SRAM clock lead in its window (0.781 to 0.985 ns at slow), the timing
models (735 arcs at each corner), the stricter antenna deck (0 items), and
the stepping checks on both revisions' RTL and routed netlists. The release runs ran the
release rule set. Run 26b, without ``--release``, ran the kit's
extra rules on revision B and found no marker, as run 23a did on revision
A's same layout. ``.ci/run`` with an empty HOME on a clean checkout of
commit d1ae058, the release commit, gave 5 passed, 0 failed (unit tests,
``make formal``, ``make stepping-bench``, sign-off's function checks and
the flow through placement) in 17 minutes.

Frozen check and change list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============================================================
Figure                           Revision B against revision A's final DEF
================================ ============================================================
cells added, removed             0, 0
cells resized, moved             0, 0
nets rerouted                    7 (``u_pkt_ctrl/_0132_``, ``_0929_``, ``_0955_``,
                                 ``_0956_``, ``spare_c06_r03_lo_1``, ``test_mode``,
                                 ``net12500``)
cells rewired                    3 (the spare, the old driver ``u_pkt_ctrl/_2062_``, whose
                                 output is left open, and ``port_diode_test_mode``)
kept                             clock tree, placement, base layers, pins, pin order, outline
================================ ============================================================

Figures
~~~~~~~

From sign-off's reports of run 27 and the project's checks. Slack is in ns.

=============================== =========================== =========================== ==========================
Figure                          Revision A (8.421 ns)       Revision B (8.138 ns)       Release 1.2, A / B
=============================== =========================== =========================== ==========================
func setup, slow                +1.068                      +0.785                      +1.068 / +0.785
func hold, fast                 +0.074                      +0.074                      +0.074 / +0.074
shift and capture setup, slow   +7.669                      +7.662                      +7.669 / +7.669
shift and capture hold, fast    +0.074                      +0.074                      +0.074 / +0.074
power, workload                 14.14 mW                    14.40 mW                    14.14 / 14.40 mW
static drop, feed points at     0.420 mV (0.035%)           0.435 mV (0.036%)           the same
300 um
CAPABILITY                      0x000002                    0x000012                    0x000002 / 0x000002
test_mode diffusion (abstract)  none                        2.0154 um²                  none / none
cells, synthesized              42,322                      42,329 (patched synthesis)  42,322
mutants, main bench             26 of 30, 17 of 20          26 of 30, 17 of 20 (27 of   26 of 30, 17 of 20
                                                            30 in run 26b)
coverage, main bench            99.46% of lines, 98.67% of  the same                    the same
                                branches
=============================== =========================== =========================== ==========================

Power split at the workload run, in mW (run 27):

=================== ============== ==============
Part                Revision A     Revision B
=================== ============== ==============
sequential          5.29           5.38
clock network       5.43           5.60
combinational       1.89           1.89
macros              1.52           1.53
total               14.14          14.40
=================== ============== ==============

Proofs
~~~~~~

``make eco-function-proofs`` passed in run 27: the eight units of the
patched synthesis against the patched RTL, and revision B's routed
netlist against revision A's netlist (registers paired) and against
revision A's whole RTL, both different at ``u_pkt_ctrl/u_status.reg_value[4]``
alone. The patched bench passes on each revision with its own stepping and
stops on the stepping check with the other's, on the RTL and on the routed
netlists. The equivalence checker did not decide revision B's routed
netlist against the patched RTL or the patched synthesis over the whole
block, so that step rests on sign-off's ``equiv`` and ``rtl`` checks.
``make equiv-base`` now proves ``cse_pss_accum`` against release 1.1 and
leaves three units undecided.

Checksums
~~~~~~~~~

Revision A's seven files have the sizes and checksums of release 1.2's
table (``release_checksums_1_2.rst``) line for line.

.. include:: release_checksums_1_3.rst

Open
~~~~

- The equivalence checker proves revision B's function unit by unit and
  finds the one difference from revision A, but not revision B's routed
  netlist against the patched synthesis (sign-off's ``equiv`` does).
- ``make equiv-base`` fails: ``cse_sss``, ``cse_pbch`` and
  ``cse_pss_corr`` stay undecided at 2,700 s against release 1.1.
- Revision A keeps ``test_mode`` without a port diode, and the base flow
  still places the port diodes before the repair that buffers ports. That
  order changes in the next base, not in a stepping.
- Everything else open in release 1.2 stays open (below).

Release 1.2
-----------

Release 1.2 gives enables in the RTL to the registers that release 1.1
loaded in every cycle of their unit, and signs off both revisions with
``--release`` on a new layout. Revision B draws 14.40 mW at the workload
run (release 1.1: 30.54 mW) against release 1.2's aim of 25 mW at most,
and revision A 14.14 mW. Every other bar of release 1.1 holds. The
testbench, its cases and the behaviour at the ports are release 1.1's.

What changed
~~~~~~~~~~~~

- The correlator's delay line stands still between samples, and one head
  register per segment fetches each tap through a 16-to-1 multiplexer, so
  the 1,536 line registers load once a sample instead of in 78% of the
  cycles (*PSS correlator* in the specification).
- The SRAM wrapper's read register loads only in the cycle after a read,
  and the read-modify-write engine's write data, add-stage operand and
  address, and result address load only when their value is used
  (*Read-modify-write engine*, *Port and pipeline registers*).
- Every table of the SSS detector has a power-of-two size and the PBCH
  pilot read takes a padded sequence, so no read of the RTL gives an
  unknown value, and the unit proofs treat the reference's unknown values
  as free rather than as don't-care.
- The tree stage holds each root clock mux at the RTL's ``sg13g2_mux2_2``,
  and aims the SRAM clock leads at 0.80 to 1.0 ns on global routes (0.85
  before), because the input flops of one macro now spread further.
- ``make gate-spread`` reports how far the flops of each clock gate lie
  apart, ``make equiv-base`` runs the equivalence checker on each changed
  unit against release 1.1's RTL, and ``make formal`` runs the SBY proofs
  that stand in where it cannot decide.
- 96.4% of the 9,733 flops sit behind one of 324 gates (release 1.1: 92.0%
  of 9,630 behind 270). Synthesis gives 42,322 cells (41,373), and the
  floorplan stage starts at 50.76% by the plan's definition, inside its
  band of 50% to 54% on the same outline.

The build and the verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 22 built the layout, and run 23 signed off both revisions without
``--release`` and recorded the figures (*Runs 22 to 25* in ``runs/``).
Run 25 rebuilt both from a clean checkout of commit 65f7bba with ``make
signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``:

========== ============================================ ===================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================
A          run 25a, ``signoff run signoff/cse.toml      **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
B          run 25b, ``signoff run signoff/cse_eco.toml  **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
========== ============================================ ===================================================

Run 24, the same command from a clean checkout with no locked copy of the
limits beside it, gave SIGNOFF PASS for both with 31 passed and the lock
check not applicable. Runs 24 and 25 built the DEF and GDS of run 23 byte
for byte. The last lines of runs 25a and 25b::

    PASS  rtl          7 of 7 items passed, 2294 s
            note: not a full proof: 180 of 31630 compare points rest on 20000 random cycles (u_front_end.inner[11], u_front_end.inner[12], u_front_end.inner[13] and 177 more)
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=42322 ... power_mw=14.139 period_ns=8.421 setup_slack_ns=1.0676 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    figures: ... synth_cells=42322 ... power_mw=14.398 period_ns=8.138 setup_slack_ns=0.78458 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

The ECO at 8.138 ns again found no endpoint to mend, so revision B is
revision A's layout timed at 8.138 ns. The own checks of ``make signoff``
passed on both builds: scan shift through the eight chains, four-state
runs, the clock figures with every SRAM clock lead in its window (0.781 to
0.985 ns at slow), the timing models of both revisions (735 arcs at each
corner) and the stricter antenna deck (0 items). The release runs ran the
release rule set of 590 DRC rules; runs 23a and 23b, without
``--release``, ran all 862 of the kit's rules and found no marker either.
``.ci/run`` with an empty HOME on a clean checkout of commit 5bf8a7c,
the last commit before the release documents, gave 4 passed, 0 failed
(unit tests, ``make formal``, sign-off's function checks and the flow
through placement) in 17 minutes.

Power at the workload run (sign-off's power check) and its split, in mW:

=================== ============== ============== ==============
Part                Release 1.1, B Release 1.2, A Release 1.2, B
=================== ============== ============== ==============
sequential          18.64          5.29           5.38
clock network       8.78           5.43           5.59
combinational       1.57           1.89           1.89
macros              1.56           1.52           1.53
total               30.54          14.14          14.40
=================== ============== ============== ==============

The integration notes give the power of each unit against release 1.1's
and the trees. The correlator falls from 14.86 to 4.58 mW, the PBCH
combiner from 6.18 to 3.81 mW, the PSS accumulator from 3.56 to 1.10 mW
and the SSS detector from 3.19 to 2.28 mW (revision B).

Figures
~~~~~~~

From sign-off's reports and the project's checks of run 23, with release
1.1 beside them. Slack is in ns.

=============================== =========================== =========================== ==========================
Figure                          Revision A (8.421 ns)       Revision B (8.138 ns)       Release 1.1, A / B
=============================== =========================== =========================== ==========================
func setup, slow                +1.068                      +0.785                      +1.040 / +0.757
func hold, fast                 +0.074                      the same                    +0.070
shift and capture setup, slow   +7.669                      the same                    +7.448
shift and capture hold, fast    +0.074                      the same                    +0.052
power, workload                 14.14 mW                    14.40 mW                    30.09 / 30.54 mW
static drop, feed points at     0.420 mV (0.035%)           0.435 mV (0.036%)           0.569 mV (0.047%)
300 um
cells                           42,322 synthesized,         the same                    41,373, 52,445
                                53,904 placed
clock gates, flops behind one   324, 96.4%                  the same                    270, 92.0%
core_clk insertion, slow        2.223 to 2.462 ns           the same                    2.073 to 2.284 ns
(clock check)                   (skew 0.239 ns)                                         (skew 0.211 ns)
SRAM clock lead, slow           0.781 to 0.985 ns           the same                    0.787 to 0.990 ns
DRC, LVS                        no marker (862 rules        the same                    the same
                                without ``--release``),
                                matched
mutants, main bench             26 of 30 (27 in run 23a),   26 of 30, 17 of 20          26 of 30, 17 of 20
                                17 of 20
coverage, main bench            99.46% of lines, 98.67% of  the same                    99.46%, 98.66%
                                branches
=============================== =========================== =========================== ==========================

Proofs against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed registers keep values that release 1.1 overwrote with unused
ones, so no proof can pair registers with release 1.1's. The equivalence
checker, at the units' outputs after a reset (``make equiv-base``), found
the write data at the macros' data pins different in cycles without a
write in cse_pss_accum, cse_sss and cse_pbch (exit 1), and gave no answer
for cse_pss_corr within 719 s (exit 2). SBY proofs stand in (``make
formal``): the read-modify-write engine with its SRAM wrapper equals
release 1.1's for all three word formats wherever a value is used, by
k-induction. The correlator equals release 1.1's at its outputs with CORR_LANES = 2, by k-induction in six steps of about two minutes in all. That proof assumes that the lanes, which did not change, give equal products one cycle after equal heads and coefficients, because the solvers did not decide the product arithmetic, and a structural check on the lane's netlist backs the assumption. The locked bench passed unchanged.

Hand-off views and checksums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts, timing models and constraints of both revisions in
``views/base`` and ``views/eco`` were rebuilt from this layout (commit
e12bbad), and sign-off's ``rebuilt`` check found them equal to the build
in runs 23 and 24. ``make release-checksums`` wrote the table below from
run 24's build. Revision B's files equal revision A's, because the ECO
changed nothing.

.. include:: release_checksums_1_2.rst

What stays open
~~~~~~~~~~~~~~~

- The correlator's proof against release 1.1 assumes the lanes' product
  arithmetic, which the solvers did not decide, covers CORR_LANES = 2 only,
  and leaves scan mode out.
- The rtl check rests 180 (runs 23 and 25) or 199 (run 24) of its 31,630
  compare points on 20,000 random cycles (``u_front_end.inner`` and
  others), so sign-off's check
  of the final netlist is not a full proof. The equivalence checker proves
  each unit against its RTL and the placed netlist against the joined one.
- ``test_mode`` has no antenna diode on its port net: the repair after the
  tree buffered that net after the port diodes were placed, and the diode
  went to the buffer's side. The abstract states no diffusion for the pin,
  so the chip must protect it (*Hand-off views* in the integration notes).
  The flow should place the port diodes after that repair.
- ``u_pss_bank3``'s clock lead of 0.781 ns is the least margin of the
  block, 0.031 ns above the window.
- The core_clk trunk is the tree builder's own and no gate is cloned; the
  integration notes give the report that this rests on.
- The block carries no metal fill, and its density is checked only at the
  chip.
- The mutant bar is met with no spare (26 of 30 against 26 in runs 23b,
  24 and 25; 27 in run 23a).
- The static drop rests on an assumed chip grid of TopMetal2 straps.
- The slow and fast SPEF are scaled from the nominal extraction.
- The unit models that the bench compares with were written together
  with the units' RTL, from the same sections, so a misreading carried
  into both would pass the bench.
- The block is larger than the requirements' estimate of about 32,000
  cells; the specification's Size section gives the corrected plan.

Release 1.1
-----------

Release 1.1 gates the block's clocks and signs off both revisions with
``--release`` on a new layout. Revision B draws 30.54 mW at the workload
run (45.2 mW in release 1.0), 0.54 mW over release 1.1's power target
of 30 mW, and revision A 30.09 mW. Every other bar of release 1.0 holds.
The RTL, the testbench and the workload run are release 1.0's.

What changed
~~~~~~~~~~~~

- Synthesis builds each of the seven units on its own, with its clock at a
  port, and puts a clock gate in front of every group of at least three
  registers that share an enable. The top is built with the units as black
  boxes and the netlists are joined. Synthesis infers no gate behind the
  root clock muxes, which every clock of the block passes, so a build of
  the whole design gated nothing. 250 gates are inferred, 270 in all, and
  92.0% of the 9,630 flops sit behind a gate. The block has 41,373 cells
  after synthesis (49,403 in release 1.0).
- Scan insertion ties each inferred gate's test enable to ``scan_en``, as
  the RTL's own gates have it, and the eight chains keep their lengths
  (1,203 and 1,204 flops).
- Equivalence is proved in two steps (``make equiv``): each unit, and the
  top with its units as boxes, against its RTL, then the placed netlist
  against the joined one. A single job on the whole design found no answer
  within ten minutes.
- An SRAM clock branch that has lost a whole stage and still leads too
  much may end in small buffers, one a round.
- ``make gating-report`` gives the share of flops behind a gate per unit,
  and with sign-off's power table the power per unit against an earlier
  build.
- Views of both revisions are rebuilt, and sign-off's record holds the new
  figures.

The build and the verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 19 rebuilt both revisions from a clean checkout of commit 2edaa04
with ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``.
Before it, a build of commit cbb24a2 gave the views and the record
(``--record`` with the checks that own recorded figures), and run 19's
build gave the same DEF and GDS byte for byte. The machine that ran run 19
was replaced before the stricter antenna deck, the kit's extra DRC rules
and the setup paths had been read, so run 20 repeated the same command on
a clean checkout of commit b2ce5a7 on the new machine. The commits between
change only documents and pictures; run 20's DEF and GDS are run 19's byte
for byte, and both runs gave these verdicts (*Runs 19 to 21* in
``runs/``):

========== ============================================ ===================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================
A          runs 19a and 20a, ``signoff run              **SIGNOFF PASS**, 32 passed; not applicable:
           signoff/cse.toml --release``                 frozen (nothing frozen), levels (no hardened block)
B          runs 19b and 20b, ``signoff run              **SIGNOFF PASS**, 32 passed; not applicable:
           signoff/cse_eco.toml --release``             frozen (nothing frozen), levels (no hardened block)
========== ============================================ ===================================================

Runs 21a and 21b repeated both release runs on run 20's build with the
power miss listed in ``signoff/pending`` (below) and gave the same
verdicts. The last lines of runs 20a and 20b::

    figures: ... synth_cells=41373 ... power_mw=30.085 period_ns=8.421 setup_slack_ns=1.0401 hold_slack_ns=0.05227 ...
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    figures: ... synth_cells=41373 ... power_mw=30.543 period_ns=8.138 setup_slack_ns=0.75708 hold_slack_ns=0.05227 ...
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

The ECO at 8.138 ns again found no endpoint to mend, so revision B is
revision A's layout timed at 8.138 ns. The own checks of ``make signoff``
passed on the same build: scan shift through the eight chains,
four-state runs, the clock figures with every SRAM clock lead in its
window (0.787 to 0.990 ns at slow), the timing models of both revisions
(735 arcs at each corner) and, read in run 20, the stricter antenna deck.
The notes that bound what sign-off checked are the kinds of release
1.0.1's, listed there with what stands in for each. The rtl check rested
181 of its 31,318 compare points on random cycles in run 19 and 208 in
run 20, on the same netlist (206 in release 1.0.1), and the equivalence
checker's proofs of each unit and of the placed netlist against the joined
one now stand in for them.
Run 20c ran the kit's extra DRC rules on the same GDS without
``--release`` (862 rules, against 590 in a release run) and found no
marker.

Figures
~~~~~~~

From sign-off's reports of runs 19 and 20, which gave the same figures,
with release 1.0.1 (run 16) beside them. Slack is in ns, at the slow, typical and fast corners.

=============================== =========================== =========================== ==========================
Figure                          Revision A (8.421 ns)       Revision B (8.138 ns)       Release 1.0.1, A / B
=============================== =========================== =========================== ==========================
func setup                      +1.040 / +2.599 / +3.141    +0.757 / +2.316 / +2.858    +1.422 / +1.139 at slow
func hold                       +0.204 / +0.135 / +0.070    the same                    +0.098 at fast
shift and capture setup (20 ns) +7.448 / +8.252 / +8.689    the same                    +8.048 at slow
shift and capture hold          +0.204 / +0.135 / +0.052    the same                    +0.083 at fast
power, workload                 30.09 mW                    30.54 mW                    44.3 / 45.2 mW
sequential, clock network       18.39, 8.58 mW              18.64, 8.78 mW              29.6, 11.5 / 30.2, 11.8 mW
static drop, feed points at     0.569 mV (0.047%)           0.569 mV (0.047%)           0.687 / 0.711 mV
300 um
cells                           41,373 synthesized,         the same                    49,403, 59,224
                                52,445 placed
clock gates, flops behind one   270, 92.0%                  the same                    21
core_clk insertion, slow        2.073 to 2.284 ns           the same                    2.518 to 2.663 ns
(clock check)                   (skew 0.211 ns)
DRC, LVS                        no marker (590 rules),      the same                    the same
                                matched
mutants, main bench             26 of 30 and 17 of 20       the same                    the same
coverage, main bench            99.46% of lines, 98.66% of  the same                    the same
                                branches
=============================== =========================== =========================== ==========================

What was tried for power
~~~~~~~~~~~~~~~~~~~~~~~~

Run 18 made four builds, each judged by sign-off's power check on the
routed layout:

================================== ============ ============ ===============================
Build                              Revision A   Revision B   Other bars
================================== ============ ============ ===============================
18a, gates from synthesis          32.27 mW     32.79 mW     one unit's equivalence undecided
18b, a weight on power in          29.81 mW     30.26 mW     an SRAM clock lead 4 ps over
synthesis                                                    the window, and the same unit
18c, as 18b with slower clock      28.12 mW     28.53 mW     two SRAM clock leads outside
edges (0.2 ns)                                               the window
18d, as 18b, that unit built       30.09 mW     30.54 mW     all held (release 1.1)
without the weight
================================== ============ ============ ===============================

The three attempts that reached 30 mW or came near it each broke another
bar of release 1.0, so release 1.1 is 18d. What limits it, and what would
move it, is in the integration notes (*Clock gating and power*): the
registers that the RTL loads in every cycle need enables in the RTL, and
slower clock edges need the SRAM clock leads set on the routed layout
rather than on global-route estimates.

Hand-off views and checksums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts, timing models and constraints of both revisions in
``views/base`` and ``views/eco`` were rebuilt from this layout, and
sign-off's ``rebuilt`` check found them equal to the build in runs 19
and 20. ``make release-checksums`` wrote the table below from run 20's
build, and run 19's build gave the same sums. Revision B's files equal
revision A's, because the ECO changed nothing.

.. include:: release_checksums_1_1.rst

What stays open
~~~~~~~~~~~~~~~

- Revision B draws 30.54 mW, 0.54 mW over release 1.1's target of 30 mW,
  after the attempts above. The sign-off command judges no power target
  of the project, so the miss stands in ``signoff/pending`` as a row of
  the project's own (``power-target:revision-B``), which names no check,
  and in the README. Runs 21a and 21b repeated both release runs with
  that row in place, and both gave SIGNOFF PASS.
- The core_clk tree is the tree builder's own. The gates stand where
  placement put them, none is cloned, and the root clock mux keeps its
  size only because the repair left it alone in this layout.
- The rtl check proves all but 181 (run 19) or 208 (run 20) of its
  31,318 compare points, which rest on 20,000 random cycles
  (``u_front_end.inner`` and others), so sign-off's check of the final
  netlist is not a full proof. The equivalence checker proves each unit
  against its RTL and the placed netlist against the joined one.
- The block carries no metal fill, and its density is checked only at the
  chip.
- The mutant bar is met with no spare (26 of 30 against 26).
- Two table reads (in the SSS detector and in the PBCH combiner) can index
  past the end of their tables in cycles whose result is not used.
- The static drop rests on an assumed chip grid of TopMetal2 straps.
- The slow and fast SPEF are scaled from the nominal extraction.
- The unit models that the bench compares with were written together
  with the units' RTL, from the same sections, so a misreading carried
  into both would pass the bench.
- The block is larger than the requirements' estimate of about 32,000
  cells; the specification's Size section gives the corrected plan.

Release 1.0.1
-------------

Release 1.0.1 signs off both revisions with ``--release``. Its layout is
release 1.0's: the GDS, DEF, netlists and SPEF of both revisions have the
checksums of release 1.0.

What changed
~~~~~~~~~~~~

- Revision B's configuration (``signoff/cse_eco.toml``) says what revision
  B is: revision A's routed layout, timed and signed off at 8.138 ns. It has
  no ``[frozen]`` table while the ECO's change list holds no edit, since a
  frozen comparison of a layout with itself can show nothing. The change
  list, with every count at 0, and the equal checksums are the record. The
  ``tool:`` row of ``frozen`` is gone from ``signoff/pending``, which is
  empty.
- ``make eco`` ends with a guard (``make eco-guard``) that stops when the
  change list holds an edit and the configuration has no ``[frozen]``
  table, or the other way round. The fault ``eco_edits_unfrozen`` sees it
  fail.
- ``make eco-probe`` runs the ECO stage with real edits on a scratch
  copy of the released base (run 17). One round rewired a swap and two
  hold buffers, routed with no DRC marker and no antenna violation, and
  proved equivalent to the base. Sign-off's ``frozen`` check passed on that
  metal-only edit (no cell added, removed, resized or moved, 9 nets
  rerouted), and the second sign-off of the probe passed all 14 checks of
  its list (frozen, equiv, rtl, drc, lvs, antenna and the timing group).
  No offload gained, and one hold buffer found no spare in
  reach. The stage gained an edit log and ``ECO_ALLOW_MISSES``, which only
  the probe sets.
- ``make setup-paths`` lists the ten worst setup endpoints of each mode
  at slow from a sign-off run, with their paths. Run 16's lists are in its
  record (``runs/r16_release_1_0_1.rst``).
- These notes list what sign-off left out, below, and the integration
  notes say that the block carries no metal fill.

The build and the verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 rebuilt both revisions from a clean checkout of commit 1926668
with ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``.
The commits after it add the setup path lists, the ECO probe and
documents. The probe's two changes to the ECO stage leave revision B's
path as it was: ``make eco`` at the release commit, run again on run 16's
build, found no miss, printed the same change list and guard line, and
wrote final files equal to the base's byte for byte.

========== ============================================ ===================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================
A          run 16a, ``signoff run signoff/cse.toml      **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
B          run 16b, ``signoff run signoff/cse_eco.toml  **SIGNOFF PASS**, 32 passed; not applicable:
           --release``                                  frozen (nothing frozen), levels (no hardened block)
========== ============================================ ===================================================

The last lines of both runs, from ``build/signoff-cse.log`` and
``build/signoff-cse-eco.log``::

    figures: ... power_mw=44.319 period_ns=8.421 setup_slack_ns=1.4216 hold_slack_ns=0.082701 ...
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    figures: ... power_mw=45.245 period_ns=8.138 setup_slack_ns=1.1386 hold_slack_ns=0.082701 ...
    SIGNOFF PASS cse-eco: 32 passed; not applicable: frozen, levels

The own checks of ``make signoff`` passed on the same build for both
revisions: scan shift through eight chains, four-state runs, clock figures
with the SRAM clock leads (0.754 to 0.998 ns at slow), timing models (735
arcs at each corner) and the stricter antenna deck (0 items).

Figures
~~~~~~~

From sign-off's reports of run 16. Every figure equals run 15's. Slack is
in ns, at the slow, typical and fast corners.

=============================== ======================================= =======================================
Figure                          Revision A (8.421 ns)                   Revision B (8.138 ns)
=============================== ======================================= =======================================
func setup                      +1.422 / +2.481 / +3.061                +1.139 / +2.198 / +2.778
func hold                       +0.238 / +0.154 / +0.098                +0.238 / +0.154 / +0.098
shift and capture setup (20 ns) +8.048 / +8.534 / +8.794                the same
shift and capture hold          +0.226 / +0.137 / +0.083                the same
ECO change count                (the base)                              0 cells added, resized, rewired or
                                                                        moved, 0 nets rerouted
power, workload                 44.3 mW                                 45.2 mW
static drop, feed points at     0.687 mV (0.057%)                       0.711 mV (0.059%)
300 um
cells                           49,403 synthesized, 59,224 placed       the same
die                             2,543.52 x 1,704.78 um, 4,336,142 um²   the same
DRC                             no marker, 590 rules (release set);     the same GDS
                                no marker, 862 rules with the extra
                                rules (run 16c)
LVS                             matched                                 the same
mutants, main bench             26 of 30 and 17 of 20                   the same
coverage, main bench            99.46% of lines, 98.66% of branches     the same
=============================== ======================================= =======================================

The worst setup path of func in both revisions runs from the PBCH
equalizer's ``sum_energy`` flag through a 26-bit adder with 49 cells of
ripple carry into ``hold[25]``, and the next nine endpoints lie within
0.06 ns of it (the lists are in run 16's record).

What sign-off left out
~~~~~~~~~~~~~~~~~~~~~~

Each sign-off check prints a note where it left something out or
estimated. These are the notes of the release runs 16a and 16b (both
revisions gave the same notes), with what stands in for each.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Note
     - What stands in
   * - drc
     - "the kit's extra rules were not run: this is a release of over
       10,000 cells"
     - Run 16c, ``signoff run signoff/cse.toml --only drc`` without
       ``--release`` on the same GDS, ran 862 KLayout rules with the extra
       rules and found no marker. The release runs ran 590.
   * - drc
     - "density was not checked"
     - Nothing at block level. The block carries no metal fill, only
       filler cells in the rows. Metal fill and the density check belong
       to the chip, which fills and checks the assembled layout with the
       kit's fill and density decks (see ``doc/integration.rst``).
   * - drc, lvs
     - the eight SRAMs are black boxes
     - The kit's macro layout and netlist as delivered. Nothing of ours.
   * - rtl
     - "not a full proof: 206 of 31318 compare points rest on 20000
       random cycles" (``u_front_end.inner`` and others)
     - The equivalence checker proves the placed netlist equal to the RTL
       with ``scan_en`` at 0 (``make equiv``, in CI). The rest stays an
       open point.
   * - rtl, equiv
     - compared only with ``scan_en`` at 0; the scan outputs are not
       compared
     - The scan shift check flushes all eight chains on the routed
       netlist (``make scan-check``).
   * - bench, gatesim
     - no run toggles ``scan_clk``; the scan inputs were held at 0
     - The same scan shift check, which clocks ``scan_clk`` and drives
       every scan input.
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability
       are left to the bench; ``rf_rst_n`` in capture is listed with a
       reason and not verified; the shift mode was not searched
     - The sample crossing's unit bench runs rf_clk against core_clk at
       both revisions' periods, with resets on each side (in CI). The
       capture-mode reset entry rests on its written reason.
   * - power
     - "activity comes from a run without cell delays, so glitch power is
       left out"
     - Nothing. Combinational power is 1.7 mW of the total, so glitches
       would move the figure little.
   * - ir
     - static, with ideal supplies at the feed points
     - Nothing for dynamic drop. The feed points follow an assumed chip
       strap pitch of 300 um; run 13 gave 0.09% at 600 um.
   * - corners
     - the kit's extraction rules are nominal only, so max and min are
       its capacitance times 1.12 and 0.88
     - Nothing. The hand-off SPEF are scaled the same way.
   * - routing
     - the router's checker skips some LEF58_ENCLOSURE rules, and nets
       with a non-default rule were held to the LEF's spacing
     - The drc check runs the kit's KLayout deck on the GDS, which holds
       the enclosure and spacing rules.

Hand-off views and checksums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision has its abstract (LEF, with the pins' antenna figures),
Liberty timing models at slow, typical and fast, and the SDC as timed,
committed in ``views/base`` and ``views/eco``. ``make views`` and ``make
views-eco`` rebuild them, and sign-off's ``rebuilt`` check found them equal
to run 16's build in both runs. ``doc/integration.rst`` tells the chip how
to use them.

The GDS, the DEF, the netlist with and without supply pins and the SPEF at
each corner are built and not committed. ``make release-checksums`` wrote
the table from run 16's build (kept as ``release_checksums_1_0_1.rst``), and
every sum equals release 1.0's.
Revision B's files equal revision A's, because the ECO changed nothing. The
slow and fast SPEF are the one nominal extraction with every capacitance
scaled by 1.12 and 0.88, since the kit's extraction rules are nominal only.

.. include:: release_checksums_1_0_1.rst

What stays open
~~~~~~~~~~~~~~~

- About 92% of the block's power is clocking: in run 16b, 30.2 mW
  sequential and 11.8 mW clock network of 45.2 mW, with 21 clock gates
  before 9,620 flops, and the core_clk tree inserts 2.52 to 2.66 ns at slow
  through 10 to 12 levels. Release 1.1 takes this up.
- The rtl check proves 31,112 of its 31,318 compare points, and the other
  206 (``u_front_end.inner`` and others) rest on 20,000 random cycles. The
  equivalence checker's proof of the placed netlist against the RTL covers
  them, but sign-off's own check of the final netlist is not a full proof.
- The block carries no metal fill, and its density is checked only at the
  chip.
- The mutant bar is met with no spare (26 of 30 against 26). The four
  survivors of the all draw and their reasons are in
  ``doc/verification.rst``.
- Two table reads (in the SSS detector and in the PBCH combiner) can index
  past the end of their tables in cycles whose result is not used.
- The static drop rests on an assumed chip grid of TopMetal2 straps. At
  twice that pitch the drop was 0.09% (run 13).
- The slow and fast SPEF are scaled from the nominal extraction.
- The unit models that the bench compares with were written together
  with the units' RTL, from the same sections, so a misreading carried
  into both would pass the bench.
- The block is larger than the requirements' estimate of about 32,000
  cells; the specification's Size section gives the corrected plan.
- Sign-off's rtl check once failed on the probe's layout on a loaded
  machine (run 17), with 135 registers undecided and the copy of a clock
  gate without a partner, and passed when run alone, on that layout and on
  revision B's. It passed in both release runs.

Release 1.0
-----------

Release 1.0 was commit 4562abe, with the README's caption fixed in
637e2a5. Run 15 built it from a clean checkout of commit bb3121e. Revision
A gave SIGNOFF PASS with ``--release``. Revision B gave SIGNOFF FAIL with
32 checks passed and ``frozen`` alone failed, because its configuration
asked the command to compare a final layout with itself ("frozen.start is
the final layout itself"). Its layout and figures are those of release
1.0.1 above. Its notes gave "no marker with the extra rules" as a figure
of run 15, but a release run of over 10,000 cells leaves the kit's extra
rules out. The run that ran them on that layout was run 11b, without
``--release``.
