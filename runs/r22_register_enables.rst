Runs 22 to 25: register enables for release 1.2
===============================================

Run 18's record (*What limits the power now*) left three groups of
registers that the RTL loaded in every cycle that their unit's gate was
open: the correlator's sample line, the words at the SRAMs, and the tree
that clocks them. Release 1.2 gives each of them an enable in the RTL,
with the reason in each commit, and aims at revision B at most 25 mW at
the workload run. Every figure below names the run that gave it.

What changed
------------

- The correlator's delay line stands still between samples. One 24-bit
  head register per segment loads tap t through a 16-to-1 multiplexer in
  the cycle before tap cycle t, where release 1.1 rotated all 1,536 line
  registers in every tap cycle (commit f5acc91).
- The SRAM wrapper's read register loads only in the cycle after a read on
  the port. In the read-modify-write engine the write data load with a
  write on the port, the add-stage address and operand in the wait cycle,
  and the result address with the result (commit 21e915a).
- Every table read of the SSS detector and the PBCH combiner has a defined
  value (commit 07e0887), so the unit proofs no longer treat the
  reference's unknown values as don't-care.
- The tree stage holds each root clock mux at the RTL's ``sg13g2_mux2_2``
  and aims the SRAM clock leads at 0.80 to 1.0 ns (commit 50bf9a4).

The unit tests (``make unit``) and sign-off's bench, coverage and mutant
checks passed on the new RTL before any layout: 26 of 30 and 17 of 20
mutants caught, 99.46% of lines and 98.67% of branches (release 1.1: the
same counts, 99.46% and 98.66%).

Run 22: the first builds
------------------------

Synthesis gave 42,322 cells. ``make gating-report`` on the synthesized
netlist put 9,381 of 9,733 flops (96.4%) behind 324 gates, 304 of them
inferred (release 1.1: 8,859 of 9,630, 92.0%, 270 gates). The floorplan
stage gave a starting utilization of 50.76% by the plan's definition
(cells 792,700 um², macros 1,200,819 um²), inside the band of 50% to 54%
on the fixed outline, so the band stays.

We wanted a power estimate at placement, but sign-off's power check
refused the placed layout ("extraction found no routed net"), and the flow
reached the routed layout six minutes after synthesis, so the first figure
is the routed one.

**22a**, as committed up to 07e0887 with the tree's old lead aim of 0.85
to 1.0 ns. The clock check on the routed layout failed two macros:

.. code-block:: text

    u_pss_bank1   A_CLK 1.355 ns    75 input flops  advance min 0.933 mean 1.038 max 1.062 ns  FAIL
                  earliest flop u_pss_accum/g_engine[1].u_rmw.sram_addr[4]$_DFFE_PN0P_ (0.933), latest u_pss_accum/g_engine[1].u_rmw.sram_wdata[63]$_DFFE_PP_ (1.062)
    u_pss_bank2   A_CLK 1.410 ns    75 input flops  advance min 0.924 mean 1.013 max 1.067 ns  FAIL

With the write data behind a gate of their own, the 75 input flops of one
macro spread over up to 0.18 ns in the tree stage's global-route
estimates, more than the aim's 0.15 ns. The rounds kept the lower bound
and ended with the upper one missed. Sign-off's power check on this layout
gave revision A 14.10 mW.

**22b**, with the aim at 0.80 to 1.0 ns. The clock check passed, with the
routed leads 0.01 to 0.05 ns below their estimates at the lower end:

.. code-block:: text

    u_pss_bank3   A_CLK 1.620 ns    75 input flops  advance min 0.781 mean 0.826 max 0.842 ns  PASS
    u_pbch_ring0  A_CLK 1.427 ns    75 input flops  advance min 0.876 mean 0.952 max 0.985 ns  PASS
    PASS: every macro's input flops 0.75 to 1.0 ns after its A_CLK

``u_pss_bank3`` at 0.781 ns is the least margin of the block. The tree
stage logged both root muxes at the RTL's cell and held them::

    clock root: rf_clk u_rf_clock_mux.u_cell sg13g2_mux2_2
    clock root: core_clk u_core_clock_mux.u_cell sg13g2_mux2_2

