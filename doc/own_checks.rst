Figurine-CSE checks beside sign-off
===================================

Sign-off judges the RTL, the netlists and the layout, but four things that
we need before a release are outside it: that every scan chain shifts with
the length that stitching reported, that no control output of the block is
ever unknown after a reset, that the clock tree gives the SRAMs the early
clock that the plan is built on, that the hand-off timing models time the
ports as the routed block does, and that no gate collects more charge than
the kit allows before a diode is joined to it. Each has a make target of
its own, and ``make own-checks`` runs all five and fails if any of them
fails. A check that cannot run (a missing file, a line it cannot read, a
crash, or a run longer than ``CHECK_TIMEOUT``, 900 s) fails too. Beside
them, ``make hold-report`` lists the worst hold endpoints at the fast
corner, which helps when hold is worked on but judges nothing.

============== =========================================================== ====================================
Target         Checks                                                      Input (make variable, default)
============== =========================================================== ====================================
scan-check     all eight chains shift a pattern in exactly their length    ``SCAN_NETLIST``, ``build/cse/place/cse_top.v``;
                                                                           ``SCAN_CHAINS``, ``build/cse/place/scan_chains.txt``
xcheck-rtl     re_ready, st_valid, sb_valid and valid data never x or z    ``design.json``
xcheck-netlist the same on a netlist                                       ``XCHECK_NETLIST``, ``build/cse/synth/cse_top.v``
clock-check    insertion delay, skew, SRAM clock advance, utilization      ``CLOCK_DEF``, ``build/cse/cts/cse_top.def``;
                                                                           ``CLOCK_SPEF``, none
model-check    setup, hold and clock-to-output of each timing model        ``VIEW_DIR``, ``build/cse/views``;
               against the routed block at the model's corner              ``VIEW_FROM``, ``build/cse/final``
antenna-check  antenna ratios, with a diode counted only from the layer    ``ANTENNA_GDS``, ``build/cse/final/cse_top.gds``;
               that joins it                                               ``ANTENNA_TOP``, ``cse_top``;
                                                                           ``ANTENNA_REPORT``, none
own-checks     all of the above
hold-report    ten worst hold endpoints of each mode at the fast corner    ``HOLD_LAYOUT``, ``build/cse/final/cse_top.odb``;
               (a report, not a check)                                     ``HOLD_SPEF``, ``build/cse/final/cse_top.spef``
gating-report  share of flops behind a clock gate by unit, and with a      ``GATING_NETLIST``, ``build/cse/final/cse_top.v``;
               power table sign-off's power by unit (a report)             ``GATING_POWER``, none;
                                                                           ``GATING_BASELINE``, none
gate-spread    per gate with more than 32 flops: their box, the gate's     ``SPREAD_ODB``, ``build/cse/final/cse_top.odb``;
               distance from their centre and the share of the core        ``SPREAD_MIN_FLOPS``, 32
               (a report)
equiv-base     each unit whose RTL changed after release 1.1 against that  ``BASE_RELEASE``, ``795d3ad``
               release's RTL, with the equivalence checker, each macro's
               A_DIN gated by its write strobe on both sides
stepping-bench revision B's patched bench on both revisions' RTL, each     ``REVB_DESIGN``,
               with its own stepping and the other's                       ``build/cse-revb/design.json``
stepping-      the same on both revisions' routed netlists                 ``STEPPING_A_NETLIST``,
netlist                                                                    ``STEPPING_B_NETLIST``
formal         the read-modify-write engine with its SRAM wrapper and the  ``tests/formal/port``, ``tests/formal/corr``
               correlator against release 1.1 (SBY), with a mutant each
diode-check    every input port's own net carries an antenna diode         ``DIODE_DEF``, ``build/cse/final/cse_top.def``
reset-report   each synchronized reset's loads, buffer depth, insertion    ``RESET_ODB``, ``build/cse/final/cse_top.odb``;
               delay and worst recovery and removal slack, slow and fast   ``RESET_SPEF``, ``build/cse/final/cse_top.spef``
release-       built files against release 1.3's checksums                 ``RELEASE_FILES``, ``/place/``
compare        (``release/1.3.sha256``)
============== =========================================================== ====================================

Logs go to ``build/cse/checks/`` (``CHECK_DIR``). Once the layout is
routed, the scan check runs on the final netlist
(``SCAN_NETLIST=build/cse/final/cse_top.v``) and the clock check on the
final DEF with its extracted parasitics.

