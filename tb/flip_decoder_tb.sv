`timescale 1ns/1ps

module flip_decoder_tb;

  import fd_code_pkg::*;
  import fd_model_pkg::*;

  localparam int UNITS = fd_pkg::UNITS;
  localparam logic [31:0] ID_VALUE = 32'h464c_0000 + 32'(UNITS);
  localparam logic [31:0] UNIT_MASK = 32'((64'd1 << (3 * UNITS)) - 1);
  localparam logic [31:0] FALLBACK_MASK = 32'h0000_03ff;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_UNIT = 8'h04;
  localparam logic [7:0] REG_FALLBACK = 8'h08;
  localparam logic [7:0] REG_CONFIG = 8'h0c;
  localparam logic [7:0] REG_RETIRED = 8'h10;
  localparam logic [7:0] REG_FALLBACKS = 8'h14;
  localparam logic [7:0] REG_FLIPS = 8'h18;
  localparam logic [7:0] REG_INGEST_STALLS = 8'h28;
  localparam logic [7:0] REG_RETIRE_STALLS = 8'h2c;
  localparam logic [7:0] REG_FRAMING = 8'h30;
  localparam logic [7:0] REG_CORRECTED = 8'h34;

  localparam realtime SNAPSHOT_AGE_NS = 250.0;    // loop round trip with margin
  localparam realtime CONFIG_SETTLE_NS = 400.0;

  typedef struct packed {
    bit corrected;                      // CORRECTED_BITS, else POSITIONS_RETIRED
    bit ordered;                        // takes part in the order check
    logic [31:0] value;
    int low;                            // positions retired, as far as the bench knows
    int high;
  } snapshot_read_t;

  typedef struct packed {
    logic [7:0] gap;                    // idle source cycles before the word
    logic [5:0] column;
    logic last;
    logic [63:0] data;
    logic [63:0] codeword;
  } word_t;

  function automatic logic [31:0] unit_default();
    logic [31:0] value;
    value = '0;
    value[2:0] = fd_pkg::UNIT1_THRESHOLD_DEFAULT;
    for (int k = 2; k <= UNITS; k++) value[3 * k - 1 -: 3] = fd_pkg::UNIT_THRESHOLD_DEFAULT;
    return value;
  endfunction

  localparam logic [31:0] UNIT_DEFAULT = unit_default();
  localparam logic [31:0] FALLBACK_DEFAULT = 32'(fd_pkg::FALLBACK_THRESHOLD_DEFAULT);

  // RUN OPTIONS
  string test_name = "workload";
  int seed = 1;
  bit seed_given = 0;
  real core_period = 1.0;
  real pclk_phase = 2.35;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ingest_valid = 1'b0;
  logic ingest_ready;
  logic [63:0] ingest_data = '0;
  logic ingest_last = 1'b0;
  logic retire_valid;
  logic retire_ready = 1'b0;
  logic [63:0] retire_data;
  logic retire_last;
  logic [9:0] retire_weight;
  logic fallback;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  flip_decoder dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_data   (ingest_data),
    .ingest_last   (ingest_last),
    .retire_valid  (retire_valid),
    .retire_ready  (retire_ready),
    .retire_data   (retire_data),
    .retire_last   (retire_last),
    .retire_weight (retire_weight),
    .fallback      (fallback),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ERRORS
  int error_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= 40) $display("ERROR %0t: %s", $realtime, text);
    if (error_count == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    $display("RESULT test %s seed %0d units %0d errors %0d at %0.1f ns", test_name, seed, UNITS, error_count, $realtime);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // RANDOM SOURCES
  fd_random data_random = new(64'd1);
  fd_random source_random = new(64'd2);
  fd_random sink_random = new(64'd3);
  fd_random bus_random = new(64'd4);
  fd_encoder encoder = new();

  // CORE SIDE STATE
  bit checks_on = 0;
  int core_cycle = 0;
  int release_cycles = 0;
  int reset_cycles = 0;
  word_t source_queue [$];
  word_t presented = '0;
  bit presenting = 0;
  bit source_enable = 1;
  int source_gap_permille = 0;
  int source_pause_max = 1;
  int source_pause = 0;
  int sink_drop_permille = 0;
  int sink_pause_max = 1;
  int sink_pause = 0;
  int stall_period = 0;                 // sink and source each skip one cycle in every stall_period
  bit sink_enable = 1;
  int idle_cycles = 0;
  int open_cycles = 0;
  bit pulse_due = 0;
  bit last_moved_in_reset = 0;  // a retire_last beat moved on the rising edge after the last falling edge, in a core reset
  bit retire_held = 0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [9:0] held_weight = '0;
  int error_pattern_column [$];
  int error_pattern_bit [$];
  int freeze_beat = -1;                 // drop retire_ready on this beat of each position
  int freeze_hold = 0;
  int freeze_position = -1;
  bit freeze_armed = 0;
  int freeze_points [$];                // next column for the ingest at each freeze

  // what the ports saw since the last core reset (one epoch)
  word_t epoch_words [$];
  logic [63:0] out_data [$];
  bit out_last [$];
  logic [9:0] out_weight [$];
  bit out_fallback [$];
  int ingest_cycle [$];
  int retire_cycle [$];
  int beat_cycle [$];
  bit track_aligned = 0;
  int track_column = 0;
  bit track_misframed = 0;              // the position in progress has counted its framing error
  int track_words = 0;
  int count_positions = 0;
  int count_fallbacks = 0;
  int count_ingest_stalls_all = 0;
  int count_ingest_stalls_late = 0;
  int count_retire_stalls = 0;
  int count_framing = 0;
  bit epoch_checked = 0;
  int trigger_column = -1;
  int trigger_min_words = 0;
  bit trigger_hit = 0;

  // configuration as the bench expects the core to use it
  int schedule_slot [$];
  logic [11:0] schedule_unit [$];
  logic [9:0] schedule_fallback [$];
  logic [31:0] reg_unit = '0;
  logic [31:0] reg_fallback = '0;
  logic [31:0] config_position = '0;
  bit config_restart = 0;

  // counter reads
  realtime history_time [$];
  int history_positions [$];
  int history_fallbacks [$];
  int history_ingest_late [$];
  int history_retire [$];
  int history_framing [$];
  logic [31:0] last_flips [5];
  snapshot_read_t snapshot_reads [$];   // POSITIONS_RETIRED and CORRECTED_BITS, checked against the model
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  realtime apb_release_time = 0.0;
  bit core_in_reset = 1;
  bit apb_in_reset = 1;

  // EPOCH BOOKKEEPING
  function automatic void start_epoch();
    epoch_words.delete();
    out_data.delete();
    out_last.delete();
    out_weight.delete();
    out_fallback.delete();
    ingest_cycle.delete();
    retire_cycle.delete();
    beat_cycle.delete();
    track_aligned = 0;
    track_column = 0;
    track_misframed = 0;
    track_words = 0;
    count_positions = 0;
    count_fallbacks = 0;
    count_ingest_stalls_all = 0;
    count_ingest_stalls_late = 0;
    count_retire_stalls = 0;
    count_framing = 0;
    epoch_checked = 0;
    history_time.delete();
    history_positions.delete();
    history_fallbacks.delete();
    history_ingest_late.delete();
    history_retire.delete();
    history_framing.delete();
    foreach (last_flips[k]) last_flips[k] = '0;
    if (snapshot_reads.size() > 0) report_error($sformatf("%0d counter reads left unchecked", snapshot_reads.size()));
    snapshot_reads.delete();
    schedule_slot.delete();
    schedule_unit.delete();
    schedule_fallback.delete();
    schedule_slot.push_back(0);
    schedule_unit.push_back(reg_unit[11:0] & UNIT_MASK[11:0]);
    schedule_fallback.push_back(reg_fallback[9:0]);
    config_position = '0;
    config_restart = 0;
  endfunction

  // After a core reset in traffic, slot 0 can start before the loop has brought a copy, so
  // the copy may take effect at position 1. Slot 0 decides nothing, so the model is the same.
  function automatic bit config_position_matches(input logic [31:0] value);
    if (config_restart && config_position == 0 && value == 1) begin
      config_position = 1;
      config_restart = 0;
    end
    return value === config_position;
  endfunction

  function automatic void accept_word(input word_t word);
    epoch_words.push_back(word);
    if (!track_aligned) begin
      if (word.last) track_aligned = 1;
    end else begin
      if (word.last != (track_column == 63)) begin
        if (!track_misframed) count_framing++;
        track_misframed = 1;
      end
      if (track_column == 63) track_misframed = 0;
      if (track_column == 0) ingest_cycle.push_back(core_cycle);
      track_column = (track_column + 1) % 64;
      track_words++;
    end
    if (trigger_column >= 0 && epoch_words.size() >= trigger_min_words && int'(word.column) == trigger_column) begin
      trigger_hit = 1;
      trigger_column = -1;
    end
  endfunction

  // CORE SIDE DRIVER AND MONITOR
  // Everything happens at the falling edge: outputs are stable there, and inputs set
  // there are taken at the next rising edge, so a transfer is known half a cycle early.
  always @(negedge core_clk) begin
    bit in_reset;
    bit pulse_now;
    core_cycle++;
    in_reset = (core_rst_n !== 1'b1);
    if (in_reset) release_cycles = 0;
    else if (release_cycles < 1_000_000) release_cycles++;
    if (!in_reset) reset_cycles = 0;
    else if (reset_cycles < 1_000_000) reset_cycles++;

    // handshakes low in reset, from the second rising edge after core_rst_n falls (the registers
    // clear on the third), and for three cycles after the release
    if (checks_on && ((in_reset && (reset_cycles >= 3 || scan_mode)) || (!in_reset && release_cycles <= 3 && !scan_mode))) begin
      if (ingest_ready !== 1'b0) report_error($sformatf("ingest_ready is %b in core reset (release cycle %0d)", ingest_ready, release_cycles));
      if (retire_valid !== 1'b0) report_error($sformatf("retire_valid is %b in core reset (release cycle %0d)", retire_valid, release_cycles));
      // A retire_last beat that moves on the second rising edge after core_rst_n falls leaves whole, so
      // its fallback pulse may follow until the third.
      if (fallback !== 1'b0 && !(in_reset && reset_cycles == 3 && last_moved_in_reset))
        report_error($sformatf("fallback is %b in core reset (release cycle %0d)", fallback, release_cycles));
    end

    // fallback pulse
    if (checks_on && !in_reset) begin
      if (pulse_due) begin
        if ($isunknown(fallback)) report_error("fallback unknown after a last beat");
        out_fallback.push_back(fallback === 1'b1);
        if (fallback === 1'b1) count_fallbacks++;
      end else if (fallback !== 1'b0) begin
        report_error($sformatf("fallback is %b outside the cycle after a last beat", fallback));
      end
    end
    pulse_now = pulse_due;
    pulse_due = 0;

    // retire port
    if (checks_on && !in_reset) begin
      if (retire_held) begin
        if (retire_valid !== 1'b1)
          report_error("retire_valid fell while a beat was waiting for retire_ready");
        else if (retire_data !== held_data || retire_last !== held_last || retire_weight !== held_weight)
          report_error("retire beat changed while waiting for retire_ready");
      end
      if (retire_valid === 1'b1) begin
        if ($isunknown({retire_data, retire_last, retire_weight}))
          report_error("retire beat has unknown bits");
        if (retire_last === 1'b0 && retire_weight !== 10'd0)
          report_error($sformatf("retire_weight is %0d on a beat without retire_last", retire_weight));
      end else if (retire_valid !== 1'b0) begin
        report_error("retire_valid unknown");
      end else if (retire_last !== 1'b0 || retire_weight !== 10'd0) begin
        report_error($sformatf("retire_last %b and retire_weight %0d while retire_valid is low", retire_last, retire_weight));
      end
    end

    // The output FIFO is cleared a few cycles into a reset.
    if (checks_on && in_reset && reset_cycles > 6 && (retire_last !== 1'b0 || retire_weight !== 10'd0))
      report_error($sformatf("retire_last %b and retire_weight %0d in core reset", retire_last, retire_weight));
    retire_held = 0;
    if (sink_pause > 0) begin
      sink_pause--;
    end else if (freeze_beat >= 0 && retire_valid === 1'b1 && out_data.size() % 64 == freeze_beat
                 && out_data.size() / 64 != freeze_position) begin
      sink_pause = freeze_hold;
      freeze_position = out_data.size() / 64;
      freeze_armed = 1;
    end else if (sink_drop_permille > 0 && sink_random.chance(sink_drop_permille)) begin
      sink_pause = 1 + sink_random.below(sink_pause_max);
    end else if (sink_drop_permille > 0 && pulse_now && sink_random.chance(300)) begin
      sink_pause = 1;
    end
    retire_ready = sink_enable && (sink_pause == 0) && !(stall_period > 0 && core_cycle % stall_period == 0);
    last_moved_in_reset = in_reset && !scan_mode && retire_valid === 1'b1 && retire_ready && retire_last === 1'b1;
    if (checks_on && !in_reset && retire_valid === 1'b1) begin
      if (retire_ready) begin
        out_data.push_back(retire_data);
        out_last.push_back(retire_last === 1'b1);
        out_weight.push_back(retire_weight);
        beat_cycle.push_back(core_cycle);
        if (retire_last === 1'b1) begin
          pulse_due = 1;
          count_positions++;
          retire_cycle.push_back(core_cycle);
        end
      end else begin
        count_retire_stalls++;
        retire_held = 1;
        held_data = retire_data;
        held_last = retire_last;
        held_weight = retire_weight;
      end
    end

    // ingest port
    if (!presenting) begin
      if (source_pause > 0) begin
        source_pause--;
      end else if (source_gap_permille > 0 && source_random.chance(source_gap_permille)) begin
        source_pause = source_random.below(source_pause_max);
      end else if (source_enable && source_queue.size() > 0 && source_queue[0].gap > 0) begin
        source_pause = int'(source_queue[0].gap) - 1;
        source_queue[0].gap = '0;
      end else if (source_enable && source_queue.size() > 0 && !(stall_period > 0 && core_cycle % stall_period == stall_period / 2)) begin
        presented = source_queue.pop_front();
        presenting = 1;
      end
    end
    ingest_valid = presenting;
    ingest_data = presenting ? presented.data : source_random.next();
    ingest_last = presenting ? presented.last : source_random.chance(500);
    if (checks_on && !in_reset && $isunknown(ingest_ready)) report_error("ingest_ready unknown");
    if (presenting && !in_reset && ingest_ready === 1'b1) begin
      accept_word(presented);
      presenting = 0;
    end else if (presenting && !in_reset) begin
      count_ingest_stalls_all++;
      if (release_cycles > 8) count_ingest_stalls_late++;

      // The input FIFO is full, so the ingest's next column is 4 behind the bench's count.
      if (freeze_armed && track_aligned) begin
        freeze_points.push_back((track_column + 60) % 64);
        freeze_armed = 0;
      end
    end

    // an idle source and an open sink leave the input FIFO empty
    idle_cycles = ingest_valid ? 0 : idle_cycles + 1;
    open_cycles = retire_ready ? open_cycles + 1 : 0;
    if (checks_on && !in_reset && release_cycles > 24 && idle_cycles > 24 && open_cycles > 24 && ingest_ready !== 1'b1)
      report_error("ingest_ready low while the source is idle and retire_ready is high");
  end

  // APB SIDE MONITOR
  int apb_release_cycles = 0;
  int apb_reset_cycles = 0;

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_release_cycles = 0;
      if (apb_reset_cycles < 1_000_000) apb_reset_cycles++;
      if (checks_on && (apb_reset_cycles >= 3 || scan_mode) && pready !== 1'b0)
        report_error($sformatf("pready is %b in APB reset", pready));
    end else begin
      apb_reset_cycles = 0;
      apb_release_cycles++;
      if (checks_on && apb_release_cycles <= 3 && !scan_mode && pready !== 1'b0)
        report_error($sformatf("pready is %b %0d cycles after the APB reset released", pready, apb_release_cycles));
      if (checks_on && apb_release_cycles >= 6 && pready !== 1'b1)
        report_error($sformatf("pready is %b outside APB reset", pready));
    end

    // counter history for reads taken while counting
    history_time.push_back($realtime);
    history_positions.push_back(count_positions);
    history_fallbacks.push_back(count_fallbacks);
    history_ingest_late.push_back(count_ingest_stalls_late);
    history_retire.push_back(count_retire_stalls);
    history_framing.push_back(count_framing);
    if (history_time.size() > 64) begin
      void'(history_time.pop_front());
      void'(history_positions.pop_front());
      void'(history_fallbacks.pop_front());
      void'(history_ingest_late.pop_front());
      void'(history_retire.pop_front());
      void'(history_framing.pop_front());
    end
  end

  // AMBA recommends pslverr low whenever it is not sampled. The bus is looked at just
  // before the rising edge, where the phase of the transfer is settled.
  always @(negedge pclk) begin
    #4.5;
    if (checks_on && presetn === 1'b1 && !(psel === 1'b1 && penable === 1'b1) && pslverr !== 1'b0)
      report_error($sformatf("pslverr is %b outside an access phase", pslverr));
  end

  // APB MASTER
  realtime apb_end_time = -1.0;

  task automatic apb_idle_bus();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = bus_random.chance(500);
    paddr = 8'(bus_random.next());
    pwdata = 32'(bus_random.next());
  endtask

  // The setup phase starts at the next falling edge of pclk, or at once when the
  // previous transfer ended at this very edge (back to back).
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    if ($realtime != apb_end_time) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'(bus_random.next());
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #4.5;
      if (pready === 1'b1) break;
      if (pready !== 1'b0) report_error("pready unknown in an access phase");
      waits++;
      if (waits > 8) begin
        report_error($sformatf("pready stayed low for %0d cycles at offset 0x%02h", waits, address));
        break;
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr)) report_error($sformatf("pslverr unknown at offset 0x%02h", address));
    if (!write && $isunknown(prdata)) report_error($sformatf("prdata unknown at offset 0x%02h", address));
    @(negedge pclk);
    apb_idle_bus();
    apb_end_time = $realtime;
  endtask

  // Idle bus with psel low, holding an address and write data that no transfer uses
  task automatic park_bus(input logic [7:0] address, input logic [31:0] data, input int cycles);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    repeat (cycles) @(negedge pclk);
  endtask

  // Inside the map an address selects the word at address & 0xfc.
  function automatic bit register_exists(input logic [7:0] address);
    return address <= REG_CORRECTED;
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    return register_exists(address) && ((address & 8'hfc) == REG_UNIT || (address & 8'hfc) == REG_FALLBACK);
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    bit expect_error;
    expect_error = !register_writable(address);
    apb_transfer(1'b1, address, value, unused, error);
    if (error !== expect_error)
      report_error($sformatf("pslverr %b on a write to 0x%02h, expected %b", error, address, expect_error));
    if ((address & 8'hfc) == REG_UNIT) reg_unit = value & UNIT_MASK;
    if ((address & 8'hfc) == REG_FALLBACK) reg_fallback = value & FALLBACK_MASK;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic error;
    bit expect_error;
    expect_error = !register_exists(address);
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error !== expect_error)
      report_error($sformatf("pslverr %b on a read of 0x%02h, expected %b", error, address, expect_error));
    if (expect_error && value !== 32'h0)
      report_error($sformatf("read of unused offset 0x%02h gave 0x%08h", address, value));
  endtask

  // Counters are a snapshot up to one loop round trip old, so a value read while they
  // count must lie between the bench's count a round trip ago and its count now.
  function automatic int history_floor(input int which, input realtime when);
    int value;
    value = 0;
    foreach (history_time[i]) begin
      if (history_time[i] <= when - SNAPSHOT_AGE_NS) begin
        case (which)
          0: value = history_positions[i];
          1: value = history_fallbacks[i];
          2: value = history_ingest_late[i];
          3: value = history_retire[i];
          default: value = history_framing[i];
        endcase
      end
    end
    return value;
  endfunction

  // CORRECTED_BITS read while counting must be the model's sum over the first k positions, for a k
  // that POSITIONS_RETIRED allowed at the time. Snapshots only move forward, so the k of the reads
  // of both counters, taken in order, must never go back.
  function automatic void check_snapshot_reads(input fd_model model, input string label);
    int reached;
    int reads;
    reached = 0;
    reads = 0;
    foreach (snapshot_reads[i]) begin
      snapshot_read_t read;
      int first;
      int last;
      read = snapshot_reads[i];
      first = int'(read.value);
      last = first;
      if (read.corrected) begin
        model.corrected_span(read.value, read.low, read.high, first, last);
        reads++;
      end
      if (first < 0) begin
        report_error($sformatf("%s: CORRECTED_BITS reads %0d, which the model gives after none of positions %0d to %0d",
                               label, read.value, read.low, read.high));
      end else if (read.ordered) begin
        if (last < reached)
          report_error($sformatf("%s: %s reads %0d, which is %0d positions, after a read that showed %0d",
                                 label, read.corrected ? "CORRECTED_BITS" : "POSITIONS_RETIRED", read.value, last, reached));
        if (first > reached) reached = first;
      end
    end
    if (reads > 0) $display("INFO %s: %0d reads of CORRECTED_BITS while counting", label, reads);
    snapshot_reads.delete();
  endfunction

  task automatic check_counter_bounds(input logic [7:0] address, input logic [31:0] value, input realtime when);
    int low;
    int high;
    string name;
    case (address)
      REG_RETIRED: begin
        name = "POSITIONS_RETIRED";
        low = history_floor(0, when);
        high = count_positions + 1;
        snapshot_reads.push_back('{corrected: 0, ordered: 1, value: value, low: low, high: high});
      end
      REG_CORRECTED: begin
        snapshot_reads.push_back('{corrected: 1, ordered: 1, value: value, low: history_floor(0, when), high: count_positions});
        return;
      end
      REG_FALLBACKS: begin name = "FALLBACKS"; low = history_floor(1, when); high = count_fallbacks + 1; end
      REG_INGEST_STALLS: begin name = "INGEST_STALLS"; low = history_floor(2, when); high = count_ingest_stalls_all; end
      REG_RETIRE_STALLS: begin name = "RETIRE_STALLS"; low = history_floor(3, when); high = count_retire_stalls; end
      REG_FRAMING: begin name = "FRAMING_ERRORS"; low = history_floor(4, when); high = count_framing; end
      default: begin
        int unit;
        unit = (int'(address) - int'(REG_FLIPS)) / 4 + 1;
        name = $sformatf("FLIPS_UNIT%0d", unit);
        if (unit > UNITS) begin
          if (value !== 32'h0) report_error($sformatf("%s of an absent unit reads %0d", name, value));
        end else begin
          if (value < last_flips[unit]) report_error($sformatf("%s went down from %0d to %0d", name, last_flips[unit], value));
          last_flips[unit] = value;
        end
        return;
      end
    endcase
    if (int'(value) < low || int'(value) > high)
      report_error($sformatf("%s reads %0d while counting, expected %0d to %0d", name, value, low, high));
  endtask

  // Counters read while counting are held to bounds, everything else to its value.
  task automatic read_check(input logic [7:0] address);
    logic [31:0] value;
    realtime when;
    read_register(address, value);
    when = $realtime;
    if (!register_exists(address)) return;
    address &= 8'hfc;
    case (address)
      REG_ID: if (value !== ID_VALUE) report_error($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
      REG_UNIT: if (value !== reg_unit) report_error($sformatf("UNIT_THRESHOLD reads 0x%08h, expected 0x%08h", value, reg_unit));
      REG_FALLBACK: if (value !== reg_fallback) report_error($sformatf("FALLBACK_THRESHOLD reads 0x%08h, expected 0x%08h", value, reg_fallback));
      REG_CONFIG: begin
        if (!core_in_reset && when > core_release_time + 300.0 && when > apb_release_time + 300.0 && !config_position_matches(value))
          report_error($sformatf("CONFIG_POSITION reads %0d, expected %0d", value, config_position));
      end
      default: begin
        if (core_in_reset) begin
          if (when > core_reset_time + 60.0 && value !== 32'h0)
            report_error($sformatf("counter 0x%02h reads %0d during core reset", address, value));
        end else if (when > apb_release_time + 300.0 && when > core_reset_time + 100.0) begin
          check_counter_bounds(address, value, when);
        end
      end
    endcase
  endtask

  task automatic read_checks(input logic [7:0] addresses [$]);
    foreach (addresses[i]) read_check(addresses[i]);
  endtask

  // POSITIONS_RETIRED is read just before and just after CORRECTED_BITS, so that a count taken from
  // another snapshot shows up in the order check.
  task automatic read_all_counters();
    read_checks('{REG_RETIRED, REG_CORRECTED, REG_RETIRED, REG_FALLBACKS, 8'h18, 8'h1c, 8'h20, 8'h24,
                  REG_INGEST_STALLS, REG_RETIRE_STALLS, REG_FRAMING});
  endtask

  // CONFIGURATION CHANGES
  // A change takes effect at a slot start. CONFIG_POSITION tells which, and the model
  // uses the new copy from that slot on.
  task automatic change_config(input logic [7:0] address, input logic [31:0] value);
    write_register(address, value);
    wait_config_change($sformatf("write to 0x%02h", address));
  endtask

  // STIMULUS
  function automatic void queue_alignment();
    word_t word = '0;
    word.column = 6'd63;
    word.last = 1'b1;
    word.data = data_random.next();
    word.codeword = word.data;
    source_queue.push_back(word);
  endfunction

  function automatic void queue_positions(input int count, input int min_errors, input int max_errors);
    for (int p = 0; p < count; p++) begin
      logic [63:0] error_mask [64];
      int errors;
      encoder.next_position(data_random);
      foreach (error_mask[c]) error_mask[c] = '0;
      errors = min_errors + data_random.below(max_errors - min_errors + 1);
      for (int e = 0; e < errors; e++) begin
        int column;
        int bit_index;
        column = data_random.below(64);
        bit_index = data_random.below(64);
        error_mask[column][bit_index] = 1'b1;
      end
      foreach (error_pattern_column[i]) error_mask[error_pattern_column[i]][error_pattern_bit[i]] ^= 1'b1;
      for (int c = 0; c < 64; c++) begin
        word_t word = '0;
        word.column = 6'(c);
        word.last = (c == 63);
        word.data = encoder.codeword[c] ^ error_mask[c];
        word.codeword = encoder.codeword[c];
        source_queue.push_back(word);
      end
    end
  endfunction

  // RESETS
  task automatic core_edge_quarter();
    @(posedge core_clk);
    #(core_period * 0.25);
  endtask

  // Outside scan mode a core_clk output changes only after a core_clk edge, also at a reset.
  task automatic assert_core_reset();
    logic [2:0] outputs_before;
    core_edge_quarter();
    outputs_before = {ingest_ready, retire_valid, fallback};
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_time = $realtime;
    #0.01;
    if (!scan_mode && {ingest_ready, retire_valid, fallback} !== outputs_before)
      report_error($sformatf("handshake outputs moved at once with core_rst_n (%b to %b)", outputs_before,
                             {ingest_ready, retire_valid, fallback}));
  endtask

  task automatic release_core_reset();
    core_edge_quarter();
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_release_time = $realtime;
  endtask

  task automatic assert_apb_reset();
    logic ready_before;
    @(posedge pclk);
    #2.5;
    ready_before = pready;
    presetn = 1'b0;
    apb_in_reset = 1;
    #0.01;
    if (!scan_mode && pready !== ready_before) report_error("pready moved at once with presetn");
    reg_unit = UNIT_DEFAULT;
    reg_fallback = FALLBACK_DEFAULT;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    apb_in_reset = 0;
    apb_release_time = $realtime;
  endtask

  task automatic reset_all();
    fork
      assert_core_reset();
      assert_apb_reset();
    join
    #100.0;
    release_apb_reset();
    release_core_reset();
    start_epoch();
  endtask

  // Core reset with the source running, reading registers while it lasts
  task automatic core_reset_in_traffic(input realtime hold_ns, input bit check_bus);
    realtime start;
    assert_core_reset();
    start = $realtime;
    if (!epoch_checked) check_epoch(0, "before core reset");
    if (check_bus) begin
      read_check(REG_ID);
      read_check(REG_UNIT);
      read_check(REG_FALLBACK);
      if ($realtime - start < 70.0) #(70.0 - ($realtime - start));
      read_all_counters();
    end
    if ($realtime - start < hold_ns) #(hold_ns - ($realtime - start));
    release_core_reset();
    start_epoch();
    config_restart = 1;
  endtask

  // MODEL COMPARISON
  fd_model last_model;

  function automatic void check_epoch(input bit complete, input string label);
    fd_model model;
    int beats;
    int mismatches;
    model = new(UNITS);
    foreach (schedule_slot[i]) model.set_config(schedule_slot[i], schedule_unit[i], schedule_fallback[i]);
    foreach (epoch_words[i]) model.take(epoch_words[i].data, epoch_words[i].last);
    last_model = model;
    epoch_checked = 1;
    check_snapshot_reads(model, label);

    beats = model.beat_data.size();
    if (complete && out_data.size() != beats)
      report_error($sformatf("%s: %0d beats retired, model gives %0d", label, out_data.size(), beats));
    if (!complete && out_data.size() > beats)
      report_error($sformatf("%s: %0d beats retired, more than the %0d the model gives", label, out_data.size(), beats));
    if (!complete && sink_drop_permille == 0 && out_data.size() < model.words_taken - 64 * UNITS - 48)
      report_error($sformatf("%s: only %0d beats retired after %0d words", label, out_data.size(), model.words_taken));

    mismatches = 0;
    for (int i = 0; i < out_data.size() && i < beats; i++) begin
      if (out_data[i] !== model.beat_data[i] || out_last[i] != model.beat_last[i] || out_weight[i] !== model.beat_weight[i]) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("%s: position %0d beat %0d is %016h last %0d weight %0d, model %016h last %0d weight %0d",
                                 label, i / 64, i % 64, out_data[i], out_last[i], out_weight[i],
                                 model.beat_data[i], model.beat_last[i], model.beat_weight[i]));
      end
    end
    if (mismatches > 4) report_error($sformatf("%s: %0d beats differ from the model", label, mismatches));

    for (int p = 0; p < out_fallback.size() && p < model.position_fallback.size(); p++)
      if (out_fallback[p] != model.position_fallback[p])
        report_error($sformatf("%s: position %0d fallback pulse %0d, model %0d (weight %0d)",
                               label, p, out_fallback[p], model.position_fallback[p], model.position_weight[p]));
    if (complete && out_fallback.size() != model.positions_retired)
      report_error($sformatf("%s: %0d fallback slots seen for %0d positions", label, out_fallback.size(), model.positions_retired));
    if (!complete && out_fallback.size() + 1 < count_positions)
      report_error($sformatf("%s: %0d fallback slots seen for %0d positions", label, out_fallback.size(), count_positions));
    $display("INFO %s: %0d words, %0d beats checked, %0d positions, %0d fallbacks, flips %0d/%0d/%0d/%0d, stalls %0d/%0d",
             label, epoch_words.size(), out_data.size(), model.positions_retired, model.fallbacks,
             model.flips[1], model.flips[2], model.flips[3], model.flips[4], count_ingest_stalls_all, count_retire_stalls);
  endfunction

  // Exact counter values, once the core is idle and the loop has copied them
  task automatic check_counters_exact(input string label);
    logic [31:0] value;
    #(CONFIG_SETTLE_NS);
    read_register(REG_RETIRED, value);
    if (value !== 32'(last_model.positions_retired))
      report_error($sformatf("%s: POSITIONS_RETIRED %0d, expected %0d", label, value, last_model.positions_retired));
    read_register(REG_FALLBACKS, value);
    if (value !== 32'(last_model.fallbacks))
      report_error($sformatf("%s: FALLBACKS %0d, expected %0d", label, value, last_model.fallbacks));
    for (int k = 1; k <= 4; k++) begin
      logic [31:0] expected;
      read_register(8'(int'(REG_FLIPS) + 4 * (k - 1)), value);
      expected = (k <= UNITS) ? 32'(last_model.flips[k]) : 32'h0;
      if (value !== expected) report_error($sformatf("%s: FLIPS_UNIT%0d %0d, expected %0d", label, k, value, expected));
    end
    read_register(REG_INGEST_STALLS, value);
    if (int'(value) < count_ingest_stalls_late || int'(value) > count_ingest_stalls_all)
      report_error($sformatf("%s: INGEST_STALLS %0d, expected %0d to %0d", label, value, count_ingest_stalls_late, count_ingest_stalls_all));
    read_register(REG_RETIRE_STALLS, value);
    if (value !== 32'(count_retire_stalls))
      report_error($sformatf("%s: RETIRE_STALLS %0d, expected %0d", label, value, count_retire_stalls));
    read_register(REG_FRAMING, value);
    if (value !== 32'(last_model.framing_errors))
      report_error($sformatf("%s: FRAMING_ERRORS %0d, expected %0d", label, value, last_model.framing_errors));
    read_register(REG_CORRECTED, value);
    if (value !== last_model.corrected_bits)
      report_error($sformatf("%s: CORRECTED_BITS %0d, expected %0d", label, value, last_model.corrected_bits));
    read_register(REG_CONFIG, value);
    if (!config_position_matches(value))
      report_error($sformatf("%s: CONFIG_POSITION %0d, expected %0d", label, value, config_position));
  endtask

  // Every whole position but the last UNITS must retire once the source is empty.
  task automatic drain(input string label);
    int expected;
    int seen;
    int quiet;
    quiet = 0;
    wait (source_queue.size() == 0 && !presenting);
    expected = ((track_words / 64) > UNITS) ? 64 * ((track_words / 64) - UNITS) : 0;
    seen = out_data.size();
    while (out_data.size() < expected) begin
      repeat (200) @(negedge core_clk);
      if (out_data.size() == seen) quiet++;
      else quiet = 0;
      seen = out_data.size();
      if (quiet >= 10) begin
        report_error($sformatf("%s: retire stopped at %0d of %0d beats", label, out_data.size(), expected));
        break;
      end
    end
    repeat (300) @(negedge core_clk);
    if (out_data.size() != expected)
      report_error($sformatf("%s: %0d beats after the drain, expected %0d", label, out_data.size(), expected));
  endtask

  task automatic finish_epoch(input string label);
    drain(label);
    check_epoch(1, label);
    check_counters_exact(label);
  endtask

  // CONFIGURATION HELPERS
  function automatic logic [31:0] random_unit_value(input int low, input int high);
    logic [31:0] value;
    value = 32'(bus_random.next()) & ~UNIT_MASK;
    for (int k = 1; k <= UNITS; k++) value[3 * k - 1 -: 3] = 3'(low + bus_random.below(high - low + 1));
    return value;
  endfunction

  task automatic write_random_config(input int low, input int high, input int fallback_base, input int fallback_range);
    logic [31:0] unit_value;
    logic [31:0] fallback_value;
    unit_value = random_unit_value(low, high);
    fallback_value = 32'(fallback_base + bus_random.below(fallback_range));
    write_config(unit_value, fallback_value);
  endtask

  task automatic write_config(input logic [31:0] unit_value, input logic [31:0] fallback_value);
    write_register(REG_UNIT, unit_value);
    write_register(REG_FALLBACK, fallback_value);
    #(CONFIG_SETTLE_NS);
    schedule_unit[0] = reg_unit[11:0];
    schedule_fallback[0] = reg_fallback[9:0];
  endtask

  // WORKLOAD TEST
  task automatic test_workload();
    int positions;
    int first;
    int last;
    real ingest_rate;
    real retire_rate;
    realtime steady_start;
    realtime steady_end;
    positions = 64;
    reset_all();
    #(CONFIG_SETTLE_NS);
    read_check(REG_ID);
    read_check(REG_UNIT);
    read_check(REG_FALLBACK);
    queue_alignment();
    queue_positions(positions, 0, 4);
    queue_positions(UNITS, 0, 0);
    wait (ingest_cycle.size() >= 3);
    steady_start = $realtime;
    wait (source_queue.size() == 0);
    steady_end = $realtime;
    finish_epoch("workload");

    // steady state, without the first positions and the drain
    first = 2;
    last = ingest_cycle.size() - 1;
    ingest_rate = real'(ingest_cycle[last] - ingest_cycle[first]) / real'(last - first);
    first = 1;
    last = retire_cycle.size() - 1;
    retire_rate = (last > first) ? real'(retire_cycle[last] - retire_cycle[first]) / real'(last - first) : 0.0;
    $display("FIGURE ingest_cycles_per_position %0.2f", ingest_rate);
    $display("FIGURE retire_cycles_per_position %0.2f", retire_rate);
    $display("FIGURE workload_start_ns %0.1f", steady_start);
    $display("FIGURE workload_end_ns %0.1f", steady_end);
    if (ingest_rate > 64.0 || ingest_rate < 63.99)
      report_error($sformatf("ingest takes %0.2f cycles per position, expected 64", ingest_rate));
    if (retire_rate > 64.0 || retire_rate < 63.99)
      report_error($sformatf("retire takes %0.2f cycles per position, expected 64", retire_rate));
    report_decoding();
  endtask

  // Positions that came out equal to the codeword sent, for information
  function automatic void report_decoding();
    int first_word;
    int good;
    int total;
    first_word = -1;
    foreach (epoch_words[i]) if (first_word < 0 && epoch_words[i].last) first_word = i + 1;
    good = 0;
    total = out_data.size() / 64;
    for (int p = 0; p < total; p++) begin
      bit same;
      same = 1;
      for (int c = 0; c < 64; c++)
        if (out_data[p * 64 + c] !== epoch_words[first_word + p * 64 + c].codeword) same = 0;
      good += same;
    end
    $display("INFO %0d of %0d retired positions equal the codeword sent", good, total);
  endfunction

  // STALLS TEST
  task automatic test_stalls();
    reset_all();
    write_random_config(0, 4, 0, 12);
    source_gap_permille = 100 + bus_random.below(300);
    source_pause_max = 1 + bus_random.below(8);
    sink_drop_permille = 50 + bus_random.below(200);
    sink_pause_max = 1 + bus_random.below(60);
    $display("INFO source gaps %0d/1000 up to %0d, sink drops %0d/1000 up to %0d",
             source_gap_permille, source_pause_max, sink_drop_permille, sink_pause_max);
    queue_alignment();
    queue_positions(32, 0, 8);
    queue_positions(UNITS, 0, 0);
    wait (track_words >= 8 * 64);
    change_config(REG_UNIT, random_unit_value(0, 3) ^ 32'h1);
    read_all_counters();
    finish_epoch("stalls");
  endtask

  // FLUSH TEST
  task automatic test_flush();
    int bursts [3];
    bursts = '{1, 4, 6};
    reset_all();
    write_random_config(1, 3, 0, 24);
    queue_alignment();
    foreach (bursts[b]) begin
      sink_drop_permille = (b == 2) ? 300 : 0;
      sink_pause_max = 20;
      queue_positions(bursts[b], 0, 6);
      queue_positions(UNITS, 0, 0);
      wait (source_queue.size() == 0 && !presenting);
      sink_drop_permille = 0;
      drain($sformatf("flush burst %0d", b));
      if (out_data.size() > 0 && !out_last[out_data.size() - 1])
        report_error("the drain did not end on retire_last");
    end
    check_epoch(1, "flush");
    check_counters_exact("flush");

    // the same in scan mode, where both resets come straight from the ports
    scan_mode = 1'b1;
    reset_all();
    write_random_config(1, 3, 0, 24);
    queue_alignment();
    queue_positions(3, 0, 6);
    queue_positions(UNITS, 0, 0);
    finish_epoch("flush in scan mode");
    scan_mode = 1'b0;
  endtask

  // CORE RESET TEST
  task automatic test_core_reset(input bit busy);
    int columns [4];
    int stalls;
    columns = '{0, 21, 56, 63};
    reset_all();
    write_random_config(1, 2, 0, 24);
    if (busy) begin
      source_gap_permille = 100;
      source_pause_max = 4;
      sink_drop_permille = 100;
      sink_pause_max = 50;
    end
    queue_alignment();
    queue_positions(4 * 8 + 9 + UNITS, 0, 5);
    foreach (columns[i]) begin
      trigger_hit = 0;
      trigger_min_words = (6 + i % 2) * 64;
      trigger_column = columns[i];
      wait (trigger_hit);
      $display("INFO core reset after ingest column %0d", columns[i]);
      core_reset_in_traffic(400.0 * core_period, 1);
      #(300.0 * core_period);
      read_check(REG_CONFIG);
      read_all_counters();
    end

    // the shortest reset, with the pipeline frozen behind a full output FIFO
    sink_enable = 0;
    stalls = count_ingest_stalls_all;
    wait (count_ingest_stalls_all > stalls + 20);
    core_reset_in_traffic(16.0 * core_period, 0);
    repeat (100) @(negedge core_clk);
    sink_enable = 1;
    finish_epoch("after the last core reset");
  endtask

  // APB RESET TEST
  task automatic test_apb_reset();
    logic [31:0] unit_value;
    int words_before;
    unit_value = random_unit_value(0, 3);
    if ((unit_value & UNIT_MASK) == UNIT_DEFAULT) unit_value ^= 32'h1;
    reset_all();
    write_config(unit_value, FALLBACK_DEFAULT + 32'd5);
    queue_alignment();
    queue_positions(14, 0, 5);
    wait (track_words >= 8 * 64);
    assert_apb_reset();
    words_before = track_words;
    #80.0;
    if (track_words - words_before < int'(70.0 / core_period))
      report_error($sformatf("only %0d words taken during the APB reset", track_words - words_before));
    release_apb_reset();
    read_check(REG_UNIT);
    read_check(REG_FALLBACK);
    read_check(REG_ID);
    wait_config_change("APB reset");
    #300.0;
    read_all_counters();

    // the loop still carries a write after the reset
    queue_positions(10, 0, 5);
    queue_positions(UNITS, 0, 0);
    change_config(REG_UNIT, unit_value);
    finish_epoch("apb_reset");

    // A core reset while the APB side is held in reset. The core starts on the defaults and not on
    // the last copy that the loop brought, and the defaults that arrive after the APB release
    // change nothing, so CONFIG_POSITION stays at the start.
    assert_core_reset();
    #50.0;
    release_core_reset();
    start_epoch();
    write_config(unit_value_of(4, 1, 1), 32'd1023);
    queue_alignment();
    queue_positions(6, 0, 5);
    wait (track_words >= 3 * 64);
    assert_apb_reset();
    #100.0;
    core_reset_in_traffic(400.0, 0);
    queue_positions(12, 0, 5);
    wait (track_words >= 10 * 64);
    release_apb_reset();
    #(CONFIG_SETTLE_NS);
    read_check(REG_UNIT);
    read_check(REG_CONFIG);
    queue_positions(UNITS, 0, 0);
    finish_epoch("core reset under APB reset");
  endtask

  // THRESHOLDS TEST
  // Every position carries the same errors, so a configuration gives one steady weight,
  // and the fallback threshold can sit exactly at it.
  int steady_count = 0;

  function automatic int steady_weight(input logic [11:0] unit_value);
    fd_model model;
    int counts [1024];
    int best;
    model = new(UNITS);
    model.set_config(0, unit_value, 10'd0);
    foreach (source_queue[i]) model.take(source_queue[i].data, source_queue[i].last);
    foreach (counts[w]) counts[w] = 0;
    for (int p = 4; p < model.position_weight.size(); p++) counts[model.position_weight[p]]++;
    best = 0;
    foreach (counts[w]) if (counts[w] > counts[best]) best = w;
    steady_count = counts[best];
    return best;
  endfunction

  function automatic logic [31:0] unit_value_of(input int first, input int second, input int rest);
    logic [31:0] value;
    value = '0;
    for (int k = 1; k <= UNITS; k++) value[3 * k - 1 -: 3] = 3'((k == 1) ? first : (k == 2) ? second : rest);
    return value;
  endfunction

  task automatic test_thresholds(input bit busy);
    logic [31:0] candidates [8];
    int weights [8];
    int counts [8];
    int first;
    int second;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    error_pattern_column.delete();
    error_pattern_bit.delete();
    for (int c = 61; c < 67; c++) begin
      error_pattern_column.push_back(c % 64);
      error_pattern_bit.push_back(data_random.below(64));
    end
    for (int c = 61; c < 64; c++) begin
      error_pattern_column.push_back(c);
      error_pattern_bit.push_back(data_random.below(64));
    end
    source_enable = 0;
    reset_all();
    queue_alignment();
    queue_positions(36, 0, 0);
    queue_positions(UNITS, 0, 0);

    // two steady configurations with non-zero weights, and one that flips in unit 1
    candidates = '{unit_value_of(4, 2, 1), unit_value_of(4, 1, 2), unit_value_of(4, 1, 1), unit_value_of(3, 2, 2),
                   unit_value_of(4, 2, 2), unit_value_of(4, 3, 2), unit_value_of(4, 4, 2), unit_value_of(4, 4, 4)};
    first = 7;
    second = -1;
    foreach (candidates[i]) begin
      weights[i] = steady_weight(candidates[i][11:0]);
      counts[i] = steady_count;
    end
    foreach (candidates[i]) if (weights[i] > 0 && counts[i] > counts[first]) first = i;
    foreach (candidates[i])
      if (i != first && weights[i] > 0 && weights[i] != weights[first] && (second < 0 || counts[i] > counts[second])) second = i;
    if (second < 0) second = (first == 7) ? 6 : 7;
    value_a = candidates[first];
    value_b = candidates[second];
    value_c = unit_value_of(0, 1, 1 + bus_random.below(2));
    $display("INFO steady weights: 0x%03h gives %0d on %0d positions, 0x%03h gives %0d on %0d",
             value_a, weights[first], counts[first], value_b, weights[second], counts[second]);

    if (busy) begin
      source_gap_permille = 150;
      source_pause_max = 3;
      sink_drop_permille = 100;
      sink_pause_max = 40;
    end
    write_config(value_a, 32'(weights[first] - 1));
    source_enable = 1;
    wait (track_words >= 5 * 64);
    change_config(REG_FALLBACK, 32'(weights[first]));
    wait (track_words >= 9 * 64);
    change_config(REG_UNIT, value_b);
    wait (track_words >= 16 * 64);
    change_config(REG_FALLBACK, 32'(weights[second] - 1));
    wait (track_words >= 20 * 64);
    change_config(REG_FALLBACK, 32'(weights[second]));
    wait (track_words >= 24 * 64);
    change_config(REG_UNIT, value_c);
    wait (track_words >= 28 * 64);
    change_config(REG_UNIT, value_a);
    finish_epoch("thresholds");
  endtask

  // COUNTERS AND REGISTER MAP TEST
  task automatic test_counters();
    logic [7:0] read_only [10];
    int stalls;
    reset_all();
    #(CONFIG_SETTLE_NS);
    for (int a = 0; a < 256; a += 4) read_check(8'(a));
    read_check(8'h31);
    for (int a = int'(REG_CONFIG); a <= int'(REG_CORRECTED); a += 4) begin
      logic [31:0] value;
      read_register(8'(a), value);
      if (value !== 32'h0) report_error($sformatf("register 0x%02h reads %0d after reset", a, value));
    end
    read_only = '{REG_ID, REG_CONFIG, REG_RETIRED, REG_FALLBACKS, 8'h18, 8'h1c, 8'h20, 8'h24, REG_INGEST_STALLS, REG_FRAMING};
    foreach (read_only[i]) write_register(read_only[i], 32'(bus_random.next()));
    write_register(REG_RETIRE_STALLS, 32'hffff_ffff);
    write_register(8'h34, 32'(bus_random.next()));
    write_register(8'hfc, 32'(bus_random.next()));
    write_register(8'h80, 32'(bus_random.next()));
    for (int a = 0; a <= 8'h34; a += 4) read_check(8'(a));
    write_register(REG_UNIT, 32'hffff_ffff);
    write_register(REG_FALLBACK, 32'hffff_ffff);
    read_check(REG_UNIT);
    read_check(REG_FALLBACK);
    write_register(REG_UNIT, 32'h0);
    write_register(REG_FALLBACK, 32'h0);
    read_check(REG_UNIT);
    read_check(REG_FALLBACK);
    for (int i = 0; i < 4; i++) begin
      write_register(REG_UNIT, 32'(bus_random.next()));
      read_check(REG_UNIT);
      write_register(REG_FALLBACK, 32'(bus_random.next()));
      read_check(REG_FALLBACK);
    end

    // an idle bus on a writable register
    park_bus(REG_FALLBACK, ~reg_fallback, 4);
    read_check(REG_FALLBACK);
    park_bus(REG_UNIT, ~reg_unit, 4);
    read_check(REG_UNIT);

    // counting in traffic, then a core reset
    write_config(unit_value_of(4, 1, 1), 32'(4 + bus_random.below(24)));
    source_gap_permille = 150;
    source_pause_max = 4;
    sink_drop_permille = 150;
    sink_pause_max = 30;
    queue_alignment();
    queue_positions(9, 0, 8);
    queue_positions(9, 0, 8);
    corrupt_framing(3 * 64 + 20);
    corrupt_framing(5 * 64 + 64);
    while (track_words < 8 * 64) begin
      read_all_counters();
      read_check(REG_CONFIG);
    end
    core_reset_in_traffic(400.0, 1);
    queue_positions(UNITS, 0, 0);
    while (track_words < 6 * 64) read_all_counters();
    sink_drop_permille = 0;
    source_gap_permille = 0;
    finish_epoch("counters");

    // Unit 1 alone flips 32 bits in each of columns 0 to 7. Once a long stall has filled the
    // output FIFO, a retire_ready drop in every period makes advance fall for one cycle with no
    // event around it, and the source skips a cycle per period to keep pace.
    assert_core_reset();
    #50.0;
    release_core_reset();
    start_epoch();
    write_config(unit_value_of(0, 4, 4), 32'(bus_random.below(8)));
    sink_enable = 0;
    queue_alignment();
    queue_spike_positions(14 + UNITS, 2, 14);
    stalls = count_ingest_stalls_all;
    wait (count_ingest_stalls_all > stalls + 10);
    stall_period = 11;
    sink_enable = 1;
    finish_epoch("flips while advance falls");
    stall_period = 0;
  endtask

  // Zero positions, except that columns 0 to 7 of positions first to last - 1 carry 32 ones each.
  // Every position before them being zero, each spike column is the only unsatisfied word of its
  // row, and a unit 1 at threshold 0 flips exactly its 32 bits.
  function automatic void queue_spike_positions(input int count, input int first, input int last);
    for (int p = 0; p < count; p++) begin
      for (int c = 0; c < 64; c++) begin
        word_t word = '0;
        word.column = 6'(c);
        word.last = (c == 63);
        word.data = '0;
        if (p >= first && p < last && c < 8) begin
          while ($countones(word.data) < 32) word.data[data_random.below(64)] = 1'b1;
        end
        word.codeword = '0;
        source_queue.push_back(word);
      end
    end
  endfunction

  // Toggles ingest_last of a queued word, counted from the head of the queue
  function automatic void corrupt_framing(input int index);
    if (index < source_queue.size()) source_queue[index].last = !source_queue[index].last;
  endfunction

  // Removes a queued word, so that every marker after it reaches the ingest one column early
  function automatic void drop_word(input int index);
    source_queue.delete(index);
  endfunction

  // Puts an unmarked word in front of a queued one, so that every marker after it comes one column late
  function automatic void insert_word(input int index);
    word_t word = '0;
    word.column = source_queue[index].column;
    word.data = data_random.next();
    word.codeword = word.data;
    source_queue.insert(index, word);
  endfunction

  // The model is checked against the count that the section was built for.
  function automatic void check_framing_count(input string label, input int expected);
    if (last_model.framing_errors != expected)
      report_error($sformatf("%s: the model counts %0d misframed positions, expected %0d", label, last_model.framing_errors, expected));
  endfunction

  task automatic restart_core();
    assert_core_reset();
    #50.0;
    release_core_reset();
    start_epoch();
    #(CONFIG_SETTLE_NS);
  endtask

  // FRAMING TEST
  // FRAMING_ERRORS counts a position once, at its first misframed word, and each section names the
  // number of positions it misframes. The comments give positions and columns as sent.
  task automatic test_framing();
    int first;
    logic [31:0] value;
    reset_all();
    write_random_config(1, 3, 0, 24);
    for (int i = 0; i < 5; i++) begin
      word_t word = '0;
      word.column = 6'(50 + i);
      word.last = 1'b0;
      word.data = data_random.next();
      word.codeword = word.data;
      source_queue.push_back(word);
    end
    queue_alignment();
    queue_positions(12, 0, 5);
    queue_positions(UNITS, 0, 0);
    corrupt_framing(6 + 0);
    corrupt_framing(6 + 2 * 64 + 10);
    corrupt_framing(6 + 3 * 64 + 63);
    corrupt_framing(6 + 5 * 64 + 62);
    corrupt_framing(6 + 5 * 64 + 63);
    corrupt_framing(6 + 8 * 64 + 1);
    while (track_words < 10 * 64) begin
      read_check(REG_FRAMING);
      #100.0;
    end
    finish_epoch("framing");
    check_framing_count("framing", 5);

    // markers on columns 0 and 63
    // Positions 1 to 4 are misframed back to back. The bubble before column 63 of position 6 holds
    // the ingest at that column with the position already counted.
    restart_core();
    queue_alignment();
    first = source_queue.size();
    queue_positions(10, 0, 5);
    queue_positions(UNITS, 0, 0);
    corrupt_framing(first + 1 * 64 + 0);
    corrupt_framing(first + 2 * 64 + 63);
    corrupt_framing(first + 3 * 64 + 0);
    corrupt_framing(first + 3 * 64 + 63);
    corrupt_framing(first + 4 * 64 + 0);
    corrupt_framing(first + 6 * 64 + 20);
    corrupt_framing(first + 6 * 64 + 63);
    source_queue[first + 6 * 64 + 63].gap = 8'd3;
    corrupt_framing(first + 7 * 64 + 63);
    corrupt_framing(first + 9 * 64 + 37);
    finish_epoch("framing on columns 0 and 63");
    check_framing_count("framing on columns 0 and 63", 7);

    // one-word slips
    // A word lost in position 2 puts the markers of positions 2 to 5 on column 62, and a word added
    // in position 6 restores the framing. A word added in position 8 moves the markers of positions
    // 8 to 10 onto column 0 of the next position, and a word lost in position 11 restores it. The
    // queue is edited from its end, so the earlier indices still hold.
    restart_core();
    queue_alignment();
    first = source_queue.size();
    queue_positions(14, 0, 5);
    queue_positions(UNITS, 0, 0);
    drop_word(first + 11 * 64 + 30);
    insert_word(first + 8 * 64 + 10);
    insert_word(first + 6 * 64 + 20);
    drop_word(first + 2 * 64 + 40);
    while (track_words < 12 * 64) begin
      read_check(REG_FRAMING);
      #100.0;
    end
    finish_epoch("framing slips");
    check_framing_count("framing slips", 8);

    // core reset in mid-position
    // Positions 1 and 4 are misframed at columns 5 and 10. The source stops at column 20 of position
    // 4, where its count must already stand, and the core is reset at column 40 in traffic. The
    // ingest then drops the rest of position 4, and position 5, misframed at column 6, is the first
    // after the reset.
    restart_core();
    queue_alignment();
    first = source_queue.size();
    queue_positions(10, 0, 5);
    queue_positions(UNITS, 0, 0);
    corrupt_framing(first + 1 * 64 + 5);
    corrupt_framing(first + 4 * 64 + 10);
    corrupt_framing(first + 5 * 64 + 6);
    trigger_hit = 0;
    trigger_min_words = 4 * 64;
    trigger_column = 20;
    wait (trigger_hit);
    source_enable = 0;
    #(CONFIG_SETTLE_NS);
    check_epoch(0, "framing in mid-position");
    epoch_checked = 0;
    check_framing_count("framing in mid-position", 2);
    read_register(REG_FRAMING, value);
    if (value !== 32'(last_model.framing_errors))
      report_error($sformatf("framing in mid-position: FRAMING_ERRORS %0d, expected %0d", value, last_model.framing_errors));

    source_enable = 1;
    trigger_hit = 0;
    trigger_min_words = 4 * 64;
    trigger_column = 40;
    wait (trigger_hit);
    assert_core_reset();
    check_epoch(0, "framing before the core reset");
    #70.0;
    read_check(REG_FRAMING);
    #200.0;
    release_core_reset_under_read(REG_FRAMING, "FRAMING_ERRORS");
    while (track_words < 3 * 64) read_check(REG_FRAMING);
    finish_epoch("framing after the core reset");
    check_framing_count("framing after the core reset", 1);

    // APB reset
    // The APB side starts again from its defaults, and the count of the idle core stands.
    assert_apb_reset();
    #80.0;
    release_apb_reset_under_read(REG_FRAMING, "FRAMING_ERRORS");
    #(CONFIG_SETTLE_NS);
    read_register(REG_FRAMING, value);
    if (value !== 32'(last_model.framing_errors))
      report_error($sformatf("framing after the APB reset: FRAMING_ERRORS %0d, expected %0d", value, last_model.framing_errors));
  endtask

  // MERGE TEST
  // Units 1 and 2 at low thresholds flip in most steps, also in those where the ingest's row
  // of groups 1 and 2 is the units' row. For UNITS = 4 that is every odd block, for 3 only
  // block 7. The model counts these steps, and the run fails without them.
  task automatic test_merge();
    int late_one;
    int late_two;
    reset_all();
    write_config(unit_value_of(0, 1, 2), 32'(bus_random.below(16)));
    queue_alignment();
    queue_positions(12, 1, 4);
    queue_positions(12, 1, 4);
    queue_positions(UNITS, 0, 0);
    wait (track_words >= 10 * 64);
    change_config(REG_UNIT, unit_value_of(0, 0, 2));
    finish_epoch("merge");

    late_one = last_model.merges_group_one - last_model.merges_group_one_early;
    late_two = last_model.merges_group_two - last_model.merges_group_two_early;
    $display("INFO merges in group 1: %0d before block 7, %0d in it; in group 2: %0d before block 7, %0d in it",
             last_model.merges_group_one_early, late_one, last_model.merges_group_two_early, late_two);
    if (late_one == 0 || late_two == 0)
      report_error("merge: no step in block 7 with the ingest and units 1 and 2 on one row");
    if (UNITS == 4 && (last_model.merges_group_one_early == 0 || last_model.merges_group_two_early == 0))
      report_error("merge: no step before block 7 with the ingest and units 1 and 2 on one row");
  endtask

  // BOUNDARY TEST
  // Bubbles and freezes where the pipeline crosses from one slot to the next, which is where
  // each memory is read for the next slot's owner. A bubble shows as a gap between retire
  // beats while the sink is open. A freeze fills the input FIFO, and the bench's word count
  // less the FIFO's 4 words gives the column that the ingest takes next.
  task automatic test_boundary();
    int first;
    int both;
    int leading_only;
    int trailing_only;
    int offset;
    int targets [8];
    int at_last;
    int at_first;
    reset_all();
    write_config(random_unit_value(1, 3), 32'(bus_random.below(16)));
    queue_alignment();
    first = source_queue.size();
    queue_positions(24, 1, 6);
    queue_positions(UNITS, 0, 0);
    for (int p = 1; p < 24 + UNITS; p++) begin
      int leading;
      int trailing;
      leading = (p % 4 == 2) ? 0 : 1 + data_random.below(5);
      trailing = (p % 4 == 1) ? 0 : 1 + data_random.below(5);
      source_queue[first + 64 * p - 1].gap = 8'(leading);
      source_queue[first + 64 * p].gap = 8'(trailing);
    end
    finish_epoch("bubbles at the slot boundary");

    both = 0;
    leading_only = 0;
    trailing_only = 0;
    for (int p = 0; 64 * p + 64 < beat_cycle.size(); p++) begin
      bit leading;
      bit trailing;
      leading = beat_cycle[64 * p + 63] - beat_cycle[64 * p + 62] > 1;
      trailing = beat_cycle[64 * p + 64] - beat_cycle[64 * p + 63] > 1;
      both += leading && trailing;
      leading_only += leading && !trailing;
      trailing_only += trailing && !leading;
    end
    $display("INFO bubbles before columns 63 and 0: %0d, before 63 only: %0d, before 0 only: %0d", both, leading_only, trailing_only);
    if (both == 0 || leading_only == 0 || trailing_only == 0)
      report_error("boundary: the bubbles missed the slot boundary");

    // Freeze once a position, first far from the boundary to learn where a freeze lands,
    // then so that the ingest waits at columns 62 to 1.
    targets = '{63, 0, 62, 1, 63, 0, 63, 0};
    freeze_points.delete();
    freeze_position = -1;
    freeze_hold = 48;
    freeze_beat = 32;
    queue_positions(2 + $size(targets), 1, 6);
    queue_positions(UNITS, 0, 0);
    wait_freeze(1);
    offset = (freeze_points.size() == 1) ? (freeze_points[0] - freeze_beat + 64) % 64 : 0;
    foreach (targets[i]) begin
      freeze_beat = (targets[i] - offset + 64) % 64;
      wait_freeze(i + 2);
    end
    freeze_beat = -1;
    finish_epoch("freezes at the slot boundary");

    at_last = 0;
    at_first = 0;
    foreach (freeze_points[i]) begin
      at_last += freeze_points[i] == 63;
      at_first += freeze_points[i] == 0;
    end
    $display("INFO %0d freezes, %0d before column 63 and %0d before column 0 (beat %0d of retire)",
             freeze_points.size(), at_last, at_first, offset);
    if (at_last == 0 || at_first == 0)
      report_error("boundary: the freezes missed the slot boundary");
  endtask

  task automatic wait_freeze(input int count);
    repeat (2000) begin
      if (freeze_points.size() >= count) break;
      @(negedge core_clk);
    end
  endtask

  // CORRECTED BITS TEST
  // Every fourth position carries 18 to 24 errors. With the fallback threshold at 6 these and
  // some of their neighbours fall back, and most of the others are corrected and counted.
  localparam logic [31:0] MIXED_FALLBACK = 32'd6;

  // The flush positions that follow carry no errors.
  function automatic void queue_mixed_positions(input int count, input int flush);
    for (int p = 0; p < count + flush; p++) begin
      int fewest;
      int most;
      fewest = (p % 4 == 2) ? 18 : 1;
      most = (p % 4 == 2) ? 24 : 4;
      if (p >= count) begin
        fewest = 0;
        most = 0;
      end
      queue_positions(1, fewest, most);
    end
  endfunction

  // First position from 3 on that the model counts, for the queue as it stands after a reset
  function automatic int first_counted_position();
    fd_model model;
    model = new(UNITS);
    model.set_config(0, reg_unit[11:0], reg_fallback[9:0]);
    foreach (source_queue[i]) model.take(source_queue[i].data, source_queue[i].last);
    for (int p = 3; p < model.position_fallback.size(); p++)
      if (!model.position_fallback[p] && model.position_difference[p] > 0) return p;
    return -1;
  endfunction

  // The read takes its value at the end of the setup phase, so the reset is released a quarter
  // cycle after the core edge 4 to 5 cycles before that pclk edge. ingest_ready then returns
  // within the setup phase and the read lands in the first cycle after the reset.
  task automatic release_core_reset_under_read(input logic [7:0] address, input string name);
    logic [31:0] value;
    logic error;
    #1.0;
    fork
      apb_transfer(1'b0, address, 32'h0, value, error);
      begin
        realtime sample;
        @(negedge pclk);
        sample = $realtime + 5.0;
        do begin
          @(posedge core_clk);
        end while ($realtime <= sample - 5.0 * core_period);
        #(core_period * 0.25);
        core_rst_n = 1'b1;
        core_in_reset = 0;
        core_release_time = $realtime;
        start_epoch();
        config_restart = 1;
        #(sample - core_period - $realtime);
        if (ingest_ready !== 1'b0) report_error("ingest_ready back before the first cycle after the core reset");
        #(core_period);
        if (ingest_ready !== 1'b1) report_error("the read after the core reset missed its first cycle");
      end
    join
    if (error !== 1'b0 || value !== 32'h0)
      report_error($sformatf("%s in the first cycle after the core reset reads %0d with pslverr %b", name, value, error));
  endtask

  // The setup phase is the last cycle with pready low, so the access phase is the first cycle
  // after the reset. The counters are not cleared, so the read may return 0 or a whole snapshot.
  task automatic release_apb_reset_under_read(input logic [7:0] address, input string name);
    logic [31:0] value;
    logic error;
    release_apb_reset();
    repeat (3) @(negedge pclk);
    fork
      apb_transfer(1'b0, address, 32'h0, value, error);
      begin
        @(negedge pclk);
        #4.5;
        if (pready !== 1'b0) report_error("pready back before the first cycle after the APB reset");
        @(negedge pclk);
        #4.5;
        if (pready !== 1'b1) report_error("the read after the APB reset missed its first cycle");
      end
    join
    if (error !== 1'b0) report_error($sformatf("pslverr 1 on %s in the first cycle after the APB reset", name));
    case (address)
      REG_CORRECTED: snapshot_reads.push_back('{corrected: 1, ordered: 0, value: value, low: 0, high: count_positions});
      REG_FRAMING: begin
        if (value !== 32'h0 && (int'(value) < history_floor(4, $realtime) || int'(value) > count_framing))
          report_error($sformatf("%s in the first cycle after the APB reset reads %0d, expected 0 or %0d to %0d",
                                 name, value, history_floor(4, $realtime), count_framing));
      end
      default: report_error($sformatf("no check for 0x%02h after the APB reset", address));
    endcase
  endtask

  task automatic check_decode(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    read_register(address, value);
    if (!register_exists(address)) return;
    case (address & 8'hfc)
      REG_RETIRE_STALLS: expected = 32'(count_retire_stalls);
      REG_FRAMING: expected = 32'(last_model.framing_errors);
      REG_CORRECTED: expected = last_model.corrected_bits;
      default: begin
        report_error($sformatf("no decode check for 0x%02h", address));
        return;
      end
    endcase
    if (value !== expected) report_error($sformatf("read of 0x%02h gave %0d, expected %0d", address, value, expected));
  endtask

  task automatic test_corrected_bits();
    int base;
    int waiting;
    int corrected;
    int dropped;
    logic [7:0] addresses [$];
    reset_all();
    write_config(UNIT_DEFAULT, MIXED_FALLBACK);
    read_checks('{REG_FRAMING, REG_CORRECTED, 8'h35});
    source_gap_permille = 50;
    source_pause_max = 3;
    sink_drop_permille = 50;
    sink_pause_max = 8;
    queue_alignment();
    queue_mixed_positions(12, 0);
    waiting = first_counted_position();
    if (waiting < 0) begin
      report_error("corrected bits: no position to hold at the core reset");
      waiting = 3;
    end
    wait (out_data.size() >= 64);
    read_checks('{REG_RETIRED, REG_CORRECTED});

    // core reset with a corrected position partly out and its count waiting
    wait (out_data.size() >= 64 * waiting + 61);
    sink_enable = 0;
    repeat (30) @(negedge core_clk);
    assert_core_reset();
    check_epoch(0, "before the core reset");
    if (out_data.size() != 64 * waiting + 61 || waiting >= last_model.position_fallback.size()
        || last_model.position_fallback[waiting] || last_model.position_difference[waiting] == 0)
      report_error($sformatf("no count waiting for position %0d at the core reset", waiting));
    $display("INFO core reset with %0d beats of position %0d out, %0d bits waiting", out_data.size() % 64, waiting,
             (waiting < last_model.position_difference.size()) ? last_model.position_difference[waiting] : 0);
    sink_enable = 1;
    #70.0;
    read_checks('{REG_CORRECTED, REG_RETIRED});
    #200.0;
    release_core_reset_under_read(REG_CORRECTED, "CORRECTED_BITS");
    base = source_queue.size();
    queue_mixed_positions(24, UNITS);
    corrupt_framing(base + 2 * 64 + 30);
    corrupt_framing(base + 5 * 64 + 63);
    #300.0;
    read_check(REG_CONFIG);
    read_all_counters();
    while (track_words < 8 * 64) read_checks('{REG_RETIRED, REG_CORRECTED});

    // APB reset, which brings back fallback threshold 0 until it is written again
    assert_apb_reset();
    #80.0;
    release_apb_reset_under_read(REG_CORRECTED, "CORRECTED_BITS");
    wait_config_change("APB reset");
    read_all_counters();
    change_config(REG_FALLBACK, MIXED_FALLBACK);
    while (source_queue.size() > 0) read_checks('{REG_RETIRED, REG_CORRECTED});
    finish_epoch("corrected bits");

    corrected = 0;
    dropped = 0;
    for (int p = 2; p < last_model.position_fallback.size(); p++) begin
      if (last_model.position_difference[p] == 0) continue;
      if (last_model.position_fallback[p]) dropped++;
      else corrected++;
    end
    $display("INFO %0d positions corrected and counted, %0d with differing bits fell back, CORRECTED_BITS %0d",
             corrected, dropped, last_model.corrected_bits);
    if (corrected == 0 || dropped == 0) report_error("corrected bits: positions of one kind are missing");

    // the map around 0x34, with every counter there at a different value
    if (last_model.corrected_bits == 32'(last_model.framing_errors) || last_model.corrected_bits == 32'(count_retire_stalls)
        || last_model.framing_errors == count_retire_stalls)
      report_error("corrected bits: two counters around 0x34 are equal, so the decode check is blind");
    for (int a = 'h2c; a <= 'h3c; a++) addresses.push_back(8'(a));
    addresses.push_back(8'h80);
    addresses.push_back(8'hfc);
    foreach (addresses[i]) check_decode(addresses[i]);
    foreach (addresses[i])
      if (addresses[i] >= REG_FRAMING && addresses[i] <= 8'h35) write_register(addresses[i], ~last_model.corrected_bits);
    foreach (addresses[i]) check_decode(addresses[i]);

    queue_mixed_positions(6, UNITS);
    finish_epoch("corrected bits after the map");
  endtask

  // CASES TEST
  string CASE_NAMES [$] = '{"clean", "decodable", "fallback", "paired", "same_step", "saturate", "unit1_t0", "unit1_t4", "weight6",
                               "weight8", "light6", "light10", "ingest_merge"};
  localparam int CASE_WORDS = 16384;
  logic [67:0] case_input [0:CASE_WORDS];
  logic [79:0] case_output [0:CASE_WORDS];
  logic [31:0] case_config [0:1];

  task automatic run_case(input string name);
    string prefix;
    int words;
    int beats;
    int mismatches;
    prefix = $sformatf("tests/cases/%s_u%0d", name, UNITS);
    case_config[0] = 32'hdead_beef;
    case_input[0] = '1;
    case_output[0] = '1;
    $readmemh({prefix, ".cfg.hex"}, case_config);
    $readmemh({prefix, ".in.hex"}, case_input);
    $readmemh({prefix, ".out.hex"}, case_output);
    if (case_config[0] === 32'hdead_beef || case_input[0] === '1 || case_output[0] === '1) begin
      report_error($sformatf("case %s: files missing", prefix));
      return;
    end
    words = int'(case_input[0]);
    beats = int'(case_output[0]);
    if (words <= 0 || words > CASE_WORDS || beats < 0 || beats > CASE_WORDS) begin
      report_error($sformatf("case %s: bad sizes %0d words %0d beats", prefix, words, beats));
      return;
    end

    write_register(REG_UNIT, case_config[0]);
    write_register(REG_FALLBACK, case_config[1]);
    if (!epoch_checked) check_epoch(1, "before case");
    assert_core_reset();
    #50.0;
    release_core_reset();
    start_epoch();
    #(CONFIG_SETTLE_NS);
    queue_alignment();
    for (int i = 1; i <= words; i++) begin
      word_t word = '0;
      word.column = 6'((i - 1) % 64);
      word.last = case_input[i][64];
      word.data = case_input[i][63:0];
      word.codeword = word.data;
      source_queue.push_back(word);
    end
    finish_epoch($sformatf("case %s", name));

    // stored expectation, beat by beat
    if (out_data.size() != beats)
      report_error($sformatf("case %s: %0d beats retired, file expects %0d", name, out_data.size(), beats));
    mismatches = 0;
    for (int i = 0; i < beats && i < out_data.size(); i++) begin
      logic [79:0] expected;
      bit fallback_expected;
      expected = case_output[i + 1];
      fallback_expected = expected[78];
      if (out_data[i] !== expected[63:0] || out_last[i] != expected[67] || out_weight[i] !== expected[77:68]
          || (expected[67] && (i / 64) < out_fallback.size() && out_fallback[i / 64] != fallback_expected)) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("case %s: beat %0d is %016h last %0d weight %0d fallback %0d, file %016h last %0d weight %0d fallback %0d",
                                 name, i, out_data[i], out_last[i], out_weight[i],
                                 (expected[67] && (i / 64) < out_fallback.size()) ? out_fallback[i / 64] : 1'b0,
                                 expected[63:0], expected[67], expected[77:68], fallback_expected));
      end
    end
    for (int i = 0; i < beats && i / 64 < last_model.position_fallback.size(); i++) begin
      logic [79:0] expected;
      expected = case_output[i + 1];
      if (last_model.beat_data[i] !== expected[63:0] || last_model.beat_weight[i] !== expected[77:68]
          || (expected[67] && last_model.position_fallback[i / 64] != expected[78])) begin
        report_error($sformatf("case %s: the bench model disagrees with the file at beat %0d", name, i));
        break;
      end
    end
    $display("INFO case %s: %0d words, %0d beats, %0d differ", name, words, beats, mismatches);
  endtask

  task automatic test_cases();
    reset_all();
    epoch_checked = 1;
    foreach (CASE_NAMES[i]) run_case(CASE_NAMES[i]);
  endtask

  task automatic wait_config_change(input string label);
    logic [31:0] seen;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REG_CONFIG, seen);
      if (seen > config_position) break;
      if ($realtime - start > 3000.0) begin
        report_error($sformatf("%s: CONFIG_POSITION stayed %0d", label, seen));
        return;
      end
      #40.0;
    end
    config_position = seen;
    schedule_slot.push_back(int'(seen));
    schedule_unit.push_back(reg_unit[11:0]);
    schedule_fallback.push_back(reg_fallback[9:0]);
    $display("INFO %s: config 0x%03h/%0d in effect from position %0d", label, reg_unit, reg_fallback, seen);
  endtask

  function automatic void seed_sources(input int value);
    data_random = new(64'(value) * 64'd1000003 + 64'd11);
    source_random = new(64'(value) * 64'd1000033 + 64'd12);
    sink_random = new(64'(value) * 64'd1000037 + 64'd13);
    bus_random = new(64'(value) * 64'd1000039 + 64'd14);
  endfunction

  // Some runs repeat their test with source gaps and sink drops, from the next seed.
  task automatic second_pass();
    seed_sources(seed + 1);
    $display("INFO second pass with seed %0d, source gaps and sink drops", seed + 1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": begin
        test_stalls();
        if (!seed_given) begin
          second_pass();
          test_stalls();
        end
      end
      "flush": test_flush();
      "core_reset": begin
        test_core_reset(0);
        second_pass();
        test_core_reset(1);
      end
      "apb_reset": test_apb_reset();
      "thresholds": begin
        test_thresholds(0);
        second_pass();
        test_thresholds(1);
      end
      "counters": test_counters();
      "cases": test_cases();
      "framing": test_framing();
      "merge": test_merge();
      "boundary": test_boundary();
      "corrected_bits": test_corrected_bits();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given) seed = 1;
    seed_sources(seed);
    apb_idle_bus();
    $timeformat(-9, 1, " ns", 0);
    $display("INFO test %s seed %0d units %0d core_clk %0.3f ns", test_name, seed, UNITS, core_period);
    begin
      fd_model schedule_model;
      schedule_model = new(UNITS);
      if (schedule_model.schedule_fault() != "") report_error({"schedule: ", schedule_model.schedule_fault()});
    end
    limit = (test_name == "cases") ? 120_000.0 : 60_000.0;
    fork
      begin
        #(limit);
        report_error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        finish_run();
      end
      begin
        #(5.0 * core_period);
        checks_on = 1;
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
