// Output scaler unit bench

module output_scaler_tb #(
  parameter int LANES = 2
);

  localparam int CREDITS = 5;

  logic                   core_clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   handshake_reset = 1'b1;
  logic                   round_valid = 1'b0;
  logic [LANES-1:0][39:0] round_real = '0;
  logic [LANES-1:0][39:0] round_imag = '0;
  logic [LANES-1:0][7:0]  round_exponent = '0;
  logic [LANES-1:0]       round_active = '0;
  logic                   round_flush = 1'b0;
  logic                   round_first = 1'b0;
  logic                   round_last = 1'b0;
  logic [7:0]             round_prb = '0;
  logic [63:0]            layer_tdata;
  logic [8:0]             layer_tuser;
  logic                   layer_tvalid;
  logic                   layer_tlast;
  logic                   layer_tready = 1'b0;
  logic                   beat_sent;
  logic                   packet_sent;
  logic                   busy;

  output_scaler #(.LANES(LANES)) dut (.*);

  always #5 core_clk = !core_clk;

  logic [73:0] expected[$];
  int credits = CREDITS;
  int checked = 0;
  int packets = 0;
  int errors = 0;
  int ties = 0;
  int ready_percent = 60;
  bit done = 1'b0;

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
      if (remainder > half || (remainder == half && floor_value[0])) result++;
    end
    if (result > 32767) result = 32767;
    if (result < -32768) result = -32768;
    return 16'(result);
  endfunction

  function automatic int beats_through(int round, int layers);
    int end_layer = (round + 1) * LANES;
    if (round < 0) return 0;
    if (end_layer >= layers) return (layers + 1) / 2;
    return end_layer / 2;
  endfunction

  // east side: random ready, check each beat taken
  always @(negedge core_clk) begin
    if (!core_reset) begin
      if (beat_sent) credits++;
      if (packet_sent) packets++;
      layer_tready = $urandom_range(0, 99) < ready_percent;
      if (layer_tvalid && layer_tready) begin
        if (expected.size() == 0) begin
          $error("unexpected beat");
          errors++;
        end else begin
          automatic logic [73:0] want = expected.pop_front();
          if ({layer_tlast, layer_tuser, layer_tdata} != want) begin
            $error("beat %0d: got %h, want %h", checked, {layer_tlast, layer_tuser, layer_tdata}, want);
            errors++;
          end
          checked++;
        end
      end
    end
  end

  initial begin
    automatic int sent_packets = 0;
    $display("output_scaler LANES=%0d: start", LANES);
    repeat (2) @(negedge core_clk);
    handshake_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;

    for (int packet = 0; packet < 400; packet++) begin
      automatic int layers = $urandom_range(1, 8);
      automatic int elements = $urandom_range(1, 4);
      automatic int rounds = (layers + LANES - 1) / LANES;
      if (packet % 100 == 50) ready_percent = 100;
      if (packet % 100 == 80) ready_percent = 10;
      for (int element = 0; element < elements; element++) begin
        logic [8:0][39:0] value_real;
        logic [8:0][39:0] value_imag;
        logic [8:0][7:0] value_exponent;
        logic [8:0][31:0] words;

        // draw the RE, then expect its beats
        words = '0;
        for (int layer = 0; layer < 9; layer++) begin
          automatic int exponent = $urandom_range(0, 4) == 0 ? int'(signed'(8'($urandom)))
                                 : $urandom_range(0, 40) - 30;
          value_exponent[layer] = 8'(exponent);
          value_real[layer] = $urandom_range(0, 9) == 0 ? 40'h8000000000
                            : 40'(signed'({$urandom, $urandom}) >>> $urandom_range(0, 39));

          // an exact tie at this exponent
          if (exponent < 0 && exponent > -39 && $urandom_range(0, 4) == 0) begin
            value_real[layer] = 40'(((longint'(signed'(value_real[layer])) >>> (-exponent)) * 2 + 1)
                                    <<< (-exponent - 1));
            ties++;
          end
          value_imag[layer] = 40'(signed'({$urandom, $urandom}) >>> $urandom_range(0, 39));
          words[layer] = {scale(longint'(signed'(value_imag[layer])), exponent),
                          scale(longint'(signed'(value_real[layer])), exponent)};
        end
        for (int beat = 0; beat < (layers + 1) / 2; beat++) begin
          automatic logic [31:0] upper = 2 * beat + 1 < layers ? words[2 * beat + 1] : 32'd0;
          expected.push_back({element == elements - 1 && beat == (layers + 1) / 2 - 1,
                              element == 0 && beat == 0, 8'(packet), upper, words[2 * beat]});
        end

        for (int round = 0; round < rounds; round++) begin
          automatic int beats = beats_through(round, layers) - beats_through(round - 1, layers);
          while (credits < beats || $urandom_range(0, 2) == 0) begin
            round_valid = 1'b0;
            @(negedge core_clk);
          end
          credits -= beats;
          round_valid = 1'b1;
          round_flush = round == rounds - 1;
          round_first = element == 0 && round == 0;
          round_last = element == elements - 1 && round == rounds - 1;
          round_prb = 8'(packet);
          for (int lane = 0; lane < LANES; lane++) begin
            automatic int layer = round * LANES + lane;
            round_active[lane] = layer < layers;
            round_exponent[lane] = value_exponent[layer];
            round_real[lane] = value_real[layer];
            round_imag[lane] = value_imag[layer];
          end
          @(negedge core_clk);
        end
      end
      sent_packets++;
    end
    round_valid = 1'b0;
    ready_percent = 100;
    repeat (40) @(negedge core_clk);
    if (busy) begin
      $error("busy when idle");
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%0d beats missing", expected.size());
      errors++;
    end
    if (credits != CREDITS) begin
      $error("credits %0d at the end", credits);
      errors++;
    end
    if (packets != sent_packets) begin
      $error("%0d packets ended, %0d sent", packets, sent_packets);
      errors++;
    end

    // a handshake reset clears a waiting beat at once
    $display("output_scaler LANES=%0d: handshake reset with a beat waiting", LANES);
    ready_percent = 0;
    round_valid = 1'b1;
    round_flush = 1'b1;
    round_active = '1;
    @(negedge core_clk);
    round_valid = 1'b0;
    repeat (8) @(negedge core_clk);
    if (!layer_tvalid) begin
      $error("no beat waiting before the reset");
      errors++;
    end
    handshake_reset = 1'b1;
    @(negedge core_clk);
    if (layer_tvalid) begin
      $error("layer_tvalid still set after the handshake reset");
      errors++;
    end
    core_reset = 1'b1;
    @(negedge core_clk);
    handshake_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    repeat (8) @(negedge core_clk);
    if (layer_tvalid || busy) begin
      $error("beats or work left after the reset");
      errors++;
    end
    $display("output_scaler LANES=%0d: %0d beats checked (%0d ties), %0d errors", LANES, checked, ties,
             errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
