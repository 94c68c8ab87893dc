// Decision and received-word memories of one window position, with their port registers.
module fd_memory_pair
  import fd_pkg::step_t;
  import fd_pkg::phase_minus;
  import fd_pkg::unit_column;
#(
  parameter int UNITS = fd_pkg::UNITS,
  parameter int PAIR = 0,
  localparam int PAIRS = UNITS + 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic rst_sync_n,
  input  logic advance,
  // Stage control words are passed whole, and each block reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t s0_next,
  input  step_t s3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [UNITS-1:0][63:0] writer_word,        // S4: the ingest's received word, then units 1 to UNITS-1
  input  logic [UNITS-1:0] writer_changed,           // S4: the writer's word differs from the one it read
  output logic [63:0] decision_read,                 // S2 registers beside the macros
  output logic [63:0] received_read
);

  logic [2:0] read_agent;
  logic [2:0] write_agent;
  logic port_clock;
  logic data_clock;
  logic [5:0] read_column;
  logic [5:0] write_column;
  logic [5:0] read_address;
  logic read_request;
  logic read_pending;
  logic [5:0] write_address;
  logic decision_write;
  logic received_write;
  logic [UNITS-1:0] writer_select;
  logic [63:0] decision_word;
  logic [63:0] decision_data;
  logic [63:0] received_data;

  // PORT REGISTERS
  // Pair j serves agent (phase - j) mod PAIRS, agent 0 being the ingest. The ingest writes both
  // memories, units below UNITS read both and write the decision, and the last unit only reads.
  assign read_agent = phase_minus(s0_next.phase, PAIR, PAIRS);
  assign write_agent = phase_minus(s3.phase, PAIR, PAIRS);

  // The ingest takes columns in order and unit k in its own order inside each block. The read
  // is decoded from the owner of the step being fetched, which at a slot boundary is already
  // the next slot's owner.
  always_comb begin
    read_column = s0_next.column;
    write_column = s3.column;
    for (int agent = 1; agent <= UNITS; agent++) begin
      if (read_agent == 3'(agent))
        read_column = unit_column(agent, s0_next.column, UNITS);
      if (write_agent == 3'(agent))
        write_column = unit_column(agent, s3.column, UNITS);
    end
  end

  fd_clock_gate u_port_gate (
    .clk(clk),
    .enable(advance | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_sync_n) begin
      read_request <= 1'b0;
      read_pending <= 1'b0;
      decision_write <= 1'b0;
      received_write <= 1'b0;
    end else begin
      read_request <= s0_next.valid && read_agent != '0 && s0_next.level >= read_agent;
      read_pending <= read_request;
      decision_write <= s3.valid && write_agent != 3'(UNITS) && s3.level >= write_agent;
      received_write <= s3.valid && write_agent == '0;
    end
    read_address <= read_column;
    write_address <= write_column;
    for (int agent = 0; agent < UNITS; agent++)
      writer_select[agent] <= write_agent == 3'(agent);
  end

  // WRITE DATA
  always_comb begin
    decision_word = '0;
    for (int agent = 0; agent < UNITS; agent++)
      decision_word = decision_word | (writer_word[agent] & {64{writer_select[agent]}});
  end

  // MACROS
  // A unit that flipped no bit would write back the word it read, so its write is skipped.
  fd_mem_1r1w u_decision (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read_enable(read_request & advance),
    .read_address(read_address),
    .read_data(decision_data),
    .write_enable(decision_write & advance & |(writer_select & writer_changed)),
    .write_address(write_address),
    .write_data(decision_word)
  );

  fd_mem_1r1w u_received (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read_enable(read_request & advance),
    .read_address(read_address),
    .read_data(received_data),
    .write_enable(received_write & advance),
    .write_address(write_address),
    .write_data(writer_word[0])
  );

  // A skipped write is never seen by the macro's own check, so every decision write is checked here.
  always @(posedge clk) begin
    if (!scan_mode && advance && read_request && decision_write)
      assert (read_address != write_address);
  end

  // READ REGISTERS
  fd_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending & advance),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    decision_read <= decision_data;
    received_read <= received_data;
  end

endmodule
