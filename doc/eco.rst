Revision B: the 122.88 MHz stepping
===================================

Revision B is the second stepping of the block. It is revision A's routed
database, changed in metal only and clocked at 8.138 ns (122.88 MHz, 64
times the 1.92 Msps sample rate, from the baseband PLL) instead of
8.421 ns. The RTL, the constraints of revision A, the locked bench and case
files and every base script stay as they are, so ``make`` still rebuilds
revision A byte for byte. Synthesis and the repair after the clock tree
already aim at 8.138 ns, so the timing part of the ECO only has to mend
what routing and extraction moved, and on the current base it finds
nothing to mend.

Since release 1.3 revision B also differs in function and in one antenna
diode:

- CAPABILITY (address 0x10) reads 0x000012 instead of 0x000002. Bits 7 to
  4 carry the stepping, 1 on revision B and 0 on revision A, so firmware
  can tell the two apart before it raises core_clk to 122.88 MHz. RESET_DONE
  is unchanged.
- ``port_diode_test_mode`` sits on the ``test_mode`` port's net again. In
  the base the repair after the clock tree buffered that net after the
  port diodes were placed, and the diode ended on the buffer's output
  (``net12500``). Revision B's abstract therefore gives ``test_mode`` the
  diode's diffusion, and the chip needs no diode of its own on that pin.

Both come from cells that the base already carries: one spare
``sg13g2_o21ai_1`` and the port diode itself. The ECO freezes the clock
tree and every flop, adds, removes, moves and resizes no cell, and may
change at most 2% of the instances. The spare cells come from the 76
clusters that the base flow places during placement
(``spare_c<col>_r<row>_<kind>``, nine gates, a flop and four tie cells
each), with every input tied low and the outputs open.

The functional ECO
------------------

The change of function is written as patches to copies of the sources.
``eco/rtl_stepping.patch`` gives ``cse_pkt_ctrl`` a stepping of 1 in the
CAPABILITY read value, and ``eco/tb_stepping.patch`` makes the bench check
bits 7 to 4 of every CAPABILITY value that it reads against a
``+stepping=N`` plusarg (0 when absent), and RESET_DONE's bits 23 to 4
against 0. The bench patch was written from the interface document alone,
apart from the RTL patch and the ECO edits. ``eco/eco.mk`` copies ``rtl/``
and ``tb/`` to ``build/cse-revb/src/``, applies both patches, writes a
design description (``build/cse-revb/design.json``) whose bench runs carry
``+stepping=1``, and synthesizes the patched RTL exactly as revision A's
(``build/cse-revb/synth/``). Only ``cse_pkt_ctrl``'s netlist differs from
revision A's.

Planning the gates
..................

No tool computes a functional patch here, so ``scripts/eco_patch_plan.py``
finds one. It simulates the routed base netlist and the patched synthesis
of ``cse_pkt_ctrl`` on the same 65,536 random register states, with the
unit's inputs taken from the nets that the synthesized top connects to
them. For the register that the patch changes
(``u_pkt_ctrl/u_status.reg_value[4]``, named in ``eco/eco.mk``) it then
searches for the smallest network of spare kinds (``inv_1``, ``nand2_1``,
``nor2_1``, ``a21oi_1``, ``o21ai_1``, one gate and then two) whose inputs
are existing nets of the unit and whose output equals the new next state on
every pattern. The simulation only chooses the nets. The equivalence
checker proves the result afterwards.

One gate is enough. With ``a_k`` the bits of the READ address,
``_0132_`` is ``!a4``, ``_0929_`` is the inverted term of the read value's
bit 1 that already holds the decode of address 0x10, and ``_0955_`` is the
old next state inverted. The spare's output is
``!((!a4 | _0929_) & _0955_)``, which is the old value or "address is
0x10". It drives the old next-state net ``u_pkt_ctrl/_0956_``, whose old
driver (the inverter ``u_pkt_ctrl/_2062_``) keeps its input and leaves its
output open.

