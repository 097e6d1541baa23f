// Skid buffer assertions

module skid_buffer_assertions (
  input logic       core_clk,
  input logic       core_reset,
  input logic       capture_beat,
  input logic       pop,
  input logic [1:0] count_q
);

  // never push into a full buffer without a pop
  property no_overflow;
    @(posedge core_clk) disable iff (core_reset) capture_beat |-> !(count_q == 2'd2 && !pop);
  endproperty
  assert property (no_overflow);

endmodule

bind skid_buffer skid_buffer_assertions u_assertions (.*);
