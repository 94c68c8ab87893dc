// APB register block: thresholds, identification and the counter snapshot.
module fd_apb_regs #(
  parameter int UNITS = fd_pkg::UNITS
) (
  input  logic pclk,
  input  logic rst_sync_n,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,                  // bits above the widest register are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // settings for the loop
  output logic [11:0] unit_threshold,          // 3 bits per unit, unit 1 in [2:0]
  output logic [9:0] fallback_threshold,

  // counter snapshot from the loop, CONFIG_POSITION first
  input  logic status_valid,
  input  logic [10:0][31:0] status_snapshot
);

  localparam logic [31:0] ID_VALUE = {fd_pkg::BLOCK_CODE, 16'(UNITS)};
  localparam logic [7:0] LAST_OFFSET = 8'h34;
  localparam logic [UNITS-1:0][2:0] THRESHOLD_DEFAULT = {
    {(UNITS - 1){fd_pkg::UNIT_THRESHOLD_DEFAULT}},
    fd_pkg::UNIT1_THRESHOLD_DEFAULT
  };

  // register words, paddr[7:2]
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_UNIT_THRESHOLD = 6'd1;
  localparam logic [5:0] WORD_FALLBACK_THRESHOLD = 6'd2;
  localparam logic [5:0] WORD_FIRST_STATUS = 6'd3;

  logic [5:0] word;
  logic [5:0] status_index;
  logic out_of_range;
  logic writable;
  logic error;
  logic access;
  logic capture;
  logic write_unit_threshold;
  logic write_fallback_threshold;
  logic [31:0] read_value;
  logic [UNITS-1:0][2:0] threshold;            // absent units are not stored and read 0

  // DECODE
  assign word = paddr[7:2];
  assign status_index = word - WORD_FIRST_STATUS;
  assign out_of_range = paddr > LAST_OFFSET;
  assign writable = (word == WORD_UNIT_THRESHOLD) || (word == WORD_FALLBACK_THRESHOLD);
  assign error = out_of_range || (pwrite && !writable);

  // Only the synchronous reset copy reaches register inputs and pready, so a transfer completes only
  // on an edge before the clear, and pready changes only after a pclk edge.
  assign access = psel & penable & rst_sync_n;
  assign write_unit_threshold = access & pwrite & (word == WORD_UNIT_THRESHOLD);
  assign write_fallback_threshold = access & pwrite & (word == WORD_FALLBACK_THRESHOLD);

  // THRESHOLD REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_sync_n)
      threshold <= THRESHOLD_DEFAULT;
    else if (write_unit_threshold)
      threshold <= pwdata[3*UNITS-1:0];
  end

  assign unit_threshold = 12'(threshold);

  always_ff @(posedge pclk) begin
    if (!rst_sync_n)
      fallback_threshold <= fd_pkg::FALLBACK_THRESHOLD_DEFAULT;
    else if (write_fallback_threshold)
      fallback_threshold <= pwdata[9:0];
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    if (word == WORD_ID)
      read_value = ID_VALUE;
    if (word == WORD_UNIT_THRESHOLD)
      read_value = 32'(unit_threshold);
    if (word == WORD_FALLBACK_THRESHOLD)
      read_value = 32'(fallback_threshold);
    for (int index = 0; index < 11; index++) begin
      if (status_valid && status_index == 6'(index))
        read_value = status_snapshot[index];
    end
  end

  // Read data and pslverr are registered from the setup phase and from every stalled access
  // cycle, because paddr to prdata would otherwise be a port-to-port path through both 5 ns
  // budgets. They are cleared when no transfer is pending.
  assign capture = psel & ~(penable & rst_sync_n);

  always_ff @(posedge pclk) begin
    prdata <= capture && !error ? read_value : '0;
    pslverr <= capture & error;
  end

  // READY
  assign pready = rst_sync_n;

endmodule
