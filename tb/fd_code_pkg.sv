package fd_code_pkg;

  localparam int COLUMNS = 64;
  localparam int ROWS = 8;

  // CODE
  localparam int SHIFT_ONE [COLUMNS] = '{10, 1, 6, 13, 12, 3, 10, 3, 10, 1, 3, 12, 14, 1, 7, 1, 5, 12, 4, 3, 6, 3, 12, 1, 4, 9, 11, 12, 0, 7, 0, 11, 5, 9, 14, 13, 12, 14, 8, 6, 3, 4, 10, 10, 13, 10, 7, 11, 4, 15, 6, 8, 13, 12, 11, 5, 14, 0, 3, 15, 9, 4, 10, 12};
  localparam int SHIFT_TWO [COLUMNS] = '{3, 12, 1, 0, 9, 1, 1, 10, 8, 1, 6, 3, 11, 2, 14, 8, 3, 13, 3, 5, 5, 8, 3, 0, 13, 6, 10, 3, 1, 0, 2, 9, 15, 15, 0, 12, 4, 6, 3, 1, 14, 8, 12, 2, 5, 13, 9, 12, 12, 11, 11, 11, 11, 1, 1, 11, 14, 8, 5, 0, 6, 5, 12, 11};

  function automatic int modulo_rows(input int value);
    return ((value % ROWS) + ROWS) % ROWS;
  endfunction

  function automatic int shift(input int offset, input int column);
    case (offset)
      1: return SHIFT_ONE[column];
      2: return SHIFT_TWO[column];
      default: return 0;
    endcase
  endfunction

  function automatic int row(input int offset, input int column);
    return modulo_rows(column % ROWS + (3 - offset) * (column / ROWS + 1));
  endfunction

  // SCHEDULE
  // Step s of a slot is split like a column, s = 8a + b.

  function automatic int unit_column(input int unit, input int units, input int step);
    return ROWS * (step / ROWS) + modulo_rows(step % ROWS + (unit - units) * (step / ROWS + 1));
  endfunction

  function automatic int active_row(input int group, input int units, input int step);
    return modulo_rows(step % ROWS + (step / ROWS + 1) * (group + 1 - units));
  endfunction

  function automatic logic [63:0] rotate_left(input logic [63:0] word, input int amount);
    logic [127:0] doubled;
    doubled = {word, word} << (amount % 64);
    return doubled[127:64];
  endfunction

  function automatic logic [63:0] rotate_right(input logic [63:0] word, input int amount);
    return rotate_left(word, (64 - (amount % 64)) % 64);
  endfunction

  // RANDOM NUMBERS

  // Own xorshift generator, so that a stream does not depend on the simulator's $urandom.
  class fd_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(input int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // ENCODER
  // Each position closes its own check group at offset 0, where the shift is 0 and
  // column 56 + r is the only column of block 7 on row r, so that column is the sum
  // of everything else on the row.
  class fd_encoder;
    logic [63:0] previous [COLUMNS];
    logic [63:0] before_previous [COLUMNS];
    logic [63:0] codeword [COLUMNS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < COLUMNS; c++) begin
        previous[c] = '0;
        before_previous[c] = '0;
        codeword[c] = '0;
      end
    endfunction

    function void next_position(fd_random random);
      logic [63:0] parity [ROWS];
      for (int r = 0; r < ROWS; r++) parity[r] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        parity[row(1, c)] ^= rotate_left(previous[c], shift(1, c));
        parity[row(2, c)] ^= rotate_left(before_previous[c], shift(2, c));
      end
      for (int c = 0; c < COLUMNS - ROWS; c++) begin
        codeword[c] = random.next();
        parity[row(0, c)] ^= codeword[c];
      end
      for (int r = 0; r < ROWS; r++) codeword[COLUMNS - ROWS + r] = parity[r];
      for (int c = 0; c < COLUMNS; c++) begin
        before_previous[c] = previous[c];
        previous[c] = codeword[c];
      end
    endfunction
  endclass

endpackage
