diff -ru a/tb/fd_model_pkg.sv b/tb/fd_model_pkg.sv
--- a/tb/fd_model_pkg.sv
+++ b/tb/fd_model_pkg.sv
@@ -20,6 +20,7 @@
     logic [63:0] decision [POSITION_SLOTS * COLUMNS];
     logic [63:0] received [POSITION_SLOTS * COLUMNS];
     bit aligned;
+    bit misframed;                      // the position in progress has a misframed word
     int slot;
     int column;
     logic [11:0] unit_threshold;
@@ -61,6 +62,7 @@
       foreach (decision[i]) decision[i] = '0;
       foreach (received[i]) received[i] = '0;
       aligned = 0;
+      misframed = 0;
       slot = 0;
       column = 0;
       unit_threshold = '0;
@@ -154,12 +156,19 @@
         return;
       end
       if (column == 0) start_slot();
-      if (last != (column == COLUMNS - 1)) framing_errors++;
+
+      // A position counts once, at its first misframed word.
+      if (last != (column == COLUMNS - 1)) begin
+        if (!misframed) framing_errors++;
+        misframed = 1;
+      end
+
       step(word);
       words_taken++;
       column++;
       if (column == COLUMNS) begin
         finish_slot();
+        misframed = 0;
         column = 0;
         slot++;
       end
diff -ru a/tb/flip_decoder_tb.sv b/tb/flip_decoder_tb.sv
--- a/tb/flip_decoder_tb.sv
+++ b/tb/flip_decoder_tb.sv
@@ -202,6 +202,7 @@
   int beat_cycle [$];
   bit track_aligned = 0;
   int track_column = 0;
+  bit track_misframed = 0;              // the position in progress has counted its framing error
   int track_words = 0;
   int count_positions = 0;
   int count_fallbacks = 0;
@@ -250,6 +251,7 @@
     beat_cycle.delete();
     track_aligned = 0;
     track_column = 0;
+    track_misframed = 0;
     track_words = 0;
     count_positions = 0;
     count_fallbacks = 0;
@@ -292,7 +294,11 @@
     if (!track_aligned) begin
       if (word.last) track_aligned = 1;
     end else begin
-      if (word.last != (track_column == 63)) count_framing++;
+      if (word.last != (track_column == 63)) begin
+        if (!track_misframed) count_framing++;
+        track_misframed = 1;
+      end
+      if (track_column == 63) track_misframed = 0;
       if (track_column == 0) ingest_cycle.push_back(core_cycle);
       track_column = (track_column + 1) % 64;
       track_words++;
@@ -1339,8 +1345,40 @@
     if (index < source_queue.size()) source_queue[index].last = !source_queue[index].last;
   endfunction
 
+  // Removes a queued word, so that every marker after it reaches the ingest one column early
+  function automatic void drop_word(input int index);
+    source_queue.delete(index);
+  endfunction
+
+  // Puts an unmarked word in front of a queued one, so that every marker after it comes one column late
+  function automatic void insert_word(input int index);
+    word_t word = '0;
+    word.column = source_queue[index].column;
+    word.data = data_random.next();
+    word.codeword = word.data;
+    source_queue.insert(index, word);
+  endfunction
+
+  // The model is checked against the count that the section was built for.
+  function automatic void check_framing_count(input string label, input int expected);
+    if (last_model.framing_errors != expected)
+      report_error($sformatf("%s: the model counts %0d misframed positions, expected %0d", label, last_model.framing_errors, expected));
+  endfunction
+
+  task automatic restart_core();
+    assert_core_reset();
+    #50.0;
+    release_core_reset();
+    start_epoch();
+    #(CONFIG_SETTLE_NS);
+  endtask
+
   // FRAMING TEST
+  // FRAMING_ERRORS counts a position once, at its first misframed word, and each section names the
+  // number of positions it misframes. The comments give positions and columns as sent.
   task automatic test_framing();
+    int first;
+    logic [31:0] value;
     reset_all();
     write_random_config(1, 3, 0, 24);
     for (int i = 0; i < 5; i++) begin
@@ -1365,6 +1403,100 @@
       #100.0;
     end
     finish_epoch("framing");
