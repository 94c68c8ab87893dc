// Decoder core: ingest, flipping units, check groups, memory pairs and retire on one step pipeline.
module fd_core
  import fd_pkg::step_t;
#(
  parameter int UNITS = fd_pkg::UNITS
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic scan_mode,

  // demapper
  input  logic ingest_valid,
  output logic ingest_ready,
  input  logic [63:0] ingest_data,
  input  logic ingest_last,

  // deframer and soft decoder
  output logic retire_valid,
  input  logic retire_ready,
  output logic [63:0] retire_data,
  output logic retire_last,
  output logic [9:0] retire_weight,
  output logic fallback,

  // settings from the loop
  input  logic [11:0] config_unit_threshold,
  input  logic [9:0] config_fallback_threshold,
  input  logic config_update,

  // counters for the loop
  output logic [31:0] config_position,
  output logic [31:0] count_positions_retired,
  output logic [31:0] count_fallbacks,
  output logic [3:0][31:0] count_flips,
  output logic [31:0] count_ingest_stalls,
  output logic [31:0] count_retire_stalls,
  output logic [31:0] count_framing_errors,
  output logic [31:0] count_corrected_bits
);

  localparam int PAIRS = UNITS + 1;
  localparam int GROUPS = UNITS + 3;

  // copies of advance, one for each block that it gates (copy 0 stays in the step control)
  localparam int ADVANCE_INGEST = 1;
  localparam int ADVANCE_RETIRE = 2;
  localparam int ADVANCE_COUNTERS = 3;
  localparam int ADVANCE_UNIT = 4;
  localparam int ADVANCE_GROUP = ADVANCE_UNIT + UNITS;
  localparam int ADVANCE_PAIR = ADVANCE_GROUP + GROUPS;
  localparam int ADVANCE_COPIES = ADVANCE_PAIR + PAIRS;

  logic [ADVANCE_COPIES-1:0] advance;
  step_t s0_next;
  step_t [6:0] step;
  logic room;
  logic can_take;
  logic [5:0] take_column;
  logic ingest_ready_q;
  logic framing_error;
  logic position_misframed;
  logic ingest_stall;
  logic [1:0][11:0] unit_threshold;
  logic [1:0][9:0] fallback_threshold;
  logic [UNITS:0][2:0][63:0] agent_update;           // agent 0 is the ingest
  logic [UNITS-1:0][63:0] writer_word;
  logic [UNITS:0] agent_changed;                      // the ingest's words always count as changed
  logic [UNITS:1][63:0] decision;
  logic [UNITS:1][3:0][4:0] unit_flips;
  logic [UNITS:1][63:0] unsatisfied;
  logic [UNITS:1][63:0] residual;
  // Only the last unit's difference count is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UNITS:1][3:0][4:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0][63:0] group_update;
  // The row leaving the last group and the read words of groups 0 to 2 have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0][63:0] slide;                      // west input of each group
  logic [GROUPS-1:0][63:0] check_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAIRS-1:0][63:0] decision_read;
  logic [PAIRS-1:0][63:0] received_read;
  logic position_retired;
  logic fallback_event;
  logic retire_stall;
  logic corrected_event;
  logic [12:0] corrected_count;

  // STEP CONTROL
  fd_step_control #(
    .UNITS(UNITS),
    .COPIES(ADVANCE_COPIES)
  ) u_step_control (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .room(room),
    .can_take(can_take),
    .take_column(take_column),
    .config_unit_threshold(config_unit_threshold),
    .config_fallback_threshold(config_fallback_threshold),
    .config_update(config_update),
    .advance(advance),
    .s0_next(s0_next),
    .step(step),
    .unit_threshold(unit_threshold),
    .fallback_threshold(fallback_threshold),
    .config_position(config_position)
  );

  // INGEST
  fd_ingest u_ingest (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .advance(advance[ADVANCE_INGEST]),
    .ingest_valid(ingest_valid),
    .ingest_ready(ingest_ready_q),
    .ingest_data(ingest_data),
    .ingest_last(ingest_last),
    .can_take(can_take),
    .take_column(take_column),
    .framing_error(framing_error),
    .position_misframed(position_misframed),
    .ingest_stall(ingest_stall),
    .s0(step[0]),
    .s1(step[1]),
    .s2(step[2]),
    .s3(step[3]),
    .received(writer_word[0]),
    .update(agent_update[0])
  );

  assign ingest_ready = ingest_ready_q & rst_sync_n;

  // FLIPPING UNITS
  for (genvar unit = 1; unit <= UNITS; unit++) begin : g_unit
    localparam int COUNTED = (unit < 3) ? unit : 3;

    logic [COUNTED-1:0][63:0] unit_check;
    logic [1:0][2:0] threshold;

    // unit k counts offsets i < min(k, 3), which lie in groups k + 2 - i >= 3
    for (genvar offset = 0; offset < COUNTED; offset++) begin : g_check
      assign unit_check[offset] = check_read[unit + 2 - offset];
    end

    assign threshold[0] = unit_threshold[0][3*unit-1 -: 3];
    assign threshold[1] = unit_threshold[1][3*unit-1 -: 3];

    fd_flip_unit #(
      .UNITS(UNITS),
      .UNIT(unit)
    ) u_unit (
      .clk(clk),
      .scan_en(scan_en),
      .rst_sync_n(rst_sync_n),
      .advance(advance[ADVANCE_UNIT + unit - 1]),
      .s1(step[1]),
      .s2(step[2]),
      .s3(step[3]),
      .s4(step[4]),
      .threshold(threshold),
      .check_read(unit_check),
      .decision_read(decision_read),
      .received_read(received_read),
      .update(agent_update[unit]),
      .decision(decision[unit]),
      .changed(agent_changed[unit]),
      .flips(unit_flips[unit]),
      .unsatisfied(unsatisfied[unit]),
      .residual(residual[unit]),
      .difference(difference[unit])
    );

    if (unit < UNITS) begin : g_writer
      assign writer_word[unit] = decision[unit];
    end
  end

  assign agent_changed[0] = 1'b1;

  // CHECK GROUPS
  assign slide[0] = '0;

  // Agent k touches group k + 2 - i through offset i, so up to three agents merge on one row.
  // The ingest writes groups 1 and 2 through their own port, on rows of its own.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [2:0][63:0] contribution;
    logic [2:0] contribution_changed;
    logic [63:0] ingest_update;

    for (genvar offset = 0; offset < 3; offset++) begin : g_offset
      localparam int AGENT = group - 2 + offset;

      if (AGENT >= 0 && AGENT <= UNITS && !(AGENT == 0 && group > 0)) begin : g_agent
        assign contribution[offset] = agent_update[AGENT][offset];
        assign contribution_changed[offset] = agent_changed[AGENT];
      end else begin : g_none
        assign contribution[offset] = '0;
        assign contribution_changed[offset] = 1'b0;
      end
    end

    if (group == 1 || group == 2) begin : g_ingest
      assign ingest_update = agent_update[0][2 - group];
    end else begin : g_no_ingest
      assign ingest_update = '0;
    end

    assign group_update[group] = contribution[0] ^ contribution[1] ^ contribution[2];

    fd_check_group #(
      .UNITS(UNITS),
      .GROUP(group)
    ) u_group (
      .clk(clk),
      .scan_en(scan_en),
      .rst_sync_n(rst_sync_n),
      .advance(advance[ADVANCE_GROUP + group]),
      .s0(step[0]),
      .s1(step[1]),
      .s3(step[3]),
      .update(group_update[group]),
      .update_any(|contribution_changed),
      .ingest_update(ingest_update),
      .slide_in(slide[group]),
      .slide_out(slide[group + 1]),
      .check_read(check_read[group])
    );
  end

  // MEMORY PAIRS
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    fd_memory_pair #(
      .UNITS(UNITS),
      .PAIR(pair)
    ) u_pair (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .rst_sync_n(rst_sync_n),
      .advance(advance[ADVANCE_PAIR + pair]),
      .s0_next(s0_next),
      .s3(step[3]),
      .writer_word(writer_word),
      .writer_changed(agent_changed[UNITS-1:0]),
      .decision_read(decision_read[pair]),
      .received_read(received_read[pair])
    );
  end

  // RETIRE
  fd_retire #(
    .UNITS(UNITS)
  ) u_retire (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .advance(advance[ADVANCE_RETIRE]),
    .s4(step[4]),
    .s5(step[5]),
    .s6(step[6]),
    .decision(decision[UNITS]),
    .unsatisfied(unsatisfied[UNITS]),
    .residual(residual[UNITS]),
    .difference(difference[UNITS]),
    .fallback_threshold(fallback_threshold),
    .room(room),
    .retire_ready(retire_ready),
    .retire_valid(retire_valid),
    .retire_data(retire_data),
    .retire_last(retire_last),
    .retire_weight(retire_weight),
    .fallback(fallback),
    .position_retired(position_retired),
    .fallback_event(fallback_event),
    .retire_stall(retire_stall),
    .corrected_event(corrected_event),
    .corrected_count(corrected_count)
  );

  // COUNTERS
  fd_counters #(
    .UNITS(UNITS)
  ) u_counters (
    .clk(clk),
    .scan_en(scan_en),
    .rst_sync_n(rst_sync_n),
    .advance(advance[ADVANCE_COUNTERS]),
    .position_retired(position_retired),
    .fallback_event(fallback_event),
    .ingest_stall(ingest_stall),
    .retire_stall(retire_stall),
    .framing_error(framing_error),
    .position_misframed(position_misframed),
    .flips(unit_flips),
    .corrected_event(corrected_event),
    .corrected_count(corrected_count),
    .count_positions_retired(count_positions_retired),
    .count_fallbacks(count_fallbacks),
    .count_flips(count_flips),
    .count_ingest_stalls(count_ingest_stalls),
    .count_retire_stalls(count_retire_stalls),
    .count_framing_errors(count_framing_errors),
    .count_corrected_bits(count_corrected_bits)
  );

endmodule
