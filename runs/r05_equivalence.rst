Run 05: equivalence of the placed netlist with the RTL
======================================================

``make equiv`` takes the placed netlist of run 03, holds ``scan_in`` at
0, turns ``scan_out`` into an inner wire, and proves it against a
word-level reference of the RTL with ``scan_en`` held at 0. The placed
netlist carries everything that layout changed: the scan twins, the
stitched chains with their lockup latch, the synthesis buffers removed
before placement and the 393 buffers and 86 resized cells of repair.

The first job let an x of the reference stand for any value that the
netlist would have to match in every case. It ran for 15 minutes and
ended with no answer:

.. code-block:: text

    diagnosis: points that differ, with registers paired by name or behaviour (70): _8556_[0]:data, ...
    diagnosis: suspect: u_sss/_10943_ (sg13g2_nor2_1) net u_sss/_05312_
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

The reference's findings name x in ``u_sss.root``, ``u_sss.rotation_re``
and ``u_sss.rotation_im``, where the SSS detector reads past the end of a
31-entry table (synthesis warns of the same reads). Such an x may be any
value in the RTL, so the job now lets it take whichever value serves. The
same netlist then proved equivalent in 25 seconds:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    the golden powers up in whatever state serves; golden_x: dont_care ...;
    control_rule: off ...; boxes, compared at their pins alone: 8

A job that also held both resets low for four cycles proved equivalent
as well, but the job without a reset claims more, so it stays. To see
the job fail, one NOR gate of the correlator in a copy of the netlist was
made a NAND. the equivalence checker found the difference at the enable of PSS bank 0 and
ended with exit code 1 after 107 seconds.

Not covered: the scan modes (the equivalence check holds ``scan_en`` at 0), glitches on
clocks and resets (``control_rule`` is off because three clocks meet), and
the SSS reads past the table's end, which the RTL's owners should bound.
