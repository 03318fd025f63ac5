Figurine-CSE release 1.0
========================

Release 1.0 is the commit that carries these notes. It delivers the block
``cse_top`` in two revisions from one routed database: revision A with
core_clk at 8.421 ns (118.75 MHz) and revision B at 8.138 ns (122.88 MHz),
made by the timing ECO of *Revision B: the 122.88 MHz timing ECO*.

Revision A is signed off with ``--release``. Revision B is not: its
release run passed every check but ``frozen``, which the sign-off command
can't judge for an ECO that changed nothing (see What stays open).

The build
---------

Run 15 rebuilt both revisions from a clean checkout of commit bb3121e with
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``. That
commit is the last one that changes what the build or sign-off reads.
The commits after it change only documents, run records and the checksum
table below, which ``git diff --stat bb3121e`` shows. The flow reached the
GDS in four and a half minutes, the two sign-off runs took about 47 minutes
side by side, and the own checks followed. The DEF, the netlists, the
parasitics and the committed views came out byte for byte as in runs 11
and 14, and the GDS as in run 14, since it is now written without time
stamps (run 14 showed that the time stamps were the only difference from
run 11's GDS).

Verdicts
--------

========== ============================================ ===================================================================
Revision   Sign-off run                                 Verdict
========== ============================================ ===================================================================
A          run 15a, ``signoff run signoff/cse.toml      **SIGNOFF PASS**, 32 passed; not applicable: frozen (nothing
           --release``                                  frozen), levels (no hardened block inside)
B          run 15b, ``signoff run signoff/cse_eco.toml  SIGNOFF FAIL (not signed off), 32 passed; failed: frozen alone;
           --release``                                  not applicable: levels
B          run 12, the same without ``--release``       SIGNOFF OPEN, 31 passed; open: frozen, under its ``tool:`` row
========== ============================================ ===================================================================

The last lines of run 15, from ``build/signoff-cse.log`` and
``build/signoff-cse-eco.log``::

    PASS  drc          3 of 3 items passed, 2093 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  rtl          7 of 7 items passed, 2620 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 178 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cse: 32 passed; not applicable: frozen, levels

    ERROR frozen       0 of 1 items passed, 27 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 150 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cse-eco (not signed off): 32 passed; failed: frozen; not applicable: levels

Figures
-------

From sign-off's reports of run 15, unless another source is named. Slack
is in ns, at the slow, typical and fast corners.

=============================== ======================================= =======================================
Figure                          Revision A (8.421 ns)                   Revision B (8.138 ns)
=============================== ======================================= =======================================
func setup                      +1.422 / +2.481 / +3.061                +1.139 / +2.198 / +2.778
func hold                       +0.238 / +0.154 / +0.098                +0.238 / +0.154 / +0.098
shift and capture setup (20 ns) +8.048 / +8.534 / +8.794                the same
shift and capture hold          +0.226 / +0.137 / +0.083                the same
ECO change count                (the base)                              0 cells added, resized, rewired or
                                                                        moved, 0 nets rerouted (``make eco``)
power, workload                 44.3 mW                                 45.2 mW
static drop, feed points at     0.687 mV (0.057%)                       0.711 mV (0.059%)
300 um
cells                           49,403 synthesized, 59,224 placed       the same
die                             2,543.52 x 1,704.78 um, 4,336,142 um²   the same
DRC, LVS                        no marker with the extra rules; LVS     the same
                                matched
mutants, main bench             26 of 30 and 17 of 20                   the same
coverage, main bench            99.46% of lines, 98.66% of branches     the same
clock skew, slew (sign-off)     0.355 ns, 61.5 ps                       the same
=============================== ======================================= =======================================

The own checks of ``make signoff`` on the same build (``doc/own_checks.rst``):

=============================== ======================================= =======================================
Check                           Revision A                              Revision B
=============================== ======================================= =======================================
scan shift                      8 chains                                the same netlist
four-state runs                 RTL and synthesized netlist pass        the same netlist
SRAM clock lead, slow           0.754 to 0.998 ns                       0.754 to 0.998 ns (``clock-check-eco``)
SRAM clock lead, fast           0.325 to 0.429 ns                       0.325 to 0.429 ns
core_clk insertion, slow        2.518 to 2.663 ns (skew 0.145 ns)       the same
timing models                   735 arcs at each corner within          735 arcs at each corner within
                                tolerance                               tolerance
strict antenna deck             0 items, none over the kit's limit      the same GDS
worst hold endpoint, fast       +0.098 ns (func), +0.082 ns (shift and  the same layout
                                capture)
=============================== ======================================= =======================================

Hand-off views
--------------

Each revision has its abstract (LEF, with the pins' antenna figures),
Liberty timing models at slow, typical and fast, and the SDC as timed,
committed in ``views/base`` and ``views/eco``. ``make views`` and ``make
views-eco`` rebuild them, and sign-off's ``rebuilt`` check compared them
with the build of run 15 in both runs. ``doc/integration.rst`` tells the
chip how to use them.

The GDS, the DEF, the netlist with and without supply pins and the SPEF at
each corner are built and not committed. The table is written by ``make
release-checksums`` from run 15's build. Revision B's files are equal to
revision A's, because the ECO changed nothing. The slow and fast SPEF are
the one nominal extraction with every capacitance scaled by 1.12 and 0.88,
since the kit's extraction rules are nominal only.

.. include:: release_checksums.rst

What stays open
---------------

- Revision B is not signed off. Its release run fails ``frozen`` alone:
  the command refuses a final layout that equals its start ("frozen.start
  is the final layout itself"), still so with signoff 1.6d, and it can't
  read the router's database as the start instead (database schema 0.139
  against the 0.129 that its OpenROAD reads). The ECO at 8.138 ns found no
  endpoint to mend, and an ECO must not edit for its own sake. The row
  stays in ``signoff/pending`` with a reason that starts with ``tool:``.
  What the check would judge is shown instead by ``make eco``: its change
  list lists no change, every final file is a copy of the base's, and the
  equivalence checker proves the netlist equal to the base's.
- The mutant bar is met with no spare (26 of 30 against 26). The four
  survivors of the all draw and their reasons are in
  ``doc/verification.rst``. A checker that caught the clock mutant from
  inside the SRAM wrapper is not allowed in the bench by sign-off (run 14).
- Two table reads (in the SSS detector and in the PBCH combiner) can index
  past the end of their tables in cycles whose result is not used.
- The static drop rests on an assumed chip grid of TopMetal2 straps. At
  twice that pitch the drop was 0.09% (run 13).
- The slow and fast SPEF are scaled from the nominal extraction.
- The unit models that the bench compares with were written by the unit
  designers.
- The block is larger than the requirements' estimate of about 32,000
  cells; the specification's Size section gives the corrected plan.
