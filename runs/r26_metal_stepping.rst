Runs 26 and 27: revision B as a metal-only stepping, release 1.3
================================================================

Release 1.2 shipped revision B as revision A's routed layout timed at
8.138 ns. Firmware could not tell the two apart, since CAPABILITY read
0x000002 on both, and ``test_mode``'s port diode sat on a buffer's output
(``net12500``), so neither abstract gave that pin a diffusion. Release 1.3
makes revision B a metal-only change of revision A's routed database that
fixes both, from cells the base already carries. Revision A stays as
released. Every figure below names the run that gave it.

Run 26: the ECO and its sign-off
--------------------------------

The patched synthesis (``make revb-synth``) differs from revision A's in
``cse_pkt_ctrl`` alone, 42,329 cells against 42,322. The planner
(``make revb-plan``) read:

.. code-block:: text

    eco_patch_plan: u_pkt_ctrl/u_status.reg_value[4]$_DFFE_PP_/D (net u_pkt_ctrl/_0956_) differs on 253 of 65536 patterns
    eco_patch_plan: u_pkt_ctrl/u_status.st_data[17]$_DFFE_PN0P_/D differs on 3074 of 65536 random states, not planned
    eco_patch_plan: u_pkt_ctrl/u_status.st_data[18]$_DFFE_PN0P_/D differs on 3051 of 65536 random states, not planned
    eco_patch_plan: u_pkt_ctrl/u_status.st_data[19]$_DFFE_PN0P_/D differs on 3128 of 65536 random states, not planned
    eco_patch_plan: 1 of 315 registers of u_pkt_ctrl planned
    eco_patch_plan: 1445 distinct candidate nets
    eco_patch_plan: u_pkt_ctrl/u_status.reg_value[4]$_DFFE_PP_: ('sg13g2_o21ai_1', [('A1', 'u_pkt_ctrl/_0132_'), ('A2', 'u_pkt_ctrl/_0929_'), ('B1', 'u_pkt_ctrl/_0955_')], 'out')

The three ``st_data`` registers read the PSS candidate at indices 12 to
15, which the RTL leaves unknown, and the two syntheses chose differently
there. The first version of the planner scanned every register and would
have patched them too, so the register that the RTL patch changes is now
named in ``eco/eco.mk`` and the others are only reported. Sign-off's
``equiv`` check of revision A's layout against the patched synthesis (run
26, ``--only equiv``, 143 s) confirmed the choice: 1 of 9,755 registers
differ, ``u_pkt_ctrl.u_status.reg_value[4]``.

The stage's change list:

.. code-block:: text

    Functional edits (rounds/function.txt), on placed spares and in metal only:
      spare_c06_r03_o21ai_1   sg13g2_o21ai_1 at (1266.7, 665.3) for u_pkt_ctrl/u_status.reg_value[4]$_DFFE_PP_/D:
                              A1 spare_c06_r03_lo_1 -> u_pkt_ctrl/_0132_, A2 spare_c06_r03_lo_1 -> u_pkt_ctrl/_0929_,
                              B1 spare_c06_r03_lo_1 -> u_pkt_ctrl/_0955_, Y open -> u_pkt_ctrl/_0956_
      u_pkt_ctrl/_2062_/Y     output taken off u_pkt_ctrl/_0956_, left open
      port_diode_test_mode    A net12500 -> test_mode (port test_mode)
    0 timing rounds, listed in rounds/round_N.txt, every edit on placed spares in metal only.
    cells added 0, resized 0, rewired 3, moved 0, nets rerouted 7
    free spares left: sg13g2_a21oi_1 76, sg13g2_buf_1 76, sg13g2_buf_4 76, sg13g2_dfrbp_1 76, sg13g2_inv_1 76,
                      sg13g2_inv_4 76, sg13g2_mux2_1 76, sg13g2_nand2_1 76, sg13g2_nor2_1 76, sg13g2_o21ai_1 75

The router reported 0 violations after its incremental pass, and the
antenna check 0 nets. The DEF's components are revision A's line for
line, and seven nets differ. ``test_mode`` now runs up to Metal5 to reach
the diode, about 180 um from the pin.

Timing in ns, setup at slow and hold at fast, from the stage (scaled
nominal extraction) and from sign-off:

================== =============== =============== =============== ===============
Mode               Stage, before   Stage, after    Sign-off, 25b   Sign-off, 26
================== =============== =============== =============== ===============
func setup         +0.637          +0.637          +0.785          +0.785
func hold          +0.051          +0.051          +0.074          +0.074
shift setup        +7.621          +7.614          +7.669          +7.662
shift hold         +0.052          +0.052          +0.074          +0.074
capture setup      +7.621          +7.614          +7.669          +7.662
capture hold       +0.051          +0.052          +0.074          +0.074
================== =============== =============== =============== ===============

The 7 ps lost in shift and capture come from the longer ``test_mode`` net.

Sign-off of revision B ran in three parts on this layout, all with the
patched design description and synthesis:

- 26a, ``--only design,frozen,equiv,structure,antenna,lvs,slack``: all
  seven passed. ``frozen`` passed 6 of 6 with cells added 0, removed 0,
  resized 0, moved 0 and 7 nets rerouted.
