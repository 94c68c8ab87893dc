// Bound counters of the toggles of wide buses in cycles when their data is used and when it is not.
module fd_bus_toggle_count #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic used,                      // the bus is sampled or written at this edge
  input logic [WIDTH-1:0] bus
);

  logic [WIDTH-1:0] last = '0;
  longint used_cycles = 0;
  longint used_toggles = 0;
  longint idle_cycles = 0;
  longint idle_toggles = 0;

  always @(posedge clk) begin
    last <= bus;
    if (used) begin
      used_cycles <= used_cycles + 1;
      used_toggles <= used_toggles + $countones(bus ^ last);
    end else begin
      idle_cycles <= idle_cycles + 1;
      idle_toggles <= idle_toggles + $countones(bus ^ last);
    end
  end

  final $display("BUS TOGGLE COUNT: %m used %0d cycles %0d toggles, unused %0d cycles %0d toggles",
    used_cycles, used_toggles, idle_cycles, idle_toggles);

endmodule

// MEMORY PAIR
bind fd_memory_pair fd_bus_toggle_count u_decision_write_bus (
  .clk(clk), .used(u_decision.write_enable), .bus(decision_word));
bind fd_memory_pair fd_bus_toggle_count u_received_write_bus (
  .clk(clk), .used(u_received.write_enable), .bus(writer_word[0]));
bind fd_memory_pair fd_bus_toggle_count u_decision_read_bus (
  .clk(clk), .used(read_pending & advance), .bus(decision_data));

// FLIPPING UNIT
bind fd_flip_unit fd_bus_toggle_count u_decision_in_bus (
  .clk(clk), .used(advance & s2.valid), .bus(decision_in));
bind fd_flip_unit fd_bus_toggle_count u_check_row_bus (
  .clk(clk), .used(advance & s2.valid), .bus(aligned[0]));

// CHECK GROUP
bind fd_check_group fd_bus_toggle_count u_update_bus (
  .clk(clk), .used(advance & write_valid), .bus(update));
bind fd_check_group fd_bus_toggle_count u_stored_bus (
  .clk(clk), .used(advance & write_valid), .bus(stored));
