Run 17: a probe of the ECO stage with real edits
================================================

Every run of ``make eco`` so far found no miss at 8.138 ns and copied the
base through, so the stage's edits, the routing of a round, the round's
DRC and antenna checks and its equivalence proof had never run on this
design. Run 17 ran them on a scratch copy of the base with ``make
eco-probe``, in a fresh build folder on commit 9047953 (the build behind every
figure below). The probe is not a
revision and nothing of it is released.

The base
--------

``make gds`` rebuilt the base in about four minutes. Its DEF, GDS,
netlist and SPEF have the SHA-256 sums of release 1.0, so the scratch copy
in ``build/eco-probe/base/`` is the released base byte for byte. The
stage's reading of it at 8.138 ns (``timing_base.rpt``) is the one of
run 12:

::

    scene              setup      hold
    func_slow          1.036     0.206
    func_fast          2.787     0.057
    shift_fast         8.762     0.057
    capture_fast       8.762     0.057

The margins are 1.065 ns for setup and 0.068 ns for hold, 29 and 11 ps
above those worst slacks, which take in five setup endpoints in three
units and three data inputs of the SSS bank.

The first call
--------------

The first ``make eco-probe``, before the stage had ``ECO_ALLOW_MISSES``,
made its round 1 and then stopped in round 2::

    eco: no free sg13g2_buf_1 within 250 um of (2226.2, 762.4)
    eco: try pad_hold {u_sss/u_sss_bank.u_macro/A_DIN[36]}: not made
    eco: round 2 found no spare edit that mends any of 3 setup and 1 hold misses

The worst setup endpoint (``u_pbch/u_equalizer.hold[25]``) can't be
mended by a swap or an offload, and any setup margin that makes an
endpoint miss takes it in, so the stage as it was could never finish a
probe. We added ``ECO_ALLOW_MISSES``. With 1, a round without a gaining
edit or misses after the last round end the rounds, the last routed round
becomes the final views, and the change list lists what is still short.
The default of 0 keeps both an error, so ``make eco`` for revision B still
stops there. A repeat of ``make eco`` with the defaults on the same base
gave "eco: no change", a final DEF and GDS equal to the base's, and
"eco-guard: 0 edits, signoff/cse_eco.toml: no edit, so no [frozen] table".

The rounds
----------

The second call ran the stage to the end in about two minutes.
``rounds/round_1.txt`` reads::

    Round 1: 5 setup and 3 hold misses
    rewired  spare_c03_r07_buf_4                      takes the place of u_pss_accum/rebuffer10845 (sg13g2_buf_2)
    rewired  u_pss_accum/rebuffer10845                tied off as a spare
    rewired  spare_c11_r04_buf_1                      hold buffer in front of u_sss/u_sss_bank.u_macro/A_DIN[44]
    rewired  spare_c12_r04_buf_1                      hold buffer in front of u_sss/u_sss_bank.u_macro/A_DIN[52]
    nets rerouted: eco_r1_net19 eco_r1_net20 net10156 net10845 spare_c03_r07_lo_0 spare_c11_r04_lo_0 spare_c12_r04_lo_0 u_pss_accum/_09124_ u_sss/net14994

The router left no violation, and ``round_1_drc.rpt`` and
``round_1_antenna.rpt`` are empty (no DRC marker, no antenna violation).
Round 2 tried the same paths again and kept nothing::

    eco: round 2 found no spare edit that gains, so round 1 is the last
    eco: 4 cells rewired and 9 nets rerouted in 1 rounds, 4 misses left

The change list ends::

    1 rounds, listed in rounds/round_N.txt, every edit on placed spares in metal only.
    cells added 0, resized 0, rewired 4, moved 0, nets rerouted 9
    Still under the margins, kept because ECO_ALLOW_MISSES is set:
      setup     1.036  func_slow    u_pbch/u_equalizer.hold[25]$_DFFE_PP_/D
      setup     1.059  func_slow    u_pbch/u_equalizer.product_a[22]$_DFFE_PP_/D
      setup     1.063  func_slow    u_front_end/inner[20]$_DFF_P_/D
      hold      0.068  func_fast    u_sss/u_sss_bank.u_macro/A_DIN[36]