- 26b, the whole run with ``--record``: 29 checks passed, DRC with the
  kit's extra rules among them (3 of 3, 4,711 s). ``power`` and ``ir``
  stopped with an error, because the workload was still named
  ``test=workload`` and every run of the patched bench now carries
  ``+stepping=1``. ``faults`` failed 6 of 7: ``eco_edits_unfrozen`` planted
  edits in a change list that already had edits, and the guard rightly
  passed it. The workload became ``test=workload,stepping=1
  +period_ns=8.138`` and the fault became ``eco_changes_flipped``, which
  turns the change list around and made ``make eco-guard`` fail when tried
  by hand.
- 26c, ``--only power,ir`` and then ``--only power --record``: 14.398 mW
  (release 1.2: 14.398 mW), static drop 0.435 mV.

The ``rtl`` check of 26b compared the final netlist with the patched RTL
and passed 7 of 7, with 177 of 31,630 points left to random cycles.
``make antenna-check`` with revision B's GDS (the stricter deck) found 0
items, and ``make scan-check`` on revision B's routed netlist flushed all
eight chains. ``make views-eco`` gave ``test_mode`` an
``ANTENNADIFFAREA`` of 2.0154 um².

Proofs
------

``make eco-function-proofs`` (1 min 47 s, with the unit proofs of an
earlier call reused): all eight units of the patched
synthesis against the patched RTL passed, revision B's routed netlist
against revision A's came out different at ``reg_value[4]`` alone (3 s),
and against revision A's whole RTL the same, seen at ``st_data[4]``
(99 s, 122 s in run 27). ``make stepping-bench`` and ``make stepping-netlist`` gave the
expected pass or stepping failure in all eight runs.

The proofs of the equal pairs over the whole block ended undecided: the
routed netlists against their own RTL (309 s and 313 s), revision B's
routed netlist against the patched synthesis with registers free (about
7 min), with ``test_mode`` held at 0, and with both resets named (the
search's share ran out at 732 s). Sign-off's ``equiv`` and ``rtl`` checks
are the proofs of that step.

``make equiv-base`` with the SRAM data gated by the write strobe proved
``cse_pss_accum`` against release 1.1 (458 s) and left ``cse_sss``,
``cse_pbch`` and ``cse_pss_corr`` undecided at 2,700 s each.

What went wrong on the way
--------------------------

- The planner's first netlist reader consumed the semicolon that ends an
  instance, so it read every other instance (26,956 of 53,912) and could
  not find the register's driver. Each statement is now read on its own.
- The first form of ``eco-function-proofs`` ran ``make equiv`` for the
  patched sources with the placed netlist pointed at revision B's routed
  one. That started the placement flow for the patched RTL, whose last
  stage wrote its netlist over ``build/cse-eco/final/cse_top.v``. The file
  was put back from ``rounds/function.v`` (the stage's own copy, same
  checksum) before anything read it, and the proof targets now read their
  inputs without a rule that could build them.
- The first ``make`` call of the session redid the base's final stage from
  its routed database, because the checkout was new. It wrote the same DEF
  and GDS (ae53bd53… and a46aa0da…).

Run 27: the release runs
------------------------

Run 27 cloned commit 5c52660 next to the locked limits, with ``build/`` a
fresh folder, and ran ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release``. The flow reached revision A's GDS, the
patched synthesis, the plan, the ECO and its proofs in about 12 minutes,
and both sign-off runs took about 40 minutes side by side:

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels
    PASS  frozen       6 of 6 items passed, 468 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cse-eco: 33 passed; not applicable: levels

Revision A's seven files (GDS, DEF, both netlists, three SPEFs) have the
checksums of release 1.2, and revision B's DEF and GDS are run 26's
(60154cd8… and 5c90401a…). The plan, the change list and ``make
eco-function-proofs`` gave what run 26 gave. The own checks passed on
both revisions:

.. code-block:: text

    SCAN PASS: 8 chains
    XCHECK PASS: 539 cycles, 8 status beats, no unknown control output
    PASS: every macro's input flops 0.75 to 1.0 ns after its A_CLK
    model-check slow: 735 arcs within tolerance
    PASS: 0 items, none over the kit's limit
    own checks PASSED

Revision B's clock figures equal revision A's within 2 ps (core_clk 2.223
to 2.462 ns at slow, SRAM leads 0.781 to 0.985 ns), its models passed 735
arcs at each corner, its chains shifted, and the stricter antenna deck
found 0 items on its GDS. ``make stepping-bench`` and ``make
stepping-netlist`` passed, and ``make signoff`` ended with exit 0 after
5,908 s. The hold report on sign-off's fast parasitics gave +0.075 ns at
``u_pss_bank2``'s ``A_DIN[2]``, as in release 1.2.

Figures of run 27, slack in ns:

================== ============= =============
Figure             Revision A    Revision B
================== ============= =============
func setup, slow   +1.068        +0.785
func hold, fast    +0.074        +0.074
shift setup, slow  +7.669        +7.662
capture setup      +7.669        +7.662
shift, capture     +0.074        +0.074
hold, fast
power, workload    14.139 mW     14.398 mW
static drop        0.420 mV      0.435 mV
mutants            26 of 30,     26 of 30,
                   17 of 20      17 of 20
rtl points left    180           198
to random cycles
================== ============= =============
