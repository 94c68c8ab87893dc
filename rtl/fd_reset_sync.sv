// Reset synchronizer of one clock domain, with a fully synchronous copy for clears.
module fd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n     // asserted on the second edge after rst_n falls, released on the fourth after it rises
);

  logic [1:0] release_stages;
  logic [1:0] clear_stages;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  // The synchronous copy keeps an asserting edge out of every setup window, so no register of the
  // domain can be cleared in part (a threshold of 3'b011 with default 3'b100 never reads 3'b000).
  always_ff @(posedge clk) begin
    clear_stages <= {clear_stages[0], release_stages[1]};
  end

  // TEST BYPASS
  fd_test_mux u_sync_bypass (
    .scan_mode(scan_mode),
    .test_value(rst_n),
    .value(clear_stages[1]),
    .selected(rst_sync_n)
  );

endmodule
