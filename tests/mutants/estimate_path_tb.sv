// Estimate path bench

`timescale 1ns/1ps

module estimate_path_tb;

  import mmse_model_pkg::*;
  import mmse_tb_pkg::*;

  localparam int SCAN_CHAINS = 48;

  real core_period;
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;

  logic [127:0] sample_tdata;
  logic [8:0] sample_tuser;
  logic sample_tvalid;
  logic sample_tlast;
  logic sample_tready;

  logic [63:0] estimate_tdata;
  logic estimate_tuser;
  logic estimate_tvalid;
  logic estimate_tlast;
  logic estimate_tready;

  logic [63:0] layer_tdata;
  logic [8:0] layer_tuser;
  logic layer_tvalid;
  logic layer_tlast;
  logic layer_tready;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  string test_name;
  int unsigned seed;
  random_stream random;
  longint watchdog_cycles;

  // north port beats, seen at the falling edge after the rising edge that moved them
  logic north_ready_seen;
  longint north_beats;
  longint short_tlast_cycle;
  int short_rows;
  int padding_beats;

  mmse_detector dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .sample_tdata    (sample_tdata),
    .sample_tuser    (sample_tuser),
    .sample_tvalid   (sample_tvalid),
    .sample_tlast    (sample_tlast),
    .sample_tready   (sample_tready),
    .estimate_tdata  (estimate_tdata),
    .estimate_tuser  (estimate_tuser),
    .estimate_tvalid (estimate_tvalid),
    .estimate_tlast  (estimate_tlast),
    .estimate_tready (estimate_tready),
    .layer_tdata     (layer_tdata),
    .layer_tuser     (layer_tuser),
    .layer_tvalid    (layer_tvalid),
    .layer_tlast     (layer_tlast),
    .layer_tready    (layer_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  stream_source #(.DATA_WIDTH(128), .USER_WIDTH(9)) sample_source (
    .clk    (core_clk),
    .tdata  (sample_tdata),
    .tuser  (sample_tuser),
    .tvalid (sample_tvalid),
    .tlast  (sample_tlast),
    .tready (sample_tready)
  );

  stream_source #(.DATA_WIDTH(64), .USER_WIDTH(1)) estimate_source (
    .clk    (core_clk),
    .tdata  (estimate_tdata),
    .tuser  (estimate_tuser),
    .tvalid (estimate_tvalid),
    .tlast  (estimate_tlast),
    .tready (estimate_tready)
  );

  stream_sink layer_sink (
    .clk    (core_clk),
    .tready (layer_tready)
  );

  ahb_master ahb (
    .clk       (fabric_clk),
    .reset_n   (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // The configuration stays at its reset values (K = 4, pivot floor 1.0).
  mmse_scoreboard scoreboard (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (1'b0),
    .sample_tdata    (sample_tdata),
    .sample_tuser    (sample_tuser),
    .sample_tvalid   (sample_tvalid),
    .sample_tlast    (sample_tlast),
    .sample_tready   (sample_tready),
    .estimate_tdata  (estimate_tdata),
    .estimate_tuser  (estimate_tuser),
    .estimate_tvalid (estimate_tvalid),
    .estimate_tlast  (estimate_tlast),
    .estimate_tready (estimate_tready),
    .layer_tdata     (layer_tdata),
    .layer_tuser     (layer_tuser),
    .layer_tvalid    (layer_tvalid),
    .layer_tlast     (layer_tlast),
    .layer_tready    (layer_tready),
    .config_beams    (CONFIG_RESET[2:0]),
    .config_floor    (PIVOT_FLOOR_RESET[30:0])
  );

  // run the core clock at +period_ns, in whole picoseconds
  initial begin
    real high;
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // run the fabric clock at 2.5 ns, off the core clock's edges
  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // stop a test that hangs
  always @(negedge core_clk) begin
    if (watchdog_cycles > 0 && scoreboard.cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                            watchdog_cycles));
      finish_run();
    end
  end

  initial begin
    north_ready_seen = 1'b0;
    north_beats = 0;
    short_tlast_cycle = -1;
    short_rows = -1;
    padding_beats = 0;
  end

  // count north beats and those taken while a short packet is padded
  always @(negedge core_clk) begin
    if (estimate_tvalid === 1'b1 && north_ready_seen === 1'b1) begin
      north_beats++;
      if (short_tlast_cycle >= 0 && scoreboard.cycle <= short_tlast_cycle + ESTIMATE_ROWS - short_rows)
        padding_beats++;
      if (short_rows > 0 && north_beats == short_rows + 1) begin
        short_tlast_cycle = scoreboard.cycle;
        if (estimate_tlast !== 1'b1)
          bench_error($sformatf("beat %0d of the north stream should carry the early tlast", north_beats));
      end
    end
    north_ready_seen = estimate_tready;
  end

  // ------------------------------------------------------------------
  // helpers
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_quiet(string what);
    longint start;
    start = scoreboard.cycle;
    while (!(estimate_source.idle() && sample_source.idle() && scoreboard.quiet())) begin
      cycles(1);
      if (scoreboard.cycle - start > 100000) begin
        bench_error($sformatf("%s: PRBs still unanswered after 100000 cycles", what));
        finish_run();
      end
    end
  endtask

  // header of a bundle start
  function automatic logic [63:0] header_word(int n, int prb, int unsigned sigma2);
    return {32'(sigma2), 16'd0, 8'(prb), 3'd0, 1'b1, 4'(n)};
  endfunction

  // estimate word whose power (I^2 + Q^2) >> 15 is exactly the given total
  function automatic word_t power_word(int total);
    int in_phase;
    in_phase = int'($ceil($sqrt(real'(total) * 32768.0)));
    return iq(in_phase, 0);
  endfunction

  // header and rows, the rows ending after the given count
  function automatic void send_estimates(prb_plan plan, int rows = ESTIMATE_ROWS,
                                         bit early_tlast = 0);
    estimate_source.push(header_word(plan.n, plan.estimate_prb, plan.sigma2), 1'b1, 1'b0, 1'b1);
    for (int row = 0; row < rows; row++)
      estimate_source.push({plan.estimates[row / 4][2 * (row % 4) + 1],
                            plan.estimates[row / 4][2 * (row % 4)]},
                           1'b0, row == ESTIMATE_ROWS - 1 || (early_tlast && row == rows - 1), 1'b0);
  endfunction

  function automatic void send_samples(prb_plan plan);
    for (int beat = 0; beat < SAMPLE_BEATS; beat++)
      sample_source.push({plan.samples[beat / 16][4 * (beat % 16) + 3],
                          plan.samples[beat / 16][4 * (beat % 16) + 2],
                          plan.samples[beat / 16][4 * (beat % 16) + 1],
                          plan.samples[beat / 16][4 * (beat % 16)]},
                         {beat == 0, 8'(plan.sample_prb)}, beat == SAMPLE_BEATS - 1, beat == 0);
  endfunction

  function automatic prb_plan random_plan(int prb, int n);
    prb_plan plan;
    logic [63:0] dominant [8];
    plan = new();
    plan.estimate_prb = prb;
    plan.sample_prb = prb;
    plan.n = n;
    plan.sigma2 = random.range(1 << 16, 1 << 24);
    random.distinct_beams(dominant, 3);
    plan.fill_estimates(random, dominant, 3000, 12000, 150);
    plan.fill_channel_samples(random, 6000, 40);
    return plan;
  endfunction

  task automatic expect_answered(int count, string what);
    if (scoreboard.answered != count)
      bench_error($sformatf("%s: %0d PRBs answered, expected %0d", what, scoreboard.answered,
                            count));
    else
      $display("%0t: %s: %0d PRBs answered", $time, what, count);
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  // Each user keeps its K largest totals in descending order (the
  // specification, section "Ranker"). In PRB u, user u sees totals that
  // fill all four entries, then a new largest total that moves every entry
  // down, then two totals that belong in the last two entries; its fourth
  // largest total is then 45 on beam 6, and beam 5 (40) is not kept. The
  // other users share beams 40 to 43, so the merge takes user u's third and
  // fourth entries. Only a wrong set of beams shows at the outputs, because
  // the Gram and data sums are exact whatever the order of the list.
  task automatic test_ranking();
    prb_plan plans [8];
    int totals [7] = '{100, 50, 30, 20, 200, 40, 45};
    watchdog_cycles = 150000;
    for (int user = 0; user < 8; user++) begin
      prb_plan plan;
      plan = new();
      plan.estimate_prb = 30 + user;
      plan.sample_prb = 30 + user;
      plan.n = 8;
      plan.sigma2 = random.range(1 << 16, 1 << 20);
      for (int other = 0; other < 8; other++)
        if (other != user)
          for (int beam = 40; beam < 44; beam++)
            plan.estimates[beam][other] = {random.signed_value(3000, 12000),
                                           random.signed_value(3000, 12000)};
      foreach (totals[beam])
        plan.estimates[beam][user] = power_word(totals[beam]);
      plan.fill_channel_samples(random, 6000, 40);
      plans[user] = plan;
    end
    foreach (plans[p])
      send_estimates(plans[p]);
    foreach (plans[p])
      send_samples(plans[p]);
    wait_quiet("ranking");
    expect_answered(8, "ranking");
  endtask

  // estimate_tready is 0 while the block pads a short packet with zeros
  // (the interface document, section "Estimates (north)"). Junk beats wait
  // at the pins behind an early tlast, so apart from the two beats that
  // the skid buffer holds, none is taken until the padding rows are done.
  task automatic test_padding();
    prb_plan short_plan;
    prb_plan next_plan;
    watchdog_cycles = 60000;
    short_rows = 20;
    short_plan = random_plan(60, 4);
    next_plan = random_plan(61, 4);
    send_estimates(short_plan, short_rows, 1);
    for (int j = 0; j < 400; j++)
      estimate_source.push({random.next(), random.next()}, 1'b0, 1'b0, 1'b0);
    send_estimates(next_plan);
    send_samples(short_plan);
    send_samples(next_plan);
    wait_quiet("padding");
    expect_answered(2, "padding");
    $display("%0t: padding: %0d beats taken in the %0d padding cycles after the early tlast",
             $time, padding_beats, ESTIMATE_ROWS - short_rows);
    if (short_tlast_cycle < 0)
      bench_error("padding: the early tlast was never taken");
    else if (padding_beats > 2)
      bench_error($sformatf("padding: %0d beats taken while the short packet was padded, at most 2 fit the skid buffer",
                            padding_beats));
  endtask

  // A start mark inside a packet ends it, and the header that it carries
  // may wait in the skid buffer, but it starts its packet only once a
  // context and an estimate half are free (the specification, sections
  // "Packet framing and errors" and "Flow control"). Here PRB 71 is cut by
  // the header of PRB 72 while PRBs 70 and 71 hold both halves, so PRB 72
  // must wait for the filter phase of PRB 70 to end.
  task automatic test_cut_header();
    prb_plan plans [3];
    int cut_rows;
    watchdog_cycles = 80000;
    cut_rows = 24;
    foreach (plans[p])
      plans[p] = random_plan(70 + p, 6);
    send_estimates(plans[0]);
    send_estimates(plans[1], cut_rows);
    send_estimates(plans[2]);
    foreach (plans[p])
      send_samples(plans[p]);
    wait_quiet("cut_header");
    expect_answered(3, "cut_header");
  endtask

  // ------------------------------------------------------------------
  // run
  // ------------------------------------------------------------------

  initial begin
    error_count = 0;
    watchdog_cycles = 0;
    seed = 1;
    test_name = "ranking";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    sample_source.seed(seed * 5 + 1);
    estimate_source.seed(seed * 5 + 2);
    layer_sink.seed(seed * 5 + 3);
    ahb.seed(seed * 5 + 4);
    core_rst_n = 1'b0;
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    // fabric reset comes from the AHB master, then the core reset is released
    repeat (8) @(negedge fabric_clk);
    cycles(10);
    @(posedge core_clk);
    #(core_period * 0.3) core_rst_n = 1'b1;
    cycles(20);

    case (test_name)
      "ranking": fork test_ranking(); join
      "padding": fork test_padding(); join
      "cut_header": fork test_cut_header(); join
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    $display("%0t: %s done after %0d core cycles", $time, test_name, scoreboard.cycle);
    finish_run();
  end

endmodule
