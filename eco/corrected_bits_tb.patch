diff --git a/tb/README.rst b/tb/README.rst
index 5536783..4909a48 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,8 +11,16 @@ the ``CONFIG_POSITION`` that the block reports, and checks the counters exactly
 once the core is idle, and within the bounds of one loop round trip while they
 count.
 
-The runs are those listed in ``design.json``. Together they simulate about
-120 us and take about 3 s in Verilator.
+A read of CORRECTED_BITS while the counters count is kept until the model has
+run. It must equal the model's sum over the first k positions, for some k that
+POSITIONS_RETIRED allowed at the time of the read, because a position's count
+is added whole and on the same edge as POSITIONS_RETIRED. Snapshots only move
+forward, so the k shown by successive reads of either counter must never go
+back. Every group of counter reads takes POSITIONS_RETIRED just before and
+just after CORRECTED_BITS, so that a count from another snapshot shows up.
+
+The runs are those listed in ``eco/design.json``. Together they simulate
+about 130 us and take about 3 s in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -24,7 +32,9 @@ The runs are those listed in ``design.json``. Together they simulate about
      - 64 positions with up to 4 errors each, steady throughput of 64 cycles
        a position in and out
    * - stalls, seeds 1 and 2
-     - random source gaps and sink drops, one threshold change in traffic
+     - random source gaps and sink drops, one threshold change in traffic.
+       Without ``+seed`` the run repeats from the next seed, as core_reset
+       does.
    * - flush
      - bursts of 1, 4 and 6 positions, each pushed out by U positions, then
        one burst in scan mode
@@ -53,9 +63,17 @@ The runs are those listed in ``design.json``. Together they simulate about
      - bubbles and freezes at the slot boundary, steps 63 and 64 (finding R3)
    * - cases
      - the stored cases of the reference model, beat by beat
+   * - corrected_bits
+     - CORRECTED_BITS across a core reset taken while a corrected position is
+       partly out and its count waits in retire, and across an APB reset,
+       with a read in the first cycle after each. Then every byte address
+       from 0x2C to 0x3C, 0x80 and 0xFC, read before and after writes to
+       0x30 to 0x35. Every fourth position carries 18 to 24 errors, and the
+       run fails unless some positions with differing bits are counted and
+       some fall back.
 
 The sign-off allows twelve runs, so core_reset and thresholds each run their
-quiet and busy variants in one run.
+quiet and busy variants in one run, and so can stalls.
 
 
 Model
@@ -78,6 +96,12 @@ leave. The retire weight adds, over columns 56 to 63, the popcount of the
 retiring group's row XOR the last unit's mask, and the bits that still fail two
 or more counted checks.
 
+For CORRECTED_BITS the model adds up, over the slot, the bits in which unit
+U's new decision word differs from the received word of the same column. At
+the end of the slot the sum goes to the counter unless the position falls
+back. The sum of every position is kept, so that a read taken in traffic can
+be matched to a whole number of positions.
+
 Because the logical view depends on the schedule, every run first checks the
 schedule's properties and fails if one is missing. Every unit must meet the
 active row of each of its groups in every step, no two columns may share rows
@@ -179,6 +203,52 @@ We ran every run on scratch copies of the RTL with one fault each.
      - boundary (freezes only), stalls, flush, core_reset, thresholds
      - workload, apb_reset, counters, framing, merge, cases
 
