// Workload bench with the design's toggles written for power analysis.
module power_top;

  flip_decoder_tb tb ();

  initial begin
    $dumpfile("activity.saif");
    $dumpvars(0, tb.dut);
  end

endmodule
