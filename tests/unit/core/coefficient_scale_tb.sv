// Coefficient scaling unit bench

module coefficient_scale_tb;

  localparam int LANES = 3;

  logic                   core_clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   sum_valid = 1'b0;
  logic [LANES-1:0][39:0] sum_real = '0;
  logic [LANES-1:0][39:0] sum_imag = '0;
  logic [LANES-1:0][7:0]  row_exponent = '0;
  logic [LANES-1:0][7:0]  layer_exponent = '0;
  logic [6:0]             sum_tag = '0;
  logic                   coefficient_valid;
  logic [LANES-1:0][31:0] coefficient;
  logic [6:0]             coefficient_tag;
  logic                   busy;

  coefficient_scale #(.LANES(LANES)) dut (.*);

  always #5 core_clk = !core_clk;

  logic [LANES*32+6:0] expected[$];
  int checked = 0;
  int errors = 0;
  int ties = 0;
  int saturated = 0;

  // sat16(RNE(value · 2^shift))
  function automatic logic [15:0] scale(longint value, int shift);
    longint result;
    if (value == 0) return 16'd0;
    if (shift >= 0) begin
      if (shift >= 20) result = value < 0 ? -32768 : 32767;
      else result = value <<< shift;
    end else if (-shift >= 60) begin
      result = 0;
    end else begin
      longint floor_value = value >>> (-shift);
      longint remainder = value - (floor_value <<< (-shift));
      longint half = 64'sd1 <<< (-shift - 1);
      result = floor_value;
      if (remainder == half) ties++;
      if (remainder > half || (remainder == half && floor_value[0])) result++;
    end
    if (result > 32767 || result < -32768) saturated++;
    if (result > 32767) result = 32767;
    if (result < -32768) result = -32768;
    return 16'(result);
  endfunction

  function automatic logic [39:0] random_value(int shift);
    int pick = $urandom_range(0, 9);
    if (pick == 0) return 40'h8000000000;
    if (pick == 1) return 40'h7FFFFFFFFF;
    if (pick == 2) return 40'd0;
    // exact ties at this shift
    if (pick == 3 && shift < 0 && shift > -39) begin
      return 40'((longint'(signed'(40'({$urandom, $urandom}))) >>> (-shift)) * 2 + 1) <<< (-shift - 1);
    end
    if (pick == 4) return 40'(signed'(24'($urandom)));
    return 40'({$urandom, $urandom});
  endfunction

  always @(negedge core_clk) begin
    if (!core_reset && coefficient_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected coefficient");
        errors++;
      end else begin
        automatic logic [LANES*32+6:0] want = expected.pop_front();
        if ({coefficient, coefficient_tag} != want) begin
          $error("coefficient %0d: got %h, want %h", checked, {coefficient, coefficient_tag}, want);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    $display("coefficient_scale: start");
    repeat (3) @(negedge core_clk);
    core_reset = 1'b0;
    for (int count = 0; count < 20000; count++) begin
      logic [LANES*32-1:0] want;
      sum_valid = $urandom_range(0, 3) != 0;
      sum_tag = 7'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        int shift;
        row_exponent[lane] = $urandom_range(0, 5) == 0 ? 8'($urandom) : 8'($urandom_range(100, 150));
        layer_exponent[lane] = $urandom_range(0, 5) == 0 ? 8'($urandom)
                             : 8'(signed'($urandom_range(0, 40)) - 20);
        shift = int'(row_exponent[lane]) - 126 - int'(signed'(layer_exponent[lane]));
        sum_real[lane] = random_value(shift);
        sum_imag[lane] = random_value(shift);
        want[32 * lane +: 32] = {scale(longint'(signed'(sum_imag[lane])), shift),
                                 scale(longint'(signed'(sum_real[lane])), shift)};
      end
      if (sum_valid) expected.push_back({want, sum_tag});
      @(negedge core_clk);
    end
    sum_valid = 1'b0;
    repeat (6) @(negedge core_clk);
    if (busy) begin
      $error("busy when idle");
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%0d coefficients missing", expected.size());
      errors++;
    end
    $display("coefficient_scale: %0d words checked (%0d ties, %0d saturated), %0d errors",
             checked, ties, saturated, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
