Design review
=============

The plan was reviewed twice before the RTL was written, each time from the
requirements and the plan alone, by working concrete cases through it. Every
finding below holds a failing case, and the plan and this specification carry
the fix. The last column names the test or run that shows it. Findings R1 to
R12 come from the first review and S1 to S6 from the second. V1 to V8 come
from the review of the first full pass, on the layout of sign-off run 10,
Y1 to Y3 from the review of release 1.2, and D1 to D4 and Z1 from the
review of the compact derivative's plan and of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Registered ready inputs lose or repeat a beat: with ``sb_ready`` 1 then
       0 the refused beat is replaced by the next, and with 0, 1, 1 a beat is
       sent twice, so a stream is 241 beats.
     - high
     - ``st_ready`` and ``sb_ready`` drive the load enables of their output
       flops directly. ``re_ready`` stays registered with a two-entry skid
       buffer.
     - bench run ``ready`` (random ready on both output links, one-cycle
       drops and long stalls); unit tests of the packet control and the PBCH
       combiner
   * - R2
     - A fixed four-frame ring whose start is not a 40 ms boundary sums two
       codewords, so three SFN offsets in four never decode.
     - high
     - Eight frames of history over two banks. After each frame the last
       four are streamed once with segments 0 to 3.
     - bench run ``pbch_boundary`` (boundary at each of the four offsets)
   * - R3
     - Repetitions sent in subframe 9 of frame n-1 fold into the wrong slot
       with the wrong scrambling segment.
     - high
     - The symbol header names the target frame and core symbol. The fold
       follows the target.
     - bench run ``pbch_boundary`` (subframe-9 repetitions at a slot and ring
       boundary)
   * - R4
     - One channel estimate per RE fails for two and four ports, because the
       SFBC cross term adds coherently across copies.
     - high
     - CRS estimates for ports 0 to 3, SFBC and SFBC-FSTD equalizer, port
       count configured or detected from CRS energy in the first copy.
     - bench run ``pbch_ports`` (one, two, four ports and automatic)
   * - R5
     - The SSS symbol arrives before its PSS reference and had nowhere to
       wait.
     - medium
     - SSS REs wait in rows 420 to 450 of the SSS bank.
     - bench run ``sss`` (real symbol order with a residual offset)
   * - R6
     - A reset of rf_clk alone slips the PSS grid without any status.
     - high
     - The synchronized rf reset stops a running search with SAMPLE_GAP.
     - bench run ``rf_reset``
   * - R7
     - A core reset or an abort in mid-stream leaves the decoder misaligned.
     - medium
     - Port flops fall on a clock edge, RESET_DONE comes first after reset,
       and an aborted stream is completed with zero LLRs.
     - bench runs ``core_reset`` and ``abort``
   * - R8
     - Equal mantissas on adjacent positions, saturated words and saturated
       SSS metrics tie, so one peak takes several places.
     - medium
     - Distance rule in the tracker across the wrap. SSS_FRAMES is limited to
       128, so no metric saturates, and a larger value is refused.
     - bench runs ``pss`` and ``sss``; unit test of the accumulator
   * - R9
     - The first macro arrangement overlapped itself and the keep-out.
     - high
     - Two macro columns with bands derived from H and checked by the
       floorplan script.
     - floorplan and placement run; the floorplan check, seen to fail on a
       bad outline
   * - R10
     - With zero skew, 584 macro inputs miss hold by about 0.68 ns.
     - medium
     - A_CLK arrives 0.75 to 1.0 ns early, built into the base tree.
     - run 07: A_CLK leads its input flops by 0.80 to 0.96 ns at slow, and
       macro-input hold is met at slow and fast; the project's clock check
       reports the lead of every macro
   * - R11
     - The plan's utilization and sign-off's utilisation_pct use different
       areas.
     - medium
     - Both figures are stated with their definitions.
     - the floorplan check reports the plan's figure
   * - R12
     - The unit estimates added up to 33.6k cells.
     - medium
     - Estimates rebalanced; the outline follows the first synthesis.
     - first synthesis with cells per unit
   * - S1
     - A bypass that covers only the adjacent case loses an update when two
       updates of one word are four cycles apart.
     - high
     - Every read is compared with every update not yet written, and the
       newest matching result is taken.
     - unit test of the read-modify-write engine at spacings 1 to 8; SSS
       bench runs, where same-word updates follow each other by construction
   * - S2
     - A delayed stream reads a slot that a newer frame has overwritten.
     - high
     - A fold that claims a slot a stream still needs skips the stream
       (OVERRUN) or, once it has started, completes it with zeros (CUT).
     - bench run ``overrun``
   * - S3
     - An asynchronous core reset clears the logic two edges before the port
       flops, so beats move into logic in reset.
     - high
     - The core reset is sampled. Port flops fall one edge before the logic
       reset.
     - bench run ``core_reset``
   * - S4
     - The tracker never removes a weaker neighbour that it already keeps,
       so one peak can take two places.
     - medium
     - A better candidate removes the weaker kept entries within two
       positions before it is inserted.
     - unit test of the accumulator; bench run ``pss``
   * - S5
     - Scan capture between the rf and core trees is timed in no mode.
     - medium
     - A capture mode (test_mode 1, scan_en 0, scan_clk on both trees) is
       timed for hold at slow and fast.
     - capture mode in the constraints and in sign-off; run 07 balanced the
       rf and core trees behind scan_clk and repaired capture hold to
       +0.078 ns on the routed base
   * - S6
     - Nothing tells the block when a frame with fewer than five copies is
       complete.
     - medium
     - A last-symbol flag in the PBCH header completes the frame.
     - bench run ``pbch_boundary``
   * - V1
     - The floorplan still derives H, W and the keep-out from the
       synthesized area, so spare cells or an ECO would move the outline.
     - high
     - Fixed. Core 2,523.36 x 1,682.10 um, die 2,543.52 x 1,704.78 um and
       keep-out 563.22 um are set at the figures of RTL freeze. The bands
       and macro places are still derived from them. The floorplan script
       reports the starting utilization (52.02%) and stops outside 50% to
       54%.
     - the fault ``floorplan_utilization`` (``make outline`` stops at
       45.12%); the die-area goal of sign-off run 11; the floorplan check
   * - V2
     - There are no spare cells, so any later fix needs new base layers.
     - high
     - Fixed. 76 clusters of 14 cells on a 13 x 9 grid over the logic
       region, the bands and the central region: 1,064 spare cells, 1.26%
       of the cell area, inputs tied low, outputs open, flops outside the
       chains, names starting ``spare_``. No check needed an
       ``[[allow]]`` entry, so none was added.
     - equivalence of the placed netlist; sign-off run 11 (equiv, rtl,
       structure, crossings, clocks); the floorplan check and the scan
       shift of the own checks
   * - V3
     - An input port's first cell is a gate, and the chip's wire to the
       pin can be long on any of Metal1 to Metal5.
     - medium
     - Fixed. An ``sg13g2_antennanp`` sits beside each of the 83 inputs'
       first cells on the port's net. The abstract gives every input its
       diffusion area of 2.0154 um².
     - the abstract's antenna figures in ``views/base/cse_top.lef``;
       antenna check of sign-off run 11
   * - V4
     - The kit's antenna deck credits a diode that only a higher metal
       joins, so a gate can break the rule unseen.
     - medium
     - Already handled. The stricter copy of the deck is an own check
       (``make antenna-check``) and found no gate over the limit, so no net
       needed a fix.
     - ``antenna-check``: 0 items on the layout of run 10 and on the
       rebuilt base; seen to fail on a probe GDS
   * - V5
     - The planned size of 32,000 cells is out of date.
     - low
     - Fixed. The specification and the README give about 49,000
       synthesized cells with two lanes (58,000 placed), each unit's share
       and why the accumulator and the PBCH combiner are larger. Nothing is
       padded or cut.
     - sign-off's size check
   * - V6
     - At a release an extra bench counts for neither coverage nor mutants,
       and the main bench alone caught 25 of 30 mutants.
     - medium
     - Fixed. The carrier search of the extra bench is now the last
       half-frame of the ``pss`` run, and the extra bench is gone.
     - main bench alone: 99.46% of lines, 98.66% of branches, mutants 26
       or 27 of 30 and 17 of 20 (``doc/verification.rst``)
   * - V7
     - ``make signoff`` was not run end to end once the views step was in.
     - medium
     - Fixed. Run 11 ran ``make signoff`` from a clean checkout: the flow,
       the ECO, both revisions' views and the own checks passed. Its
       sign-off calls were repeated by hand on the same build after a flag
       that the command refuses and a fault entry that could not pass.
     - runs 11 and 12
   * - V8
     - Worst hold at fast is +0.072 ns (capture) and +0.089 ns (func), and
       new cells could take it.
     - medium
     - Fixed. With spares and diodes the hold aim of 0.1 ns left +0.084 ns,
       so repair now aims at 0.12 ns.
     - the hold report of run 11 (ten worst endpoints per mode at fast)
   * - Y1
     - Firmware cannot tell the two revisions apart: READ of CAPABILITY
       returns 0x000002 on both, so nothing says whether core_clk may rise
       to 122.88 MHz.
     - high
     - Fixed in revision B. CAPABILITY bits 7 to 4 carry the stepping, 0 on
       revision A and 1 on revision B, made from one spare gate in metal
       only (*Revision B: the 122.88 MHz stepping*).
     - ``make stepping-bench`` and ``make stepping-netlist``; sign-off's
       bench with ``+stepping=1`` on revision B
   * - Y2
     - ``test_mode``'s port diode sits on a buffer's output, so the
       abstract gives the pin no diffusion.
     - medium
     - Fixed in revision B by reconnecting the diode to the port's net in
       metal only. Revision A keeps it as released, and the base flow's
       order stays for the next base.
     - revision B's abstract (``ANTENNADIFFAREA`` 2.0154 on ``test_mode``),
       the stricter antenna deck on revision B's GDS
   * - Y3
     - ``make equiv-base`` compares the SRAM data pins in cycles without a
       write and reports three correct units as different.
     - low
     - Both sides pass through the same gating of ``A_DIN`` by the write
       strobe. ``cse_pss_accum`` now proves, three units stay undecided.
     - ``make equiv-base``; the SBY proofs of ``make formal``
   * - D1
     - With five macros in the west column and bands of about 170 um, the
       column takes 1,497.0 um of the 1,504.44 um core, and only 7.4 um are
       left for the 46 west pins and the front end behind them.
     - medium
     - The west pin stretch S is a term of the column budget: b is at most
       (517.74 - S) / 3. The derivative reserves 150 um, and its bands come
       to 120.96 um with S = 154.86 um.
     - ``make compact-check-floorplan`` (46 west ports below bank 4's band,
       stretch at least 115.92 um) and the global routes of run 28 with the
       pins in place
   * - D2
     - Revision A's spare rule gives a 15 x 10 grid on the derivative whose
       rows miss band 2, so banks 2 and 3 have no spare within about 510 um.
     - medium
     - Clusters along every band and a grid over the central region
       (``flow/spares_bands.tcl``). The floorplan check holds every row
       point within 250 um of a whole cluster.
     - the spare-reach rule of ``make compact-check-floorplan`` (worst
       220.2 um), which fails at 666.3 um with band 2's clusters taken out
       (fault ``spare_grid_missing_band``)
   * - D3
     - Read as revision A's netlist, the derivative's CAPABILITY reads
       0x000002 without an ECO, so the stepping test and equivalence with
       the patched RTL fail at ``reg_value[4]``.
     - medium
     - The derivative synthesizes the patched RTL copy, the netlist of
       revision B's proofs, and its outline check uses that netlist's area
       (792,735 um² of cells, 64.76%).
     - ``make stepping-netlist-compact`` (stepping 1 passes, 0 fails);
       sign-off's equiv and rtl checks of ``cse_compact`` against the
       patched RTL
   * - D4
     - The floorplan stage stops outside 50% to 54%, its band rule assumes
       two four-macro columns, and the outline, halos and spares sit in the
       shared configuration, so editing them changes the inputs of revision
       A's byte-for-byte rebuild.
     - medium
     - The flow reads a configuration per implementation
       (``flow/impl/cse.tcl``, ``flow/impl/cse_compact.tcl``). Revision A's
       values are unchanged, and ``make release-compare`` checks its built
       files against release 1.3's checksums.
     - ``make ci-flow`` (revision A's placed DEF), ``make signoff``
       (revision A's and B's routed DEF and GDS)
   * - Z1
     - Revision A's synchronized core reset reaches its flops through the
       repair step's buffers in series: up to 37 after the test-mode
       multiplexer (396 in all), and its worst recovery path
       (``u_core_reset_sync.stage3`` to ``u_front_end/filter_q_pass``)
       spends 5.3 ns between the synchronizer's output and the reset pin.
       It meets (+2.108 ns at 8.421 ns), but nothing planned it.
     - low
     - The derivative gives each synchronized reset a planned buffer tree
       (``flow/reset_tree.tcl``) of the same depth to every load. Revision A
       keeps its chain as released, a known property in the integration
       notes.
     - ``make reset-report`` on revision A's and the derivative's routed
       layouts
