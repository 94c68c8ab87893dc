diff --git a/rtl/fd_apb_regs.sv b/rtl/fd_apb_regs.sv
index dc657fc..0ad53ce 100644
--- a/rtl/fd_apb_regs.sv
+++ b/rtl/fd_apb_regs.sv
@@ -24,11 +24,11 @@ module fd_apb_regs #(
 
   // counter snapshot from the loop, CONFIG_POSITION first
   input  logic status_valid,
-  input  logic [9:0][31:0] status_snapshot
+  input  logic [10:0][31:0] status_snapshot
 );
 
   localparam logic [31:0] ID_VALUE = {fd_pkg::BLOCK_CODE, 16'(UNITS)};
-  localparam logic [7:0] LAST_OFFSET = 8'h30;
+  localparam logic [7:0] LAST_OFFSET = 8'h34;
   localparam logic [UNITS-1:0][2:0] THRESHOLD_DEFAULT = {
     {(UNITS - 1){fd_pkg::UNIT_THRESHOLD_DEFAULT}},
     fd_pkg::UNIT1_THRESHOLD_DEFAULT
@@ -92,7 +92,7 @@ module fd_apb_regs #(
       read_value = 32'(unit_threshold);
     if (word == WORD_FALLBACK_THRESHOLD)
       read_value = 32'(fallback_threshold);
-    for (int index = 0; index < 10; index++) begin
+    for (int index = 0; index < 11; index++) begin
       if (status_valid && status_index == 6'(index))
         read_value = status_snapshot[index];
     end
diff --git a/rtl/fd_core.sv b/rtl/fd_core.sv
index 8f02df9..c0a0a5e 100644
--- a/rtl/fd_core.sv
+++ b/rtl/fd_core.sv
@@ -36,7 +36,8 @@ module fd_core
   output logic [3:0][31:0] count_flips,
   output logic [31:0] count_ingest_stalls,
   output logic [31:0] count_retire_stalls,
-  output logic [31:0] count_framing_errors
+  output logic [31:0] count_framing_errors,
+  output logic [31:0] count_corrected_bits
 );
 
   localparam int PAIRS = UNITS + 1;
@@ -68,6 +69,10 @@ module fd_core
   logic [UNITS:1][3:0][4:0] unit_flips;
   logic [UNITS:1][63:0] unsatisfied;
   logic [UNITS:1][63:0] residual;
+  // Only the last unit's difference count is read.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [UNITS:1][3:0][4:0] difference;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [GROUPS-1:0][63:0] group_update;
   // The row leaving the last group and the read words of groups 0 to 2 have no reader.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -79,6 +84,8 @@ module fd_core
   logic position_retired;
   logic fallback_event;
   logic retire_stall;
+  logic corrected_event;
+  logic [12:0] corrected_count;
 
   // STEP CONTROL
   fd_step_control #(
@@ -161,7 +168,8 @@ module fd_core
       .decision(decision[unit]),
       .flips(unit_flips[unit]),
       .unsatisfied(unsatisfied[unit]),
-      .residual(residual[unit])
+      .residual(residual[unit]),
+      .difference(difference[unit])
     );
 
     if (unit < UNITS) begin : g_writer
@@ -249,6 +257,7 @@ module fd_core
     .decision(decision[UNITS]),
     .unsatisfied(unsatisfied[UNITS]),
     .residual(residual[UNITS]),
+    .difference(difference[UNITS]),
     .fallback_threshold(fallback_threshold),
     .room(room),
     .retire_ready(retire_ready),
@@ -259,7 +268,9 @@ module fd_core
     .fallback(fallback),
     .position_retired(position_retired),
     .fallback_event(fallback_event),
-    .retire_stall(retire_stall)
+    .retire_stall(retire_stall),
+    .corrected_event(corrected_event),
+    .corrected_count(corrected_count)
   );
 
   // COUNTERS
@@ -276,12 +287,15 @@ module fd_core
     .retire_stall(retire_stall),
     .framing_error(framing_error),
     .flips(unit_flips),
