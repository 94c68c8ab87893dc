// Step control: advance, slot count, per-slot settings and the control word of every stage.
module fd_step_control
  import fd_pkg::step_t;
  import fd_pkg::UNIT_THRESHOLD_DEFAULT;
  import fd_pkg::UNIT1_THRESHOLD_DEFAULT;
  import fd_pkg::FALLBACK_THRESHOLD_DEFAULT;
#(
  parameter int UNITS = fd_pkg::UNITS,
  parameter int COPIES = 1,                          // copies of advance for fan-out
  localparam int PAIRS = UNITS + 1,
  localparam int THRESHOLD_BITS = 3 * UNITS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic room,                                 // the output FIFO can take one more beat
  input  logic can_take,
  input  logic [5:0] take_column,
  // bits of absent units are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] config_unit_threshold,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0] config_fallback_threshold,
  input  logic config_update,
  output logic [COPIES-1:0] advance,
  output step_t s0_next,
  output step_t [6:0] step,                          // S0 to S6
  output logic [1:0][11:0] unit_threshold,           // settings of slot parity 0 and 1
  output logic [1:0][9:0] fallback_threshold,
  output logic [31:0] config_position
);

  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_DEFAULT = {
    {(UNITS - 1){UNIT_THRESHOLD_DEFAULT}},
    UNIT1_THRESHOLD_DEFAULT
  };
  localparam logic [2:0] TOP_LEVEL = 3'(UNITS + 2);

  logic slot_start;
  logic started;
  logic [31:0] number;
  logic [2:0] level;
  logic parity;
  logic [2:0] phase;
  logic [31:0] next_number;
  logic [2:0] next_level;
  logic next_parity;
  logic [2:0] next_phase;
  logic new_slot;
  logic pending;
  logic changed;
  logic slot_clock;
  logic stage_clock;
  logic [1:0][THRESHOLD_BITS-1:0] threshold_copy;
  logic [1:0][9:0] fallback_copy;

  // ADVANCE
  // Every copy loads the same value. Synthesis must keep them apart, so that each block is driven
  // from its own register rather than from one net across the core.
  always_ff @(posedge clk) begin
    advance <= {COPIES{room}};
  end

  // SLOT COUNT
  assign slot_start = advance[0] & can_take & (take_column == '0);

  assign next_number = started ? number + 32'd1 : number;
  assign next_level = (started && level != TOP_LEVEL) ? level + 3'd1 : level;
  assign next_parity = started ? ~parity : parity;
  assign next_phase = !started ? phase : (phase == 3'(PAIRS - 1)) ? '0 : phase + 3'd1;

  fd_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_start | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!rst_sync_n) begin
      started <= 1'b0;
      number <= '0;
      level <= '0;
      parity <= 1'b0;
      phase <= '0;
    end else begin
      started <= 1'b1;
      number <= next_number;
      level <= next_level;
      parity <= next_parity;
      phase <= next_phase;
    end
  end

  // SETTINGS
  // A copy from the loop waits for the next slot start. Two copies are kept, so stages still on
  // the last columns of the previous slot go on with that slot's settings.
  assign changed = (config_unit_threshold[THRESHOLD_BITS-1:0] != threshold_copy[parity]) || (config_fallback_threshold != fallback_copy[parity]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      pending <= 1'b0;
    else
      pending <= config_update | (pending & ~slot_start);
  end

  always_ff @(posedge slot_clock) begin
    if (!rst_sync_n) begin
      threshold_copy <= {2{THRESHOLD_DEFAULT}};
      fallback_copy <= {2{FALLBACK_THRESHOLD_DEFAULT}};
      config_position <= '0;
    end else begin
      threshold_copy[next_parity] <= pending ? config_unit_threshold[THRESHOLD_BITS-1:0] : threshold_copy[parity];
      fallback_copy[next_parity] <= pending ? config_fallback_threshold : fallback_copy[parity];
      if (pending && changed)
        config_position <= next_number;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign unit_threshold[copy] = 12'(threshold_copy[copy]);
    assign fallback_threshold[copy] = fallback_copy[copy];
  end

  // STAGE CONTROL
  assign new_slot = take_column == '0;
  assign s0_next.valid = can_take;
  assign s0_next.column = take_column;
  assign s0_next.parity = new_slot ? next_parity : parity;
  assign s0_next.phase = new_slot ? next_phase : phase;
  assign s0_next.level = new_slot ? next_level : level;

  fd_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance[0] | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    step[0] <= s0_next;
    for (int stage = 1; stage < 7; stage++)
      step[stage] <= step[stage - 1];
    if (!rst_sync_n) begin
      for (int stage = 0; stage < 7; stage++)
        step[stage].valid <= 1'b0;
    end
  end

endmodule
