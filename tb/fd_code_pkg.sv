package fd_code_pkg;

  localparam int COLUMNS = 64;
  localparam int ROWS = 8;

  // CODE

  function automatic int shift(input int offset, input int column);
    int factor;
    case (offset)
      1: factor = 1;
      2: factor = 3;
      default: factor = 0;
    endcase
    return (factor * (2 * (column / ROWS) + 1)) % COLUMNS;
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

  // Each position closes its own check group, which has shift 0, so parity column
  // 56 + r is the sum of the other words on row r.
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
        parity[c % ROWS] ^= rotate_left(previous[c], shift(1, c));
        parity[c % ROWS] ^= rotate_left(before_previous[c], shift(2, c));
      end
      for (int c = 0; c < COLUMNS - ROWS; c++) begin
        codeword[c] = random.next();
        parity[c % ROWS] ^= codeword[c];
      end
      for (int r = 0; r < ROWS; r++) codeword[COLUMNS - ROWS + r] = parity[r];
      for (int c = 0; c < COLUMNS; c++) begin
        before_previous[c] = previous[c];
        previous[c] = codeword[c];
      end
    endfunction
  endclass

endpackage