Revision B has four of them again on the ECO's routed layout: ``make
model-check-eco`` compares its timing models, ``make clock-check-eco``
gives its clock figures and the lead of each SRAM's clock at slow and
fast, and ``make signoff`` runs the scan shift on its routed netlist and
the stricter antenna deck on its GDS, with logs in
``build/cse-eco/checks/``. ``make signoff`` runs these after the own
checks of revision A, and then both stepping checks. The stepping checks
are described in the verification document (*The stepping field of
revision B*).

The compact derivative runs the same checks on its own build, each as
``make compact-<target>`` (logs in ``build/cse_compact/checks/``), and
``make signoff`` runs them side by side with revision A's and B's: the own
checks on its routed layout, ``diode-check``, ``reset-report`` and the
stepping check of its routed netlist (``make stepping-netlist-compact``).
``diode-check`` fails on revision A's released DEF, where ``test_mode``'s
diode sits behind a buffer (82 of 83 ports), and passes on revision B's and
the derivative's. ``tests/faults/port_diode_missing.py`` takes one diode
off a DEF for the derivative's sign-off fault. ``reset-report`` is a report
for revisions A and B and a check of the derivative's planned trees: it
fails when it cannot find a reset net, time a recovery check on every reset
pin, or read the layout and parasitics. ``release-compare`` fails when a
file differs from its released checksum or when no file of the list
matches (both seen with a changed checksum and a pattern that matched
nothing). CI compares revision A's placed DEF, and ``make signoff`` both
revisions' routed DEF and GDS.

Scan shift
----------

The bench ``tests/scan/cse_scan_tb.sv`` puts the stitched netlist in shift
mode: ``test_mode`` and ``scan_en`` at 1, both resets held at 1 as the
tester holds them, and ``scan_clk`` at 50 MHz. All eight chains shift at
once, each with a pattern of its own:

=========== ======================================================
Bits        Value in chain c
=========== ======================================================
0 to 15     a single one at bit 4 + c
16 to 47    alternating, starting with 1 in even chains
48 to 63    zero
=========== ======================================================

Bit k goes in before rising edge k + 1 and must come out of a chain of L
flops after rising edge k + L. The bench compares all 64 bits at the
following falling edge with ``!==``, so an x fails like a wrong value.
Because the single one sits at a different place in each chain, a chain one
flop longer or shorter than its list says fails, and so do two chains of
equal length that are crossed.

``scripts/scan_lengths.py`` counts the flops of each chain in the chain list
and hands the lengths to the bench. It stops on a line it cannot read, a
position out of order or an empty chain.

The lockup latch where chain 0 passes from the rf tree to the core tree is a
negative-level latch on the rf clock. It is open while that clock is low, so
it takes the rf flop's new value in the second half of the cycle and holds
it across the next rising edge. It adds no cycle, and the length of a chain
is its number of flops. Note that the simulator runs with zero delays, so
the latch's timing role is not tested here. Shift timing belongs to
sign-off's shift mode.

Result on the placed netlist:

===== ===== ============== ======
Chain Flops Lockup latches Result
===== ===== ============== ======
0     1,203 1              pass
1     1,202 0              pass
2     1,203 0              pass
3     1,202 0              pass
4     1,203 0              pass
5     1,202 0              pass
6     1,203 0              pass
7     1,202 0              pass
===== ===== ============== ======

``tests/faults/scan_chain_fault.py`` damages a built netlist in two ways.
With ``skip`` the flop after position 600 of chain 5 takes the scan input of
the flop at 600, so the chain is one flop short, and the check reported
``chain 5 of 1202 flops: 34 bits wrong``. With ``tie`` the scan input of the
flop at position 300 of chain 2 is tied low, and the check reported
``chain 2 of 1203 flops: 17 bits wrong``. Both times ``make scan-check``
ended with an error, as it did for a missing chain list and for a list with
a line of three words.

Four-state outputs
------------------

The bench ``tests/xcheck/cse_xcheck_tb.sv`` runs the block in functional
mode with every register and SRAM word starting as x. ``scan_clk``,
``test_mode`` and ``scan_en`` are held at 0, and ``scan_in`` too where the
netlist has it (the target looks for its port declaration). Both resets are
low from the start for ten core_clk cycles with both clocks running, then
released together.

From the second rising edge of core_clk on, which is where the interface
document has the port flops low, the bench looks at the outputs at every
falling edge. ``re_ready``, ``st_valid`` and ``sb_valid`` must be 0 or 1,
and ``st_data`` and ``sb_data`` must be free of x and z whenever their valid
is 1.

