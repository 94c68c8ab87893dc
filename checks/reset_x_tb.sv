// Starts the decoder from unknown state and checks that no control output is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n;
  logic presetn;
  logic ingest_valid = 1'b0;
  logic [63:0] ingest_data = '0;
  logic ingest_last = 1'b0;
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

  real pclk_offset;

  always #0.5 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset))
      pclk_offset = 0.0;
    #(pclk_offset);
    forever #5 pclk = ~pclk;
  end

  int reset_cycles;
  int apb_edges;
  int run_cycles;
  bit checking = 1'b0;
  int unknown [string];

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        $display("reset x: %s unknown at %0.1f ns", name, $realtime);
      unknown[name]++;
    end
  endtask

  // SAMPLING
  always @(negedge core_clk) if (checking) begin
    sample("ingest_ready", ingest_ready);
    sample("retire_valid", retire_valid);
    sample("retire_last", retire_last);
    sample("fallback", fallback);
  end

  always @(negedge pclk) if (checking) begin
    sample("pready", pready);
    sample("pslverr", pslverr);
  end

  // APB READ
  task automatic apb_read(logic [7:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    // The shortest power-up reset that the specification allows is the default: both ports fall from
    // unknown at once and stay low for 16 core_clk cycles and two rising edges of pclk.
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("apb_edges=%d", apb_edges))
      apb_edges = 2;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;

    core_rst_n = 1'bx;
    presetn = 1'bx;
    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (reset_cycles) @(posedge core_clk);
      repeat (apb_edges) @(posedge pclk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("reset x: resets released at %0.1f ns after %0d core_clk cycles", $realtime, reset_cycles);

    // An idle run with the deframer stalled, then one register read and an out-of-range read.
    repeat (run_cycles) @(posedge core_clk);
    fork
      begin
        apb_read(8'h00);
        apb_read(8'hfc);
      end
      begin
        repeat (100_000) @(posedge core_clk);
        $fatal(1, "RESET X FAIL: the APB reads got no pready");
      end
    join_any
    disable fork;
    repeat (run_cycles) @(posedge core_clk);

    foreach (unknown[name])
      $display("reset x: %s unknown in %0d samples", name, unknown[name]);
    if (unknown.num() > 0)
      $fatal(1, "RESET X FAIL: %0d of 6 control outputs unknown after reset", unknown.num());
    $display("RESET X PASS: 6 control outputs known from reset release to %0.1f ns", $realtime);
    $finish;
  end

endmodule