+    .corrected_event(corrected_event),
+    .corrected_count(corrected_count),
     .count_positions_retired(count_positions_retired),
     .count_fallbacks(count_fallbacks),
     .count_flips(count_flips),
     .count_ingest_stalls(count_ingest_stalls),
     .count_retire_stalls(count_retire_stalls),
-    .count_framing_errors(count_framing_errors)
+    .count_framing_errors(count_framing_errors),
+    .count_corrected_bits(count_corrected_bits)
   );
 
 endmodule
diff --git a/rtl/fd_counters.sv b/rtl/fd_counters.sv
index ca8b21d..42bc6c9 100644
--- a/rtl/fd_counters.sv
+++ b/rtl/fd_counters.sv
@@ -12,12 +12,15 @@ module fd_counters #(
   input  logic retire_stall,
   input  logic framing_error,
   input  logic [UNITS-1:0][3:0][4:0] flips,          // S5 flips of each unit by quarter word, counted as the stage moves on
+  input  logic corrected_event,
+  input  logic [12:0] corrected_count,                // count of the retiring position, steady before its add
   output logic [31:0] count_positions_retired,
   output logic [31:0] count_fallbacks,
   output logic [3:0][31:0] count_flips,
   output logic [31:0] count_ingest_stalls,
   output logic [31:0] count_retire_stalls,
-  output logic [31:0] count_framing_errors
+  output logic [31:0] count_framing_errors,
+  output logic [31:0] count_corrected_bits
 );
 
   localparam int EVENTS = 5;
@@ -85,6 +88,47 @@ module fd_counters #(
     end
   end
 
+  // CORRECTED BITS
+  // The event is registered like the others, so the count and POSITIONS_RETIRED change on one edge.
+  logic corrected_q;
+  logic corrected_clock;
+  logic [31:0] corrected_next;
+
+  always_ff @(posedge input_clock) begin
+    if (!rst_sync_n)
+      corrected_q <= 1'b0;
+    else
+      corrected_q <= corrected_event;
+  end
+
+  // The sum is formed a cycle ahead in a register of its own, by a carry tree, because the count
+  // crosses the core and a 13-bit ripple add across 32 bits does not fit in a cycle behind it. The
+  // pending count is loaded at least one edge before the sum that the add takes, and adds are at
+  // least 64 cycles apart, so the sum is current whenever it is taken.
+  always_ff @(posedge clk) begin
+    corrected_next <= fd_pkg::prefix_add(count_corrected_bits, 32'(corrected_count));
+  end
+
+  fd_clock_gate u_corrected_gate (
+    .clk(clk),
+    .enable(corrected_q | ~rst_sync_n),
+    .scan_en(scan_en),
+    .gated_clk(corrected_clock)
+  );
+
+  always_ff @(posedge corrected_clock) begin
+    if (!rst_sync_n)
+      count_corrected_bits <= '0;
+    else
+      count_corrected_bits <= corrected_next;
+  end
+
+  // HAZARDS
+  always @(posedge clk) begin
+    if (rst_sync_n && corrected_q)
+      assert (corrected_next == count_corrected_bits + 32'(corrected_count));
+  end
+
   // OUTPUTS
   assign count_positions_retired = value[0];
   assign count_fallbacks = value[1];
diff --git a/rtl/fd_flip_unit.sv b/rtl/fd_flip_unit.sv
index d6d5156..d18f880 100644
--- a/rtl/fd_flip_unit.sv
+++ b/rtl/fd_flip_unit.sv
@@ -27,7 +27,8 @@ module fd_flip_unit
   output logic [63:0] decision,                      // S4 new decision word
   output logic [3:0][4:0] flips,                     // S5 flips of the step, by quarter word
   output logic [63:0] unsatisfied,                   // S4, last unit: bits left with two or more unsatisfied checks
-  output logic [63:0] residual                       // S4, last unit: offset-0 checks left unsatisfied, columns 56 on
+  output logic [63:0] residual,                      // S4, last unit: offset-0 checks left unsatisfied, columns 56 on
+  output logic [3:0][4:0] difference                 // S5, last unit: decided bits unlike the received ones, by quarter word
 );
 
   localparam bit LAST = UNIT == UNITS;
@@ -210,4 +211,32 @@ module fd_flip_unit
       flips <= mask_count;
   end
 
+  // S5 DIFFERENCE COUNT
+  // The last unit counts its decided bits that differ from the received ones here, beside both
+  // words, so that only the counts travel to retire. The new decision word is decision_q ^ flip,
+  // so the S4 register holds its difference from the received word.
+  if (LAST) begin : g_difference
+    logic [63:0] difference_s4;
+    logic [3:0][4:0] difference_count;
+
+    always_ff @(posedge s4_clock) begin
+      difference_s4 <= decision_q ^ flip ^ received_q;
+    end
+
+    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
+      fd_popcount #(
+        .LEVELS(4)
+      ) u_difference_count (
+        .bits(difference_s4[16*quarter +: 16]),
+        .count(difference_count[quarter])
+      );
+    end
+
+    always_ff @(posedge flips_clock) begin
+      difference <= difference_count;
+    end
+  end else begin : g_no_difference
+    assign difference = '0;
+  end
+
 endmodule