The run is 300 idle cycles with ``st_ready`` and ``sb_ready`` at 1, a short
burst on the RE link, and 200 cycles to drain. The burst writes 0x5A3C to
NCO_FREQ, reads NCO_FREQ, CAPABILITY and STATE, stalls ``st_ready`` for five
cycles during the second read, and sends one beat of kind 15. The bench then
checks that the status link returned the eight beats of RESET_DONE, the
three REG_VALUE packets (NCO_FREQ read back as 0x5A3C) and a BAD_KIND error,
so that a run in which nothing moved cannot pass.

=================================== ======= ============ ======
Design                              Cycles  Status beats Result
=================================== ======= ============ ======
RTL                                 539     8            pass
synthesized netlist                 539     8            pass
placed netlist, scan ports held     539     8            pass
=================================== ======= ============ ======

Sign-off's netlist simulation starts from random values, which hides an x
that a missing reset leaves. That is why this check starts from x.

``tests/faults/xcheck_status_reset.patch`` removes the reset of the status
link's register-read flag from the RTL. ``make xcheck`` failed on the RTL
with ``re_ready`` at x and the first write never taken
(``re_ready stayed low for 1000 cycles``). ``tests/faults/netlist_pin.py``
ties the same flop's ``RESET_B`` high in a copy of the synthesized netlist
(``u_status.reg_pending RESET_B high``), and the netlist run failed with
``st_valid`` at x from 126 ns on.

Clock gating and power by unit
------------------------------

``scripts/clock_gating_report.py`` reads a gate netlist, flat or with its
units as modules, and the Liberty files that give each cell's pins. It
follows each flop's clock through buffers and inverters to the first other
cell and counts the flop as gated when that cell is a clock gate, and it
tells how many flops have an inferred gate next to them and how many gates
the RTL has. With sign-off's power table of the same layout
(``build/signoff/<name>/power/instances.tsv``) it splits each unit's power
into sequential, clock network, combinational and macro power. Clock
buffers go to the unit whose flops they drive, or to the shared tree.
``GATING_BASELINE`` adds an earlier layout's netlist and table, and the
change of each unit. On release 1.0 the split gave sign-off's own totals
(29.57, 11.52, 1.68 and 1.55 mW).

The script stops with exit 1 on a netlist or Liberty file that it cannot
read. ``make gating-report-refuses`` feeds it the synthesized netlist cut
off inside its first module, and fails unless the script refuses it; it
reported ``unexpected end of file`` at line 10527 on the synthesized
netlist of run 18d.

Clock figures
-------------

``scripts/clock_figures.tcl`` times the layout with its clock tree, once at
the slow corner (1.08 V, 125 C) and once at the fast corner (1.32 V, −40 C
for the cells, −55 C for the SRAM), with the kit's SRAM Liberty in both. It
reads the functional constraints, propagates the clocks and takes the
parasitics from ``CLOCK_SPEF``, or else estimates them from the placement.
All figures are late rising arrivals with the constraints' 5% derates.

A routed layout is read from its database (``CLOCK_ODB``) in the router's
timer, which matches the names of the router's SPEF. OpenROAD's own SPEF
reader matched none of the cells whose names hold the SPEF's divider
(``u_pss_corr/_04284_``, for example), so up to the rebuild with spare cells
the check ran with most nets bare and read leads up to 0.06 ns too small
(on the rebuilt base, 0.729 ns for the SSS bank's earliest flop, which
reads 0.754 ns with its wires). The check now stops when any net that a cell drives lacks its
parasitics, and it did so on that old way of reading (47,612 drivers
without and 10,042 with partial parasitics). Open outputs, such as the
spare cells', drive no net and are not counted.

For core_clk and rf_clk it reports the insertion delay at the clock pins of
the domain's edge-triggered registers (minimum, mean and maximum), and the
skew as maximum less minimum. The SRAMs are sinks of core_clk but are left
out of these figures.

For each macro it then finds the flops that drive its inputs, tracing back
from every input except A_CLK and A_BIST_CLK through buffers and logic
until it meets a register. There are 75 per macro (64 data, nine address,
enable and write). The advance of a flop is its clock arrival less the
arrival at the macro's A_CLK. At the slow corner every such flop must have
an advance from 0.75 to 1.0 ns, as the *Figurine-CSE specification* asks
under Timing budget, because A_DIN and A_ADDR have a hold of about 1.05 ns
at slow (finding R10 of the *Design review*). The check fails if any
macro has a flop outside that range, and names its earliest and latest
flop. The fast corner is reported without a limit.

