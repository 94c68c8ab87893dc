// Rotates a word by the circulant shift of one offset for the column group in select.
module fd_rotate #(
  parameter int OFFSET = 1,               // 1 or 2
  parameter bit LEFT = 1'b0               // left moves bit b to b + shift, right brings bit b + shift to b
) (
  input  logic [63:0] word,
  input  logic [2:0] select,              // column / 8
  output logic [63:0] rotated
);

  // The shift is q * (2 * select + 1), so a fixed rotation by q is followed by three conditional
  // rotations by 2q, 4q and 8q (mod 64), one 2:1 mux level for each select bit.
  localparam int Q = (OFFSET == 2) ? 3 : 1;

  function automatic logic [63:0] turn(input logic [63:0] value, input int amount);
    logic [127:0] doubled;
    doubled = {value, value};
    if (LEFT)
      turn = doubled[127 - amount -: 64];
    else
      turn = doubled[amount +: 64];
  endfunction

  logic [3:0][63:0] stage;

  assign stage[0] = turn(word, Q);

  for (genvar level = 0; level < 3; level++) begin : g_level
    localparam int AMOUNT = ((2 * Q) << level) % 64;
    assign stage[level + 1] = select[level] ? turn(stage[level], AMOUNT) : stage[level];
  end

  assign rotated = stage[3];

endmodule
