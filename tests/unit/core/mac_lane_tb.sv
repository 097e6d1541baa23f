// MAC lane unit bench

module mac_lane_tb;

  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         operand_valid = 1'b0;
  logic         operand_first = 1'b0;
  logic         operand_last = 1'b0;
  logic [1:0]   operand_source = '0;
  logic [2:0]   operand_user_a = '0;
  logic [2:0]   operand_user_b = '0;
  logic [1:0]   operand_sample = '0;
  logic [255:0] row_data = '0;
  logic [127:0] sample_data = '0;
  logic [31:0]  coefficient_data = '0;
  logic         inverse_load = 1'b0;
  logic [1:0]   inverse_word = '0;
  logic [63:0]  inverse_data = '0;
  logic         sum_valid;
  logic [39:0]  sum_real;
  logic [39:0]  sum_imag;
  logic         busy;

  mac_lane dut (.*);

  always #5 core_clk = !core_clk;

  longint expected_real[$];
  longint expected_imag[$];
  logic [31:0] model_row[8];
  longint running_real;
  longint running_imag;
  int checked = 0;
  int errors = 0;

  function automatic logic [15:0] random_half();
    int pick = $urandom_range(0, 9);
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7FFF;
    if (pick == 2) return 16'h0000;
    if (pick == 3) return 16'hFFFF;
    return 16'($urandom);
  endfunction

  function automatic logic [31:0] random_word();
    return {random_half(), random_half()};
  endfunction

  // exact a·b or a·conj(b)
  task automatic product(input logic [31:0] a, input logic [31:0] b, input bit conjugate,
                         output longint real_part, output longint imag_part);
    longint ar = longint'(signed'(a[15:0]));
    longint ai = longint'(signed'(a[31:16]));
    longint br = longint'(signed'(b[15:0]));
    longint bi = longint'(signed'(b[31:16]));
    if (conjugate) begin
      real_part = ar * br + ai * bi;
      imag_part = ai * br - ar * bi;
    end else begin
      real_part = ar * br - ai * bi;
      imag_part = ai * br + ar * bi;
    end
  endtask

  function automatic longint sign40(logic [39:0] value);
    return longint'(signed'(value));
  endfunction

  // check each sum as it leaves
  always @(negedge core_clk) begin
    if (!core_reset && sum_valid) begin
      if (expected_real.size() == 0) begin
        $error("unexpected sum");
        errors++;
      end else begin
        automatic longint want_real = expected_real.pop_front();
        automatic longint want_imag = expected_imag.pop_front();
        if (sign40(sum_real) != want_real || sign40(sum_imag) != want_imag) begin
          $error("sum %0d: got %0d %0d, want %0d %0d", checked, sign40(sum_real),
                 sign40(sum_imag), want_real, want_imag);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    int length;
    int source;
    $display("mac_lane: start");
    repeat (3) @(negedge core_clk);
    core_reset = 1'b0;

    // fill the row before any filter term
    for (int index = 0; index < 4; index++) begin
      inverse_load = 1'b1;
      inverse_word = 2'(index);
      inverse_data = {random_word(), random_word()};
      model_row[2 * index] = inverse_data[31:0];
      model_row[2 * index + 1] = inverse_data[63:32];
      @(negedge core_clk);
    end

    for (int group = 0; group < 3000; group++) begin
      length = $urandom_range(1, 12);
      source = $urandom_range(0, 3);
      for (int term = 0; term < length; term++) begin
        longint term_real;
        longint term_imag;
        logic [31:0] a;
        logic [31:0] b;

        // idle cycles between terms
        while ($urandom_range(0, 3) == 0) begin
          operand_valid = 1'b0;
          inverse_load = 1'b0;
          @(negedge core_clk);
        end

        for (int index = 0; index < 8; index++) row_data[32 * index +: 32] = random_word();
        for (int index = 0; index < 4; index++) sample_data[32 * index +: 32] = random_word();
        coefficient_data = random_word();
        operand_user_a = 3'($urandom);
        operand_user_b = 3'($urandom);
        operand_sample = 2'($urandom);
        operand_source = 2'(source);
        operand_valid = 1'b1;
        operand_first = term == 0;
        operand_last = term == length - 1;

        unique case (source)
          0: begin
            a = row_data[32 * operand_user_a +: 32];
            b = row_data[32 * operand_user_b +: 32];
          end
          1: begin
            a = model_row[operand_user_a];
            b = row_data[32 * operand_user_b +: 32];
          end
          2: begin
            a = coefficient_data;
            b = sample_data[32 * operand_sample +: 32];
          end
          default: begin
            a = '0;
            b = '0;
          end
        endcase
        product(a, b, source != 2, term_real, term_imag);
        if (term == 0) begin
          running_real = 0;
          running_imag = 0;
        end
        running_real += term_real;
        running_imag += term_imag;
        if (term == length - 1) begin
          expected_real.push_back(running_real);
          expected_imag.push_back(running_imag);
        end

        // a row load in the same cycle takes effect after this term
        inverse_load = $urandom_range(0, 2) == 0;
        inverse_word = 2'($urandom);
        inverse_data = {random_word(), random_word()};
        @(negedge core_clk);
        if (inverse_load) begin
          model_row[2 * inverse_word] = inverse_data[31:0];
          model_row[2 * inverse_word + 1] = inverse_data[63:32];
        end
      end
    end
    operand_valid = 1'b0;
    inverse_load = 1'b0;
    repeat (10) @(negedge core_clk);

    if (busy) begin
      $error("busy after the last sum");
      errors++;
    end
    if (expected_real.size() != 0) begin
      $error("%0d sums missing", expected_real.size());
      errors++;
    end
    $display("mac_lane: %0d sums checked, %0d errors", checked, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
