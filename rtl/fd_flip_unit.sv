// Flipping unit: lines up its checks, decides the flips of one column and rotates the mask back.
module fd_flip_unit
  import fd_pkg::step_t;
  import fd_pkg::phase_minus;
#(
  parameter int UNITS = fd_pkg::UNITS,
  parameter int UNIT = 1,
  localparam int PAIRS = UNITS + 1,
  localparam int COUNTED = (UNIT < 3) ? UNIT : 3     // offsets in complete groups (g >= 3)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic advance,
  // Stage control words are passed whole, and each block reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t s1,
  input  step_t s2,
  input  step_t s3,
  input  step_t s4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][2:0] threshold,                 // settings of slot parity 0 and 1
  input  logic [COUNTED-1:0][63:0] check_read,       // S2 rows of groups UNIT + 2 - offset
  input  logic [PAIRS-1:0][63:0] decision_read,      // S2 words of every pair
  input  logic [PAIRS-1:0][63:0] received_read,
  output logic [2:0][63:0] update,                   // S4 mask on offsets 0, 1 and 2
  output logic [63:0] decision,                      // S4 new decision word
  output logic changed,                              // S4: some bit of the word flipped
  output logic [3:0][4:0] flips,                     // S5 flips of the step, by quarter word
  output logic [63:0] unsatisfied,                   // S4, last unit: bits left with two or more unsatisfied checks
  output logic [63:0] residual,                      // S4, last unit: offset-0 checks left unsatisfied, columns 56 on
  output logic [3:0][4:0] difference                 // S5, last unit: decided bits unlike the received ones, by quarter word
);

  localparam bit LAST = UNIT == UNITS;

  logic s2_clock;
  logic s3_clock;
  logic s4_clock;
  logic flips_clock;
  logic [PAIRS-1:0] pair_select;
  logic [COUNTED-1:0][63:0] aligned;
  logic [63:0] decision_in;
  logic [63:0] received_in;
  logic [COUNTED-1:0][63:0] aligned_q;
  logic [63:0] decision_q;
  logic [63:0] received_q;
  logic [2:0] threshold_q;
  logic [COUNTED-1:0] count_enable;
  logic active;
  logic [63:0][1:0] unsatisfied_before;
  logic [63:0] flip;
  logic [63:0] mask;
  logic [3:0] mask_any;
  logic [3:0][4:0] mask_count;

  // S2 SELECTS
  fd_clock_gate u_s2_gate (
    .clk(clk),
    .enable(advance & s1.valid),
    .scan_en(scan_en),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    for (int pair = 0; pair < PAIRS; pair++)
      pair_select[pair] <= phase_minus(s1.phase, UNIT, PAIRS) == 3'(pair);
  end

  // S2 ALIGN
  assign aligned[0] = check_read[0];

  for (genvar offset = 1; offset < COUNTED; offset++) begin : g_align
    logic [fd_pkg::SHIFT_BITS-1:0] shift_amount;

    always_ff @(posedge s2_clock) begin
      shift_amount <= fd_pkg::SHIFT_BITS'(fd_pkg::shift(offset, fd_pkg::unit_column(UNIT, s1.column, UNITS)));
    end

    fd_rotate #(
      .LEFT(1'b0)
    ) u_align (
      .word(check_read[offset]),
      .amount(shift_amount),
      .rotated(aligned[offset])
    );
  end

  // S2 MEMORY WORDS
  always_comb begin
    decision_in = '0;
    received_in = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      decision_in = decision_in | (decision_read[pair] & {64{pair_select[pair]}});
      received_in = received_in | (received_read[pair] & {64{pair_select[pair]}});
    end
  end

  // S3 REGISTERS
  fd_clock_gate u_s3_gate (
    .clk(clk),
    .enable(advance & s2.valid),
    .scan_en(scan_en),
    .gated_clk(s3_clock)
  );

  // A check row bank loads only where its old or new row holds an unsatisfied check, since rotation
  // keeps a zero row zero. A reset opens every bank, so that no row left from power-up or scan stays.
  for (genvar offset = 0; offset < COUNTED; offset++) begin : g_row_bank
    logic bank_clock;
    logic bank_any;
    logic [63:0] bank_q;

    fd_clock_gate u_bank_gate (
      .clk(clk),
      .enable((advance & s2.valid & ((check_read[offset] != '0) | bank_any)) | ~rst_sync_n),
      .scan_en(scan_en),
      .gated_clk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_q <= aligned[offset];
      bank_any <= (check_read[offset] != '0) | ~rst_sync_n;
    end

    assign aligned_q[offset] = bank_q;

    // a closed bank holds a zero row
    always @(posedge clk) begin
      if (rst_sync_n && !scan_en && advance && s2.valid && !bank_any)
        assert (bank_q == '0);
    end
  end

  always_ff @(posedge s3_clock) begin
    decision_q <= decision_in;
    received_q <= received_in;
    threshold_q <= threshold[s2.parity];
    for (int offset = 0; offset < COUNTED; offset++)
      count_enable[offset] <= s2.level >= 3'(UNIT + 2 - offset);
    active <= s2.level >= 3'(UNIT);
  end

  // S3 DECIDE
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      unsatisfied_before[bit_index] = '0;
      for (int offset = 0; offset < COUNTED; offset++)
        unsatisfied_before[bit_index] += 2'(aligned_q[offset][bit_index] & count_enable[offset]);
      flip[bit_index] = active & (3'(unsatisfied_before[bit_index]) + 3'(decision_q[bit_index] ^ received_q[bit_index]) > threshold_q);
    end
  end

  // S4 REGISTERS
  fd_clock_gate u_s4_gate (
    .clk(clk),
    .enable(advance & s3.valid),
    .scan_en(scan_en),
    .gated_clk(s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    mask <= flip;
    decision <= decision_q ^ flip;
    for (int quarter = 0; quarter < 4; quarter++)
      mask_any[quarter] <= |flip[16*quarter +: 16];
  end

  // S4 ROTATE BACK
  assign update[0] = mask;

  // A word without flips equals the one in memory, and its updates are zero. The quarters are
  // reduced in S3, so that the enables that read changed see four flops.
  assign changed = |mask_any;

  for (genvar offset = 1; offset < 3; offset++) begin : g_back
    logic [fd_pkg::SHIFT_BITS-1:0] shift_amount;

    always_ff @(posedge s4_clock) begin
      shift_amount <= fd_pkg::SHIFT_BITS'(fd_pkg::shift(offset, fd_pkg::unit_column(UNIT, s3.column, UNITS)));
    end

    fd_rotate #(
      .LEFT(1'b1)
    ) u_back (
      .word(mask),
      .amount(shift_amount),
      .rotated(update[offset])
    );
  end

  // WEIGHT TERMS
  if (LAST) begin : g_weight
    logic group_column;
    logic [1:0] checks;
    logic [63:0] unsatisfied_after;

    always_ff @(posedge s3_clock) begin
      group_column <= s2.column[5:3] == 3'd7;
    end

    always_comb begin
      checks = '0;
      for (int offset = 0; offset < COUNTED; offset++)
        checks += 2'(count_enable[offset]);
    end

    // a flip turns the bit's unsatisfied checks into its satisfied ones
    always_comb begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        unsatisfied_after[bit_index] = flip[bit_index] ? (checks - unsatisfied_before[bit_index] >= 2'd2) : unsatisfied_before[bit_index] >= 2'd2;
    end

    always_ff @(posedge s4_clock) begin
      unsatisfied <= unsatisfied_after;
      residual <= (aligned_q[0] ^ flip) & {64{group_column}};
    end
  end else begin : g_no_weight
    assign unsatisfied = '0;
    assign residual = '0;
  end

  // S5 FLIP COUNT
  // Quarters are counted here and summed behind the S5 register, which keeps a full 64-bit count
  // out of the S4 cycle.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    fd_popcount #(
      .LEVELS(4)
    ) u_mask_count (
      .bits(mask[16*quarter +: 16]),
      .count(mask_count[quarter])
    );
  end

  fd_clock_gate u_flips_gate (
    .clk(clk),
    .enable(advance | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(flips_clock)
  );

  always_ff @(posedge flips_clock) begin
    if (!rst_sync_n || !s4.valid)
      flips <= '0;
    else
      flips <= mask_count;
  end

  // S5 DIFFERENCE COUNT
  // The last unit counts its decided bits that differ from the received ones here, beside both
  // words, so that only the counts travel to retire. The new decision word is decision_q ^ flip,
  // so the S4 register holds its difference from the received word.
  if (LAST) begin : g_difference
    logic [63:0] difference_s4;
    logic [3:0][4:0] difference_count;

    always_ff @(posedge s4_clock) begin
      difference_s4 <= decision_q ^ flip ^ received_q;
    end

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      fd_popcount #(
        .LEVELS(4)
      ) u_difference_count (
        .bits(difference_s4[16*quarter +: 16]),
        .count(difference_count[quarter])
      );
    end

    always_ff @(posedge flips_clock) begin
      difference <= difference_count;
    end
  end else begin : g_no_difference
    assign difference = '0;
  end

endmodule
