Runs
====

Timing is at the slow corner with 5% derates. WNS and TNS are for core_clk
at 8.421 ns, with 8.138 ns in brackets. Before the clock tree, clocks are
ideal and hold is only indicative. Overflow is the global route estimate at
placement. Area is the design area of cells and macros in um².

=== ======================================= =============== ======== ========= ============================= ======= ==========
Run Stage reached                           WNS (ns)        TNS (ns) Hold (ns) Overflow                      DRC     Area (um²)
=== ======================================= =============== ======== ========= ============================= ======= ==========
01  placement, trial of unfinished RTL      +0.861 (+0.586) 0 (0)    −0.681    not run                       not run 2,319,156
02  synthesis, 2, 4 and 6 lanes             met by estimate                                                  not run 2,038,976
03  placement, complete RTL, 2 lanes        +0.500 (+0.225) 0 (0)    −0.662    21 edges, free tracks left    not run 2,223,390
04  placement and check, two faults caught                                                                   not run
05  equivalence of run 03 with the RTL                                                                       not run
06  ci-flow from a clean export of d9498b3  +0.496 (+0.221) 0 (0)    −0.648    9 edges, free tracks left     not run 2,225,694
07  routed and extracted, GDS               +1.214 (+0.939) 0 (0)    +0.078    12 edges, free tracks left    0       2,256,261
08  whole sign-off of run 07's layout       +1.174          0        +0.072    routed                        0       2,256,261
09  whole sign-off, figures recorded        +1.174          0        +0.072    routed                        0       2,256,261
10  whole sign-off, SIGNOFF PASS            +1.174          0        +0.072    routed                        0       2,256,261
11  clean rebuild with spares, sign-off A   +1.422 (+1.139) 0 (0)    +0.083    routed                        0       2,270,228
12  ECO to 8.138 ns, sign-off of B          (+1.139)        (0)      +0.083    routed                        0       2,270,228
13  static drop at twice the strap pitch                                                                     not run 2,270,228
14  release runs with a bench checker       +1.422 (+1.139) 0 (0)    +0.083    routed                        0       2,270,228
15  release 1.0: release runs of A and B    +1.422 (+1.139) 0 (0)    +0.083    routed                        0       2,270,228
16  release 1.0.1: release runs of A and B  +1.422 (+1.139) 0 (0)    +0.083    routed                        0       2,270,228
17  ECO probe with real edits, sign-off     (+1.139)        (0)      +0.083    routed                        0       2,270,228
18a gates from synthesis, power             +1.112 (+0.829) 0 (0)    +0.064    routed                        0       2,235,481
18b gates with a weight on power, power     not run         not run  not run   routed                        0       2,221,639
18c slower clock edges, power               +0.871          0        +0.063    routed                        0       2,208,535
18d release 1.1 candidate, power            +1.040 (+0.757) 0 (0)    +0.052    routed                        0       2,220,595
19  release 1.1: release runs of A and B    +1.040 (+0.757) 0 (0)    +0.052    routed                        0       2,220,595
20  release 1.1 rebuilt on a new machine    +1.040 (+0.757) 0 (0)    +0.052    routed                        0       2,220,595
21  release runs with the power row         +1.040 (+0.757) 0 (0)    +0.052    routed                        0       2,220,595
22a register enables, old SRAM lead aim     +1.081          0        +0.076    routed                        0       not kept
22b register enables, release 1.2 layout    +1.086 (+0.811) 0 (0)    +0.072    routed                        0       2,245,503
23  sign-off of 22b, figures recorded       +1.068 (+0.785) 0 (0)    +0.074    routed                        0       2,245,503
24  release runs, no lock beside            +1.068 (+0.785) 0 (0)    +0.074    routed                        0       2,245,503
25  release 1.2: release runs of A and B    +1.068 (+0.785) 0 (0)    +0.074    routed                        0       2,245,503
26a stepping ECO of B, partial sign-off     (+0.785)        (0)      +0.074    routed                        0       2,245,503
26b whole sign-off of B, figures recorded   (+0.785)        (0)      +0.074    routed                        0       2,245,503
27  release 1.3: release runs of A and B    +1.068 (+0.785) 0 (0)    +0.074    routed                        0       2,245,503
28a placement, compact floorplan            (+0.665)        (0)                730 edges, free tracks left   not run
28b placement, 10 um row halo               (+0.396)        (0)                923 edges, free tracks left   not run
28c placement, west bands at 50% density    (−2.230)                           7,575 edges, free tracks left not run
28d placement, bands kept to their engines  (−0.192)                           about 12,200 edges            not run
28e placement, 28d without central strip    (−0.797)                           about 11,200 edges            not run
28f placement, routability-driven           (+0.600)        (0)                791 edges, free tracks left   not run
29a compact routed, GDS, sign-off           (+1.054)        (0)      +0.052    857 edges, free tracks left   0       not kept
29b compact, SRAM clock aim 0.84–1.02 ns    (+1.062)        (0)      +0.060    927 edges, free tracks left   0       not kept
29c compact, design repair with margins     (+0.388)        (0)      +0.064    1,374 edges, free tracks left 0       not kept
29d compact, setup repair on global routes  (+0.944)        (0)      +0.120    1,380 edges, free tracks left 0       not kept
29e compact, the same with -case_ports      (+0.943)        (0)      +0.067    1,380 edges, free tracks left 0       not kept
29f compact, repair with scan_en free       (+0.941)        (0)      +0.066    1,427 edges, free tracks left 0       2,251,300
30  whole sign-off of 29f, figures recorded (+0.907)        (0)      +0.065    routed                        0       2,251,300
31  release 1.4: release runs of A and B    +1.068 (+0.785) 0 (0)    +0.074    routed                        0       2,245,503
31c release 1.4: release run of cse_compact (+0.907)        (0)      +0.065    routed                        0       2,251,300
32  cse_compact, new limits, SIGNOFF OPEN   (+0.907)        (0)      +0.065    routed                        0       2,251,300
=== ======================================= =============== ======== ========= ============================= ======= ==========