The planner also reports three registers whose next state differs on
random states (``u_status.st_data[17]`` to ``[19]``, in about 4.7% of
them) and leaves them alone. They read ``candidate[payload_index]``, which
the RTL leaves unknown for indices 12 to 15, and the two syntheses chose
different values there. The design never reaches those states, and
sign-off's ``equiv`` check of revision A's layout against the patched
synthesis found ``reg_value[4]`` the only differing register.

The edits
.........

``flow/eco.tcl`` sources the plan before any timing round. It finds the
register and the nets by name and checks that the register's pin is on
the planned net, takes the nearest free spare of the planned kind within
250 um of the middle of its input drivers and the register, lifts the
dont_touch of the spare and its tie net, and rewires it. It then looks for
every input port's diode (``port_diode_<port>``) and puts any that is not
on its port's net back on it. The touched nets lose their wires, and an
incremental global route and detailed route follow. A router violation or
an antenna violation stops the stage, because no cell may be added to mend
it. The round's database, DEF and netlist go to ``rounds/function.*``.

=========================== =================== ===================================== ==========================
Cell                        Pin                 Before                                After
=========================== =================== ===================================== ==========================
``spare_c06_r03_o21ai_1``   A1                  ``spare_c06_r03_lo_1`` (tie)          ``u_pkt_ctrl/_0132_``
(at 1266.7, 665.3 um)       A2                  ``spare_c06_r03_lo_1`` (tie)          ``u_pkt_ctrl/_0929_``
\                           B1                  ``spare_c06_r03_lo_1`` (tie)          ``u_pkt_ctrl/_0955_``
\                           Y                   open                                  ``u_pkt_ctrl/_0956_``
``u_pkt_ctrl/_2062_``       Y                   ``u_pkt_ctrl/_0956_``                 open
``port_diode_test_mode``    A                   ``net12500``                          ``test_mode``
=========================== =================== ===================================== ==========================

Seven nets were rerouted: the five nets above, the spare's tie net and
``net12500``. The router reported 0 violations and the antenna check 0
nets. At 8.138 ns no endpoint missed after the edits, so no timing round
ran (``timing_function.rpt``).

Proofs
......

``make eco`` ends with ``make eco-function-proofs``, which runs what the
equivalence checker can decide (times of run 27):

=========================================================== ===================================== =========
Comparison                                                  Result                                Time
=========================================================== ===================================== =========
each unit of the patched synthesis, and its top with the    equivalent, all eight                 40 s
units as black boxes, against the patched RTL
revision B's routed netlist against revision A's, registers different at ``reg_value[4]`` alone   3 s
paired (``eco-netlist-diff``)
revision B's routed netlist against revision A's whole RTL  different at ``reg_value[4]`` alone,  122 s
(``rtl-proof-b-vs-a``)                                      seen at ``st_data[4]``
=========================================================== ===================================== =========

``scripts/proof_points.py`` passes a comparison that must differ only with
the checker's exit code 1, a verdict of not equivalent, no point left
undecided and exactly the expected register in the diagnosis. It failed
when given the report of an equal pair, of an undecided run, or a wrong
register.

The step between the routed netlist and the patched synthesis is the one
the checker could not decide. Revision B's routed netlist against the
patched RTL as a whole (``make rtl-proof-b``) and against the patched
synthesis with registers free (``make eco-routed-proof``) both ended with
no relation found between the registers, and so did revision A's routed
netlist against its own RTL (``make rtl-proof-a``). Sign-off's ``equiv``
check makes that comparison, revision B's final netlist against the
patched synthesis register by register, and its ``rtl`` check compares the
final netlist with the patched RTL. Both passed (*Results*). The same
``equiv`` check on revision A's layout against the patched synthesis
failed at ``u_pkt_ctrl.u_status.reg_value[4]`` alone, 1 of 9,755
registers.

The patched bench gives the last check (``make stepping-bench`` and ``make
stepping-netlist``): revision B's RTL and routed netlist pass the
registers test with ``+stepping=1`` and fail it with ``+stepping=0`` on
the stepping check, and revision A's the other way round.