+For release 1.2 we planted these faults in the patched RTL.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 33 33
+
+   * - Fault
+     - Fails
+     - Passes
+   * - CORRECTED_BITS also adds the positions that fall back
+     - every run
+     -
+   * - a read of 0x34 completes with ``pslverr`` 1
+     - every run
+     -
+   * - the map still ends at 0x30
+     - every run
+     -
+   * - CORRECTED_BITS not cleared by a core reset
+     - flush, core_reset, thresholds, counters, cases, corrected_bits
+     - workload, stalls, apb_reset, framing, merge, boundary
+   * - CORRECTED_BITS enters the snapshot 180 ``core_clk`` cycles late
+     - stalls, corrected_bits
+     - the others
+   * - the same, 16 cycles late
+     - corrected_bits
+     - the others
+   * - the same, 3 cycles late
+     -
+     - every run
+
+A late count shows only when a position retires between the snapshot that
+POSITIONS_RETIRED came from and the one that CORRECTED_BITS came from. The
+bench cannot see when snapshots are taken, so a lag of a few cycles, like a
+count added one edge after POSITIONS_RETIRED, goes unseen.
+
+Two more faults pass every run, because no legal reset shows them at the
+ports. The first drops the reset of the add flag. The flag loads the transfer
+event on every edge, and no beat moves during a reset, so it is low by the
+second edge of the reset anyway. The second lets an add win over the reset
+clear. The port's fall withdraws ``retire_valid`` at once, and the clear
+reaches the counter two edges later, when the flag has already loaded a low
+event, so the add and the clear never meet. In scan mode the reset skips the
+synchronizer and they can meet, but the counter is cleared again on the next
+edge of the reset.
+
 
 Flip counts while advance falls
 ===============================
diff --git a/tb/fd_model_pkg.sv b/tb/fd_model_pkg.sv
index 3e49776..9b08205 100644
--- a/tb/fd_model_pkg.sv
+++ b/tb/fd_model_pkg.sv
@@ -26,6 +26,7 @@ package fd_model_pkg;
     logic [9:0] fallback_threshold;
     int group_weight;
     int bit_weight;
+    int difference;                     // retiring bits that differ from the received bits
 
     // results
     logic [63:0] beat_data [$];
@@ -33,10 +34,12 @@ package fd_model_pkg;
     logic [9:0] beat_weight [$];
     bit position_fallback [$];
     logic [9:0] position_weight [$];
+    int position_difference [$];
     longint flips [5];
     int framing_errors;
     int positions_retired;
     int fallbacks;
+    logic [31:0] corrected_bits;
     int words_dropped;
     int words_taken;
     int merges_group_one;               // ingest and unit 1 on one row of group 1
@@ -64,15 +67,18 @@ package fd_model_pkg;
       fallback_threshold = '0;
       group_weight = 0;
       bit_weight = 0;
+      difference = 0;
       beat_data.delete();
       beat_last.delete();
       beat_weight.delete();
       position_fallback.delete();
       position_weight.delete();
+      position_difference.delete();
       foreach (flips[k]) flips[k] = 0;
       framing_errors = 0;
       positions_retired = 0;
       fallbacks = 0;
+      corrected_bits = '0;
       words_dropped = 0;
       words_taken = 0;
       merges_group_one = 0;
@@ -174,6 +180,7 @@ package fd_model_pkg;
       for (int r = 0; r < ROWS; r++) groups[newest * ROWS + r] = '0;
       group_weight = 0;
       bit_weight = 0;
+      difference = 0;
     endfunction
 
     // ONE STEP OF EVERY AGENT
@@ -231,6 +238,7 @@ package fd_model_pkg;
         if (unit == units) begin
           if (column >= COLUMNS - ROWS)
             group_weight += $countones(groups[group_index(position, row(0, taken_column))] ^ mask[unit]);
