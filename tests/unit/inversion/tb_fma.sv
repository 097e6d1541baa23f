// FMA unit bench

module tb_fma;

  import "DPI-C" function int unsigned reference_fma(input int unsigned a, input int unsigned b, input int unsigned c);
  import "DPI-C" function void fma_seed(input int seed);
  import "DPI-C" function void fma_random_case(output int unsigned a, output int unsigned b, output int unsigned c);

  localparam int LATENCY = 5;

  logic        core_clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        issue = 1'b0;
  logic        advance = 1'b1;
  longint      holds = 0;
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;
  logic [31:0] operand_c = '0;
  logic        forward_a = 1'b0;
  logic        forward_b = 1'b0;
  logic        forward_c = 1'b0;
  logic        negate_product = 1'b0;
  logic        negate_addend = 1'b0;
  logic [31:0] result;
  logic        result_valid;
  logic        busy;

  fma dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .advance(advance),
    .issue(issue),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .forward_a(forward_a),
    .forward_b(forward_b),
    .forward_c(forward_c),
    .negate_product(negate_product),
    .negate_addend(negate_addend),
    .result(result),
    .result_valid(result_valid),
    .busy(busy)
  );

  always #5 core_clk = ~core_clk;

  // expected results by issue cycle
  logic [31:0] expected [LATENCY+1];
  logic        expected_valid [LATENCY+1];
  logic [31:0] issued_a [LATENCY+1];
  logic [31:0] issued_b [LATENCY+1];
  logic [31:0] issued_c [LATENCY+1];
  longint      checked = 0;
  longint      errors = 0;
  longint      forwarded = 0;
  logic        hold_enable = 1'b0;

  // hard cases
  localparam int HARD_COUNT = 48;
  logic [31:0] hard_cases [HARD_COUNT][3] = '{
    '{32'h3f800000, 32'h3f800000, 32'h00000000},
    '{32'h3f800000, 32'h3f800000, 32'hbf800000},
    '{32'h80000000, 32'h3f800000, 32'h80000000},
    '{32'h00000000, 32'h3f800000, 32'h80000000},
    '{32'h80000000, 32'h00000000, 32'h80000000},
    '{32'h00000001, 32'h40000000, 32'h3f800000},
    '{32'h007fffff, 32'h7f000000, 32'h00000000},
    '{32'h3f800000, 32'h00400000, 32'h80000000},
    '{32'h7f800000, 32'h00000000, 32'h3f800000},
    '{32'h7f800000, 32'h3f800000, 32'hff800000},
    '{32'h7f800000, 32'h3f800000, 32'h7f800000},
    '{32'h3f800000, 32'h3f800000, 32'hff800000},
    '{32'h7fc00001, 32'h3f800000, 32'h3f800000},
    '{32'h3f800000, 32'hffffffff, 32'h3f800000},
    '{32'h3f800000, 32'h3f800000, 32'h7f800001},
    '{32'h7f7fffff, 32'h40000000, 32'h00000000},
    '{32'h7f7fffff, 32'h3f800000, 32'h7f7fffff},
    '{32'h7f7fffff, 32'h3f800000, 32'h73000000},
    '{32'h7f7fffff, 32'h3f800000, 32'h72ffffff},
    '{32'h7f7fffff, 32'h3f800001, 32'h00000000},
    '{32'h3f800000, 32'h3f800000, 32'h33800000},
    '{32'h3f800000, 32'h3f800000, 32'h34400000},
    '{32'h3f800001, 32'h3f800001, 32'hbf800000},
    '{32'h3f800001, 32'h3f7ffffe, 32'hbf800000},
    '{32'h3f7fffff, 32'h00800000, 32'h00000000},
    '{32'h3f7fffff, 32'h00800001, 32'h00000000},
    '{32'h3f800000, 32'h00800000, 32'h80000001},
    '{32'h3f800000, 32'h00800001, 32'h80800000},
    '{32'h1f800000, 32'h1f800000, 32'h80800000},
    '{32'h1f800001, 32'h1f800000, 32'h80000000},
    '{32'h20000000, 32'h1f800000, 32'h80800000},
    '{32'h3fffffff, 32'h3fffffff, 32'hc07ffffe},
    '{32'h4b7fffff, 32'h4b7fffff, 32'hd6ffffff},
    '{32'h3f800000, 32'h3f800000, 32'h4b800000},
    '{32'h3f800000, 32'h3f000000, 32'h4b800001},
    '{32'h3f800000, 32'h3f400000, 32'h4b800001},
    '{32'h3f800000, 32'h3f000000, 32'hcb800001},
    '{32'h33800000, 32'h33800000, 32'h3f800000},
    '{32'h33800000, 32'hb3800000, 32'h3f800000},
    '{32'h3f800000, 32'h3f800000, 32'h3f800000},
    '{32'h3f800000, 32'hbf800000, 32'h3f800000},
    '{32'h7f000000, 32'h40000000, 32'hff7fffff},
    '{32'h7f000000, 32'h40000000, 32'hff000000},
    '{32'h00800000, 32'h3f000000, 32'h00000000},
    '{32'h00800000, 32'h3f7fffff, 32'h00000000},
    '{32'h00ffffff, 32'h3f000000, 32'h00000000},
    '{32'h01000001, 32'h3f000000, 32'h80000000},
    '{32'h0d800000, 32'h32800000, 32'h00800000}
  };

  task automatic step(input logic do_issue, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                      input logic fa, input logic fb, input logic fc, input logic np, input logic nc);
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    // the forwarded operand is the result of the operation issued LATENCY cycles ago
    value_a = fa ? expected[LATENCY-1] : a;
    value_b = fb ? expected[LATENCY-1] : b;
    value_c = fc ? expected[LATENCY-1] : c;
    // drive on the falling edge, away from the sampling edge; now and then hold the pipe
    @(negedge core_clk);
    while (hold_enable && ($urandom % 16 == 0)) begin
      advance = 1'b0;
      issue = 1'($urandom);
      operand_a = $urandom;
      forward_a = 1'($urandom);
      holds++;
      @(negedge core_clk);
    end
    advance = 1'b1;
    issue = do_issue;
    operand_a = a;
    operand_b = b;
    operand_c = c;
    forward_a = fa;
    forward_b = fb;
    forward_c = fc;
    negate_product = np;
    negate_addend = nc;
    @(posedge core_clk);
    for (int k = LATENCY; k > 0; k--) begin
      expected[k] = expected[k-1];
      expected_valid[k] = expected_valid[k-1];
      issued_a[k] = issued_a[k-1];
      issued_b[k] = issued_b[k-1];
      issued_c[k] = issued_c[k-1];
    end
    expected_valid[0] = do_issue;
    issued_a[0] = {value_a[31] ^ np, value_a[30:0]};
    issued_b[0] = value_b;
    issued_c[0] = {value_c[31] ^ nc, value_c[30:0]};
    expected[0] = reference_fma(issued_a[0], issued_b[0], issued_c[0]);
    if (do_issue && (fa || fb || fc)) forwarded++;
  endtask

  // the result register holds the operation issued LATENCY - 1 cycles before
  always @(negedge core_clk) begin
    if (!core_reset && advance && expected_valid[LATENCY-1]) begin
      checked++;
      if (!result_valid || result !== expected[LATENCY-1]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH a=%08h b=%08h c=%08h got=%08h expected=%08h valid=%0d",
                   issued_a[LATENCY-1], issued_b[LATENCY-1], issued_c[LATENCY-1], result, expected[LATENCY-1], result_valid);
        end
      end
    end
  end

  initial begin
    int seed;
    longint random_count;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", random_count)) random_count = 1000000;
    fma_seed(seed);
    for (int k = 0; k <= LATENCY; k++) begin
      expected[k] = '0;
      expected_valid[k] = 1'b0;
    end
    repeat (3) @(posedge core_clk);
    core_reset <= 1'b0;
    @(posedge core_clk);

    $display("tb_fma: %0d hard cases with every sign", HARD_COUNT);
    for (int h = 0; h < HARD_COUNT; h++) begin
      for (int s = 0; s < 8; s++) begin
        step(1'b1, s[2] ? {~hard_cases[h][0][31], hard_cases[h][0][30:0]} : hard_cases[h][0],
             hard_cases[h][1], hard_cases[h][2], 1'b0, 1'b0, 1'b0, s[0], s[1]);
        step(1'b1, hard_cases[h][1], hard_cases[h][0], hard_cases[h][2], 1'b0, 1'b0, 1'b0, s[0], s[1]);
      end
    end

    $display("tb_fma: %0d random operations, seed %0d, with held cycles", random_count, seed);
    hold_enable = 1'b1;
    for (longint n = 0; n < random_count; n++) begin
      logic gap;
      logic [2:0] forward_pick;
      fma_random_case(a, b, c);
      gap = ($urandom % 64) == 0;
      forward_pick = ($urandom % 8 == 0) ? 3'($urandom) : 3'b000;
      step(!gap, a, b, c, forward_pick[0], forward_pick[1], forward_pick[2], 1'($urandom), 1'($urandom));
      if (n % 250000 == 249999) begin
        $display("tb_fma: %0d operations, %0d checked, %0d errors", n + 1, checked, errors);
      end
    end

    // busy must fall once the pipe drains
    repeat (LATENCY + 2) step(1'b0, '0, '0, '0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    if (busy) begin
      errors++;
      $display("busy still high after drain");
    end

    hold_enable = 1'b0;
    $display("tb_fma: %0d results checked, %0d with forwarded operands, %0d held cycles", checked, forwarded, holds);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) $error("tb_fma failed");
    $finish;
  end

endmodule