How the stage works
-------------------

``flow/eco.tcl`` opens the base's final database with the slow and fast
libraries and sets up the three modes as the base flow does, with
``cse_core_period`` at 8.138 ns. It reads the base's extracted SPEF twice,
with every capacitance 12% higher for the slow scenes and 12% lower for the
fast ones, because the kit ships only nominal extraction rules and
sign-off spreads them so. It then times func, shift and capture at both
corners and writes ``timing_base.rpt``.

With a plan (``ECO_PLAN``, ``build/cse-revb/eco_plan.tcl`` by default),
the stage first makes the functional edits of *The functional ECO* above,
routes them and times the result (``timing_function.rpt``).

An endpoint misses when its setup or hold slack, in any scene, is under
the margin (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, both 0 by
default). If nothing misses and there is no plan, the stage copies the
base's database, DEF, netlist, SPEF and GDS into ``build/cse-eco/final/``
unchanged and writes a change list that says so. That is what releases 1.0
to 1.2 shipped as revision B. With a plan and no miss, the layout of the
functional edits is final.

Otherwise the stage mends in timing rounds, at most ``ECO_ROUNDS`` (3). A round
opens an incremental global route and edits the design. Each edit is timed
at once, with estimated wires on the nets it changed, and is taken back
unless it lowers the total shortfall (the sum over all missing endpoints of
margin minus slack, setup and hold together). Then the wires of every
touched net are destroyed, the global route is closed, and detailed
routing, the antenna check, fill and ``global_connect`` follow. The round's
database, DEF and netlist are written before extraction, since extraction
drops the router's patches. The new SPEF is read at both corners as
above, and the round's timing decides whether another round is needed.

The stage fails, and writes no final views, when a round finds no edit
that gains, when the 2% budget runs out, or when misses are left after the
last round.

Edits
.....

============== =================================================================
Edit           What it does
============== =================================================================
hold buffer    A spare ``sg13g2_buf_1`` is put in front of the endpoint pin.
swap           An ``inv_1`` or ``inv_2`` on a late path hands its nets to a
               spare ``inv_4`` (``buf_1`` and ``buf_2`` to a spare ``buf_4``).
               Its own inputs take the spare's tie nets, so it becomes a spare.
offload        A spare ``sg13g2_buf_4`` takes every load of a late net but the
               one on the path, so the driver sees less load.
============== =================================================================

For a setup miss the stage walks the worst path to the endpoint and tries
its stages from the longest (cell and wire delay) down, a swap first and
then an offload, until one gains. A spare must lie within 250 um of the
cell or pin it mends.

The stage never touches the clock network (every cell on a net of clock
type), any register or macro, or any cell that the base set dont_touch.
The last group holds the SRAM clock branches and the test clock legs of the
clock tree stage, the port diodes and the unused spares with their ties. A
data pin of a register or SRAM may be rewired, but the cell itself is never
changed.

Resizing in place is not used. Any other master changes the base layers,
which the sign-off configuration freezes. A later ECO that needs it must
list those cells under ``except`` in ``[frozen]``, with the reason.

Equivalence
...........

After the layout, ``make eco`` proves each timing round's netlist
equivalent to the netlist it started from: the base's final netlist for a
timing ECO alone, the netlist of the functional edits otherwise. Both sides
have the scan ports taken off, as in ``make equiv``, and ``scan_en`` is
held at 0. Since the ECO leaves every flop alone, registers must pair one
to one by name. The functional edits are proved against the patched RTL,
and must fail against revision A's RTL at ``reg_value[4]`` alone
(``make eco-function-proofs``). Without a plan, the final netlist is proved
against the base's, whose own proof against the RTL is sign-off's ``rtl``
check.

Running it
----------

``make eco`` runs the stage on ``build/cse/final/cse_top.odb``, building
the base first if needed, and before it the patched sources, their
synthesis and the plan (``make revb-plan``). Another copy of the base is given by its
database, for example::

    make eco ECO_IN=/path/to/final/cse_top.odb

