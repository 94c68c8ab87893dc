--- a/rtl/fd_ingest.sv
+++ b/rtl/fd_ingest.sv
@@ -64,7 +64,24 @@
   assign can_take = head_valid & aligned;
   assign take = can_take & advance;
   assign take_column = column;
-  assign framing_error = take & (head_last != (column == 6'(COLUMNS - 1)));
+
+  // FRAMING
+  // A position is the 64 words taken from column 0 to column 63, and only its first misframed word
+  // counts. The register stands on a spare flop of release 2.0, which runs on the ungated clock, so
+  // it is written every cycle. It clears while the ingest is unaligned, which every core reset
+  // brings about, and a word taken in the first cycle of a reset is not remembered, as the counters
+  // do not count it.
+  logic misframed;
+  logic position_end;
+  logic position_misframed;
+
+  assign misframed = take & (head_last != (column == 6'(COLUMNS - 1)));
+  assign position_end = take & (column == 6'(COLUMNS - 1));
+  assign framing_error = misframed & ~position_misframed;
+
+  always_ff @(posedge clk) begin
+    position_misframed <= aligned & ~position_end & (position_misframed | (misframed & rst_sync_n));
+  end
 
   fd_clock_gate u_control_gate (
     .clk(clk),
