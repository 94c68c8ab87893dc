// Cases run whose units' check row banks start full of ones and marked empty, as power-up or scan may leave them.
module bank_powerup_top;

  flip_decoder_tb tb ();

  // Set inside the first reset, and released so that the registers keep the values until they load.
  initial begin
    #60;
    force tb.dut.u_core.g_unit[1].u_unit.g_row_bank[0].bank_q = '1;
    force tb.dut.u_core.g_unit[2].u_unit.g_row_bank[0].bank_q = '1;
    force tb.dut.u_core.g_unit[2].u_unit.g_row_bank[1].bank_q = '1;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[0].bank_q = '1;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[1].bank_q = '1;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[2].bank_q = '1;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[0].bank_q = '1;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[1].bank_q = '1;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[2].bank_q = '1;
    force tb.dut.u_core.g_unit[1].u_unit.g_row_bank[0].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[2].u_unit.g_row_bank[0].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[2].u_unit.g_row_bank[1].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[0].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[1].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[3].u_unit.g_row_bank[2].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[0].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[1].bank_any = 1'b0;
    force tb.dut.u_core.g_unit[4].u_unit.g_row_bank[2].bank_any = 1'b0;
    #0.1;
    release tb.dut.u_core.g_unit[1].u_unit.g_row_bank[0].bank_q;
    release tb.dut.u_core.g_unit[2].u_unit.g_row_bank[0].bank_q;
    release tb.dut.u_core.g_unit[2].u_unit.g_row_bank[1].bank_q;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[0].bank_q;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[1].bank_q;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[2].bank_q;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[0].bank_q;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[1].bank_q;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[2].bank_q;
    release tb.dut.u_core.g_unit[1].u_unit.g_row_bank[0].bank_any;
    release tb.dut.u_core.g_unit[2].u_unit.g_row_bank[0].bank_any;
    release tb.dut.u_core.g_unit[2].u_unit.g_row_bank[1].bank_any;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[0].bank_any;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[1].bank_any;
    release tb.dut.u_core.g_unit[3].u_unit.g_row_bank[2].bank_any;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[0].bank_any;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[1].bank_any;
    release tb.dut.u_core.g_unit[4].u_unit.g_row_bank[2].bank_any;
  end

endmodule