+    check_framing_count("framing", 5);
+
+    // markers on columns 0 and 63
+    // Positions 1 to 4 are misframed back to back. The bubble before column 63 of position 6 holds
+    // the ingest at that column with the position already counted.
+    restart_core();
+    queue_alignment();
+    first = source_queue.size();
+    queue_positions(10, 0, 5);
+    queue_positions(UNITS, 0, 0);
+    corrupt_framing(first + 1 * 64 + 0);
+    corrupt_framing(first + 2 * 64 + 63);
+    corrupt_framing(first + 3 * 64 + 0);
+    corrupt_framing(first + 3 * 64 + 63);
+    corrupt_framing(first + 4 * 64 + 0);
+    corrupt_framing(first + 6 * 64 + 20);
+    corrupt_framing(first + 6 * 64 + 63);
+    source_queue[first + 6 * 64 + 63].gap = 8'd3;
+    corrupt_framing(first + 7 * 64 + 63);
+    corrupt_framing(first + 9 * 64 + 37);
+    finish_epoch("framing on columns 0 and 63");
+    check_framing_count("framing on columns 0 and 63", 7);
+
+    // one-word slips
+    // A word lost in position 2 puts the markers of positions 2 to 5 on column 62, and a word added
+    // in position 6 restores the framing. A word added in position 8 moves the markers of positions
+    // 8 to 10 onto column 0 of the next position, and a word lost in position 11 restores it. The
+    // queue is edited from its end, so the earlier indices still hold.
+    restart_core();
+    queue_alignment();
+    first = source_queue.size();
+    queue_positions(14, 0, 5);
+    queue_positions(UNITS, 0, 0);
+    drop_word(first + 11 * 64 + 30);
+    insert_word(first + 8 * 64 + 10);
+    insert_word(first + 6 * 64 + 20);
+    drop_word(first + 2 * 64 + 40);
+    while (track_words < 12 * 64) begin
+      read_check(REG_FRAMING);
+      #100.0;
+    end
+    finish_epoch("framing slips");
+    check_framing_count("framing slips", 8);
+
+    // core reset in mid-position
+    // Positions 1 and 4 are misframed at columns 5 and 10. The source stops at column 20 of position
+    // 4, where its count must already stand, and the core is reset at column 40 in traffic. The
+    // ingest then drops the rest of position 4, and position 5, misframed at column 6, is the first
+    // after the reset.
+    restart_core();
+    queue_alignment();
+    first = source_queue.size();
+    queue_positions(10, 0, 5);
+    queue_positions(UNITS, 0, 0);
+    corrupt_framing(first + 1 * 64 + 5);
+    corrupt_framing(first + 4 * 64 + 10);
+    corrupt_framing(first + 5 * 64 + 6);
+    trigger_hit = 0;
+    trigger_min_words = 4 * 64;
+    trigger_column = 20;
+    wait (trigger_hit);
+    source_enable = 0;
+    #(CONFIG_SETTLE_NS);
+    check_epoch(0, "framing in mid-position");
+    epoch_checked = 0;
+    check_framing_count("framing in mid-position", 2);
+    read_register(REG_FRAMING, value);
+    if (value !== 32'(last_model.framing_errors))
+      report_error($sformatf("framing in mid-position: FRAMING_ERRORS %0d, expected %0d", value, last_model.framing_errors));
+
+    source_enable = 1;
+    trigger_hit = 0;
+    trigger_min_words = 4 * 64;
+    trigger_column = 40;
+    wait (trigger_hit);
+    assert_core_reset();
+    check_epoch(0, "framing before the core reset");
+    #70.0;
+    read_check(REG_FRAMING);
+    #200.0;
+    release_core_reset_under_read(REG_FRAMING, "FRAMING_ERRORS");
+    while (track_words < 3 * 64) read_check(REG_FRAMING);
+    finish_epoch("framing after the core reset");
+    check_framing_count("framing after the core reset", 1);
+
+    // APB reset
+    // The APB side starts again from its defaults, and the count of the idle core stands.
+    assert_apb_reset();
+    #80.0;
+    release_apb_reset_under_read(REG_FRAMING, "FRAMING_ERRORS");
+    #(CONFIG_SETTLE_NS);
+    read_register(REG_FRAMING, value);
+    if (value !== 32'(last_model.framing_errors))
+      report_error($sformatf("framing after the APB reset: FRAMING_ERRORS %0d, expected %0d", value, last_model.framing_errors));
   endtask
 
   // MERGE TEST
@@ -1511,12 +1643,12 @@
   // The read takes its value at the end of the setup phase, so the reset is released a quarter
   // cycle after the core edge 4 to 5 cycles before that pclk edge. ingest_ready then returns
   // within the setup phase and the read lands in the first cycle after the reset.
-  task automatic release_core_reset_under_read();
+  task automatic release_core_reset_under_read(input logic [7:0] address, input string name);
     logic [31:0] value;
     logic error;
     #1.0;
     fork
-      apb_transfer(1'b0, REG_CORRECTED, 32'h0, value, error);
+      apb_transfer(1'b0, address, 32'h0, value, error);
       begin
         realtime sample;
         @(negedge pclk);
@@ -1537,18 +1669,18 @@
       end
     join
     if (error !== 1'b0 || value !== 32'h0)
-      report_error($sformatf("CORRECTED_BITS in the first cycle after the core reset reads %0d with pslverr %b", value, error));
+      report_error($sformatf("%s in the first cycle after the core reset reads %0d with pslverr %b", name, value, error));
   endtask
 
   // The setup phase is the last cycle with pready low, so the access phase is the first cycle
   // after the reset. The counters are not cleared, so the read may return 0 or a whole snapshot.
-  task automatic release_apb_reset_under_read();
+  task automatic release_apb_reset_under_read(input logic [7:0] address, input string name);
     logic [31:0] value;
     logic error;
     release_apb_reset();
     repeat (3) @(negedge pclk);
     fork
-      apb_transfer(1'b0, REG_CORRECTED, 32'h0, value, error);
+      apb_transfer(1'b0, address, 32'h0, value, error);
       begin
         @(negedge pclk);
         #4.5;
@@ -1558,8 +1690,16 @@
         if (pready !== 1'b1) report_error("the read after the APB reset missed its first cycle");
       end
     join
-    if (error !== 1'b0) report_error("pslverr 1 on CORRECTED_BITS in the first cycle after the APB reset");
-    snapshot_reads.push_back('{corrected: 1, ordered: 0, value: value, low: 0, high: count_positions});
+    if (error !== 1'b0) report_error($sformatf("pslverr 1 on %s in the first cycle after the APB reset", name));
+    case (address)
+      REG_CORRECTED: snapshot_reads.push_back('{corrected: 1, ordered: 0, value: value, low: 0, high: count_positions});
+      REG_FRAMING: begin
+        if (value !== 32'h0 && (int'(value) < history_floor(4, $realtime) || int'(value) > count_framing))
+          report_error($sformatf("%s in the first cycle after the APB reset reads %0d, expected 0 or %0d to %0d",
+                                 name, value, history_floor(4, $realtime), count_framing));
+      end
+      default: report_error($sformatf("no check for 0x%02h after the APB reset", address));
+    endcase
   endtask
 
   task automatic check_decode(input logic [7:0] address);
@@ -1617,7 +1757,7 @@
     #70.0;
     read_checks('{REG_CORRECTED, REG_RETIRED});
     #200.0;
-    release_core_reset_under_read();
+    release_core_reset_under_read(REG_CORRECTED, "CORRECTED_BITS");
     base = source_queue.size();
     queue_mixed_positions(24, UNITS);
     corrupt_framing(base + 2 * 64 + 30);
@@ -1630,7 +1770,7 @@
     // APB reset, which brings back fallback threshold 0 until it is written again
     assert_apb_reset();
     #80.0;
-    release_apb_reset_under_read();
+    release_apb_reset_under_read(REG_CORRECTED, "CORRECTED_BITS");
     wait_config_change("APB reset");
     read_all_counters();
     change_config(REG_FALLBACK, MIXED_FALLBACK);