Last, it reports the utilization by the plan's definition, standard cells
and macros over the core less the keep-out, next to the figure over the
whole core. Fill and decap cells (LEF class CORE SPACER) are left out. The
keep-out is the placement blockage found in the DEF. We do not take this
figure from ``scripts/check_floorplan.py``, because that script counts every
cell of class CORE, fill included, which is right for the placed design but
not for a filled final DEF.

No layout with the project's clock tree existed when the check was written,
so it fails with ``no layout with a clock tree``. On the placed DEF, which
has no tree, every macro failed (advances from −3.0 to 58 ns at the slow
corner). On a trial tree, built outside the project's flow by the router's
tree builder with only a buffer list and sink clustering, five of the eight
macros failed:

============= ========== ========================== =======
Macro         A_CLK (ns) Advance min to max (ns)    Result
============= ========== ========================== =======
u_pbch_ring0  1.824      0.723 to 0.795             fail
u_pbch_ring1  1.824      0.728 to 0.813             fail
u_pss_bank0   1.843      0.638 to 0.773             fail
u_pss_bank1   1.828      0.654 to 0.787             fail
u_pss_bank2   1.725      0.773 to 0.879             pass
u_pss_bank3   1.713      0.758 to 0.890             pass
u_pss_bank4   1.746      0.761 to 0.842             pass
u_sss_bank    1.738      0.723 to 0.824             fail
============= ========== ========================== =======

That trial gave core_clk an insertion delay of 2.424 to 2.640 ns (skew
0.216 ns), rf_clk 0.822 to 0.836 ns, and a utilization of 57.4% by the plan
and 53.1% over the whole core. The figures are from estimated parasitics.

Timing models
-------------

``make model-check`` holds each corner's timing model in ``VIEW_DIR``
against the routed block at the same corner. Both are timed with the same
constraints, the functional ones without their ``set_driving_cell`` line
(``cse_func_no_drivers.sdc``, which ``make views`` derives), and by the same
script, ``scripts/model_figures.tcl``. The routed block is read from its DEF
and that corner's SPEF in the router's timer, which reads its own
parasitics. The model is read alone in OpenSTA (``sta``), under a top that
passes every pin of the model through to a port
(``scripts/model_check.py wrapper``), so that its figures are what the
chip's timer makes of the model, with the derates on its delay arcs and its
own pin capacitance in the output load.

In both sessions the clocks are propagated, the clock uncertainty is zero,
and the maximum delays from the input ports and to the output ports are
taken out, because a Liberty arc cannot carry them (*Figurine-CSE
integration notes*, Exceptions the models leave out). Every data input gets
an input delay of zero against each clock in turn, and every output an
output delay of zero. For each port, edge and clock that has a path, the
script writes one figure:

====== ============================================================
Figure Value
====== ============================================================
setup  the period less the worst setup slack from the input
hold   the worst hold slack from the input, negated
late   the latest arrival at the output
early  the earliest arrival at the output
====== ============================================================

``scripts/model_check.py compare`` then fails on a figure of the block that
the model lacks (an arc missing), on a figure of the model that the block
lacks, and on a difference over the tolerance. It also fails on a missing
file, a line of the model or of a figure file that it cannot read, and a
figure file whose closing count does not match its lines.

The tolerance is 2 ps either way for setup and hold. Setup and hold are
read at a point of the model's tables (both slews zero), and agreed within
0.8 ps. Clock-to-output falls between two load points of the model's
tables, which can lie 0.18 pF apart, and the output buffer's delay bends
between them. On the layout of sign-off run 10 that gave 3.8 ps at the slow
corner on ``scan_out[5]``, and on the rebuilt base with spare cells 5.5 ps,
with the model later than the block. An optimistic clock-to-output error
(model earlier on a late arc, later on an early one) could hide a miss at
the chip and is held to 5 ps, a tenth of the specification's hold
uncertainty. A pessimistic one only costs the chip margin, and may reach
20 ps, under a tenth of the setup uncertainty of core_clk.

Result on the layout of sign-off run 10, as the model less the block
(155 setup, 152 hold, 214 late and 214 early figures at each corner, all
three corners in 11 s):

