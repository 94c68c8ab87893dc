// Rotates a word by a circulant shift amount.
module fd_rotate
  import fd_pkg::SHIFT_BITS;
#(
  parameter bit LEFT = 1'b0               // left moves bit b to b + shift, right brings bit b + shift to b
) (
  input  logic [63:0] word,
  input  logic [SHIFT_BITS-1:0] amount,
  output logic [63:0] rotated
);

  function automatic logic [63:0] turn(input logic [63:0] value, input int distance);
    logic [127:0] doubled;
    doubled = {value, value};
    if (LEFT)
      turn = doubled[127 - distance -: 64];
    else
      turn = doubled[distance +: 64];
  endfunction

  // One 2:1 level for each bit of the amount. The table's shifts stay small, because every level
  // crosses the word once and the units' wires are what the routing runs short of.
  logic [SHIFT_BITS:0][63:0] stage;

  assign stage[0] = word;

  for (genvar level = 0; level < SHIFT_BITS; level++) begin : g_level
    assign stage[level + 1] = amount[level] ? turn(stage[level], 1 << level) : stage[level];
  end

  assign rotated = stage[SHIFT_BITS];

endmodule
