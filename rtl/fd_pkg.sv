// Shared sizes, register defaults and the code's shift formula.
package fd_pkg;

  // SIZING
  localparam int UNITS = 3;                 // flipping units, 3 or 4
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

endpackage
