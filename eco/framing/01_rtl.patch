--- a/rtl/fd_core.sv
+++ b/rtl/fd_core.sv
@@ -60,6 +60,7 @@
   logic [5:0] take_column;
   logic ingest_ready_q;
   logic framing_error;
+  logic position_misframed;
   logic ingest_stall;
   logic [1:0][11:0] unit_threshold;
   logic [1:0][9:0] fallback_threshold;
@@ -122,6 +123,7 @@
     .can_take(can_take),
     .take_column(take_column),
     .framing_error(framing_error),
+    .position_misframed(position_misframed),
     .ingest_stall(ingest_stall),
     .s0(step[0]),
     .s1(step[1]),
@@ -286,6 +288,7 @@
     .ingest_stall(ingest_stall),
     .retire_stall(retire_stall),
     .framing_error(framing_error),
+    .position_misframed(position_misframed),
     .flips(unit_flips),
     .corrected_event(corrected_event),
     .corrected_count(corrected_count),
--- a/rtl/fd_counters.sv
+++ b/rtl/fd_counters.sv
@@ -11,6 +11,7 @@
   input  logic ingest_stall,
   input  logic retire_stall,
   input  logic framing_error,
+  input  logic position_misframed,                    // only the first misframed word of a position counts
   input  logic [UNITS-1:0][3:0][4:0] flips,          // S5 flips of each unit by quarter word, counted as the stage moves on
   input  logic corrected_event,
   input  logic [12:0] corrected_count,                // count of the retiring position, steady before its add
@@ -37,8 +38,10 @@
   // REGISTERED AMOUNTS
   // Events and flip counts are registered first, so no event logic or port sits in front of an
   // adder. The gate opens on advance rather than on a non-zero flip count, which would put the
-  // count in front of it.
-  assign event_in = {framing_error, retire_stall, ingest_stall, fallback_event, position_retired};
+  // count in front of it. It also opens on every misframed word, counted or not, because the
+  // metal-only fix of release 2.1 left the gate's logic as it was.
+  assign event_in = {framing_error & ~position_misframed, retire_stall, ingest_stall, fallback_event,
+                     position_retired};
 
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_flips
     assign flips_in[unit] = (7'(flips[unit][0]) + 7'(flips[unit][1]) + 7'(flips[unit][2]) + 7'(flips[unit][3])) & {7{advance}};
@@ -46,7 +49,7 @@
 
   fd_clock_gate u_input_gate (
     .clk(clk),
-    .enable(advance | (event_in != '0) | (event_q != '0) | (flips_q != '0) | ~rst_sync_n),
+    .enable(advance | framing_error | (event_in != '0) | (event_q != '0) | (flips_q != '0) | ~rst_sync_n),
     .scan_en(scan_en),
     .gated_clk(input_clock)
   );
--- a/rtl/fd_ingest.sv
+++ b/rtl/fd_ingest.sv
@@ -12,7 +12,8 @@
   input  logic ingest_last,
   output logic can_take,                  // an aligned word waits for S0
   output logic [5:0] take_column,
-  output logic framing_error,
+  output logic framing_error,             // a misframed word is taken
+  output logic position_misframed,        // an earlier word of the position in progress was misframed
   output logic ingest_stall,
   // Stage control words are passed whole, and each block reads only its own fields.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -64,7 +65,21 @@
   assign can_take = head_valid & aligned;
   assign take = can_take & advance;
   assign take_column = column;
+
+  // FRAMING
+  // A position is the 64 words taken from column 0 to column 63, and the counters count only its
+  // first misframed word. The register stands on a spare flop of release 2.0, which runs on the
+  // ungated clock, so it is written every cycle. It clears while the ingest is unaligned, which every
+  // core reset brings about, and a word taken in the first cycle of a reset is not remembered, as the
+  // counters do not count it.
+  logic position_end;
+
   assign framing_error = take & (head_last != (column == 6'(COLUMNS - 1)));
+  assign position_end = take & (column == 6'(COLUMNS - 1));
+
+  always_ff @(posedge clk) begin
+    position_misframed <= aligned & ~position_end & (position_misframed | (framing_error & rst_sync_n));
+  end
 
   fd_clock_gate u_control_gate (
     .clk(clk),
