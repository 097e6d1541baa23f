// Sample capture assertions

module sample_capture_assertions (
  input logic       core_clk,
  input logic       core_reset,
  input logic       re_release,
  input logic [2:0] re_count_q,
  input logic [2:0] full_count_q
);

  // release only staged REs
  property release_staged;
    @(posedge core_clk) disable iff (core_reset) re_release |-> re_count_q != 3'd0;
  endproperty
  assert property (release_staged);

  // keep at most four REs
  property slots_bounded;
    @(posedge core_clk) disable iff (core_reset) full_count_q <= 3'd4 && re_count_q <= full_count_q;
  endproperty
  assert property (slots_bounded);

endmodule

bind sample_capture sample_capture_assertions u_assertions (.*);