Tries by kind, from ``eco.log``:

============ ============================== ==============================
Edit         Round 1                        Round 2
============ ============================== ==============================
swap         31 tried, 1 kept               28 tried, none kept
offload      150 tried, 18 made, none kept  117 tried, 10 made, none kept
hold buffer  3 tried, 2 kept                1 tried, no spare in reach
============ ============================== ==============================

An offload that is not made had fewer than two loads to move. Every swap
and offload found a spare within 250 um, and the one hold buffer that
failed found none. The pin ``A_DIN[36]`` at (2226.2, 762.4) um has a
single ``buf_1`` within reach, that of cluster c11_r04 at 90 um, and
round 1 gave it to ``A_DIN[44]``. On the paths of the three setup
endpoints left short, every swap and offload that could be made raised
the total shortfall by 0.07 to 1.5 ns, because the spare's wire costs more
than the stronger gate or the lighter net gains.

The kept swap lowered the estimated shortfall by only 5 ps. Once routed
and extracted it gave 23 ps on ``res_word[54]`` and ``res_word[55]`` and
cost 41 ps on ``res_word[14]``, which stayed 0.6 ps above the margin.

The final DEF has the components, pins and supply nets of the base byte
for byte. Exactly the nine rerouted nets differ in connections and wires.

Equivalence
-----------

``make eco`` proved ``rounds/round_1.v`` and ``final/cse_top.v``
equivalent to the base netlist, registers paired by name and ``scan_en``
held at 0. Each proof compared all 50,848 points, found no difference and
took under three seconds. To see that the proof can fail, we fed the hold
buffer of ``A_DIN[44]`` from the net of ``A_DIN[52]`` in a scratch copy of
round 1's netlist. The checker then gave not equivalent (exit 1) and named
``u_sss/u_sss_bank.u_macro.A_DIN[44]``. That control ran by hand, outside
make.

Sign-off
--------

The probe's layout was signed off twice. The first sign-off, ``signoff
run signoff/cse_eco_probe.toml --only
frozen,equiv,rtl,drc,lvs,antenna,timing -j 4 --out
build/signoff/cse-eco-probe`` from ``make eco-probe``, took 88 minutes on
a loaded machine and ended::

    PASS  antenna      1 of 1 items passed, 164 s
    PASS  frozen       6 of 6 items passed, 445 s
    PASS  slack        57 of 57 items passed, 506 s
    PASS  equiv        6 of 6 items passed, 1828 s
    PASS  lvs          10 of 10 items passed, 2524 s
    FAIL  rtl          4 of 6 items passed, 5047 s
            error registers: 135 of 9638 registers' next states are undecided, with differences elsewhere: ...
            fail macros: 2 of 2272 macro inputs differ from the RTL: u_pbch.u_pbch_ring1.u_macro/A_CLK, u_pbch.u_pbch_ring0.u_macro/A_CLK
            note: 1 registers of the final netlist have no partner: u_pbch_u_clock_gate_u_cell_sram
    PASS  drc          3 of 3 items passed, 5322 s
    figures: period_ns=8.138 setup_slack_ns=1.1386 hold_slack_ns=0.082679 ...
    SIGNOFF FAIL cse-eco-probe (not signed off): 13 passed; failed: rtl; not run: lock, design, ...

The other timing checks (parasitics, electrical, corners, constrained,
clocks, exceptions and sdc) passed as well. Each item of ``frozen`` reads
"0 changes", and its figures are 0 cells added, removed, resized and
moved, with 9 nets rerouted, the nine of the change list.

