Run 04: the floorplan check on two faults
=========================================

The floorplan and scan check must fail on a bad layout, so each of the two
fault patches in ``tests/faults/`` was applied to a copy of the project
and the flow run through placement to the check.

``floorplan_macro_orientation.patch`` turns the SSS bank to R0, so its pins
face away from its band. It ran on the trial RTL of run 01, and the check
failed on that rule alone:

.. code-block:: text

    FAIL  east column: u_sss_bank is N, pins toward its band (FS)
    FAILED: 1 rules failed

``floorplan_outline.patch`` sets the aspect ratio to 1.3. It ran on the
complete RTL of run 03, and the check failed on the setting and on the
placed core:

.. code-block:: text

    FAIL  flow settings: utilization 0.52, aspect ratio 1.3
    FAIL  core 2364.00 x 1818.18 um, 1.300:1 wide
    FAILED: 2 rules failed

Both times ``make check-floorplan`` ended with an error. The unpatched flow
passed all 51 rules in run 03. A mutated DEF with the SSS bank in R0 also
failed, on the same rule, when the check was first written on the
bring-up netlist.