====== ======== ======== ======== ========
Corner Setup    Hold     Late     Early
====== ======== ======== ======== ========
slow   +0.42 ps +0.01 ps +0.98 ps −3.79 ps
typ    +0.65 ps +0.01 ps +0.65 ps −2.32 ps
fast   +0.72 ps +0.01 ps +0.59 ps −1.26 ps
====== ======== ======== ======== ========

``tests/faults/model_arc_shift.py`` moves every value of one arc of a built
model. With the setup arc of ``re_valid`` in the slow model moved by 20 ps,
the check failed on both of its edges (``setup at re_valid (rise) against
core_clk: model 0.4046 ns, block 0.3842 ns, +20.4 ps``). It also failed on
a slow model without the hold arc of ``re_valid`` (two arcs missing), on a
typical model with a line that it could not read, and on a view folder
without the driver-free constraints.
=======
Antenna ratios
--------------

The kit's antenna deck takes every gate and divides the metal and via area
connected to it by its gate area, layer by layer and summed from Metal1
upward. A sum must stay below 200 for metal (Ant.b) and 20 for vias
(Ant.d). A net that holds a diffusion of more than 0.16 um² counts as
protected by a diode and gets 20,000 and 500 instead (Ant.e, Ant.f). In a
routed block that diffusion is nearly always the drain of the driving
cell. The deck decides this once for the whole net, though, so a gate
whose driver is reached only through Metal3 still gets the diode limits
for the Metal1 and Metal2 that were etched before Metal3 joined it.

``antenna-check`` runs a stricter copy of the kit's deck. A sed command in
``scripts/own_checks.mk`` writes it to ``build/cse/checks/antenna/strict.drc``
on every run, so no copy of the kit's deck is kept in the repository. The
edits set the diode flag to 0 everywhere, so every ratio is held to the
limits without a diode, and they make a layer's area count only while no
diode of more than 0.16 um² is joined through that layer and the ones
below it. A diode thus protects a gate from the layer that connects it
upward. The target stops if one of the edits did not take, because a
changed deck would otherwise run without them.

