// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int TAIL = 64;                   // bits compared behind the longest chain

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic ingest_valid = 1'b0;
  logic [63:0] ingest_data = '0;
  logic ingest_last = 1'b0;
  logic retire_ready = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  // Both clocks run in phase at the tester's 10 ns while the chains shift.
  always #5 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

  int length [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int cycles;

  // Bits seen at one chain's output that differ from those sent into a chain DELAY cycles earlier.
  function automatic int mismatches(int chain, int source, int delay, bit invert, int enough = 0);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ invert)) begin
        count++;
        if (count == enough)
          break;
      end
    return count;
  endfunction

  initial begin
    int seed;
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + TAIL;

    // SHIFT
    // Outputs are sampled and inputs changed on the falling edge, away from the capturing edge.
    repeat (cycles) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = 1'($urandom);
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // COMPARE
    // Every SDFH flop has only QN, so a chain of odd length gives the pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit invert = length[chain] % 2;
      automatic int errors = mismatches(chain, chain, length[chain], invert);
      if (errors == 0) begin
        $display("scan chain %0d: length %0d, %s, passed", chain, length[chain],
                 invert ? "inverted" : "not inverted");
        continue;
      end
      failed++;
      $display("scan chain %0d: length %0d expected, %0d of %0d bits wrong, failed", chain, length[chain],
               errors, cycles - length[chain]);

      // A wrong stitch can join the head of one chain to the tail of another.
      for (int source = 0; source < CHAINS; source++)
        for (int delay = 1; delay <= cycles - TAIL / 2; delay++)
          for (int polarity = 0; polarity < 2; polarity++)
            if (mismatches(chain, source, delay, polarity, 1) == 0)
              $display("scan chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s", chain, chain,
                       source, delay, polarity ? "inverted" : "not inverted");
    end

    if (failed > 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
