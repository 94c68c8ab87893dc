// Bit-flipping decoder slice for the spatially coupled LDPC stream, with its APB registers.
module flip_decoder #(
  parameter int UNITS = fd_pkg::UNITS
) (
  // core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // demapper
  input  logic ingest_valid,
  output logic ingest_ready,
  input  logic [63:0] ingest_data,
  input  logic ingest_last,

  // deframer
  output logic retire_valid,
  input  logic retire_ready,
  output logic [63:0] retire_data,
  output logic retire_last,
  output logic [9:0] retire_weight,

  // soft decoder
  output logic fallback,

  // APB
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // test
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,                  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  localparam int CONFIG_WIDTH = 22;
  localparam int STATUS_WORDS = 11;

  // Counter words in register order from CONFIG_POSITION, with FLIPS_UNIT1 at word 3.
  localparam int FIRST_FLIPS_WORD = 3;

  function automatic logic [STATUS_WORDS-1:0] status_used(input int units);
    status_used = '1;
    for (int unit = units; unit < fd_pkg::MAX_UNITS; unit++)
      status_used[FIRST_FLIPS_WORD + unit] = 1'b0;
  endfunction

  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic [11:0] unit_threshold;
  logic [9:0] fallback_threshold;
  logic apb_status_valid;
  logic [STATUS_WORDS-1:0][31:0] apb_status;
  logic [11:0] config_unit_threshold;
  logic [9:0] config_fallback_threshold;
  logic config_update;
  logic [31:0] config_position;
  logic [31:0] count_positions_retired;
  logic [31:0] count_fallbacks;
  logic [3:0][31:0] count_flips;
  logic [31:0] count_ingest_stalls;
  logic [31:0] count_retire_stalls;
  logic [31:0] count_framing_errors;
  logic [31:0] count_corrected_bits;
  logic [STATUS_WORDS-1:0][31:0] core_status;

  // RESETS
  fd_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  fd_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // DECODER CORE
  fd_core #(
    .UNITS(UNITS)
  ) u_core (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .ingest_valid(ingest_valid),
    .ingest_ready(ingest_ready),
    .ingest_data(ingest_data),
    .ingest_last(ingest_last),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_data(retire_data),
    .retire_last(retire_last),
    .retire_weight(retire_weight),
    .fallback(fallback),
    .config_unit_threshold(config_unit_threshold),
    .config_fallback_threshold(config_fallback_threshold),
    .config_update(config_update),
    .config_position(config_position),
    .count_positions_retired(count_positions_retired),
    .count_fallbacks(count_fallbacks),
    .count_flips(count_flips),
    .count_ingest_stalls(count_ingest_stalls),
    .count_retire_stalls(count_retire_stalls),
    .count_framing_errors(count_framing_errors),
    .count_corrected_bits(count_corrected_bits)
  );

  // CLOCK CROSSING
  assign core_status = {
    count_corrected_bits,
    count_framing_errors,
    count_retire_stalls,
    count_ingest_stalls,
    count_flips,
    count_fallbacks,
    count_positions_retired,
    config_position
  };

  fd_config_loop #(
    .CONFIG_WIDTH(CONFIG_WIDTH),
    .STATUS_WORDS(STATUS_WORDS),
    .STATUS_USED(status_used(UNITS))
  ) u_loop (
    .scan_en(scan_en),
    .pclk(pclk),
    .apb_rst_sync_n(apb_rst_sync_n),
    .apb_config({fallback_threshold, unit_threshold}),
    .apb_status_valid(apb_status_valid),
    .apb_status(apb_status),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_config({config_fallback_threshold, config_unit_threshold}),
    .core_config_update(config_update),
    .core_status(core_status)
  );

  // REGISTERS
  fd_apb_regs #(
    .UNITS(UNITS)
  ) u_registers (
    .pclk(pclk),
    .rst_sync_n(apb_rst_sync_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .unit_threshold(unit_threshold),
    .fallback_threshold(fallback_threshold),
    .status_valid(apb_status_valid),
    .status_snapshot(apb_status)
  );

  // SCAN
  assign scan_out = '0;

endmodule