The DEF, GDS, netlist and SPEF must lie beside that database under the same
name.

==================== ============================================================
Variable             Meaning (default)
==================== ============================================================
``ECO_IN``           base database (``build/cse/final/cse_top.odb``)
``ECO_SETUP_MARGIN`` setup slack under which an endpoint misses, ns (0.0)
``ECO_HOLD_MARGIN``  hold slack under which an endpoint misses, ns (0.0)
``ECO_ROUNDS``       most rounds (3)
``ECO_CONFIG``       sign-off configuration that ``eco-guard`` holds the change
                     list against (``signoff/cse_eco.toml``)
``ECO_PLAN``         plan of functional edits (``build/cse-revb/eco_plan.tcl``);
                     empty for a timing ECO alone, as in the probe
==================== ============================================================

``make eco-equiv`` repeats only the equivalence proofs. The outputs, under
``build/cse-eco/`` (``$(BUILD)-eco``):

======================== ==========================================================
File                     Contents
======================== ==========================================================
``changes.txt``          the change list: each functional edit, then the counts of
                         cells added, resized, rewired and moved, and of nets
                         rerouted, and the free spares left by kind
``timing_base.rpt``      the base at 8.138 ns, every scene, with the worst paths
``timing_function.rpt``  the same after the functional edits
``rounds/function.*``    the functional edits' database, DEF, netlist, SPEF, DRC
                         and antenna reports, and their edits and rerouted nets
``timing_round_N.rpt``   the same after round N
``rounds/round_N.txt``   round N's edits and rerouted nets
``rounds/round_N.*``     round N's database, DEF, netlist, SPEF, DRC and antenna
                         reports
``final/``               ``cse_top.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
``equiv/NAME/``          one equivalence job and its log, with ``pass`` on success
``eco.log``              the layout tool's log
======================== ==========================================================

The patched sources, their synthesis, the plan (``eco_plan.tcl`` and
``eco_plan.log``) and the proofs of ``make eco-function-proofs``
(``equiv/``) lie under ``build/cse-revb/``, and the whole-block proofs
under ``build/rtl-proof/``.

Sign-off configuration
----------------------

``signoff/cse_eco.toml`` (name ``cse-eco``) includes the same locked limits
as the base and takes its macros, power sources, modes, port and clock
entries, crossings, allowed latches, inserted scan ports, faults and extra
bench runs from ``signoff/cse.toml``. Its layout files point at
``build/cse-eco/final/``. Its design description is the patched one
(``build/cse-revb/design.json``), so the bench, coverage, mutants and
``rtl`` checks read the patched RTL and bench, and its synthesized netlist
is the patched synthesis, which ``equiv`` compares register by register.
The workload for power is the bench run ``test=workload,stepping=1`` at
8.138 ns. The func mode sets ``cse_core_period`` to 8.138 ns through the
mode's variables. Its own goal is ``period_ns`` at most 8.138.

The locked limits require a core_clk setup uncertainty of at least
0.253 ns, which is 3% of 8.421 ns. At 8.138 ns the functional constraints
would give 0.245 ns and fail that limit, so the func mode also reads
``constraints/cse_func_eco.sdc``, which sets 0.253 ns. The stage reads the
same file.

An ECO that edits must be judged frozen against the base, and one that
does not edit can't be, because a frozen comparison of a layout with
itself shows nothing and sign-off refuses it. ``make eco`` therefore ends
with ``make eco-guard`` (``scripts/eco_guard.py``), which reads the change
list and the configuration named by ``ECO_CONFIG``
(``signoff/cse_eco.toml``). It stops with an error when the change list
holds an edit and the configuration has no ``[frozen]`` table, and when a
change list without edits meets a configuration that has one. The fault
``eco_changes_flipped`` of the configuration turns a built change list
around (edits to none, or none to some) and sees the guard fail. Until
release 1.2 it was ``eco_edits_unfrozen``, which only planted edits, and
the first whole run of release 1.3 saw it pass the guard once revision B
had edits and a ``[frozen]`` table. Releases 1.0.1 to 1.2 shipped
revision B without edits and without the table. Release 1.3 has both.