Each run that decided something has its own record: bring-up of the flow
(01), the first synthesis and the lane count (02), the placement of the
complete design (03), the faults of the floorplan check (04) and the
equivalence of the placed netlist (05). Run 06 repeated the whole CI
flow on the RTL as it stood later (49,411 cells), with the same floorplan:
the floorplan check passed all 51 rules, the equivalence checker proved the placed netlist
equivalent, and sign-off's early check failed only on the ports and modes
that the locked limits do not cover yet.

Run 07 took the design through the clock tree, repair on the tree and
routing to the GDS. From there on, hold is the worst over all three modes
at the slow and fast corners with the tree built, and the DRC column
counts the router's violations. Run 08 was the first whole sign-off, on
run 07's layout, and its figures are sign-off's own, at 8.421 ns only.
Its hold is at the fast corner and its DRC column is the kit's deck. It
failed on unlisted crossings and on the missing record, and passed every
layout and timing check. Run 09 repeated it with the figures recorded,
and failed only on the two pending rows, under which nothing failed any
more. Runs 07, 08 and 09 have their own records.

Run 10 repeated the whole sign-off with the pending list empty and gave
SIGNOFF PASS. It has its own record.

Run 11 rebuilt the block from a clean checkout with the fixed outline,
spare cells and port diodes. Its sign-off ran three times on that build:
11a wrote the record and failed on a fault entry that could not pass,
11b repeated it without that entry, and 11c, the release run, gave
SIGNOFF PASS. The WNS in brackets is sign-off's own at 8.138 ns, from
run 12. Run 12 is the ECO to
8.138 ns, which changed nothing, and the sign-off of revision B. Run 13
judged only the static drop with the chip's straps twice as far apart.
Each has its own record.

