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

  // circulant shift of column c at offset i: q_i * (2 * (c / 8) + 1) mod 64, q = 0, 1, 3
  function automatic logic [5:0] shift(input int offset, input logic [5:0] column);
    logic [5:0] odd;
    odd = {2'b00, column[5:3], 1'b1};
    case (offset)
      1: shift = odd;
      2: shift = 6'(odd * 3);
      default: shift = 6'd0;
    endcase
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

  // bits of a counter that reaches value
  function automatic int count_bits(input int value);
    count_bits = 1;
    while ((1 << count_bits) <= value)
      count_bits++;
  endfunction

endpackage
