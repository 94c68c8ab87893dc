// Age of the counter snapshots read while the stall counters count, across an APB reset and a core reset.
`timescale 1ns/1ps
module snapshot_age_tb;

  localparam logic [7:0] REG_INGEST_STALLS = 8'h28;
  localparam logic [7:0] REG_RETIRE_STALLS = 8'h2c;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime MAX_AGE = 10 * PCLK_PERIOD;
  localparam realtime APB_RESET_NS = 2000.0;
  localparam realtime CORE_RESET_NS = 400.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ingest_valid = 1'b0;
  logic [63:0] ingest_data = '0;
  logic ingest_last;
  logic retire_ready = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire ingest_ready;
  wire retire_valid;
  wire [63:0] retire_data;
  wire retire_last;
  wire [9:0] retire_weight;
  wire fallback;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [8:0] scan_out;

  flip_decoder dut (.*);

  // OPTIONS
  // A read whose setup phase ends within stale_pclk cycles of pready's return after an APB reset may
  // give the last snapshot from before the reset. With 0 every read is held to the bound.
  real core_period = 0.9;
  int stale_pclk = 6;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9;
    if (!$value$plusargs("stale_pclk=%d", stale_pclk)) stale_pclk = 6;
  end

  // CLOCKS
  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SOURCE
  // Framed zero words, offered in every cycle. The sink never takes a beat, so the output FIFO fills,
  // the pipeline freezes and both stall counters count once a cycle.
  int column = 0;

  always @(posedge core_clk) begin
    if (ingest_valid && ingest_ready)
      column <= (column + 1) % 64;
  end

  assign ingest_last = column == 63;

  // COUNTER HISTORY
  // The time at which each counter value was replaced. A snapshot holding value v was taken no later
  // than the edge that replaced v, so the age measured from there is the least age that v allows.
  realtime ingest_left [int];
  realtime retire_left [int];
  logic [31:0] ingest_value = '0;
  logic [31:0] retire_value = '0;

  always @(posedge core_clk) begin
    if (dut.u_core.count_ingest_stalls !== ingest_value) ingest_left[int'(ingest_value)] = $realtime;
    if (dut.u_core.count_retire_stalls !== retire_value) retire_left[int'(retire_value)] = $realtime;
    ingest_value = dut.u_core.count_ingest_stalls;
    retire_value = dut.u_core.count_retire_stalls;
  end

  // APB READ
  int errors = 0;
  int reads = 0;
  realtime oldest = 0.0;
  realtime stale_until = -1.0;
  logic [31:0] last_read [logic [7:0]];

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output realtime setup_end,
                               output realtime done);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    setup_end = $realtime;
    #1.0;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    value = prdata;
    done = $realtime;
    if (pslverr !== 1'b0) begin
      $display("ERROR %0.1f ns: pslverr %b on a read of 0x%02h", $realtime, pslverr, address);
      errors++;
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // A value that the counter never left is current, and zero may stand for a snapshot that has not
  // arrived since a core reset. Within the window after an APB reset the value may be old, but never
  // older than the last one read.
  task automatic check_read(input logic [7:0] address, input string label, input bit zero_allowed = 0);
    logic [31:0] value;
    realtime setup_end;
    realtime done;
    realtime age;
    read_register(address, value, setup_end, done);
    reads++;
    if (address == REG_INGEST_STALLS)
      age = ingest_left.exists(int'(value)) ? done - ingest_left[int'(value)] : 0.0;
    else
      age = retire_left.exists(int'(value)) ? done - retire_left[int'(value)] : 0.0;
    if (zero_allowed && value == 32'd0) age = 0.0;
    if (age > oldest) oldest = age;

    if (setup_end <= stale_until && last_read.exists(address) && value >= last_read[address]) begin
      $display("INFO %0.1f ns: %s: 0x%02h read %0d, %0.1f ns old, inside the window", done, label, address, value,
               age);
    end else if (age > MAX_AGE) begin
      $display("ERROR %0.1f ns: %s: 0x%02h read %0d, a snapshot %0.1f ns old (at most %0.1f)", done, label, address,
               value, age, MAX_AGE);
      errors++;
    end else begin
      $display("INFO %0.1f ns: %s: 0x%02h read %0d, %0.1f ns old", done, label, address, value, age);
    end
    last_read[address] = value;
  endtask

  task automatic check_zero(input logic [7:0] address, input string label);
    logic [31:0] value;
    realtime setup_end;
    realtime done;
    read_register(address, value, setup_end, done);
    reads++;
    if (value !== 32'd0) begin
      $display("ERROR %0.1f ns: %s: 0x%02h read %0d, expected 0", done, label, address, value);
      errors++;
    end
  endtask

  // RUN
  realtime released;

  initial begin
    #100.0;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    ingest_valid = 1'b1;
    wait (ingest_value > 200 && retire_value > 200);

    // in traffic
    repeat (12) begin
      check_read(REG_INGEST_STALLS, "in traffic");
      check_read(REG_RETIRE_STALLS, "in traffic");
    end

    // APB reset with traffic going on, reads from the first cycle of pready
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    #(APB_RESET_NS);
    @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    released = $realtime;
    wait (pready === 1'b1);
    stale_until = $realtime + stale_pclk * PCLK_PERIOD;
    $display("INFO %0.1f ns: pready returns, %0.1f ns after presetn rose", $realtime, $realtime - released);
    repeat (6) begin
      check_read(REG_INGEST_STALLS, "after the APB reset");
      check_read(REG_RETIRE_STALLS, "after the APB reset");
    end

    // core reset, read 0 from 4 pclk cycles after the port falls, then current again
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(4 * PCLK_PERIOD);
    check_zero(REG_INGEST_STALLS, "in the core reset");
    check_zero(REG_RETIRE_STALLS, "in the core reset");
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    check_read(REG_INGEST_STALLS, "first read after the core reset", 1);
    wait (ingest_value > 200 && retire_value > 200);
    repeat (6) begin
      check_read(REG_INGEST_STALLS, "after the core reset");
      check_read(REG_RETIRE_STALLS, "after the core reset");
    end

    $display("RESULT %0d reads, oldest snapshot %0.1f ns, core_clk %0.3f ns, window %0d pclk cycles, errors %0d",
             reads, oldest, core_period, stale_pclk, errors);
    if (errors == 0) $display("SNAPSHOT AGE PASS");
    else $display("SNAPSHOT AGE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000.0;
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("SNAPSHOT AGE FAIL (watchdog)");
    $finish;
  end

endmodule
