// Core resets with flip counts and retire events in the counters' pipeline, each followed by counter reads of 0.
`timescale 1ns/1ps
module reset_in_flight_tb;

  localparam logic [7:0] REG_UNIT = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h0c;
  localparam logic [7:0] REG_CORRECTED = 8'h34;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int TRIALS = 8;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ingest_valid = 1'b0;
  logic [63:0] ingest_data = '0;
  logic ingest_last;
  logic retire_ready = 1'b1;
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

  // CLOCKS
  real core_period = 0.9;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9;
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SOURCE
  // Random framed words, so that unit 1 at threshold 0 flips bits in nearly every step of a trusted
  // position, and every unit but unit 1 at threshold 4, which never flips.
  int column = 0;
  int retired = 0;
  int beat = 0;                                       // column of the next beat out

  always @(posedge core_clk) begin
    if (ingest_valid && ingest_ready) begin
      column <= (column + 1) % 64;
      ingest_data <= {$urandom, $urandom};
    end
    if (!core_rst_n)
      beat <= 0;
    else if (retire_valid && retire_ready)
      beat <= retire_last ? 0 : beat + 1;
    if (retire_valid && retire_ready && retire_last)
      retired <= retired + 1;
  end

  assign ingest_last = column == 63;

  // APB
  int errors = 0;

  task automatic apb(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    value = prdata;
    if (pslverr !== 1'b0) begin
      $display("ERROR %0.1f ns: pslverr %b at 0x%02h", $realtime, pslverr, address);
      errors++;
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // IN FLIGHT AT THE CLEARING EDGE
  // Which of the counters' stages hold a count or an event in the cycle before the first edge at which
  // the synchronous reset clears them.
  int stage_hits [string];

  task automatic note_in_flight();
    @(negedge dut.core_rst_sync_n);
    @(negedge core_clk);
    if (dut.u_core.g_unit[1].u_unit.mask != '0) stage_hits["unit 1 S4 mask"]++;
    if (dut.u_core.g_unit[1].u_unit.flips != '0) stage_hits["unit 1 S5 flips"]++;
    if (dut.u_core.u_counters.flips_q != '0) stage_hits["counters flips_q"]++;
    if (dut.u_core.u_counters.event_q != '0) stage_hits["counters event_q"]++;
    if (dut.u_core.u_counters.corrected_q) stage_hits["counters corrected_q"]++;
  endtask

  // RUN
  logic [31:0] value;
  int first;

  initial begin
    #100.0;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    apb(1'b1, REG_UNIT, 32'h920, value);

    for (int trial = 0; trial < TRIALS; trial++) begin
      ingest_valid = 1'b1;
      first = retired;
      wait (retired >= first + 3);

      // The reset port falls 0 to 3 cycles after the transfer of beat 61, so that its first clearing edge
      // comes 1 to 4 edges after the retire_last transfer, with unit 1 flipping.
      @(posedge core_clk iff (retire_valid && retire_ready && beat == 61));
      repeat (trial % 4) @(posedge core_clk);
      #(core_period / 4.0);
      fork
        note_in_flight();
        begin
          core_rst_n = 1'b0;
          ingest_valid = 1'b0;
          #(16.0 * core_period);
          core_rst_n = 1'b1;
        end
      join

      // no traffic after the release, so every counter must stay 0
      #600.0;
      for (logic [7:0] address = REG_CONFIG; address <= REG_CORRECTED; address += 4) begin
        apb(1'b0, address, 32'h0, value);
        if (value !== 32'd0) begin
          $display("ERROR %0.1f ns: trial %0d: 0x%02h reads %0d after the core reset, expected 0", $realtime, trial,
                   address, value);
          errors++;
        end
      end
    end

    foreach (stage_hits[name])
      $display("INFO %0d of %0d resets found %s holding a count", stage_hits[name], TRIALS, name);
    if (stage_hits.size() < 4) begin
      $display("ERROR only %0d of the counters' stages held a count at some clearing edge", stage_hits.size());
      errors++;
    end
    $display("RESULT %0d resets, core_clk %0.3f ns, errors %0d", TRIALS, core_period, errors);
    if (errors == 0) $display("RESET IN FLIGHT PASS");
    else $display("RESET IN FLIGHT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #60000.0;
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("RESET IN FLIGHT FAIL (watchdog)");
    $finish;
  end

endmodule