The ``[frozen]`` table starts from the base's final DEF
(``build/cse/final/cse_top.def``), because OpenROAD, which sign-off runs,
cannot read the layout tool's database. It keeps:

=============== ==============================================================
Key             Held unchanged since the base
=============== ==============================================================
``clock_tree``  the tree's cells, their places and their sinks
``placement``   every cell of the base where it stands, none removed
``base_layers`` the same cells in the same places, fill included, so the
                change is in metal only
``pins``        the shapes of the block's pins
``pin_order``   the edge and order of the pins
``outline``     the die and the core
=============== ==============================================================

``logic`` and ``netlist`` are not kept, because the function changes by
design. ``equiv`` and ``rtl`` judge the new function against the patched
RTL instead. ``-D base=DIR`` and ``-D eco=DIR`` point the configuration at
other copies of the base and of the ECO's output.

Results
-------

On the base of run 11, the signed-off rebuild with spare cells, nothing
misses at 8.138 ns and the stage changed nothing (run 12). The stage read
func setup +1.036 ns at slow and hold +0.057 ns at fast in every mode.
Sign-off of the copied layout at 8.138 ns gave setup +1.139 ns (slow) and
hold +0.098 ns in func and +0.083 ns in shift and capture (fast). Every
check passed but ``frozen``, which refused the unchanged layout, so the
verdict was SIGNOFF OPEN with that row in ``signoff/pending``.

Run 15, the build of release 1.0, repeated the ECO on a clean rebuild of
the same base, with the same result, and ran ``signoff run
signoff/cse_eco.toml --release``. A release run needs nothing open, so
the verdict was SIGNOFF FAIL, with 32 checks passed and ``frozen`` alone
failed. The configuration then asked the command to compare the final
layout with its own copy, which a frozen check can't judge, so revision B
was not signed off in release 1.0.

