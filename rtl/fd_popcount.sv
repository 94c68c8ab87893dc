// Counts the ones of a word with a balanced tree of adders.
module fd_popcount #(
  parameter int LEVELS = 6                // the word has 2**LEVELS bits, LEVELS >= 1
) (
  input  logic [(1 << LEVELS)-1:0] bits,
  output logic [LEVELS:0] count
);

  localparam int HALF = 1 << (LEVELS - 1);

  if (LEVELS == 1) begin : g_leaf
    assign count = {1'b0, bits[0]} + {1'b0, bits[1]};
  end else begin : g_split
    logic [LEVELS-1:0] lower_count;
    logic [LEVELS-1:0] upper_count;

    fd_popcount #(
      .LEVELS(LEVELS - 1)
    ) u_lower (
      .bits(bits[HALF-1:0]),
      .count(lower_count)
    );

    fd_popcount #(
      .LEVELS(LEVELS - 1)
    ) u_upper (
      .bits(bits[2*HALF-1:HALF]),
      .count(upper_count)
    );

    assign count = {1'b0, lower_count} + {1'b0, upper_count};
  end

endmodule
