Revision B (stepping 1): CAPABILITY bits 7 to 4 carry the stepping.
Applied by make to a copy of the RTL in the build folder (eco/eco.mk).

diff --git a/rtl/cse_pkt_ctrl.sv b/rtl/cse_pkt_ctrl.sv
index 693862f..b56d17a 100644
--- a/rtl/cse_pkt_ctrl.sv
+++ b/rtl/cse_pkt_ctrl.sv
@@ -78,6 +78,8 @@ module cse_pkt_ctrl #(
   localparam logic [3:0] OP_READ       = 4'd5;
 
   localparam logic [3:0] LANES = 4'(CORR_LANES);
+  // Stepping in CAPABILITY bits 7 to 4: 0 on revision A, 1 on revision B
+  localparam logic [3:0] STEPPING = 4'd1;
 
   // An abort ends a search some cycles later. Until the unit's running flag
   // falls it counts as stopping, so it gets no second abort, no second
@@ -310,7 +312,7 @@ module cse_pkt_ctrl #(
       8'h07:   read_value = {14'd0, cfg_pbch_ports};
       8'h08:   read_value = {12'd0, cfg_llr_shift};
       8'h09:   read_value = {13'd0, cfg_stream_shift};
-      8'h10:   read_value = {12'd0, LANES};
+      8'h10:   read_value = {8'd0, STEPPING, LANES};
       8'h11:   read_value = {8'd0, pss_sample_cycles};
       8'h12:   read_value = pbch_fold_cycles;
       8'h13:   read_value = {13'd0, pbch_running, sss_running, pss_running};
