// Simulation model of the kit's 64 x 64 register file with the pins of its LEF.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [5:0] waddr_in,
  input  logic wen_in,
  input  logic wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
