// Check group register file: 8 rows of 64 checks with a merged write port and a slide port.
module fd_check_group
  import fd_pkg::*;
#(
  parameter bit READ_PORT = 1'b1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic advance,
  // Stage control words are passed whole, and each block reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t s0,
  input  step_t s1,
  input  step_t s3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] update,             // merged S4 updates of every agent on this group
  input  logic [63:0] slide_in,           // west neighbour's written row, zero for group 0
  output logic [63:0] slide_out,
  output logic [63:0] check_read          // S2 register, row of the S1 column
);

  logic select_clock;
  logic write_valid;
  logic slide;
  logic [ROWS-1:0] write_row;
  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0][63:0] rows;
  logic [63:0] stored;
  logic [63:0] merged;
  logic [63:0] row_in;

  // WRITE SELECT
  fd_clock_gate u_select_gate (
    .clk(clk),
    .enable(advance | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (!rst_sync_n)
      write_valid <= 1'b0;
    else
      write_valid <= s3.valid;
    write_row <= row_select(s3.column[2:0]);
    slide <= s3.column[5:3] == 3'd7;
  end

  // MERGED WRITE
  always_comb begin
    stored = '0;
    for (int row = 0; row < ROWS; row++)
      stored = stored | (rows[row] & {64{write_row[row]}});
  end

  assign merged = stored ^ update;

  // The reset loads every row from the slide port, and every group passes zero east, so one
  // clock clears the file without a clear gate on each bit.
  assign slide_out = merged & {64{rst_sync_n}};
  assign row_in = (slide | ~rst_sync_n) ? slide_in : merged;

  // ROWS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clock;
    logic [63:0] row_q;

    assign row_enable[row] = (advance & write_valid & write_row[row]) | ~rst_sync_n;

    fd_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable[row]),
      .scan_en(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_q <= row_in;
    end

    assign rows[row] = row_q;
  end

  // READ PORT
  if (READ_PORT) begin : g_read
    logic read_clock;
    logic data_clock;
    logic [ROWS-1:0] read_row;
    logic [63:0] selected;

    fd_clock_gate u_read_gate (
      .clk(clk),
      .enable(advance & s0.valid),
      .scan_en(scan_en),
      .gated_clk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_row <= row_select(s0.column[2:0]);
    end

    always_comb begin
      selected = '0;
      for (int row = 0; row < ROWS; row++)
        selected = selected | (rows[row] & {64{read_row[row]}});
    end

    fd_clock_gate u_data_gate (
      .clk(clk),
      .enable(advance & s1.valid),
      .scan_en(scan_en),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      check_read <= selected;
    end
  end else begin : g_no_read
    assign check_read = '0;
  end

endmodule
