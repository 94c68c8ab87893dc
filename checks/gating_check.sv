// Bound checks that a write whose clock stays off would have stored the word already held.

// MEMORY PAIR
module fd_pair_write_check (
  input logic clk,
  input logic scan_en,
  input logic advance,
  input logic decision_write,
  input logic write_enable,              // the decision macro's write enable
  input logic [5:0] write_address,
  input logic [63:0] decision_word,
  input logic [63:0] stored              // the model's word at write_address
);

  int skipped = 0;

  always @(posedge clk) begin
    if (!scan_en && advance && decision_write && !write_enable) begin
      skipped <= skipped + 1;
      if (decision_word != stored)
        $error("GATING CHECK FAIL: %m skipped a decision write at column %0d that changes the word", write_address);
    end
  end

  final $display("GATING CHECK: %m skipped %0d decision writes", skipped);

endmodule

// CHECK GROUP
// A row that release 2.1's enable would have clocked and the new one holds must already hold the
// merged word that the write would have stored.
module fd_row_write_check #(
  parameter int ROWS = 8
) (
  input logic clk,
  input logic scan_en,
  input logic rst_sync_n,
  input logic advance,
  input logic write_valid,
  input logic [ROWS-1:0] write_row,
  input logic [ROWS-1:0] ingest_row,
  input logic [ROWS-1:0] row_enable,
  input logic slide,
  input logic [63:0] slide_in,
  input logic [63:0] merged,
  input logic [ROWS-1:0][63:0] rows
);

  int held = 0;

  always @(posedge clk) begin
    if (!scan_en) begin
      for (int row = 0; row < ROWS; row++) begin
        if (((advance & write_valid & (write_row[row] | ingest_row[row])) | ~rst_sync_n) && !row_enable[row]) begin
          held <= held + 1;
          if ((slide ? slide_in : merged) != rows[row])
            $error("GATING CHECK FAIL: %m held row %0d, whose write would store %h over %h", row,
              slide ? slide_in : merged, rows[row]);
        end
      end
    end
  end

  final $display("GATING CHECK: %m held %0d row writes", held);

endmodule

bind fd_memory_pair fd_pair_write_check u_write_check (
  .clk(clk),
  .scan_en(scan_en),
  .advance(advance),
  .decision_write(decision_write),
  .write_enable(u_decision.write_enable),
  .write_address(write_address),
  .decision_word(decision_word),
  .stored(u_decision.u_macro.words[write_address])
);

bind fd_check_group fd_row_write_check u_row_check (
  .clk(clk),
  .scan_en(scan_en),
  .rst_sync_n(rst_sync_n),
  .advance(advance),
  .write_valid(write_valid),
  .write_row(write_row),
  .ingest_row(ingest_row),
  .row_enable(row_enable),
  .slide(slide),
  .slide_in(slide_in),
  .merged(merged),
  .rows(rows)
);
