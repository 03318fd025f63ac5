Revision B's testbench change. The bench takes the stepping that it expects
as +stepping=N (0 when the plusarg is absent) and checks bits 7 to 4 of
every CAPABILITY value that it reads against it, as the interface document
specifies in its section "Read-only registers". The other bits of
CAPABILITY are checked as before. RESET_DONE must have bits 23 to 4 at 0,
which the case files leave open, so a stepping is never accepted there.
With SCAN_PORTS defined the bench also drives the scan chain inputs of a
netlist after scan insertion, at 0.

tb/cse_tb.sv itself is never edited. make applies this patch to a copy of
tb/ in the build folder, with patch -p1 from the folder that holds tb/.

--- a/tb/cse_tb.sv
+++ b/tb/cse_tb.sv
@@ -50,6 +50,9 @@
   localparam int FLAG_LANES = 1;
   localparam int FLAG_CAPTURE = 2;
 
+  // Register with the stepping field
+  localparam logic [7:0] CAPABILITY = 8'h10;
+
   // Clocks
   real core_period = 8.421;
   real rf_period = 32.552;
@@ -75,6 +78,7 @@
   logic        test_mode = 1'b0;
   logic        scan_en = 1'b0;
 
+  // A netlist after scan insertion has the chain ports too
   cse_top dut (
     .core_clk   (core_clk),
     .core_rst_n (core_rst_n),
@@ -92,6 +96,10 @@
     .sb_valid   (sb_valid),
     .sb_data    (sb_data),
     .sb_ready   (sb_ready),
+`ifdef SCAN_PORTS
+    .scan_in    (8'd0),
+    .scan_out   (),
+`endif
     .scan_clk   (scan_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en)
@@ -127,6 +135,7 @@
   int unsigned random_state = 32'h2545F491;
   int failures = 0;
   int max_failures = 1;
+  int stepping = 0;
   int cycle = 0;
   int op_index = 0;
   bit checking = 1'b0;
@@ -248,6 +257,10 @@
       test_name = "workload";
     if (!$value$plusargs("max_failures=%d", max_failures))
       max_failures = 1;
+    if (!$value$plusargs("stepping=%d", stepping))
+      stepping = 0;
+    if (stepping < 0 || stepping > 15)
+      fail($sformatf("stepping %0d outside 0 to 15", stepping));
     begin
       int unsigned seed;
       if ($value$plusargs("seed=%d", seed))
@@ -345,9 +358,25 @@
     entry = packet_first[packet_now] + packet_word;
     mask = expect_entry[entry][63:32];
     want = expect_entry[entry][31:0];
+
+    // The case files hold revision A's CAPABILITY, with the stepping at 0,
+    // so bits 7 to 4 of its value are judged against +stepping instead.
+    if (packet_word == 1 && expect_entry[packet_first[packet_now]][31:28] == 4'd6
+        && expect_entry[packet_first[packet_now]][7:0] == CAPABILITY) begin
+      mask[7:4] = 4'h0;
+      if (int'(beat[7:4]) != stepping)
+        fail($sformatf("CAPABILITY stepping is %0d, expected %0d (value %h)", beat[7:4], stepping, beat[23:0]));
+    end
+
     if (((beat ^ want) & mask) != 0)
       fail($sformatf("status beat %0d of packet %0d is %h, expected %h (mask %h)",
                      packet_word, packet_now, beat, want, mask));
+
+    // The case files leave bits 23 to 4 of RESET_DONE open, but they are 0
+    // on every stepping, so a stepping field there is refused.
+    if (packet_word == 0 && expect_entry[entry][31:28] == 4'd1 && beat[23:4] != '0)
+      fail($sformatf("RESET_DONE header %h has bits 23 to 4 set", beat));
+
     if (expect_entry[entry][88 + FLAG_LANES]) begin
       if (lanes < 0) begin
         lanes = int'(beat[3:0]);
@@ -587,6 +616,8 @@
         $display("FIGURE pss_lanes %0d", value & 15);
         if ((value & 15) != lanes)
           fail("CAPABILITY differs from RESET_DONE");
+        if (((value >> 4) & 15) != stepping)
+          fail($sformatf("CAPABILITY stepping %0d differs from +stepping=%0d", (value >> 4) & 15, stepping));
       end
       default: begin
         $display("FIGURE pbch_fold_cycles %0d", value);