The ``rtl`` failure does not come from the edit. In that run the check
read the RTL a second time with its registers optimised (its
``read_slang-optimised`` folder), counted 9,638 registers instead of
9,719, and left the copy of the PBCH clock gate that drives the two rings'
A_CLK without a partner. Both A_CLK pins then differed, and the random
runs could not settle the 135 multiplier registers that the proof leaves
open. We ran the check alone twice, once the machine was quiet:

=================================================== ======= ======= ========
Layout and configuration                            Result  Items   Time
=================================================== ======= ======= ========
base (revision B's copy), ``signoff/cse_eco.toml``  pass    7 of 7  858 s
probe, ``signoff/cse_eco_probe.toml``               pass    7 of 7  800 s
=================================================== ======= ======= ========

Both proved 9,513 of 9,719 registers and rested 206 of 31,318 compare
points on 64 random runs of 20,000 cycles with no difference.

``make eco-probe`` then ran once more on the same build. The stage and
the equivalence proofs were up to date, and the sign-off took 72 minutes
and ended::

    PASS  antenna      1 of 1 items passed, 120 s
    PASS  frozen       6 of 6 items passed, 343 s
    PASS  lvs          10 of 10 items passed, 1868 s
    PASS  equiv        6 of 6 items passed, 3474 s
    PASS  rtl          7 of 7 items passed, 3912 s
            note: not a full proof: 206 of 31318 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 4318 s
    figures: period_ns=8.138 setup_slack_ns=1.1386 hold_slack_ns=0.082679 ...
    SIGNOFF PARTIAL cse-eco-probe (not signed off): 14 passed; not run: lock, design, ...

All 14 checks of the list passed, with the same items and figures as the
first run apart from ``rtl``. PARTIAL is the verdict of any run with
``--only``.

Worst slack in ns from sign-off, revision B (run 15b, the unchanged
layout) against the probe:

===================== ======== ======== ======== ======== ======== ========
Mode                  Setup    Setup    Setup    Hold     Hold     Hold
                      slow     typical  fast     slow     typical  fast
===================== ======== ======== ======== ======== ======== ========
func, revision B      +1.139   +2.198   +2.778   +0.238   +0.154   +0.098
func, probe           +1.139   +2.198   +2.778   +0.256   +0.164   +0.102
shift and capture, B  +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
shift and capture,    +8.048   +8.534   +8.794   +0.226   +0.137   +0.083
probe
===================== ======== ======== ======== ======== ======== ========

Functional hold rose at every corner with the two hold buffers, and
setup did not move, since the worst path was not touched. The stage's
own reading, base against round 1:

============== ======== ======== ======== ========
Scene          Setup    Setup    Hold     Hold
               base     round 1  base     round 1
============== ======== ======== ======== ========
func_slow      +1.036   +1.036   +0.206   +0.233
func_fast      +2.787   +2.787   +0.057   +0.068
shift_slow     +8.008   +8.008   +0.206   +0.212
shift_fast     +8.762   +8.762   +0.057   +0.068
============== ======== ======== ======== ========

Capture reads as shift.

What failed or stayed unchecked
-------------------------------

- Three setup endpoints and one hold endpoint stay under the probe's
  margins. These are margins of the probe, not targets, and every slack
  of the probe's layout passes sign-off at 8.138 ns.
- No offload was kept, so the offload's routing and timing after
  extraction are untested. The hold buffer of ``A_DIN[36]`` had no spare
  in reach.
- The first whole sign-off failed ``rtl`` on a loaded machine, as above.
  The check alone and the second whole run passed it on the same layout.
- The probe's configuration runs only the checks listed above, so power,
  static drop, gate-level simulation, structure, crossings and placement
  were not judged on the probe's layout. The ``routing`` check, which
  traces every net for opens and shorts, was not in that list either. The router's own check of the round and the kit's DRC
  deck found nothing, and LVS matched.
- The control of the equivalence proof ran by hand, outside make.