Runs 14 and 15 rebuilt the block from clean checkouts and ran sign-off of
both revisions with ``--release``. Run 14 carried a bench checker inside
the SRAM wrapper, which sign-off's design check refused. Run 15 is the
build of release 1.0: revision A passed, and revision B failed only the
frozen check that can't judge an unchanged layout. Each has its own
record.

Run 16 is the build of release 1.0.1. Revision B's configuration freezes
nothing while the ECO makes no edit, and both revisions passed with
``--release``. Run 16c ran the kit's extra DRC rules on the same GDS,
which a release run leaves out. It has its own record.

Run 17 is a probe of the ECO stage and no revision. It ran the stage with
real edits on a scratch copy of the released base, at margins just above
the stage's own worst slacks, and signed off the result with a
configuration of its own. Its figures are sign-off's, at 8.138 ns. It has
its own record.

Run 18 is the power work of release 1.1: three attempts at 30 mW for
revision B (18a to 18c) and the candidate that holds every other target
(18d). Its WNS, hold and DRC columns are sign-off's timing checks and the
router's count, since no whole sign-off was run. It has its own record.

Run 19 is the build of release 1.1, run 18d with its views and sign-off's
record rebuilt. Both revisions passed with ``--release``. Run 20 built the
same from a later commit, whose changes were documents only, on a machine
that replaced run 19's, gave the same DEF and GDS byte for byte and the same
verdicts, and read what run 19 had left unread: the stricter antenna deck,
the kit's extra DRC rules and the worst setup paths. Run 21 repeated both
release runs on run 20's build with the power miss listed in
``signoff/pending``, and both passed again. The three share one record.

Runs 22 to 24 are release 1.2. Run 22 built the layout with the register
enables, first (22a) with the tree's old aim for the SRAM clock leads, at
which two macros missed the window after routing, then (22b) with the new
aim. Run 23 was the whole sign-off of both revisions on run 22b's build,
which recorded the figures. Runs 24 and 25 are the release runs from
clean checkouts, 24 from a folder with no locked copy of the limits
beside it, so that its lock check had nothing to compare, and 25 beside
it. Runs 22 to 25 share a record.

Runs 26 and 27 are release 1.3. Run 26 made revision B a metal-only
stepping of run 22b's layout, with the stepping field and ``test_mode``'s
diode, and signed it off in parts (26a, 26c) and as a whole with
``--record`` (26b). Run 27 is the release runs of both revisions from a
clean checkout beside the locked limits. Revision A's row is the layout of
runs 22b to 25, rebuilt byte for byte. They share a record.

Runs 28 to 31 are release 1.4: the compact derivative ``cse_compact``,
revision B's function on an outline 21% smaller, timed at 8.138 ns only
(figures in brackets). Run 28 chose its floorplan at placement (28a to
28f; a seventh trial, 28g, did not reach placement), and its overflow
column is the global route estimate at placement. Runs 29a to 29f are
full builds to the GDS: their overflow column is the global router's
count at the route stage, after the last repair, of gcell edges over
their adjusted capacity (every such edge still had free tracks), and
their WNS and hold come from the route stage's report with nominal
extraction, except 29d's, which are global-route estimates. Run 30 is the
whole sign-off of run 29f's layout with the figures recorded, whose area
is sign-off's cell area (1.0505e6 um², four digits) plus the macros'.
Run 31 is the release run of all three implementations from a clean
checkout of commit 7833286 (31 for revisions A and B, 31c for
``cse_compact``): revisions A and B came out byte for byte as release
1.3's and ``cse_compact`` as run 29f's, and all three gave SIGNOFF PASS.
They share a record.

Run 32 rebuilt ``cse_compact`` byte for byte and signed it off against
its new locked limits, which add the memory test's goal: SIGNOFF OPEN,
with that goal alone open (*Run 32: cse_compact against its new locked
limits*).
