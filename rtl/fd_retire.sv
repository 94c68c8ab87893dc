// Retire: weight of the retiring position, fallback decision and the output FIFO.
module fd_retire
  import fd_pkg::step_t;
  import fd_pkg::count_bits;
#(
  parameter int UNITS = fd_pkg::UNITS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic advance,
  // Stage control words are passed whole, and each block reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t s4,
  input  step_t s5,
  input  step_t s6,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] decision,                      // S4 words of the last unit
  input  logic [63:0] unsatisfied,
  input  logic [63:0] residual,
  input  logic [3:0][4:0] difference,               // S5 counts of bits unlike the received ones
  input  logic [1:0][9:0] fallback_threshold,        // settings of slot parity 0 and 1
  output logic room,
  input  logic retire_ready,
  output logic retire_valid,
  output logic [63:0] retire_data,
  output logic retire_last,
  output logic [9:0] retire_weight,
  output logic fallback,
  output logic position_retired,
  output logic fallback_event,
  output logic retire_stall,
  output logic corrected_event,
  output logic [12:0] corrected_count
);

  // Beats in flight are S0 to S6, so eight entries let a full pipeline drain into the FIFO.
  localparam int DEPTH = 8;
  localparam int BEAT_BITS = 76;
  localparam int COUNT_BITS = count_bits(DEPTH);
  localparam logic [2:0] UNIT_LEVEL = 3'(UNITS);
  localparam logic [2:0] TRUSTED_LEVEL = 3'(UNITS + 2);

  typedef struct packed {
    logic fallback;
    logic [9:0] weight;
    logic last;
    logic [63:0] data;
  } beat_t;

  logic beat_s4;
  logic beat_s5;
  logic beat_s6;
  logic s5_clock;
  logic s6_clock;
  logic pulse_clock;
  logic [127:0] weight_bits;
  logic [7:0][4:0] column_weight;
  logic [63:0] data_s5;
  logic [7:0][4:0] weight_s5;
  logic [63:0] data_s6;
  logic [9:0] weight_s6;
  logic [10:0] sum;
  logic last;
  logic push;
  logic write_ready;
  beat_t entry;
  beat_t head;
  logic head_valid;
  logic head_take;
  logic [COUNT_BITS-1:0] count;
  logic output_clock;
  logic output_valid;
  beat_t output_beat;
  logic pop;
  logic after_last;
  logic [6:0] column_difference;
  logic [6:0] difference_s6;
  logic [12:0] corrected_running;
  logic corrected_loaded;
  logic [12:0] corrected_pending;

  // The last unit's words are beats once it is active (slot n >= UNITS).
  assign beat_s4 = s4.valid && s4.level >= UNIT_LEVEL;
  assign beat_s5 = s5.valid && s5.level >= UNIT_LEVEL;
  assign beat_s6 = s6.valid && s6.level >= UNIT_LEVEL;

  // S5 COLUMN WEIGHT
  // The 128 weight bits are counted by sixteenths here and summed in S6 with the running weight.
  assign weight_bits = {residual, unsatisfied};

  for (genvar part = 0; part < 8; part++) begin : g_part
    fd_popcount #(
      .LEVELS(4)
    ) u_column_weight (
      .bits(weight_bits[16*part +: 16]),
      .count(column_weight[part])
    );
  end

  fd_clock_gate u_s5_gate (
    .clk(clk),
    .enable(advance & beat_s4),
    .scan_en(scan_en),
    .gated_clk(s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    data_s5 <= decision;
    weight_s5 <= column_weight;
  end

  // S6 POSITION WEIGHT
  always_comb begin
    sum = (s5.column == '0) ? '0 : 11'(weight_s6);
    for (int part = 0; part < 8; part++)
      sum += 11'(weight_s5[part]);
  end

  fd_clock_gate u_s6_gate (
    .clk(clk),
    .enable(advance & beat_s5),
    .scan_en(scan_en),
    .gated_clk(s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    data_s6 <= data_s5;
    weight_s6 <= sum[10] ? 10'd1023 : sum[9:0];
  end

  // S6 COLUMN DIFFERENCE COUNT
  // Unit U's four counts travel the length of the core, so their sum is registered in S6 beside the
  // beat, and the running count takes it at the push.
  always_comb begin
    column_difference = '0;
    for (int part = 0; part < 4; part++)
      column_difference += 7'(difference[part]);
  end

  always_ff @(posedge s6_clock) begin
    difference_s6 <= column_difference;
  end

  // OUTPUT FIFO
  // Positions 0 and 1 retire with fallback forced, because their own group was never trusted.
  assign last = s6.column == 6'd63;
  assign entry.fallback = last & ((weight_s6 > fallback_threshold[s6.parity]) | (s6.level < TRUSTED_LEVEL));
  assign entry.weight = last ? weight_s6 : '0;
  assign entry.last = last;
  assign entry.data = data_s6;
  assign push = advance & beat_s6;

  // Advance for the next cycle is granted only while a beat pushed now would still fit.
  assign room = (count + COUNT_BITS'(push)) < COUNT_BITS'(DEPTH);

  fd_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .write_valid(push),
    .write_ready(write_ready),
    .write_data(entry),
    .read_valid(head_valid),
    .read_ready(head_take),
    .read_data(head),
    .count(count)
  );

  // OUTPUT REGISTER
  // The deframer port is driven straight from this register, because the read mux of the FIFO
  // does not fit in front of the port budget.
  assign pop = output_valid & retire_ready;
  assign head_take = head_valid & (~output_valid | retire_ready);

  fd_clock_gate u_output_gate (
    .clk(clk),
    .enable(head_take),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_beat <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      output_valid <= 1'b0;
    else
      output_valid <= head_take | (output_valid & ~retire_ready);
  end

  // PORTS
  assign retire_valid = output_valid & rst_sync_n;
  assign retire_data = output_beat.data;
  assign retire_last = output_beat.last & output_valid;
  assign retire_weight = output_beat.weight & {10{output_valid}};

  fd_clock_gate u_pulse_gate (
    .clk(clk),
    .enable(pop | fallback_event | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(pulse_clock)
  );

  always_ff @(posedge pulse_clock) begin
    if (!rst_sync_n)
      fallback_event <= 1'b0;
    else
      fallback_event <= pop & output_beat.last & output_beat.fallback;
  end

  // The pulse is the register itself, so that a retire_last beat transferred on the edge on which the
  // reset copy asserts still gets its pulse; the clear on the next edge ends it.
  assign fallback = fallback_event;

  // POSITION DIFFERENCE COUNT
  // Each push adds the beat's column count to the position's running count, which restarts at the
  // first push after a column-63 push. The count is complete after the column-63 push, and the
  // pending register loads it one edge later. The count of the first position after a core reset starts from
  // no value, and that position always falls back.
  always_ff @(posedge clk) begin
    if (push) begin
      after_last <= last;
      corrected_running <= 13'(fd_pkg::prefix_add(32'(after_last ? '0 : corrected_running), 32'(difference_s6)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      corrected_loaded <= 1'b0;
    else
      corrected_loaded <= push & last;
  end

  // PENDING COUNT
  // The count waits here from the edge after its column-63 push to the add. The transfer comes at
  // least two edges after the push, through the FIFO and the output register, and then at most eight
  // later beats are held, so the next column-63 push is 55 pushes away.
  always_ff @(posedge clk) begin
    if (corrected_loaded)
      corrected_pending <= corrected_running;
  end

  // EVENTS
  assign position_retired = pop & output_beat.last;
  assign corrected_event = pop & output_beat.last & ~output_beat.fallback;
  assign corrected_count = corrected_pending;
  assign retire_stall = output_valid & ~retire_ready;

  // HAZARDS
  always @(posedge clk) begin
    if (rst_sync_n && push)
      assert (write_ready);
  end

endmodule
