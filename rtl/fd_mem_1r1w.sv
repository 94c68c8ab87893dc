// One-read one-write memory of 64 words of 64 bits on the kit's register-file macro.
module fd_mem_1r1w (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,       // valid after the macro's clock-to-output, registered by the caller
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_active;
  logic write_active;
  logic read_clock;
  logic write_clock;

  // Scan shift drives the enables with chain data, so both ports are shut while scan_en is high.
  assign read_active = read_enable & ~scan_en;
  assign write_active = write_enable & ~scan_en;

  // CLOCK GATES
  fd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_active),
    .scan_en(1'b0),
    .gated_clk(read_clock)
  );

  fd_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_active),
    .scan_en(1'b0),
    .gated_clk(write_clock)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk(read_clock),
    .ren_in(read_active),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clock),
    .wen_in(write_active),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // ACCESS CHECK
  always @(posedge clk) begin
    if (!scan_mode && read_enable && write_enable)
      assert (read_address != write_address);
  end

endmodule
