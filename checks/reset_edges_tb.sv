// Resets of each domain alone, asserted between clock edges while the handshake outputs are high: every
// output of a domain may change only on a rising edge of its clock, and the handshake outputs are 0 from
// the third rising edge after the reset port falls until the release. A retire_last beat transferred on
// the second rising edge after core_rst_n falls gets its fallback pulse, from the second edge to the third.
`timescale 1ns/1ps
module reset_edges_tb;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 2;
  localparam int CLEAR_EDGE = 3;                      // rising edge after the port falls on which registers clear

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ingest_valid = 1'b0;
  logic [63:0] ingest_data = '0;
  logic ingest_last;
  logic retire_ready = 1'b1;                          // the sink holds it low only for the last-beat cases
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
  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SOURCE AND SINK
  // Random framed words at full rate and an open sink, so that both handshakes stay high once the
  // first position retires, and positions 0 and 1 after every core reset pulse fallback.
  int column = 0;

  always @(posedge core_clk) begin
    if (ingest_valid && ingest_ready) begin
      column <= (column + 1) % 64;
      ingest_data <= {$urandom, $urandom};
    end
  end

  assign ingest_last = column == 63;

  // EDGES
  // The outputs of a domain must change in the time step of a rising edge of its clock and at no other
  // time, resets included.
  int errors = 0;
  realtime core_edge = -1.0;
  realtime apb_edge = -1.0;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge pclk) apb_edge = $realtime;

  always @(ingest_ready or retire_valid or retire_data or retire_last or retire_weight or fallback) begin
    if (core_rst_n !== 1'bx && $realtime > 0.0 && $realtime != core_edge) begin
      $display("ERROR %0.3f ns: a core_clk output moved %0.3f ns after the last core_clk edge (ingest_ready %b, retire_valid %b, fallback %b)",
               $realtime, $realtime - core_edge, ingest_ready, retire_valid, fallback);
      errors++;
    end
  end

  always @(prdata or pready or pslverr) begin
    if (presetn !== 1'bx && $realtime > 0.0 && $realtime != apb_edge) begin
      $display("ERROR %0.3f ns: a pclk output moved %0.3f ns after the last pclk edge (pready %b)",
               $realtime, $realtime - apb_edge, pready);
      errors++;
    end
  end

  // CLEARED OUTPUTS
  // From the clearing edge on, sampled at each falling edge, until the port rises again.
  task automatic check_cleared_core(input string what);
    repeat (CLEAR_EDGE) @(posedge core_clk);
    while (core_rst_n === 1'b0) begin
      @(negedge core_clk);
      if (core_rst_n === 1'b0 && {ingest_ready, retire_valid, fallback} !== 3'b000) begin
        $display("ERROR %0.3f ns: %s: handshake outputs %b %b %b after the clearing edge", $realtime, what,
                 ingest_ready, retire_valid, fallback);
        errors++;
      end
    end
  endtask

  task automatic check_cleared_apb(input string what);
    repeat (CLEAR_EDGE) @(posedge pclk);
    while (presetn === 1'b0) begin
      @(negedge pclk);
      if (presetn === 1'b0 && pready !== 1'b0) begin
        $display("ERROR %0.3f ns: %s: pready %b after the clearing edge", $realtime, what, pready);
        errors++;
      end
    end
  endtask

  // CORE RESET BETWEEN EDGES
  // The port falls at the given share of the period after a rising edge at which every named output is
  // high, and rises again after CORE_RESET_CYCLES cycles.
  int core_resets = 0;

  task automatic core_reset(input string what, input bit need_fallback, input real phase);
    if (need_fallback)
      @(negedge core_clk iff (fallback === 1'b1 && ingest_ready === 1'b1));
    else
      @(negedge core_clk iff (ingest_ready === 1'b1 && retire_valid === 1'b1));
    #((phase - 0.5) * core_period);
    fork
      check_cleared_core(what);
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * core_period);
        core_rst_n = 1'b1;
      end
    join
    core_resets++;
  endtask

  // LAST BEAT ON THE SECOND EDGE
  // The retire_last beat of position 0 or 1 after a release waits at the port with retire_ready low. The
  // port falls at the given share of the period after the next rising edge (E0), retire_ready is low
  // for E0 + 1 and high for E0 + 2, so the beat is transferred on the second rising edge after the fall.
  // Positions 0 and 1 always fall back, so fallback must be high from E0 + 2 to E0 + 3.
  int lasts_since_release = 0;
  int last_beats = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      lasts_since_release <= 0;
    else if (retire_valid === 1'b1 && retire_ready === 1'b1 && retire_last === 1'b1)
      lasts_since_release <= lasts_since_release + 1;
  end

  task automatic core_reset_last_beat(input string what, input real phase);
    @(negedge core_clk iff (core_rst_n === 1'b1 && lasts_since_release < 2 && retire_valid === 1'b1 &&
                            retire_last === 1'b1));
    retire_ready = 1'b0;
    @(posedge core_clk);
    #(phase * core_period);
    fork
      check_cleared_core(what);
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * core_period);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        if ({retire_valid, retire_last} !== 2'b11) begin
          $display("ERROR %0.3f ns: %s: the retire_last beat no longer waits after the first edge (retire_valid %b, retire_last %b)",
                   $realtime, what, retire_valid, retire_last);
          errors++;
        end
        retire_ready = 1'b1;
        @(negedge core_clk);
        if (fallback !== 1'b1) begin
          $display("ERROR %0.3f ns: %s: no fallback pulse after the retire_last beat moved on the second edge (fallback %b)",
                   $realtime, what, fallback);
          errors++;
        end
        else
          last_beats++;
      end
    join
    core_resets++;
  endtask

  // APB RESET BETWEEN EDGES
  // The port falls at the given share of the pclk period after a rising edge, in the access phase of a
  // read when access is set, with pready high.
  int apb_resets = 0;

  task automatic apb_reset(input string what, input bit access, input real phase);
    @(posedge pclk);
    if (access) begin
      #1.0;
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = 8'h00;
      @(posedge pclk);
      #1.0;
      penable = 1'b1;
    end
    @(negedge pclk iff (pready === 1'b1));
    #((phase - 0.5) * PCLK_PERIOD);
    fork
      check_cleared_apb(what);
      begin
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    @(posedge pclk iff (pready === 1'b1));
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    apb_resets++;
  endtask

  // RUN
  initial begin
    #100.0;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    ingest_valid = 1'b1;

    core_reset_last_beat("retire_last beat on the second edge, core reset 0.3 of a period after the edge", 0.3);
    core_reset_last_beat("retire_last beat on the second edge, core reset 0.8 of a period after the edge", 0.8);
    core_reset("core reset with both handshakes high, 0.7 of a period after the edge", 1'b0, 0.7);
    core_reset("core reset with both handshakes high, 0.9 of a period after the edge", 1'b0, 0.9);
    core_reset("core reset in a fallback pulse, 0.7 of a period after the edge", 1'b1, 0.7);
    core_reset("core reset in a fallback pulse, 0.55 of a period after the edge", 1'b1, 0.55);
    apb_reset("APB reset on an idle bus, 0.7 of a period after the edge", 1'b0, 0.7);
    apb_reset("APB reset in the access phase of a read, 0.7 of a period after the edge", 1'b1, 0.7);
    apb_reset("APB reset in the access phase of a read, 0.9 of a period after the edge", 1'b1, 0.9);
    #200.0;

    $display("RESULT %0d core resets, %0d APB resets, %0d last-beat pulses, core_clk %0.3f ns, errors %0d",
             core_resets, apb_resets, last_beats, core_period, errors);
    if (core_resets != 6 || apb_resets != 3 || last_beats != 2) begin
      $display("ERROR not every reset or fallback pulse was reached");
      errors++;
    end
    if (errors == 0) $display("RESET EDGES PASS");
    else $display("RESET EDGES FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000.0;
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("RESET EDGES FAIL (watchdog)");
    $finish;
  end

endmodule
