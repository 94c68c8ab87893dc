// Free-running handshake loop that copies settings to the core and counters back to APB.
module fd_config_loop #(
  parameter int CONFIG_WIDTH = 22,
  parameter int STATUS_WORDS = 10,
  parameter logic [STATUS_WORDS-1:0] STATUS_USED = '1    // words left out read 0 and hold no register
) (
  input  logic scan_en,

  // APB side
  input  logic pclk,
  input  logic apb_rst_sync_n,
  input  logic [CONFIG_WIDTH-1:0] apb_config,
  output logic apb_status_valid,                      // low from a core reset until a copy taken after it
  output logic [STATUS_WORDS-1:0][31:0] apb_status,

  // core side
  input  logic core_clk,
  input  logic core_rst_sync_n,
  output logic [CONFIG_WIDTH-1:0] core_config,        // no reset, defined from the first core_config_update
  output logic core_config_update,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STATUS_WORDS-1:0][31:0] core_status   // words left out have no reader
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_running_seen;
  logic [1:0] restart;                                // pclk edges since the APB reset, up to two
  logic send;
  logic receive;
  logic capture;
  logic send_clock;
  logic receive_clock;
  logic capture_clock;
  logic [CONFIG_WIDTH-1:0] config_hold;

  // APB SIDE HANDSHAKE
  fd_sync_bit u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // An APB reset drops the request without waiting for the core, so the acknowledge of the dropped
  // request can still be in the synchronizer. The first request after the reset waits two more edges
  // for it to pass. The core answers within a few of its own cycles, well inside one pclk period.
  always_ff @(posedge pclk) begin
    restart <= apb_rst_sync_n ? {restart[0], 1'b1} : 2'b00;
  end

  assign send = apb_rst_sync_n & restart[1] & ~request & ~acknowledge_seen;
  assign receive = apb_rst_sync_n & request & acknowledge_seen;

  always_ff @(posedge pclk) begin
    request <= send | (apb_rst_sync_n & request & ~acknowledge_seen);
  end

  // CORE SIDE HANDSHAKE
  // The core reset leaves this side running. Clearing the acknowledge would make the core answer the
  // same request twice, and the second copy could land on the APB side's sampling edge.
  fd_sync_bit u_request_sync (
    .clk(core_clk),
    .data_in(request),
    .data_out(request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
    core_config_update <= capture;
  end

  // The bundles below have no reset and load only on their own handshake edge, so a reset in either
  // domain never changes a bundle that the other side may be sampling.

  // SETTINGS TO THE CORE
  fd_clock_gate u_send_gate (
    .clk(pclk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(send_clock)
  );

  always_ff @(posedge send_clock) begin
    config_hold <= apb_config;
  end

  fd_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    core_config <= config_hold;
  end

  // COUNTERS TO APB
  fd_clock_gate u_receive_gate (
    .clk(pclk),
    .enable(receive),
    .scan_en(scan_en),
    .gated_clk(receive_clock)
  );

  for (genvar index = 0; index < STATUS_WORDS; index++) begin : g_status
    if (STATUS_USED[index]) begin : g_used
      logic [31:0] hold;
      logic [31:0] snapshot;

      always_ff @(posedge capture_clock) begin
        hold <= core_status[index];
      end

      always_ff @(posedge receive_clock) begin
        snapshot <= hold;
      end

      assign apb_status[index] = snapshot;
    end else begin : g_unused
      assign apb_status[index] = '0;
    end
  end

  // CORE RESET SEEN FROM APB
  // Counters read zero from the moment the core reset is seen until the next copy arrives. A copy taken
  // before the reset never arrives after the reset is seen, because the reset outlasts a pclk period.
  fd_sync_bit u_core_reset_sync (
    .clk(pclk),
    .data_in(core_rst_sync_n),
    .data_out(core_running_seen)
  );

  always_ff @(posedge pclk) begin
    if (!core_running_seen)
      apb_status_valid <= 1'b0;
    else if (receive)
      apb_status_valid <= 1'b1;
  end

endmodule
