Run 01: bring-up of the flow
============================

The flow was first run end to end on a netlist with stand-ins for the
units that had not landed, and then on the RTL of the working tree while
the units were still being written (57,313 cells at four lanes, about
twice the plan). No figure of these runs is a result of the design. They
settled four points of the flow.

Metal5 straps. With 2 um Metal5 straps over the cells the grid failed: the
via stacks from the rails to TopMetal1 pass through Metal5, and the stacks
beside each strap found no room, so whole rails stayed unconnected between
the macro columns. Centring each strap between two rails did not help at
2 um. At 1 um, centred between rails on a pitch of whole rows, every rail
joined the grid and both nets passed check_power_grid.

Views. Sign-off reads the OpenROAD platform's technology LEF, whose
TopMetal1 via rule has another name than the kit's, and a DEF written with
the kit's LEF could not be read there. The flow now takes the platform's
LEF and cell Liberty. The platform's SRAM Liberty limits A_DOUT to
6.4e-14 pF where the kit's gives 0.064 pF, which made every A_DOUT pin a
capacitance violation, so the SRAM Liberty comes from the kit.

Synthesis buffers. Synthesis had put about 3,000 buffers on the trial
netlist before any cell had a place. Removing them before the first global
placement, and letting repair build what the placement needs, shortened
the wires and raised the placed slack:

============================ ================== ==================
Trial RTL, 8.138 ns          synthesis buffers  buffers removed
============================ ================== ==================
placed WNS (ns)              +0.011             +0.586
HPWL after placement (m)     3.12               3.06
buffers added by repair      485                496
============================ ================== ==================

Sign-off's early check on the trial layout passed ``constrained`` and
``exceptions`` in all three modes. ``sdc`` failed only where the locked
limits give no driver, load or budget for the ports and modes that they do
not name (clock, reset, test and scan ports, and every port in shift and
capture), no uncertainty for scan_clk in capture, and where design.json's
target_ns for core_clk (8.138 ns) is below the 8.421 ns that sign-off
reads. With those entries added to a scratch copy of the limits, only the
target remained.
