// Event counters of the core, 32 bits each, wrapping.
module fd_counters #(
  parameter int UNITS = fd_pkg::UNITS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic advance,
  input  logic position_retired,
  input  logic fallback_event,
  input  logic ingest_stall,
  input  logic retire_stall,
  input  logic framing_error,
  input  logic position_misframed,                    // only the first misframed word of a position counts
  input  logic [UNITS-1:0][3:0][4:0] flips,          // S5 flips of each unit by quarter word, counted as the stage moves on
  input  logic corrected_event,
  input  logic [12:0] corrected_count,                // count of the retiring position, steady before its add
  output logic [31:0] count_positions_retired,
  output logic [31:0] count_fallbacks,
  output logic [3:0][31:0] count_flips,
  output logic [31:0] count_ingest_stalls,
  output logic [31:0] count_retire_stalls,
  output logic [31:0] count_framing_errors,
  output logic [31:0] count_corrected_bits
);

  localparam int EVENTS = 5;
  localparam int COUNTERS = EVENTS + UNITS;

  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_q;
  logic [UNITS-1:0][6:0] flips_in;
  logic [UNITS-1:0][6:0] flips_q;
  logic [COUNTERS-1:0][6:0] amount;
  logic [COUNTERS-1:0][31:0] value;
  logic input_clock;

  // REGISTERED AMOUNTS
  // Events and flip counts are registered first, so no event logic or port sits in front of an
  // adder. The gate opens on advance rather than on a non-zero flip count, which would put the
  // count in front of it. It also opens on every misframed word, counted or not, because the
  // metal-only fix of release 2.1 left the gate's logic as it was.
  assign event_in = {framing_error & ~position_misframed, retire_stall, ingest_stall, fallback_event,
                     position_retired};

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_flips
    assign flips_in[unit] = (7'(flips[unit][0]) + 7'(flips[unit][1]) + 7'(flips[unit][2]) + 7'(flips[unit][3])) & {7{advance}};
  end

  fd_clock_gate u_input_gate (
    .clk(clk),
    .enable(advance | framing_error | (event_in != '0) | (event_q != '0) | (flips_q != '0) | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (!rst_sync_n) begin
      event_q <= '0;
      flips_q <= '0;
    end else begin
      event_q <= event_in;
      flips_q <= flips_in;
    end
  end

  for (genvar counter = 0; counter < EVENTS; counter++) begin : g_event_amount
    assign amount[counter] = 7'(event_q[counter]);
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_flips_amount
    assign amount[EVENTS + unit] = flips_q[unit];
  end

  // COUNTERS
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic counter_clock;

    fd_clock_gate u_gate (
      .clk(clk),
      .enable((amount[counter] != '0) | ~rst_sync_n),
      .scan_en(scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_sync_n)
        value[counter] <= '0;
      else
        value[counter] <= value[counter] + 32'(amount[counter]);
    end
  end

  // CORRECTED BITS
  // The event is registered like the others, so the count and POSITIONS_RETIRED change on one edge.
  logic corrected_q;
  logic corrected_clock;
  logic [31:0] corrected_next;

  always_ff @(posedge input_clock) begin
    if (!rst_sync_n)
      corrected_q <= 1'b0;
    else
      corrected_q <= corrected_event;
  end

  // The sum is formed a cycle ahead in a register of its own, by a carry tree, because the count
  // crosses the core and a 13-bit ripple add across 32 bits does not fit in a cycle behind it. The
  // pending count is loaded at least one edge before the sum that the add takes, and adds are at
  // least 64 cycles apart, so the sum is current whenever it is taken.
  always_ff @(posedge clk) begin
    corrected_next <= fd_pkg::prefix_add(count_corrected_bits, 32'(corrected_count));
  end

  fd_clock_gate u_corrected_gate (
    .clk(clk),
    .enable(corrected_q | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(corrected_clock)
  );

  always_ff @(posedge corrected_clock) begin
    if (!rst_sync_n)
      count_corrected_bits <= '0;
    else
      count_corrected_bits <= corrected_next;
  end

  // HAZARDS
  always @(posedge clk) begin
    if (rst_sync_n && corrected_q)
      assert (corrected_next == count_corrected_bits + 32'(corrected_count));
  end

  // OUTPUTS
  assign count_positions_retired = value[0];
  assign count_fallbacks = value[1];
  assign count_ingest_stalls = value[2];
  assign count_retire_stalls = value[3];
  assign count_framing_errors = value[4];

  for (genvar unit = 0; unit < 4; unit++) begin : g_flips_out
    if (unit < UNITS) begin : g_present
      assign count_flips[unit] = value[EVENTS + unit];
    end else begin : g_absent
      assign count_flips[unit] = '0;
    end
  end

endmodule