Run 16, the build of release 1.0.1, repeated the ECO on a clean rebuild,
again with no change, and judged revision B with the configuration that
freezes nothing. ``make eco-guard`` passed (0 edits, no ``[frozen]``
table), and ``signoff run signoff/cse_eco.toml --release`` gave SIGNOFF
PASS, 32 checks passed, with ``frozen`` not applicable ("the configuration
freezes nothing") and every figure equal to run 15's.

Run 19, the build of release 1.1, made the ECO on the clock-gated base.
The stage read no endpoint under zero slack at 8.138 ns again and copied
the base through, and ``signoff run signoff/cse_eco.toml --release`` gave
SIGNOFF PASS with setup +0.757 ns at slow and hold +0.052 ns at fast.

Runs 22 and 24, the builds of release 1.2, made the ECO on the layout
with the register enables. The stage again read no endpoint under zero
slack at 8.138 ns and copied the base through, and revision B was signed
off with setup +0.785 ns at slow and hold +0.074 ns at fast (runs 23b and
24b).

Runs 26 and 27, the builds of release 1.3, made the functional ECO on the
same base (*Runs 26 and 27* in ``runs/``). The stage took the one spare,
reconnected the diode and rerouted seven nets with no router or antenna
violation, and read the same worst slack as on the base: func setup
+0.637 ns at slow and hold +0.051 ns at fast. Sign-off's ``frozen`` check
passed 6 of 6 with no cell added, removed, resized or moved and 7 nets
rerouted. Revision B was signed off with setup +0.785 ns at slow and hold
+0.074 ns at fast in func, and +7.662 ns and +0.074 ns in shift and
capture, which lost 7 ps of setup to the longer ``test_mode`` net. It draws
14.398 mW at the workload run, as in release 1.2. Run 27 repeated the
ECO from a clean checkout with the same DEF and GDS, and ``signoff run
signoff/cse_eco.toml --release`` gave SIGNOFF PASS with 33 checks passed,
``frozen`` among them.

The stage was first tried on the base of sign-off run 10. There too,
read from a copy of its final views,
nothing misses at 8.138 ns, and the stage changed nothing. Its final views
are byte for byte the base's, and the final netlist was proved equivalent
to the base's register by register, with the eight SRAMs compared at their
pins.
Worst slack in ns, from the stage's ``timing_base.rpt`` and from
``signoff run signoff/cse_eco.toml --only timing,frozen`` on its output:

================== =========== =========== =========== ===========
Mode               Setup, slow Setup, fast Hold, slow  Hold, fast
================== =========== =========== =========== ===========
func, stage        +0.812      +2.803      +0.202      +0.052
func, sign-off     +0.891      +2.773      +0.238      +0.089
shift, stage       +8.163      +8.872      +0.202      +0.052
shift, sign-off    +8.173      +8.886      +0.238      +0.072
capture, stage     +8.163      +8.872      +0.202      +0.052
capture, sign-off  +8.173      +8.886      +0.238      +0.072
================== =========== =========== =========== ===========

The stage reads less slack than sign-off. Part of that comes from
extraction, since the base's SPEF from the layout tool holds 509 pF of
wire capacitance in all, against 495 pF from sign-off's own extraction of
the same layout (both nominal). Every
timing check of sign-off passed (slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics), with ``period_ns`` at 8.138.
The ``frozen`` check could not run, since the final DEF is the start.

The rounds were tried on an earlier build with spare cells (hold aim
0.1 ns), which by itself misses nothing either (func setup +0.663 ns slow, hold +0.054 ns
fast, in the stage's reading). With ``ECO_SETUP_MARGIN=0.70`` and
``ECO_HOLD_MARGIN=0.06``, one setup endpoint and two SRAM data inputs fell
short. Round 1 put spare buffers in front of the two SRAM inputs and
offloaded one net of the accumulator, which left func setup at +0.676 ns.
Round 2 swapped one ``inv_1`` for a spare ``inv_4`` and reached +0.709 ns,
with hold at +0.066 ns. That took 5 rewired cells and 12 rerouted nets,
with no router violation, and every round's netlist was proved equivalent
to the base's. On that layout sign-off's ``frozen`` check passed (no cell
added, removed, resized or moved, 12 nets rerouted) and so did its
``routing`` check. With ``ECO_SETUP_MARGIN=0.78`` the same base reached
+0.713 ns after round 1, with two endpoints still short, and the stage
stopped in round 2 with no spare edit that gained and wrote no final views.

The ECO probe
-------------

At 8.138 ns the released base has no endpoint to mend, so ``make eco``
copies it through, and the edits, the routing of a round, the round's
checks and its equivalence proof never run on this design. ``make
eco-probe`` runs them for real on a scratch copy of the base, with margins
just above the stage's own worst slacks so that a few endpoints miss. The
probe is not a revision and its output is never released.

Running the probe
.................

``make eco-probe`` runs outside CI and outside ``make signoff``. It builds
the base if needed (``make gds``) and copies its final database, DEF, GDS,
netlist and SPEF to ``build/eco-probe/base/final/``, and the synthesized
netlist to ``build/eco-probe/base/synth/``. It then runs ``make eco`` on
that copy with these settings:

==================== ==================================================
Variable             Value in the probe
==================== ==================================================
``ECO_IN``           ``build/eco-probe/base/final/cse_top.odb``
``ECO_BUILD``        ``build/cse-eco-probe``
``ECO_SETUP_MARGIN`` 1.065
``ECO_HOLD_MARGIN``  0.068
``ECO_ALLOW_MISSES`` 1
``ECO_CONFIG``       ``signoff/cse_eco_probe.toml``
==================== ==================================================

Since the probe's change list holds edits, its configuration has the
``[frozen]`` table that revision B's lacks, and ``eco-guard`` passes only
with ``ECO_CONFIG`` pointing at it. Last, the probe's output is signed
off::

    signoff run signoff/cse_eco_probe.toml --only frozen,equiv,rtl,drc,lvs,antenna,timing \
        -j 4 --out build/signoff/cse-eco-probe

``timing`` is the group of the eight timing checks (slack, clocks,
electrical, sdc, constrained, exceptions, corners and parasitics). The
other names are single checks.

``signoff/cse_eco_probe.toml`` (name ``cse-eco-probe``) takes revision B's
locked limits, macro, modes, ports, clocks, crossings and inserted scan
ports. Its ``base`` is the scratch copy and its ``eco`` the probe's output.
``[frozen]`` starts from ``$base/final/cse_top.def`` and keeps the clock
tree, the logic, the base layers, the pins, the pin order and the outline.
It has no power sources, faults or committed views, so a whole run of it
would fail, and only the checks above are run.

The margins are taken from the stage's own reading of the base
(``timing_base.rpt``) and not from sign-off's, because the stage decides
misses by its own timing. It reads func setup +1.036 ns at slow and hold
+0.057 ns at fast in every mode, where sign-off reads +1.139 ns and
+0.098 ns (+0.083 ns in shift and capture). A setup
margin of 1.065 ns, 29 ps above the worst, makes five endpoints miss in
three units (the PBCH equalizer, accumulator engine 1 and the front end),
so the setup edits walk unrelated paths. A hold margin of 0.068 ns, 11 ps
above the worst, makes three data inputs of the SSS bank miss. A margin
1 ps above the worst would give one endpoint of each kind, and 1.10 and
0.09 ns would give 11 setup and 33 hold endpoints.

Two changes to the stage came with the probe, and neither reaches revision
B, which leaves the stage at the copy-through. Every edit that a round
tries is logged in ``eco.log`` as kept, taken back or not made, with the
reason when no spare lies within reach, a net has fewer than two loads to
move, or the endpoint is a pin of a dont_touch cell. With
``ECO_ALLOW_MISSES=1`` a round without a gaining edit, or misses left after
the last round, end the rounds instead of stopping the stage. The last
routed round becomes the final views, and the change list names every
endpoint still under the margins. The default of 0 keeps both an error.
The probe needs the switch because no edit of the stage mends the worst
setup endpoint, and every setup margin that makes an endpoint miss takes
that one in.

What the probe showed
.....................

Run 17 ran ``make eco-probe`` in a fresh build of commit 9047953, whose
base DEF, GDS, netlist and SPEF equal those of release 1.0 byte for byte.
Round 1 made three edits:

- a swap, with spare ``spare_c03_r07_buf_4`` taking the place of
  ``u_pss_accum/rebuffer10845`` (``buf_2``) 107 um away;
- hold buffers ``spare_c11_r04_buf_1`` and ``spare_c12_r04_buf_1`` in
  front of ``A_DIN[44]`` and ``A_DIN[52]`` of the SSS bank.

Round 2 found no edit that gained, so round 1 is the probe's final layout.

=============================== ======================= ======================
Round                           1                       2
=============================== ======================= ======================
Misses at the start             5 setup, 3 hold         3 setup, 1 hold
Swaps tried, kept               31, 1                   28, 0
Offloads tried, made, kept      150, 18, 0              117, 10, 0
Hold buffers tried, kept        3, 2                    1, 0
Cells rewired                   4                       0
Nets rerouted                   9                       none, not routed
Router DRC markers              0                       not routed
Antenna violations              0                       not routed
Equivalent to the base          yes, 50,848 points      no netlist
=============================== ======================= ======================

An offload that is tried but not made found fewer than two loads to move.
Every swap and offload found a spare within 250 um. The hold buffer of
``A_DIN[36]`` found none, because the pin at (2226.2, 762.4) um has one
``buf_1`` within reach (cluster c11_r04, 90 um away), and round 1 gave it
to ``A_DIN[44]``. The next ones, in c12_r04 and c10_r04, lie 280 and
285 um away.

Slack in ns from the stage, at the scene where each endpoint is worst
(func_slow for setup, func_fast for hold):

========================================================== ===== ======= =======
Endpoint                                                   Check Base    Round 1
========================================================== ===== ======= =======
``u_pbch/u_equalizer.hold[25]$_DFFE_PP_/D``                setup +1.0363 +1.0363
``u_pbch/u_equalizer.product_a[22]$_DFFE_PP_/D``           setup +1.0587 +1.0587
``u_pss_accum/g_engine[1].u_rmw.res_word[54]$_DFFE_PP_/D`` setup +1.0606 +1.0838
``u_front_end/inner[20]$_DFF_P_/D``                        setup +1.0633 +1.0633
``u_pss_accum/g_engine[1].u_rmw.res_word[55]$_DFFE_PP_/D`` setup +1.0647 +1.0879
``u_pss_accum/g_engine[1].u_rmw.res_word[14]$_DFFE_PP_/D`` setup +1.1069 +1.0656
``u_sss/u_sss_bank.u_macro/A_DIN[44]``                     hold  +0.0569 +0.1832
``u_sss/u_sss_bank.u_macro/A_DIN[52]``                     hold  +0.0662 +0.1263
``u_sss/u_sss_bank.u_macro/A_DIN[36]``                     hold  +0.0678 +0.0678
========================================================== ===== ======= =======

The swap gained 23 ps on two accumulator endpoints and cost 41 ps on a
third (``res_word[14]``), which stayed 0.6 ps above the margin. The three
endpoints left short did not move. On their paths every swap and every
offload that could be made raised the total shortfall, by 0.07 to 1.5 ns,
because the spare stands up to 250 um away and its wire costs more than
the stronger gate or the lighter net gains. Most nets on these paths drive
a single gate, so offload had nothing to move there. After round 1 the
stage reads func setup +1.036 ns at slow and hold +0.068 ns at fast in
every mode.

The final DEF has the same components, pins and supply nets as the base,
byte for byte. Exactly nine nets differ in connections and wiring (the
seven rewired nets and the two new ones), and the router touched no other
net. Nets whose tries were taken back keep their connections, listed in
another order.

Sign-off of the probe's layout ran twice from ``make eco-probe``. The
second run passed all 14 checks and gave SIGNOFF PARTIAL, the verdict of
a run with ``--only``:

=============== ====== ==========================================================
Check           Result Items
=============== ====== ==========================================================
``frozen``      pass   6 of 6 (clock tree, logic, base layers, pins, pin order and
                       outline unchanged), no cell added, removed, resized or
                       moved, 9 nets rerouted
``equiv``       pass   6 of 6, every one of 9,642 registers equal to the
                       synthesized netlist
``rtl``         pass   7 of 7, 9,513 of 9,719 registers proved and 206 of
                       31,318 points left to 64 random runs without a
                       difference
``drc``         pass   3 of 3, no marker with the extra rules
``lvs``         pass   10 of 10
``antenna``     pass   1 of 1
timing group    pass   all eight checks, func setup +1.139 ns at slow, hold
                       +0.102 ns in func and +0.083 ns in shift and capture at
                       fast
=============== ====== ==========================================================

The first run, on a loaded machine, gave SIGNOFF FAIL with 13 checks
passed and ``rtl`` failed (4 of 6). That run read the RTL a second time
with its registers optimised, counted 9,638 registers instead of 9,719,
and left the copy of the PBCH clock gate
(``u_pbch_u_clock_gate_u_cell_sram``) without a partner, so both PBCH
rings' A_CLK differed. The failure does not come from the edit. Run alone
on a quiet machine, ``rtl`` passed 7 of 7 on the probe's layout (800 s)
and on the unchanged base with revision B's configuration (858 s), and
the second whole run passed it too.

The probe thus shows that the stage's edits, the incremental routing and
the round's own checks work on this design, and that sign-off judges a
real metal-only edit frozen against the base. It also shows the limits of
the spares at these small margins. A spare up to 250 um away costs more
wire than a swap or an offload gains, and near the SSS bank a single
``buf_1`` lies within reach.
