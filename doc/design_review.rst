Design review
=============

The plan was reviewed twice before the RTL was written, each time from the
requirements and the plan alone, by working concrete cases through it. Every
finding below holds a failing case, and the plan and this specification carry
the fix. The last column names the test or run that shows it. Findings R1 to
R12 come from the first review and S1 to S6 from the second.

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