diff --git a/rtl/fd_pkg.sv b/rtl/fd_pkg.sv
index ca0a5fa..967cf39 100644
--- a/rtl/fd_pkg.sv
+++ b/rtl/fd_pkg.sv
@@ -96,6 +96,26 @@ package fd_pkg;
     row_select = ROWS'(1) << row;
   endfunction
 
+  // 32-bit sum by a parallel-prefix carry tree (Sklansky), for adds that a ripple of full adders
+  // does not fit in a cycle. Narrower operands are zero-extended, and unused upper bits fall away.
+  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
+    logic [31:0] generate_bits;
+    logic [31:0] propagate_bits;
+    generate_bits = a & b;
+    propagate_bits = a ^ b;
+    for (int level = 0; level < 5; level++) begin
+      for (int position = 0; position < 32; position++) begin
+        if (((position >> level) & 1) == 1) begin
+          generate_bits[position] = generate_bits[position]
+            | (propagate_bits[position] & generate_bits[((position >> level) << level) - 1]);
+          propagate_bits[position] = propagate_bits[position]
+            & propagate_bits[((position >> level) << level) - 1];
+        end
+      end
+    end
+    prefix_add = (a ^ b) ^ {generate_bits[30:0], 1'b0};
+  endfunction
+
   // bits of a counter that reaches value
   function automatic int count_bits(input int value);
     count_bits = 1;
diff --git a/rtl/fd_retire.sv b/rtl/fd_retire.sv
index a27cd17..55f3ee4 100644
--- a/rtl/fd_retire.sv
+++ b/rtl/fd_retire.sv
@@ -19,6 +19,7 @@ module fd_retire
   input  logic [63:0] decision,                      // S4 words of the last unit
   input  logic [63:0] unsatisfied,
   input  logic [63:0] residual,
+  input  logic [3:0][4:0] difference,               // S5 counts of bits unlike the received ones
   input  logic [1:0][9:0] fallback_threshold,        // settings of slot parity 0 and 1
   output logic room,
   input  logic retire_ready,
@@ -29,7 +30,9 @@ module fd_retire
   output logic fallback,
   output logic position_retired,
   output logic fallback_event,
-  output logic retire_stall
+  output logic retire_stall,
+  output logic corrected_event,
+  output logic [12:0] corrected_count
 );
 
   // Beats in flight are S0 to S6, so eight entries let a full pipeline drain into the FIFO.
@@ -71,6 +74,12 @@ module fd_retire
   logic output_valid;
   beat_t output_beat;
   logic pop;
