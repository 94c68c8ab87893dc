// Shared sizes, register defaults and the code's shift formula.
package fd_pkg;

  // SIZING
  localparam int UNITS = 4;                 // flipping units, 3 or 4; 4 is nearer the planned size
  localparam int MAX_UNITS = 4;

  // CODE
  localparam int COLUMNS = 64;
  localparam int ROWS = 8;
  localparam int WIDTH = 64;

  // REGISTER DEFAULTS
  localparam logic [15:0] BLOCK_CODE = 16'h464c;
  localparam logic [2:0] UNIT1_THRESHOLD_DEFAULT = 3'd4;   // first pass only carries the position
  localparam logic [2:0] UNIT_THRESHOLD_DEFAULT = 3'd2;
  localparam logic [9:0] FALLBACK_THRESHOLD_DEFAULT = 10'd0;

  // Circulant shifts of offsets 1 and 2 by column, column 63 first, from the model's code search.
  // Offset 0 has no shift.
  localparam logic [63:0][3:0] SHIFT1 = {
    4'd3, 4'd4, 4'd2, 4'd0, 4'd0, 4'd3, 4'd3, 4'd0,
    4'd3, 4'd3, 4'd5, 4'd3, 4'd6, 4'd2, 4'd7, 4'd4,
    4'd2, 4'd5, 4'd3, 4'd5, 4'd4, 4'd5, 4'd4, 4'd6,
    4'd5, 4'd3, 4'd3, 4'd4, 4'd7, 4'd4, 4'd3, 4'd5,
    4'd0, 4'd1, 4'd6, 4'd3, 4'd4, 4'd2, 4'd2, 4'd5,
    4'd7, 4'd1, 4'd7, 4'd5, 4'd5, 4'd2, 4'd6, 4'd2,
    4'd1, 4'd3, 4'd5, 4'd7, 4'd5, 4'd1, 4'd4, 4'd6,
    4'd0, 4'd3, 4'd2, 4'd4, 4'd2, 4'd0, 4'd5, 4'd4
  };

  localparam logic [63:0][3:0] SHIFT2 = {
    4'd5, 4'd0, 4'd3, 4'd4, 4'd4, 4'd5, 4'd3, 4'd2,
    4'd0, 4'd0, 4'd3, 4'd7, 4'd2, 4'd1, 4'd5, 4'd2,
    4'd5, 4'd4, 4'd3, 4'd0, 4'd6, 4'd6, 4'd4, 4'd6,
    4'd1, 4'd2, 4'd5, 4'd2, 4'd2, 4'd6, 4'd0, 4'd0,
    4'd7, 4'd1, 4'd0, 4'd3, 4'd7, 4'd6, 4'd0, 4'd7,
    4'd6, 4'd7, 4'd2, 4'd5, 4'd1, 4'd4, 4'd4, 4'd2,
    4'd3, 4'd0, 4'd1, 4'd5, 4'd7, 4'd6, 4'd2, 4'd7,
    4'd7, 4'd1, 4'd3, 4'd1, 4'd3, 4'd1, 4'd3, 4'd1
  };

  function automatic logic [5:0] shift(input int offset, input logic [5:0] column);
    case (offset)
      1: shift = 6'(SHIFT1[column]);
      2: shift = 6'(SHIFT2[column]);
      default: shift = 6'd0;
    endcase
  endfunction

  // bits of the largest shift, which set the rotators' mux levels
  function automatic int shift_bits();
    int bits = 1;
    for (int column = 0; column < 64; column++)
      while ((SHIFT1[column] >> bits) != 0 || (SHIFT2[column] >> bits) != 0)
        bits++;
    return bits;
  endfunction

  localparam int SHIFT_BITS = shift_bits();

  // row that column 8a + b meets at one offset: (b + (3 - offset)(a + 1)) mod 8
  function automatic logic [2:0] code_row(input int offset, input logic [5:0] column);
    code_row = column[2:0] + 3'(3 - offset) * (column[5:3] + 3'd1);
  endfunction

  // active row of group g for the units in step 8a + b: (b + (a + 1) E) mod 8, E = g + 1 - UNITS
  function automatic logic [2:0] group_row(input int group, input logic [5:0] step, input int units);
    group_row = step[2:0] + 3'(group + 1 - units + 8) * (step[5:3] + 3'd1);
  endfunction

  // column of unit k in step 8a + b: 8a + ((b + (k - UNITS)(a + 1)) mod 8)
  function automatic logic [5:0] unit_column(input int unit, input logic [5:0] step, input int units);
    logic [2:0] lane;
    lane = step[2:0] + 3'(unit - units + 8) * (step[5:3] + 3'd1);
    unit_column = {step[5:3], lane};
  endfunction

  // STEP PIPELINE
  typedef struct packed {
    logic valid;
    logic [5:0] column;
    logic parity;                           // slot number modulo 2, picks the slot's settings
    logic [2:0] phase;                      // slot number modulo UNITS + 1, picks the memory pairs
    logic [2:0] level;                      // slot number, saturating at UNITS + 2
  } step_t;

  // distance from a pair or agent index back to the slot phase, modulo the number of pairs
  function automatic logic [2:0] phase_minus(input logic [2:0] phase, input int amount, input int pairs);
    logic [3:0] sum;
    sum = 4'(phase) + 4'(pairs - amount);
    phase_minus = (sum >= 4'(pairs)) ? 3'(sum - 4'(pairs)) : 3'(sum);
  endfunction

  function automatic logic [ROWS-1:0] row_select(input logic [2:0] row);
    row_select = ROWS'(1) << row;
  endfunction

  // 32-bit sum by a parallel-prefix carry tree (Sklansky), for adds that a ripple of full adders
  // does not fit in a cycle. Narrower operands are zero-extended, and unused upper bits fall away.
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 32; position++) begin
        if (((position >> level) & 1) == 1) begin
          generate_bits[position] = generate_bits[position]
            | (propagate_bits[position] & generate_bits[((position >> level) << level) - 1]);
          propagate_bits[position] = propagate_bits[position]
            & propagate_bits[((position >> level) << level) - 1];
        end
      end
    end
    prefix_add = (a ^ b) ^ {generate_bits[30:0], 1'b0};
  endfunction

  // bits of a counter that reaches value
  function automatic int count_bits(input int value);
    count_bits = 1;
    while ((1 << count_bits) <= value)
      count_bits++;
  endfunction

endpackage
