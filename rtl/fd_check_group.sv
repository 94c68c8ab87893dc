// Check group register file: 8 rows of 64 checks with a merged write port and a slide port.
module fd_check_group
  import fd_pkg::step_t;
  import fd_pkg::ROWS;
  import fd_pkg::row_select;
  import fd_pkg::code_row;
  import fd_pkg::group_row;
#(
  parameter int UNITS = fd_pkg::UNITS,
  parameter int GROUP = 3,
  localparam bit READ_PORT = GROUP >= 3,
  localparam bit INGEST_PORT = GROUP == 1 || GROUP == 2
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
  input  logic [63:0] update,             // merged S4 updates of every agent on the main port
  input  logic update_any,                // S4: some agent on the main port has a nonzero update
  // groups 1 and 2 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ingest_update,      // S4 received word on the ingest's own row
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] slide_in,           // west neighbour's written row, zero for group 0
  output logic [63:0] slide_out,
  output logic [63:0] check_read          // S2 register, row of the S1 column
);

  logic select_clock;
  logic write_valid;
  logic slide;
  logic [ROWS-1:0] write_row;
  logic [ROWS-1:0] ingest_row;
  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0][63:0] rows;
  logic [63:0] stored;
  logic [63:0] merged;
  logic [63:0] ingest_merged;

  // Group 0 is written by the ingest alone, on its offset-2 row. The other groups take the units'
  // active row on the main port.
  function automatic logic [2:0] main_row(input logic [5:0] step);
    main_row = (GROUP == 0) ? code_row(2, step) : group_row(GROUP, step, UNITS);
  endfunction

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
    write_row <= row_select(main_row(s3.column));
    slide <= s3.column[5:3] == 3'd7;
  end

  // MERGED WRITE
  // Where the ingest's row is the units' row, both XOR into one word. Outside block 7 they may
  // differ, and then each row takes its own merged word.
  always_comb begin
    stored = '0;
    for (int row = 0; row < ROWS; row++)
      stored = stored | (rows[row] & {64{write_row[row]}});
  end

  if (INGEST_PORT) begin : g_ingest
    logic [63:0] ingest_stored;
    logic same_row;

    always_ff @(posedge select_clock) begin
      ingest_row <= row_select(code_row(2 - GROUP, s3.column));
    end

    always_comb begin
      ingest_stored = '0;
      for (int row = 0; row < ROWS; row++)
        ingest_stored = ingest_stored | (rows[row] & {64{ingest_row[row]}});
    end

    assign same_row = |(write_row & ingest_row);
    assign merged = stored ^ update ^ (ingest_update & {64{same_row}});
    assign ingest_merged = ingest_stored ^ ingest_update;
  end else begin : g_main
    assign ingest_row = '0;
    assign merged = stored ^ update;
    assign ingest_merged = '0;
  end

  // The reset loads every row from the slide port, and every group passes zero east, so one
  // clock clears the file without a clear gate on each bit.
  assign slide_out = merged & {64{rst_sync_n}};

  // ROWS
  // A main-port write with no update and no slide would store the row it read, so the row's clock
  // stays off. The ingest's own row is written on every step.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clock;
    logic [63:0] row_in;
    logic [63:0] row_q;

    assign row_enable[row] = (advance & write_valid & ((write_row[row] & (update_any | slide)) | ingest_row[row]))
      | ~rst_sync_n;
    assign row_in = (slide | ~rst_sync_n) ? slide_in : (INGEST_PORT && !write_row[row]) ? ingest_merged : merged;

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
      read_row <= row_select(group_row(GROUP, s0.column, UNITS));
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
