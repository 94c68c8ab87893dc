// Ingest: input FIFO, position alignment, column count and the received word's check updates.
module fd_ingest
  import fd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic advance,
  input  logic ingest_valid,
  output logic ingest_ready,              // registered, not yet masked by the reset
  input  logic [63:0] ingest_data,
  input  logic ingest_last,
  output logic can_take,                  // an aligned word waits for S0
  output logic [5:0] take_column,
  output logic framing_error,             // a misframed word is taken
  output logic position_misframed,        // an earlier word of the position in progress was misframed
  output logic ingest_stall,
  // Stage control words are passed whole, and each block reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t s0,
  input  step_t s1,
  input  step_t s2,
  input  step_t s3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] received,           // S4 received word
  output logic [2:0][63:0] update         // S4 received word on offsets 0, 1 and 2
);

  logic head_valid;
  logic head_last;
  logic [63:0] head_data;
  logic aligned;
  logic drop;
  logic take;
  logic [5:0] column;
  logic control_clock;
  logic [4:0] stage_clock;
  logic [4:0][63:0] word;

  // INPUT FIFO
  fd_fifo #(
    .WIDTH(WIDTH + 1),
    .DEPTH(4)
  ) u_fifo (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .write_valid(ingest_valid),
    .write_ready(ingest_ready),
    .write_data({ingest_last, ingest_data}),
    .read_valid(head_valid),
    .read_ready(drop | take),
    .read_data({head_last, head_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign ingest_stall = ingest_valid & ~ingest_ready;

  // ALIGNMENT AND COLUMN COUNT
  // After a reset the words up to and including the first one marked last are dropped, so the
  // first word taken is column 0 of a position.
  assign drop = head_valid & ~aligned;
  assign can_take = head_valid & aligned;
  assign take = can_take & advance;
  assign take_column = column;

  // FRAMING
  // A position is the 64 words taken from column 0 to column 63, and the counters count only its
  // first misframed word. The register stands on a spare flop of release 2.0, which runs on the
  // ungated clock, so it is written every cycle. It clears while the ingest is unaligned, which every
  // core reset brings about, and a word taken in the first cycle of a reset is not remembered, as the
  // counters do not count it.
  logic position_end;

  assign framing_error = take & (head_last != (column == 6'(COLUMNS - 1)));
  assign position_end = take & (column == 6'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    position_misframed <= aligned & ~position_end & (position_misframed | (framing_error & rst_sync_n));
  end

  fd_clock_gate u_control_gate (
    .clk(clk),
    .enable(drop | take | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_sync_n) begin
      aligned <= 1'b0;
      column <= '0;
    end else begin
      aligned <= aligned | head_last;
      column <= column + 6'(take);
    end
  end

  // RECEIVED WORD PIPELINE
  fd_clock_gate u_s0_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(stage_clock[0])
  );

  fd_clock_gate u_s1_gate (
    .clk(clk),
    .enable(advance & s0.valid),
    .scan_en(scan_en),
    .gated_clk(stage_clock[1])
  );

  fd_clock_gate u_s2_gate (
    .clk(clk),
    .enable(advance & s1.valid),
    .scan_en(scan_en),
    .gated_clk(stage_clock[2])
  );

  fd_clock_gate u_s3_gate (
    .clk(clk),
    .enable(advance & s2.valid),
    .scan_en(scan_en),
    .gated_clk(stage_clock[3])
  );

  fd_clock_gate u_s4_gate (
    .clk(clk),
    .enable(advance & s3.valid),
    .scan_en(scan_en),
    .gated_clk(stage_clock[4])
  );

  always_ff @(posedge stage_clock[0]) begin
    word[0] <= head_data;
  end

  for (genvar stage = 1; stage < 5; stage++) begin : g_stage
    always_ff @(posedge stage_clock[stage]) begin
      word[stage] <= word[stage - 1];
    end
  end

  assign received = word[4];

  // S4 CHECK UPDATES
  assign update[0] = word[4];

  for (genvar offset = 1; offset < 3; offset++) begin : g_rotate
    logic [fd_pkg::SHIFT_BITS-1:0] shift_amount;

    always_ff @(posedge stage_clock[4]) begin
      shift_amount <= fd_pkg::SHIFT_BITS'(fd_pkg::shift(offset, s3.column));
    end

    fd_rotate #(
      .LEFT(1'b1)
    ) u_rotate (
      .word(word[4]),
      .amount(shift_amount),
      .rotated(update[offset])
    );
  end

endmodule
