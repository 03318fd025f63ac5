Revision B: the 122.88 MHz timing ECO
=====================================

Revision B is the routed block of revision A clocked at 8.138 ns
(122.88 MHz, 64 times the 1.92 Msps sample rate, from the baseband PLL)
instead of 8.421 ns. We make it by a timing ECO on the final database of
the signed-off base. The RTL, the constraints of revision A and every base
script stay as they are, so ``make`` still rebuilds revision A. Synthesis
and the repair after the clock tree already aim at 8.138 ns, so the ECO
only has to mend what routing and extraction moved.

The ECO freezes the clock tree and every flop. It may change at most 2% of
the instances, and each round must stay equivalent to the base. All edits
are made in metal only, because the sign-off configuration keeps the base
layers frozen. They rewire the spare cells that the base flow places
during placement (``spare_c<col>_r<row>_<kind>``, 76 clusters of nine
gates, a flop and four tie cells on the rebuilt base), with every input
tied low and the outputs open.

How the stage works
-------------------

``flow/eco.tcl`` opens the base's final database with the slow and fast
libraries and sets up the three modes as the base flow does, with
``cse_core_period`` at 8.138 ns. It reads the base's extracted SPEF twice,
with every capacitance 12% higher for the slow scenes and 12% lower for the
fast ones, because the kit ships only nominal extraction rules and
sign-off spreads them so. It then times func, shift and capture at both
corners and writes ``timing_base.rpt``.

An endpoint misses when its setup or hold slack, in any scene, is under
the margin (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, both 0 by
default). If nothing misses, the stage copies the base's database, DEF,
netlist, SPEF and GDS into ``build/cse-eco/final/`` unchanged and writes a
change list that says so. This is the normal case, and it is what the
signed-off base gives at 8.138 ns (see Results below).

Otherwise the stage mends in rounds, at most ``ECO_ROUNDS`` (3). A round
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

After the layout, ``make eco`` proves each round's netlist and the final
netlist equivalent to the base's final netlist. Both sides have the scan
ports taken off, as in ``make equiv``, and ``scan_en`` is held at 0. Since
the ECO leaves every flop alone, registers must pair one to one by name.
The base netlist itself is proved against the RTL by sign-off's ``rtl``
check, so each round is tied to the frozen RTL through it, and a whole run
of the ECO's sign-off configuration checks the final netlist against the
RTL again.

Running it
----------

``make eco`` runs the stage on ``build/cse/final/cse_top.odb``, building
the base first if needed. Another copy of the base is given by its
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
==================== ============================================================

``make eco-equiv`` repeats only the equivalence proofs. The outputs, under
``build/cse-eco/`` (``$(BUILD)-eco``):

======================== ==========================================================
File                     Contents
======================== ==========================================================
``changes.txt``          the change list, with cells added, resized, rewired and
                         moved, and nets rerouted
``timing_base.rpt``      the base at 8.138 ns, every scene, with the worst paths
``timing_round_N.rpt``   the same after round N
``rounds/round_N.txt``   round N's edits and rerouted nets
``rounds/round_N.*``     round N's database, DEF, netlist, SPEF, DRC and antenna
                         reports
``final/``               ``cse_top.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
``equiv/NAME/``          one equivalence job and its log, with ``pass`` on success
``eco.log``              the layout tool's log
======================== ==========================================================

Sign-off configuration
----------------------

``signoff/cse_eco.toml`` (name ``cse-eco``) includes the same locked limits
as the base and takes its macros, power sources, modes, port and clock
entries, crossings, allowed latches, inserted scan ports, faults and extra
bench runs from ``signoff/cse.toml``. Its layout files point at
``build/cse-eco/final/``, and the synthesized netlist stays the base's. The
func mode sets ``cse_core_period`` to 8.138 ns through the mode's
variables. Its own goal is ``period_ns`` at most 8.138.

The locked limits require a core_clk setup uncertainty of at least
0.253 ns, which is 3% of 8.421 ns. At 8.138 ns the functional constraints
would give 0.245 ns and fail that limit, so the func mode also reads
``constraints/cse_func_eco.sdc``, which sets 0.253 ns. The stage reads the
same file.

Revision B is revision A's routed layout, timed and signed off at
8.138 ns, because the ECO at that period finds no endpoint to mend. Its
configuration therefore has no ``[frozen]`` table. A frozen comparison of a
layout with itself can show nothing, and sign-off refuses it. The record
of the unchanged layout is the change list (``changes.txt``, with every
count at 0) and the release checksums, which give revision B's DEF and GDS
equal to revision A's.

An ECO that does edit must be judged frozen against the base. ``make eco``
therefore ends with ``make eco-guard`` (``scripts/eco_guard.py``), which
reads the change list and the configuration named by ``ECO_CONFIG``
(``signoff/cse_eco.toml``). It stops with an error when the change list
holds an edit and the configuration has no ``[frozen]`` table, and when a
change list without edits meets a configuration that has one. The fault
``eco_edits_unfrozen`` of the configuration plants an edit in a built
change list and sees the guard fail.

The ``[frozen]`` table of an ECO with edits starts from the base's final
DEF (``build/cse/final/cse_top.def``), because OpenROAD, which sign-off
runs, cannot read the layout tool's database. It keeps:

=============== ==============================================================
Key             Held unchanged since the base
=============== ==============================================================
``clock_tree``  the tree's cells, their places and their sinks
``logic``       the logic, up to sizes, buffers and swaps of like pins, with
                every register under its name
``base_layers`` the same cells in the same places, fill included, so the
                change is in metal only
``pins``        the shapes of the block's pins
``pin_order``   the edge and order of the pins
``outline``     the die and the core
=============== ==============================================================

``-D base=DIR`` and ``-D eco=DIR`` point the configuration at other copies
of the base and of the ECO's output.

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
failed. Revision B is therefore not signed off. The sign-off command (1.6d)
refuses a final layout equal to its start, and can't read the router's
database as a start either, so an ECO that finds nothing to mend can't
pass the frozen check.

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
