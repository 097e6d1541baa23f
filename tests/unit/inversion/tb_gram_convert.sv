// gram_convert unit bench

module tb_gram_convert;

  import "DPI-C" function int unsigned reference_convert(input longint value);

  logic        core_clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [6:0]  in_address = '0;
  logic [39:0] in_real = '0;
  logic [39:0] in_imag = '0;
  logic        gram_write_valid;
  logic        gram_write_ready = 1'b0;
  logic [6:0]  gram_write_address;
  logic [63:0] gram_write_data;
  logic        busy;

  gram_convert dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_address(in_address),
    .in_real(in_real),
    .in_imag(in_imag),
    .gram_write_valid(gram_write_valid),
    .gram_write_ready(gram_write_ready),
    .gram_write_address(gram_write_address),
    .gram_write_data(gram_write_data),
    .busy(busy)
  );

  always #5 core_clk = ~core_clk;

  logic [70:0] expected [$];
  logic in_ready_sampled;
  int sent = 0;
  int received = 0;
  int errors = 0;

  function automatic logic [39:0] pick();
    logic [39:0] value;
    case ($urandom % 8)
      0: value = 40'(int'($urandom % 5) - 2);
      1: value = {1'b0, {39{1'b1}}} - 40'($urandom % 3);
      2: value = {1'b1, 39'd0} + 40'($urandom % 3);
      3: value = 40'($urandom) << ($urandom % 17);
      4: value = (40'($urandom % 65536) << 24) | 40'(24'h800000 >> ($urandom % 2));
      default: value = {8'($urandom), 32'($urandom)} >>> ($urandom % 40);
    endcase
    return value;
  endfunction

  // check each output as it is taken
  always @(posedge core_clk) begin
    if (!core_reset && gram_write_valid && gram_write_ready) begin
      logic [70:0] head;
      if (expected.size() == 0) begin
        errors++;
        $display("unexpected output");
      end else begin
        head = expected.pop_front();
        received++;
        if ({gram_write_address, gram_write_data} !== head) begin
          errors++;
          if (errors < 10) $display("got %h %h expected %h %h", gram_write_address, gram_write_data, head[70:64], head[63:0]);
        end
      end
    end
  end

  initial begin
    int count;
    if (!$value$plusargs("count=%d", count)) count = 200000;
    repeat (3) @(posedge core_clk);
    core_reset = 1'b0;
    $display("tb_gram_convert: %0d conversions with random back-pressure", count);
    while (sent < count) begin
      @(negedge core_clk);
      gram_write_ready = ($urandom % 4) != 0;
      if (!in_valid || in_ready_sampled) begin
        if (in_valid) sent++;
        if (sent < count && ($urandom % 5) != 0) begin
          in_valid = 1'b1;
          in_address = 7'($urandom);
          in_real = pick();
          in_imag = pick();
        end else begin
          in_valid = 1'b0;
        end
      end
    end
    in_valid = 1'b0;
    gram_write_ready = 1'b1;
    repeat (10) @(posedge core_clk);
    if (received != count || expected.size() != 0) begin
      errors++;
      $display("received %0d of %0d", received, count);
    end
    if (busy) begin
      errors++;
      $display("busy after drain");
    end
    $display("%0d passed, %0d failed", received - errors, errors);
    if (errors != 0) $error("tb_gram_convert failed");
    $finish;
  end

  // queue what the converter accepts
  always @(posedge core_clk) begin
    in_ready_sampled <= in_ready;
    if (!core_reset && in_valid && in_ready) begin
      expected.push_back({in_address, reference_convert(longint'($signed(in_imag))), reference_convert(longint'($signed(in_real)))});
    end
  end

endmodule
