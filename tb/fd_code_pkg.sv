package fd_code_pkg;

  localparam int COLUMNS = 64;
  localparam int ROWS = 8;

  // CODE
  localparam int SHIFT_ONE [COLUMNS] = '{4, 5, 0, 2, 4, 2, 3, 0, 6, 4, 1, 5, 7, 5, 3, 1, 2, 6, 2, 5, 5, 7, 1, 7, 5, 2, 2, 4, 3, 6, 1, 0, 5, 3, 4, 7, 4, 3, 3, 5, 6, 4, 5, 4, 5, 3, 5, 2, 4, 7, 2, 6, 3, 5, 3, 3, 0, 3, 3, 0, 0, 2, 4, 3};
  localparam int SHIFT_TWO [COLUMNS] = '{1, 3, 1, 3, 1, 3, 1, 7, 7, 2, 6, 7, 5, 1, 0, 3, 2, 4, 4, 1, 5, 2, 7, 6, 7, 0, 6, 7, 3, 0, 1, 7, 0, 0, 6, 2, 2, 5, 2, 1, 6, 4, 6, 6, 0, 3, 4, 5, 2, 5, 1, 2, 7, 3, 0, 0, 2, 3, 5, 4, 4, 3, 0, 5};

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