+  logic after_last;
+  logic [6:0] column_difference;
+  logic [6:0] difference_s6;
+  logic [12:0] corrected_running;
+  logic corrected_loaded;
+  logic [12:0] corrected_pending;
 
   // The last unit's words are beats once it is active (slot n >= UNITS).
   assign beat_s4 = s4.valid && s4.level >= UNIT_LEVEL;
@@ -121,6 +130,19 @@ module fd_retire
     weight_s6 <= sum[10] ? 10'd1023 : sum[9:0];
   end
 
+  // S6 COLUMN DIFFERENCE COUNT
+  // Unit U's four counts travel the length of the core, so their sum is registered in S6 beside the
+  // beat, and the running count takes it at the push.
+  always_comb begin
+    column_difference = '0;
+    for (int part = 0; part < 4; part++)
+      column_difference += 7'(difference[part]);
+  end
+
+  always_ff @(posedge s6_clock) begin
+    difference_s6 <= column_difference;
+  end
+
   // OUTPUT FIFO
   // Positions 0 and 1 retire with fallback forced, because their own group was never trusted.
   assign last = s6.column == 6'd63;
@@ -195,8 +217,38 @@ module fd_retire
 
   assign fallback = fallback_event & rst_async_n & rst_sync_n;
 
+  // POSITION DIFFERENCE COUNT
+  // Each push adds the beat's column count to the position's running count, which restarts at the
+  // first push after a column-63 push. The count is complete after the column-63 push, and the
+  // pending register loads it one edge later. The count of the first position after a core reset starts from
+  // no value, and that position always falls back.
+  always_ff @(posedge clk) begin
+    if (push) begin
+      after_last <= last;
+      corrected_running <= 13'(fd_pkg::prefix_add(32'(after_last ? '0 : corrected_running), 32'(difference_s6)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n)
+      corrected_loaded <= 1'b0;
+    else
+      corrected_loaded <= push & last;
+  end
+
+  // PENDING COUNT
+  // The count waits here from the edge after its column-63 push to the add. The transfer comes at
+  // least two edges after the push, through the FIFO and the output register, and then at most eight
+  // later beats are held, so the next column-63 push is 55 pushes away.
+  always_ff @(posedge clk) begin
+    if (corrected_loaded)
+      corrected_pending <= corrected_running;
+  end
+
   // EVENTS
   assign position_retired = pop & output_beat.last;
+  assign corrected_event = pop & output_beat.last & ~output_beat.fallback;
+  assign corrected_count = corrected_pending;
   assign retire_stall = output_valid & ~retire_ready;
 
   // HAZARDS
diff --git a/rtl/flip_decoder.sv b/rtl/flip_decoder.sv
index ab1eb80..b15cbf1 100644
--- a/rtl/flip_decoder.sv
+++ b/rtl/flip_decoder.sv
@@ -44,7 +44,7 @@ module flip_decoder #(
 );
 
   localparam int CONFIG_WIDTH = 22;
-  localparam int STATUS_WORDS = 10;
+  localparam int STATUS_WORDS = 11;
 
   // Counter words in register order from CONFIG_POSITION, with FLIPS_UNIT1 at word 3.
   localparam int FIRST_FLIPS_WORD = 3;
@@ -73,6 +73,7 @@ module flip_decoder #(
   logic [31:0] count_ingest_stalls;
   logic [31:0] count_retire_stalls;
   logic [31:0] count_framing_errors;
+  logic [31:0] count_corrected_bits;
   logic [STATUS_WORDS-1:0][31:0] core_status;
 
   // RESETS
@@ -120,11 +121,13 @@ module flip_decoder #(
     .count_flips(count_flips),
     .count_ingest_stalls(count_ingest_stalls),
     .count_retire_stalls(count_retire_stalls),
-    .count_framing_errors(count_framing_errors)
+    .count_framing_errors(count_framing_errors),
+    .count_corrected_bits(count_corrected_bits)
   );
 
   // CLOCK CROSSING
   assign core_status = {
+    count_corrected_bits,
     count_framing_errors,
     count_retire_stalls,
     count_ingest_stalls,
