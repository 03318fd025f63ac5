Run 18: clock gating and the clock tree for release 1.1
=======================================================

Release 1.0 drew 44.3 mW in sign-off's ``power`` check at 118.75 MHz
(revision A) and 45.2 mW at 122.88 MHz (revision B), over 90% of it in
clocking. The aim of release 1.1 is revision B at 30 mW at most, with every
other target held. Each build below went through the flow to the GDS,
``make eco`` made revision B, and power is sign-off's own figure from
``signoff run signoff/cse.toml --only power`` and ``signoff run
signoff/cse_eco.toml --only power``. The split by unit comes from sign-off's
power table (``make gating-report``).

Why the units are built apart
-----------------------------

With clock gating on for the whole design, synthesis inferred no gate.
A register whose clock passes a mux gets none, and the root muxes pass
every clock of the block. Synthesis now builds each unit on its own, with
its clock at a port, and the top with the units as black boxes
(``tools/README.rst`` has the details). Gates go in front of groups of at
least three bits that share an enable. A gate (30.8 um²) replaces the enable
multiplexer of every bit behind it (an ``a22oi_1`` and an inverter, 16.3 um²),
so it pays in area from three bits, and in power wherever the enable is off
in more than about a quarter of the cycles. Scan insertion connects the
test enable of every inferred gate to ``scan_en``.

The attempts
------------

18a, gates from synthesis (commit e471a4b). 950 inferred gates, nearly
all of eight flops or fewer, and the tree builder put a buffer behind 945
of them. cse_sss did not prove equivalent (exit 2), which led to the
exclusion in 18b.

18b, a weight on power in synthesis (commit 532f407). One gate now serves a
whole group with a shared enable and layout builds the tree behind it: 210
inferred gates. The clock network fell from 10.54 to 8.47 mW. The SRAM
clock check failed by 4 ps (``u_pbch_ring0`` at 1.004 ns), and cse_sss again
did not prove.

18c, an easier slew aim for the clock tree (not committed). With edges of
0.2 ns at the registers in place of about 0.1 ns, the clock network fell to
6.76 mW and revision B to 28.53 mW. The routed input flops of two SRAMs then
left the window of the clock lead (``u_pss_bank1`` up to 1.003 ns,
``u_pss_bank3`` from 0.719 ns), and insertion rose to 2.63 to 2.95 ns. The
tree's leads are set on global-route estimates, and with the slower edges
the routed leads came out up to 0.18 ns away from them. Six more builds at
aims of 0.15 and 0.12 ns, one of them with a second trim of each branch's
last buffer on the global routes after hold repair, each missed the window
at one or two SRAMs, by up to 0.067 ns (``u_pss_bank4`` at 1.067 ns).

18d, the candidate for release 1.1 (commit 68e83d7). As 18b, with
cse_sss built without the weight and SRAM branches that may end in small
buffers. Every bar that we ran held, and revision B drew 30.54 mW, 0.54 mW
over the target. cse_sss alone took 0.29 mW more than in 18b, where its
small sets of control registers shared gates.

============================= ============ ============ ============ ============
Figure                        18a          18b          18c          18d
============================= ============ ============ ============ ============
inferred gates (all gates)    950 (971)    210 (231)    249 (270)    249 (270)
flops behind a gate           91.7%        92.3%        92.0%        92.0%
synthesized cells             41,381       41,346       41,388       41,388
power A (mW)                  32.27        29.81        28.12        30.09
power B (mW)                  32.79        30.26        28.53        30.54
sequential, B (mW)            18.85        18.48        18.49        18.64
clock network, B (mW)         10.80        8.66         6.92         8.78
combinational, B (mW)         1.59         1.56         1.56         1.57
macros, B (mW)                1.56         1.56         1.56         1.56
core_clk insertion, slow (ns) 2.08 to 2.32 2.04 to 2.27 2.63 to 2.95 2.07 to 2.28
core_clk skew, slow (ns)      0.241        0.227        0.312        0.211
core_clk buffers and levels   2,012, 13    1,904, 12    1,733, 11    1,810, 14
rf_clk insertion, slow (ns)   0.85 to 0.89 0.98 to 1.04 1.36 to 1.48 1.11 to 1.15
SRAM clock lead, slow (ns)    0.816-0.975  fails        fails        0.787-0.990
func setup A, slow (ns)       +1.112       not run      +0.871       +1.040
func setup B, slow (ns)       +0.829       not run      not run      +0.757
hold A, fast, worst mode (ns) +0.064       not run      +0.063       +0.052
hold B, fast, worst mode (ns) +0.064       not run      not run      +0.052
scan shift                    not run      passed       not run      passed
equivalence                   sss exit 2   sss exit 2   passed       passed
============================= ============ ============ ============ ============

