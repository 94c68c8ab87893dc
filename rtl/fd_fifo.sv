// Register FIFO with a registered ready and a registered valid.
module fd_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,                // power of two
  localparam int INDEX_BITS = fd_pkg::count_bits(DEPTH - 1),
  localparam int COUNT_BITS = fd_pkg::count_bits(DEPTH)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_sync_n,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [COUNT_BITS-1:0] count
);

  logic push;
  logic pop;
  logic [COUNT_BITS-1:0] count_next;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic control_clock;

  assign push = write_valid & write_ready;
  assign pop = read_valid & read_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // POINTERS AND FLAGS
  fd_clock_gate u_control_gate (
    .clk(clk),
    .enable(push | pop | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(control_clock)
  );

  // Ready is held high through the clear because the port is masked by the reset anyway, so a
  // word can be taken in the first cycle after release.
  always_ff @(posedge control_clock) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      write_ready <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + INDEX_BITS'(push);
      read_pointer <= read_pointer + INDEX_BITS'(pop);
      count <= count_next;
      write_ready <= count_next != COUNT_BITS'(DEPTH);
      read_valid <= count_next != '0;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry_q;

    fd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == INDEX_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_data;
    end

    assign entries[entry] = entry_q;
  end

  assign read_data = entries[read_pointer];

endmodule
