// Reset, synchronizer and clock gate testbench

`timescale 1ps/1ps

module reset_clock_tb;

  logic clk = 1'b0;

  // 941 ps core clock
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %b, expected %b", what, actual, expected));
    end
  endtask

  // synchronizer, four bits wide
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  synchronizer #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .data_in(sync_in),
    .data_out(sync_out)
  );

  // reset control
  logic core_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic handshake_reset;
  logic core_reset;
  logic reset_busy;

  core_reset_control u_reset (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .handshake_reset(handshake_reset),
    .core_reset(core_reset),
    .busy(reset_busy)
  );

  // clock gate with an enable from a flip-flop, as a unit's busy is
  logic enable_q = 1'b0;
  logic enable_next = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [15:0] counter_q = '0;
  logic [15:0] sampled_q;
  int          gated_edges = 0;

  always_ff @(posedge clk) begin
    enable_q <= enable_next;
    counter_q <= counter_q + 16'd1;
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // a flop behind the gate must take the value from before the edge
  always_ff @(posedge gated_clk) begin
    sampled_q <= counter_q;
  end

  time last_rise = 0;

  always @(posedge clk) begin
    last_rise = $time;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
    if (clk !== 1'b1 || $time != last_rise) begin
      fail("gated clock rose away from a clock edge");
    end
  end

  always @(negedge gated_clk) begin
    if (clk !== 1'b0) begin
      fail("gated clock fell while the clock was high");
    end
  end

  task automatic test_synchronizer();
    logic [3:0] history [$];
    $display("reset_clock_tb: synchronizer");
    for (int trial = 0; trial < 200; trial++) begin
      @(posedge clk);
      #1;
      history.push_back(sync_in);
      if (history.size() > 2) begin
        void'(history.pop_front());
        checks++;
        if (sync_out !== history[0]) begin
          fail($sformatf("synchronizer gave %h, expected %h", sync_out, history[0]));
        end
      end
      sync_in = 4'($urandom);
    end
  endtask

  // the reset takes two edges to reach handshake_reset and one more for core_reset
  task automatic test_reset_timing();
    $display("reset_clock_tb: core reset synchronizer");
    for (int trial = 0; trial < 40; trial++) begin
      logic level;
      int offset;
      level = ~trial[0];
      offset = $urandom_range(900, 20);
      @(posedge clk);
      repeat (offset) begin
        #1;
      end
      core_rst_n = level;
      @(posedge clk);
      #1;
      expect_bit(handshake_reset, level, "handshake_reset one edge after the port");
      @(posedge clk);
      #1;
      expect_bit(handshake_reset, ~level, "handshake_reset two edges after the port");
      expect_bit(core_reset, level, "core_reset two edges after the port");
      @(posedge clk);
      #1;
      expect_bit(core_reset, ~level, "core_reset three edges after the port");
      repeat ($urandom_range(3)) begin
        @(posedge clk);
      end
    end
  endtask

  // in test mode the port replaces the second stage
  task automatic test_scan_mode();
    $display("reset_clock_tb: scan_mode bypass");
    scan_mode = 1'b1;
    for (int trial = 0; trial < 10; trial++) begin
      @(posedge clk);
      #100;
      core_rst_n = ~core_rst_n;
      #1;
      expect_bit(handshake_reset, ~core_rst_n, "handshake_reset in scan_mode");
      @(posedge clk);
      #1;
      expect_bit(core_reset, ~core_rst_n, "core_reset in scan_mode");
    end
    scan_mode = 1'b0;
    core_rst_n = 1'b1;
    repeat (4) begin
      @(posedge clk);
    end
  endtask

  task automatic test_clock_gate();
    $display("reset_clock_tb: clock gate");
    for (int trial = 0; trial < 400; trial++) begin
      int edges_before;
      logic open;
      @(posedge clk);
      #1;
      enable_next = 1'($urandom);
      @(posedge clk);
      #1;
      test_enable = ($urandom_range(7) == 0);
      open = enable_q | test_enable;
      edges_before = gated_edges;
      // a pulse while the clock is high must not reach the gated clock
      #100;
      test_enable = ~test_enable;
      #200;
      test_enable = ~test_enable;
      @(posedge clk);
      #1;
      checks++;
      if (gated_edges - edges_before != int'(open)) begin
        fail($sformatf("%0d gated edges, gate open %b", gated_edges - edges_before, open));
      end
      if (open) begin
        checks++;
        if (sampled_q !== 16'(counter_q - 16'd1)) begin
          fail($sformatf("flop behind the gate took %h, expected %h", sampled_q, 16'(counter_q - 16'd1)));
        end
      end
    end
    test_enable = 1'b0;
  endtask

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    repeat (4) begin
      @(posedge clk);
    end
    expect_bit(handshake_reset, 1'b1, "handshake_reset while the port is low");
    expect_bit(core_reset, 1'b1, "core_reset while the port is low");
    expect_bit(reset_busy, 1'b1, "reset busy");
    test_synchronizer();
    test_reset_timing();
    test_scan_mode();
    test_clock_gate();
    $display("reset_clock_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