Power and insertion are sign-off's and the clock check's figures on each
build's routed layout. Buffers and levels are the tree builder's for
core_clk. Revision B's layout equals revision A's in every build, since the
ECO found no endpoint to mend.

Power by unit at revision A, in mW:

============= ======= ======= ======= ======= =======
Unit          1.0     18a     18b     18c     18d
============= ======= ======= ======= ======= =======
u_pss_corr    16.03   15.12   14.90   14.21   14.83
u_pbch        14.93   7.44    6.21    5.63    6.01
u_sss         4.94    3.10    2.82    2.91    3.11
u_pss_accum   3.43    3.48    3.42    3.08    3.45
u_pkt_ctrl    1.93    0.74    0.41    0.33    0.37
u_sample_cdc  0.75    0.38    0.31    0.33    0.34
u_front_end   0.53    0.36    0.36    0.34    0.35
others        0.18    0.16    0.16    0.16    0.15
shared tree   1.60    1.49    1.22    1.13    1.47
============= ======= ======= ======= ======= =======

Checks of 18d
-------------

Sign-off's timing checks of revision A (``--only timing``)::

    PASS  electrical   28 of 28 items passed, 317 s
    PASS  slack        57 of 57 items passed, 319 s
    PASS  clocks       18 of 18 items passed, 558 s
    PASS  sdc          31 of 31 items passed, 558 s
    figures: period_ns=8.421 setup_slack_ns=1.0401 hold_slack_ns=0.05227 ...

Revision B's passed the same eight checks on the ECO's copy of the layout
(``setup_slack_ns=0.75708 hold_slack_ns=0.05227`` at 8.138 ns).
``make equiv`` proved the seven units and the top against the RTL in 0.2
to 7 s each and the placed netlist against the synthesized one in 1.7 s,
all with exit 0. The scan shift passed all eight chains (1,203 and 1,204
flops), the four-state run of the synthesized netlist passed (539 cycles,
no unknown control output), and the router left no violation.

Not run on any build of run 18: the whole sign-off, and with it the
bench, coverage, mutants, RTL, crossings, placement, grid, routing, DRC,
LVS, antenna, IR drop, frozen and record checks; the stricter antenna
deck; the timing models and views. The record of sign-off's figures still
holds release 1.0's (49,403 cells, 44.3 mW), so a whole run will report
the changes.

What limits the power now
-------------------------

Three groups of registers take most of what is left, and synthesis cannot
gate any of them, because the RTL loads them in every cycle that their
unit's own gate is open:

- the correlator's sample line in u_pss_corr (``line``, 1,536 flops), which
  its datapath gate clocks in 78% of the cycles and whose data move in 18%
  of them: 9.8 mW in 18b;
- the words at the SRAMs, loaded in every cycle without an enable: the read
  data of the five PSS banks (``rdata``, 320 flops, 1.65 mW), and in u_pbch
  and u_sss the read data, write data and adder operands of the rings
  (about 900 flops, 4.0 mW);
- the clock tree that reaches them and the gates, 8.5 mW at revision A in
  18b, 5.3 mW of it in buffers that switch in every cycle.

Gating these needs enables in the RTL, which is frozen. The tree's power
falls by a fifth with slower edges (18c), which the SRAM clock leads do not
allow while the branches are set on estimates.