and core_clk inserted 2.223 to 2.462 ns at slow (skew 0.239 ns) and 0.965
to 1.072 ns at fast in the clock check, with 1,906 buffers in 13 levels
(release 1.1: 2.073 to 2.284 ns, 1,810 buffers, 14 levels). The 54 more
gates each get a subtree of their own. The flow
took 5 to 6 minutes from synthesis to the GDS. The router left no
violation and no antenna fault, and the stage timing after routing gave
+1.086 ns of setup at slow (+0.811 ns at 8.138 ns) and +0.072 ns of hold
at fast in func. ``make
eco`` at 8.138 ns found no endpoint to mend::

    No endpoint is under 0.0 ns of setup or 0.0 ns of hold in any scene (timing_base.rpt).

Equivalence
-----------

``make equiv`` proved each unit and the top against the RTL with the
reference's unknown values free, and the placed netlist against the
joined one, all with exit 0.

``make equiv-base`` proves each changed unit against release 1.1's RTL at
its outputs after a reset. Registers cannot pair, because the changed
registers keep values that release 1.1 overwrote with unused ones:

============= ======================================================================
Unit          Equivalence checker against release 1.1 (run 22b's netlist)
============= ======================================================================
cse_pss_accum exit 1, first difference at ``u_pss_bank0.u_macro.A_DIN[63]``
cse_sss       exit 1, first difference at ``u_sss_bank.u_macro.A_DIN[63]``
cse_pbch      exit 1, first difference at ``u_pbch_ring0.u_macro.A_DIN[0]``
cse_pss_corr  exit 2, no relation between the registers found in 719 s
============= ======================================================================

The three differences are the write data, which now hold between writes
where release 1.1 loaded whatever the add stage or the plain-write port
showed. A macro ignores its data pins without a write, but the checker
compares them in every cycle. Two SBY proofs stand in:

- ``tests/formal/port`` proves the engine with its SRAM wrapper against
  release 1.1's pair for each of the three word formats, by k-induction at
  depth 10: the macro sees the same enable, write, read and address in
  every cycle and the same data in every write cycle, and every output of
  the engine is equal, ``rd_data`` under ``rd_data_valid`` and ``res_addr``
  under ``res_valid``. Formats 0, 1 and 2 passed in about 20, 5 and 5 s.
  With the write data loading only for results (plain writes losing their
  data), the proof failed at once at the data check.
- ``tests/formal/corr`` proves the correlator at its outputs.

The rest of each unit is release 1.1's RTL, and every reader of
``rd_data`` in it loads under ``rd_data_valid`` (read in the RTL of the
three units). The locked bench passed unchanged.

Run 23: whole sign-off with the new record
------------------------------------------

``signoff run signoff/cse.toml --record`` and ``signoff run
signoff/cse_eco.toml --record`` on run 22b's build, with its views
committed (commit e12bbad), side by side with ``-j 6`` each.

Power at the workload run (sign-off's power check, split by ``make
gating-report``), in mW:

============= ============ ============ ============ ============
Unit          1.1, A (18d) 1.2, A (23a) 1.1, B (19b) 1.2, B (23b)
============= ============ ============ ============ ============
u_pss_corr    14.83        4.55         14.86        4.58
u_pbch        6.01         3.73         6.18         3.81
u_sss         3.11         2.23         3.19         2.28
u_pss_accum   3.45         1.07         3.56         1.10
u_pkt_ctrl    0.37         0.39         0.38         0.40
u_sample_cdc  0.34         0.32         0.34         0.32
u_front_end   0.35         0.32         0.35         0.33
others        0.15         0.17                      0.17
shared tree   1.47         1.36         1.52         1.41
total         30.09        14.14        30.54        14.40
============= ============ ============ ============ ============

Release 1.1's column B has no row for the other cells in the
integration notes, so its rows do not add up to its total.

Both runs gave **SIGNOFF PASS**, 31 passed, not applicable frozen (the
configuration freezes nothing), levels (no hardened block) and record (the
figures were written). Their last lines::

    PASS  rtl          7 of 7 items passed, 2461 s
            note: not a full proof: 180 of 31630 compare points rest on 20000 random cycles (u_front_end.inner[11], u_front_end.inner[12], u_front_end.inner[13] and 177 more)
    PASS  drc          3 of 3 items passed, 5077 s
    PASS  faults       8 of 8 items passed, 115 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=42322 ... cell_area_um2=1.0447e+06 wire_length_um=3.3244e+06 power_mw=14.139 period_ns=8.421 setup_slack_ns=1.0676 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse: 31 passed; not applicable: frozen, levels, record

    figures: ... power_mw=14.398 period_ns=8.138 setup_slack_ns=0.78458 hold_slack_ns=0.074019 ...
    SIGNOFF PASS cse-eco: 31 passed; not applicable: frozen, levels, record

Without ``--release`` the DRC check ran all 862 of the kit's rules, and
found no marker in either revision. The mutant checks caught 27 of 30
(23a) and 26 of 30 (23b), and 17 of 20 control mutants in both. The static
drop was 0.42 mV (0.035%) for A and 0.435 mV (0.036%) for B.

The worst paths, from ``make setup-paths`` and the slack check:

======================= ============================================ ====================== ============
Mode, check             Path                                         Revision A             Revision B
======================= ============================================ ====================== ============
func setup, slow        ``u_pss_corr/tap_count[6]`` to lane 0's      +1.068 ns, depth 34    +0.785 ns
                        coefficient magnitude (the fetch)
func hold, fast         ``u_pss_accum`` engine 2 ``sram_wdata[2]``   +0.074 ns              the same
                        to ``u_pss_bank2`` ``A_DIN[2]``
shift and capture       the lockup latch to                          +7.669 ns              the same
setup, slow             ``u_pbch/u_equalizer.product_b[13]`` (SCD)
shift and capture       the same as func                             +0.074 ns              the same
hold, fast
======================= ============================================ ====================== ============

The correlator's head multiplexers are not among the ten worst paths. The
coefficient fetch, whose logic release 1.1 had too, now sets the clock,
and the PSS accumulator's read-modify-write loop, release 1.1's worst at
+1.040 ns, comes seventh at +1.151 ns (engine 1, ``add_use_result`` to
``sram_wdata[8]``).

The per-unit power above puts the correlator at 4.6 mW, the PBCH combiner
at 3.8 mW and the SSS detector at 2.3 mW. Revision B draws 14.40 mW, well
under the aim of 25 mW, so no second attempt was made.

Runs 24 and 25: the release runs
--------------------------------

``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` on
clean checkouts of commit 65f7bba, which holds the record of run 23. Run
24's checkout had no locked copy of the limits beside it, so its lock
check had nothing to compare (not applicable), and run 25 repeated the
command from a checkout beside it. Both builds gave run 23's DEF
(ae53bd53...) and GDS (a46aa0da...) byte for byte, and the ECO again
changed nothing.

========== ==================================================== ====================================================
Run        Revision A                                           Revision B
========== ==================================================== ====================================================
24         SIGNOFF PASS, 31 passed; n/a lock, frozen, levels    SIGNOFF PASS, 31 passed; n/a lock, frozen, levels
25         **SIGNOFF PASS**, 32 passed; n/a frozen, levels      **SIGNOFF PASS**, 32 passed; n/a frozen, levels
========== ==================================================== ====================================================

The release runs ran 590 DRC rules and found no marker. The rtl check
rested 199 (run 24) and 180 (run 25) of its 31,630 compare points on
random cycles, and the mutant checks caught 26 of 30 and 17 of 20 in all
four runs. ``make signoff`` then ran the own checks on each build, and
both ended with ``own checks PASSED``: ``SCAN PASS: 8 chains``,
``XCHECK PASS: 539 cycles``, the clock check as in run 22b, 735 model
arcs within tolerance at each corner for both revisions, and ``PASS: 0
items, none over the kit's limit`` from the stricter antenna deck. The
hold report on sign-off's fast parasitics gave +0.075 ns in every mode.

Not checked
-----------

- The abstract's antenna figures show ``test_mode`` with no diode on its
  port net. The repair after the tree put a slew buffer
  (``load_slew12508``) on that net after the port diodes were placed, so
  ``port_diode_test_mode`` sits on the buffer's side with the rf root mux.
  Sign-off's antenna check and the stricter deck judge the block's own
  wires and passed. The flow has not been changed for it in this release.
- The placed power estimate (refused before routing, above).