KLayout runs the copy on ``ANTENNA_GDS`` with four threads, and
``scripts/antenna_table.py`` reads its report into
``build/cse/checks/antenna/antenna.txt``. The table has one row for each
flagged gate shape and rule, with the layers that flag it, the largest
ratio as the deck reports it, the limit, and the centre of the gate in
um. The limits are read as the deck reads them, from the rule files that
it names (``Ant_b`` = 200 and ``Ant_d`` = 20 of
``sg13g2_tech_default.json``, which wins the deck's merge), and the table
prints them. The target fails if a ratio is above its limit, or if a rule
without a ratio (the diode size and well rules Ant.g, Ant.h and Ant.i)
has any item. An item exactly at the limit is listed but passes.

The target also fails when KLayout exits with an error, when its log holds
an ``ERROR`` line (it exits with 0 when it cannot write the report), and
when the report is missing, is not XML, lacks one of the deck's rule
categories, holds an item it cannot read, or states a limit other than the
kit's. Note that the deck writes a relative report path beside the GDS, so
the target passes absolute paths. The deck runs for more than 20 minutes on
this block, so it has a time limit of its own, ``ANTENNA_TIMEOUT``
(7200 s). With ``ANTENNA_REPORT=FILE`` the target skips the run and reads
an existing report.

=============================================== ===================== ======
GDS                                             Flagged               Result
=============================================== ===================== ======
routed base layout of run 10                    none                  pass
``tests/cases/antenna/probe_gds.py``, strict    2 gates, 14 items     fail
the same probe, the kit's own deck              1 gate, 7 items       fail
=============================================== ===================== ======

On the base layout the report held all 31 rule categories and no item,
so by this measure no net needs a diode. ``make antenna-check`` took
21 minutes on it, on one core for most of the time, and peaked at 3.1 GB.

The probe is a GDS of three transistors with a gate of 0.2 um² each. The
first has a 10 x 10 um Metal1 plate on its poly and no diode (ratio 500),
the second the same plate with a 1 um² n+ diode that only Metal2 joins to
it, and the third a 5 x 5 um plate (ratio 125). We made it with
``klayout -b -r tests/cases/antenna/probe_gds.py -rd
gds_out=build/cse/checks/antenna_probe.gds`` and ran ``make antenna-check
ANTENNA_GDS=build/cse/checks/antenna_probe.gds ANTENNA_TOP=antenna_probe``,
which failed in 4.5 s with:

.. code-block:: text

    rule   layers                     ratio   limit     x (um)     y (um)  cell
    Ant.b  Metal1 to TopMetal2        500.0     200      1.000      0.500  antenna_probe
    Ant.b  Metal1 to TopMetal2        500.0     200     41.000      0.500  antenna_probe
    FAIL: 2 of 2 shapes over the kit's limit (14 items)

The kit's own deck flagged only the first gate, because it credits the
second gate's diode. Reading the probe's report with ``ANTENNA_REPORT``
failed in the same way. Reading a report cut off after 3,000 bytes, one
without the Ant.b_Metal3 category, and a missing file failed as well.

Fast-corner hold endpoints
--------------------------

``scripts/hold_endpoints.tcl`` lists the ten worst hold endpoints of one
mode at the fast corner (1.32 V, −40 C for the cells, −55 C for the SRAM)
and the worst setup slack there. ``make hold-report`` runs it once for
each mode, each in a session of its own, and writes the three lists to
``build/cse/checks/hold/hold_fast.txt``. Sign-off's slack check stays the
judge of timing. The report is meant for finding the paths to work on.

The script reads the final database, the fast Liberty, the final SPEF and
the mode's SDC, with the clock tree counted as built, as the hand-off
views do. The port budgets then count from the tree's mean arrival. It is
run by the router, since open OpenROAD reads neither the router's
database nor its SPEF (with the DEF instead, 47,428 drivers stayed without
parasitics, because names such as ``u_sss/_10018_`` hold the SPEF's
divider). The report fails when the layout, an SDC or the SPEF cannot be
read, when any driver has no or only partial parasitics, and when a mode
has no hold or setup path. An open output, such as each of the 836
outputs of the spare cells, drives no net and is counted apart rather than
as missing parasitics. We saw each of these fail once: a missing
SPEF, a SPEF cut off before its end (``STA-1670``), a SPEF without one
net (``1 drivers without and 0 with partial parasitics``), an SDC that
ends inside a command (``STA-0341``) and an empty SDC (``no hold
paths``).

On the routed base layout of run 10 the report took 6 s for all three
modes:

======= ========= =========================================================== ============== ==========
Mode    Hold (ns) Worst endpoint                                              From           Setup (ns)
======= ========= =========================================================== ============== ==========
func    +0.078    ``u_pss_accum/u_pss_bank2.u_macro/A_DIN[41]``               its data flop  +3.050
shift   +0.076    ``u_pss_corr/g_lane[1].u_lane.result_q[4]$_DFFE_PP_/SCD``   ``scan_in[4]`` +8.882
capture +0.076    ``u_pss_corr/g_lane[1].u_lane.result_q[4]$_DFFE_PP_/SCD``   ``scan_in[4]`` +8.882
======= ========= =========================================================== ============== ==========

In functional mode all ten are data inputs of the PSS banks 2 and 3 and the
SSS bank, at +0.078 to +0.086 ns. In the two test modes the scan input
comes first and the same SRAM inputs follow.

Sign-off gave +0.089 ns in functional mode and +0.072 ns in both test modes
at the fast corner. The difference lies in the parasitics. Sign-off
extracts its own for each corner, with via resistances and a capacitance
scaled for the fast corner (its fast SPEF states ``C_UNIT 0.88 PF``), while
the flow's SPEF is one nominal extraction. Both sessions read the same SDC
files, which source the same arrival helper. With sign-off's fast SPEF
(``build/signoff/cse/parasitics/fast_1p32V_m40C.spef`` after a whole run)
as ``HOLD_SPEF``, the report gave exactly sign-off's figures and worst
endpoints:

======================== ============ ===================== ================
Worst slack (ns)         Flow's SPEF  Sign-off's fast SPEF  Sign-off, run 10
======================== ============ ===================== ================
func, hold               +0.078       +0.089                +0.089
shift and capture, hold  +0.076       +0.072                +0.072
func, setup              +3.050       +3.057                +3.057
shift and capture, setup +8.882       +8.886                +8.886
======================== ============ ===================== ================

For example, on the path to ``u_pss_bank2`` A_DIN[41], sign-off's
parasitics bring the clock to the launching flop 0.029 ns later and to the
macro's A_CLK 0.003 ns later, and the slack rises from +0.078 to
+0.098 ns. Its functional worst is then the PBCH ring 0 input A_DIN[46]
at +0.089 ns, as in sign-off.