+          difference += $countones(current ^ mask[unit] ^ received[word_index(position, taken_column)]);
           beat_data.push_back(current ^ mask[unit]);
           beat_last.push_back(column == COLUMNS - 1);
           beat_weight.push_back('0);
@@ -293,6 +301,23 @@ package fd_model_pkg;
       position_fallback.push_back(fallback);
       positions_retired++;
       if (fallback) fallbacks++;
+      position_difference.push_back(difference);
+      if (!fallback) corrected_bits += 32'(difference);
+    endfunction
+
+    // The counts k from low to high for which the first k positions add up to value, or -1
+    function void corrected_span(input logic [31:0] value, input int low, input int high, output int first, output int last);
+      logic [31:0] sum;
+      sum = '0;
+      first = -1;
+      last = -1;
+      for (int k = 0; k <= high && k <= positions_retired; k++) begin
+        if (k >= low && sum == value) begin
+          if (first < 0) first = k;
+          last = k;
+        end
+        if (k < positions_retired && !position_fallback[k]) sum += 32'(position_difference[k]);
+      end
     endfunction
   endclass
 
diff --git a/tb/flip_decoder_tb.sv b/tb/flip_decoder_tb.sv
index c3f14d3..4a9a695 100644
--- a/tb/flip_decoder_tb.sv
+++ b/tb/flip_decoder_tb.sv
@@ -21,10 +21,19 @@ module flip_decoder_tb;
   localparam logic [7:0] REG_INGEST_STALLS = 8'h28;
   localparam logic [7:0] REG_RETIRE_STALLS = 8'h2c;
   localparam logic [7:0] REG_FRAMING = 8'h30;
+  localparam logic [7:0] REG_CORRECTED = 8'h34;
 
   localparam realtime SNAPSHOT_AGE_NS = 250.0;    // loop round trip with margin
   localparam realtime CONFIG_SETTLE_NS = 400.0;
 
+  typedef struct packed {
+    bit corrected;                      // CORRECTED_BITS, else POSITIONS_RETIRED
+    bit ordered;                        // takes part in the order check
+    logic [31:0] value;
+    int low;                            // positions retired, as far as the bench knows
+    int high;
+  } snapshot_read_t;
+
   typedef struct packed {
     logic [7:0] gap;                    // idle source cycles before the word
     logic [5:0] column;
@@ -47,6 +56,7 @@ module flip_decoder_tb;
   // RUN OPTIONS
   string test_name = "workload";
   int seed = 1;
+  bit seed_given = 0;
   real core_period = 1.0;
   real pclk_phase = 2.35;
 
@@ -221,6 +231,7 @@ module flip_decoder_tb;
   int history_retire [$];
   int history_framing [$];
   logic [31:0] last_flips [5];
+  snapshot_read_t snapshot_reads [$];   // POSITIONS_RETIRED and CORRECTED_BITS, checked against the model
   realtime core_reset_time = 0.0;
   realtime core_release_time = 0.0;
   realtime apb_release_time = 0.0;
@@ -254,6 +265,8 @@ module flip_decoder_tb;
     history_retire.delete();
     history_framing.delete();
     foreach (last_flips[k]) last_flips[k] = '0;
+    if (snapshot_reads.size() > 0) report_error($sformatf("%0d counter reads left unchecked", snapshot_reads.size()));
+    snapshot_reads.delete();
     schedule_slot.delete();
     schedule_unit.delete();
     schedule_fallback.delete();
@@ -515,12 +528,13 @@ module flip_decoder_tb;
     repeat (cycles) @(negedge pclk);
   endtask
 
-  function automatic bit register_writable(input logic [7:0] address);
-    return address == REG_UNIT || address == REG_FALLBACK;
+  // Inside the map an address selects the word at address & 0xfc.
+  function automatic bit register_exists(input logic [7:0] address);
+    return address <= REG_CORRECTED;
   endfunction
 
-  function automatic bit register_exists(input logic [7:0] address);
-    return address <= REG_FRAMING && address[1:0] == 2'b00;
+  function automatic bit register_writable(input logic [7:0] address);
+    return register_exists(address) && ((address & 8'hfc) == REG_UNIT || (address & 8'hfc) == REG_FALLBACK);
   endfunction
 
   task automatic write_register(input logic [7:0] address, input logic [31:0] value);
@@ -531,8 +545,8 @@ module flip_decoder_tb;
     apb_transfer(1'b1, address, value, unused, error);
     if (error !== expect_error)
       report_error($sformatf("pslverr %b on a write to 0x%02h, expected %b", error, address, expect_error));
-    if (address == REG_UNIT) reg_unit = value & UNIT_MASK;
-    if (address == REG_FALLBACK) reg_fallback = value & FALLBACK_MASK;
+    if ((address & 8'hfc) == REG_UNIT) reg_unit = value & UNIT_MASK;
+    if ((address & 8'hfc) == REG_FALLBACK) reg_fallback = value & FALLBACK_MASK;
   endtask
 
   task automatic read_register(input logic [7:0] address, output logic [31:0] value);
@@ -565,12 +579,54 @@ module flip_decoder_tb;
     return value;
   endfunction
 
+  // CORRECTED_BITS read while counting must be the model's sum over the first k positions, for a k
+  // that POSITIONS_RETIRED allowed at the time. Snapshots only move forward, so the k of the reads
+  // of both counters, taken in order, must never go back.
+  function automatic void check_snapshot_reads(input fd_model model, input string label);
+    int reached;
+    int reads;
+    reached = 0;
+    reads = 0;
+    foreach (snapshot_reads[i]) begin
+      snapshot_read_t read;
+      int first;
+      int last;
+      read = snapshot_reads[i];
+      first = int'(read.value);
+      last = first;
+      if (read.corrected) begin
+        model.corrected_span(read.value, read.low, read.high, first, last);
+        reads++;
+      end
+      if (first < 0) begin
+        report_error($sformatf("%s: CORRECTED_BITS reads %0d, which the model gives after none of positions %0d to %0d",
+                               label, read.value, read.low, read.high));
+      end else if (read.ordered) begin
+        if (last < reached)
+          report_error($sformatf("%s: %s reads %0d, which is %0d positions, after a read that showed %0d",
+                                 label, read.corrected ? "CORRECTED_BITS" : "POSITIONS_RETIRED", read.value, last, reached));
+        if (first > reached) reached = first;
+      end
+    end
+    if (reads > 0) $display("INFO %s: %0d reads of CORRECTED_BITS while counting", label, reads);
+    snapshot_reads.delete();
+  endfunction
+
   task automatic check_counter_bounds(input logic [7:0] address, input logic [31:0] value, input realtime when);
     int low;
     int high;
     string name;
     case (address)
-      REG_RETIRED: begin name = "POSITIONS_RETIRED"; low = history_floor(0, when); high = count_positions + 1; end
+      REG_RETIRED: begin
+        name = "POSITIONS_RETIRED";
+        low = history_floor(0, when);
+        high = count_positions + 1;
+        snapshot_reads.push_back('{corrected: 0, ordered: 1, value: value, low: low, high: high});
+      end
+      REG_CORRECTED: begin
+        snapshot_reads.push_back('{corrected: 1, ordered: 1, value: value, low: history_floor(0, when), high: count_positions});
+        return;
+      end
       REG_FALLBACKS: begin name = "FALLBACKS"; low = history_floor(1, when); high = count_fallbacks + 1; end
       REG_INGEST_STALLS: begin name = "INGEST_STALLS"; low = history_floor(2, when); high = count_ingest_stalls_all; end
       REG_RETIRE_STALLS: begin name = "RETIRE_STALLS"; low = history_floor(3, when); high = count_retire_stalls; end
@@ -599,6 +655,7 @@ module flip_decoder_tb;
     read_register(address, value);
     when = $realtime;
     if (!register_exists(address)) return;
+    address &= 8'hfc;
     case (address)
       REG_ID: if (value !== ID_VALUE) report_error($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
       REG_UNIT: if (value !== reg_unit) report_error($sformatf("UNIT_THRESHOLD reads 0x%08h, expected 0x%08h", value, reg_unit));
@@ -618,8 +675,15 @@ module flip_decoder_tb;
     endcase
   endtask
 
+  task automatic read_checks(input logic [7:0] addresses [$]);
+    foreach (addresses[i]) read_check(addresses[i]);
+  endtask
+
+  // POSITIONS_RETIRED is read just before and just after CORRECTED_BITS, so that a count taken from
+  // another snapshot shows up in the order check.
   task automatic read_all_counters();
-    for (int a = int'(REG_RETIRED); a <= int'(REG_FRAMING); a += 4) read_check(8'(a));
+    read_checks('{REG_RETIRED, REG_CORRECTED, REG_RETIRED, REG_FALLBACKS, 8'h18, 8'h1c, 8'h20, 8'h24,
+                  REG_INGEST_STALLS, REG_RETIRE_STALLS, REG_FRAMING});
   endtask
 
   // CONFIGURATION CHANGES
@@ -750,6 +814,7 @@ module flip_decoder_tb;
     foreach (epoch_words[i]) model.take(epoch_words[i].data, epoch_words[i].last);
     last_model = model;
     epoch_checked = 1;
+    check_snapshot_reads(model, label);
 
     beats = model.beat_data.size();
     if (complete && out_data.size() != beats)
@@ -809,6 +874,9 @@ module flip_decoder_tb;
     read_register(REG_FRAMING, value);
     if (value !== 32'(last_model.framing_errors))
       report_error($sformatf("%s: FRAMING_ERRORS %0d, expected %0d", label, value, last_model.framing_errors));
+    read_register(REG_CORRECTED, value);
+    if (value !== last_model.corrected_bits)
+      report_error($sformatf("%s: CORRECTED_BITS %0d, expected %0d", label, value, last_model.corrected_bits));
     read_register(REG_CONFIG, value);
     if (!config_position_matches(value))
       report_error($sformatf("%s: CONFIG_POSITION %0d, expected %0d", label, value, config_position));
@@ -1173,7 +1241,7 @@ module flip_decoder_tb;
     #(CONFIG_SETTLE_NS);
     for (int a = 0; a < 256; a += 4) read_check(8'(a));
     read_check(8'h31);
-    for (int a = int'(REG_CONFIG); a <= int'(REG_FRAMING); a += 4) begin
+    for (int a = int'(REG_CONFIG); a <= int'(REG_CORRECTED); a += 4) begin
       logic [31:0] value;
       read_register(8'(a), value);
       if (value !== 32'h0) report_error($sformatf("register 0x%02h reads %0d after reset", a, value));
@@ -1409,6 +1477,193 @@ module flip_decoder_tb;
     end
   endtask
 
+  // CORRECTED BITS TEST
+  // Every fourth position carries 18 to 24 errors. With the fallback threshold at 6 these and
+  // some of their neighbours fall back, and most of the others are corrected and counted.
+  localparam logic [31:0] MIXED_FALLBACK = 32'd6;
+
+  // The flush positions that follow carry no errors.
+  function automatic void queue_mixed_positions(input int count, input int flush);
+    for (int p = 0; p < count + flush; p++) begin
+      int fewest;
+      int most;
+      fewest = (p % 4 == 2) ? 18 : 1;
+      most = (p % 4 == 2) ? 24 : 4;
+      if (p >= count) begin
+        fewest = 0;
+        most = 0;
+      end
+      queue_positions(1, fewest, most);
+    end
+  endfunction
+
+  // First position from 3 on that the model counts, for the queue as it stands after a reset
+  function automatic int first_counted_position();
+    fd_model model;
+    model = new(UNITS);
+    model.set_config(0, reg_unit[11:0], reg_fallback[9:0]);
+    foreach (source_queue[i]) model.take(source_queue[i].data, source_queue[i].last);
+    for (int p = 3; p < model.position_fallback.size(); p++)
+      if (!model.position_fallback[p] && model.position_difference[p] > 0) return p;
+    return -1;
+  endfunction
+
+  // The read takes its value at the end of the setup phase, so the reset is released a quarter
+  // cycle after the core edge 4 to 5 cycles before that pclk edge. ingest_ready then returns
+  // within the setup phase and the read lands in the first cycle after the reset.
+  task automatic release_core_reset_under_read();
+    logic [31:0] value;
+    logic error;
+    #1.0;
+    fork
+      apb_transfer(1'b0, REG_CORRECTED, 32'h0, value, error);
+      begin
+        realtime sample;
+        @(negedge pclk);
+        sample = $realtime + 5.0;
+        do begin
+          @(posedge core_clk);
+        end while ($realtime <= sample - 5.0 * core_period);
+        #(core_period * 0.25);
+        core_rst_n = 1'b1;
+        core_in_reset = 0;
+        core_release_time = $realtime;
+        start_epoch();
+        config_restart = 1;
+        #(sample - core_period - $realtime);
+        if (ingest_ready !== 1'b0) report_error("ingest_ready back before the first cycle after the core reset");
+        #(core_period);
+        if (ingest_ready !== 1'b1) report_error("the read after the core reset missed its first cycle");
+      end
+    join
+    if (error !== 1'b0 || value !== 32'h0)
+      report_error($sformatf("CORRECTED_BITS in the first cycle after the core reset reads %0d with pslverr %b", value, error));
+  endtask
+
+  // The setup phase is the last cycle with pready low, so the access phase is the first cycle
+  // after the reset. The counters are not cleared, so the read may return 0 or a whole snapshot.
+  task automatic release_apb_reset_under_read();
+    logic [31:0] value;
+    logic error;
+    release_apb_reset();
+    repeat (3) @(negedge pclk);
+    fork
+      apb_transfer(1'b0, REG_CORRECTED, 32'h0, value, error);
+      begin
+        @(negedge pclk);
+        #4.5;
+        if (pready !== 1'b0) report_error("pready back before the first cycle after the APB reset");
+        @(negedge pclk);
+        #4.5;
+        if (pready !== 1'b1) report_error("the read after the APB reset missed its first cycle");
+      end
+    join
+    if (error !== 1'b0) report_error("pslverr 1 on CORRECTED_BITS in the first cycle after the APB reset");
+    snapshot_reads.push_back('{corrected: 1, ordered: 0, value: value, low: 0, high: count_positions});
+  endtask
+
+  task automatic check_decode(input logic [7:0] address);
+    logic [31:0] value;
+    logic [31:0] expected;
+    read_register(address, value);
+    if (!register_exists(address)) return;
+    case (address & 8'hfc)
+      REG_RETIRE_STALLS: expected = 32'(count_retire_stalls);
+      REG_FRAMING: expected = 32'(last_model.framing_errors);
+      REG_CORRECTED: expected = last_model.corrected_bits;
+      default: begin
+        report_error($sformatf("no decode check for 0x%02h", address));
+        return;
+      end
+    endcase
+    if (value !== expected) report_error($sformatf("read of 0x%02h gave %0d, expected %0d", address, value, expected));
+  endtask
+
+  task automatic test_corrected_bits();
+    int base;
+    int waiting;
+    int corrected;
+    int dropped;
+    logic [7:0] addresses [$];
+    reset_all();
+    write_config(UNIT_DEFAULT, MIXED_FALLBACK);
+    read_checks('{REG_FRAMING, REG_CORRECTED, 8'h35});
+    source_gap_permille = 50;
+    source_pause_max = 3;
+    sink_drop_permille = 50;
+    sink_pause_max = 8;
+    queue_alignment();
+    queue_mixed_positions(12, 0);
+    waiting = first_counted_position();
+    if (waiting < 0) begin
+      report_error("corrected bits: no position to hold at the core reset");
+      waiting = 3;
+    end
+    wait (out_data.size() >= 64);
+    read_checks('{REG_RETIRED, REG_CORRECTED});
+
+    // core reset with a corrected position partly out and its count waiting
+    wait (out_data.size() >= 64 * waiting + 61);
+    sink_enable = 0;
+    repeat (30) @(negedge core_clk);
+    assert_core_reset();
+    check_epoch(0, "before the core reset");
+    if (out_data.size() != 64 * waiting + 61 || waiting >= last_model.position_fallback.size()
+        || last_model.position_fallback[waiting] || last_model.position_difference[waiting] == 0)
+      report_error($sformatf("no count waiting for position %0d at the core reset", waiting));
+    $display("INFO core reset with %0d beats of position %0d out, %0d bits waiting", out_data.size() % 64, waiting,
+             (waiting < last_model.position_difference.size()) ? last_model.position_difference[waiting] : 0);
+    sink_enable = 1;
+    #70.0;
+    read_checks('{REG_CORRECTED, REG_RETIRED});
+    #200.0;
+    release_core_reset_under_read();
+    base = source_queue.size();
+    queue_mixed_positions(24, UNITS);
+    corrupt_framing(base + 2 * 64 + 30);
+    corrupt_framing(base + 5 * 64 + 63);
+    #300.0;
+    read_check(REG_CONFIG);
+    read_all_counters();
+    while (track_words < 8 * 64) read_checks('{REG_RETIRED, REG_CORRECTED});
+
+    // APB reset, which brings back fallback threshold 0 until it is written again
+    assert_apb_reset();
+    #80.0;
+    release_apb_reset_under_read();
+    wait_config_change("APB reset");
+    read_all_counters();
+    change_config(REG_FALLBACK, MIXED_FALLBACK);
+    while (source_queue.size() > 0) read_checks('{REG_RETIRED, REG_CORRECTED});
+    finish_epoch("corrected bits");
+
+    corrected = 0;
+    dropped = 0;
+    for (int p = 2; p < last_model.position_fallback.size(); p++) begin
+      if (last_model.position_difference[p] == 0) continue;
+      if (last_model.position_fallback[p]) dropped++;
+      else corrected++;
+    end
+    $display("INFO %0d positions corrected and counted, %0d with differing bits fell back, CORRECTED_BITS %0d",
+             corrected, dropped, last_model.corrected_bits);
+    if (corrected == 0 || dropped == 0) report_error("corrected bits: positions of one kind are missing");
+
+    // the map around 0x34, with every counter there at a different value
+    if (last_model.corrected_bits == 32'(last_model.framing_errors) || last_model.corrected_bits == 32'(count_retire_stalls)
+        || last_model.framing_errors == count_retire_stalls)
+      report_error("corrected bits: two counters around 0x34 are equal, so the decode check is blind");
+    for (int a = 'h2c; a <= 'h3c; a++) addresses.push_back(8'(a));
+    addresses.push_back(8'h80);
+    addresses.push_back(8'hfc);
+    foreach (addresses[i]) check_decode(addresses[i]);
+    foreach (addresses[i])
+      if (addresses[i] >= REG_FRAMING && addresses[i] <= 8'h35) write_register(addresses[i], ~last_model.corrected_bits);
+    foreach (addresses[i]) check_decode(addresses[i]);
+
+    queue_mixed_positions(6, UNITS);
+    finish_epoch("corrected bits after the map");
+  endtask
+
   // CASES TEST
   string CASE_NAMES [$] = '{"clean", "decodable", "fallback", "paired", "same_step", "saturate", "unit1_t0", "unit1_t4", "weight6",
                                "weight8", "light6", "light10", "ingest_merge"};
@@ -1532,7 +1787,13 @@ module flip_decoder_tb;
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
-      "stalls": test_stalls();
+      "stalls": begin
+        test_stalls();
+        if (!seed_given) begin
+          second_pass();
+          test_stalls();
+        end
+      end
       "flush": test_flush();
       "core_reset": begin
         test_core_reset(0);
@@ -1550,6 +1811,7 @@ module flip_decoder_tb;
       "framing": test_framing();
       "merge": test_merge();
       "boundary": test_boundary();
+      "corrected_bits": test_corrected_bits();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -1557,7 +1819,8 @@ module flip_decoder_tb;
   initial begin
     realtime limit;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    seed_given = $value$plusargs("seed=%d", seed);
+    if (!seed_given) seed = 1;
     seed_sources(seed);
     apb_idle_bus();
     $timeformat(-9, 1, " ns", 0);
