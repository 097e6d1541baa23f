// Pairing behind dropped contexts

`timescale 1ns/1ps

// Four estimate packets come in a row: PRB 20 with a valid header of eight layers, then PRBs 21, 22
// and 23 with invalid layer counts. Only the sample packet of PRB 23 follows, so pairing drops
// contexts 20, 21 and 22 and pairs 23, which needs no Gram, inversion or filter and is answered with
// 144 beats of zeros.
//
// Pairing waits only while a side has nothing unpaired (the specification, section "PRB numbers and
// pairing"), and the inversion runs beside the lanes (section "Size and schedule"). PRB 23 must
// therefore be answered while the dropped PRB 20 is still being inverted. The bound on its first
// beat leaves room for the Gram phase of PRB 20 (288 cycles at most) and the pipeline, against the
// 1,500 cycles of an inversion of eight layers.
module pairing_behind_drops_tb;

  localparam int FIRST_BEAT_BOUND = 400;
  localparam int WATCHDOG = 20000;
  localparam int RES = 144;
  localparam logic [7:0] ANSWERED = 8'd23;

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

  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [47:0] scan_out;

  real core_period;
  int seed;
  longint cycle;
  int errors;

  longint header_taken;
  longint first_sample_taken;
  longint first_layer_beat;
  int layer_beats;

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
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (48'd0),
    .scan_out        (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #1.25 fabric_clk = !fabric_clk;
  end

  always @(posedge core_clk) cycle++;

  // draw two 16-bit I/Q parts of moderate size from a linear feedback register
  logic [31:0] lfsr;

  function automatic logic [31:0] next_word();
    for (int i = 0; i < 32; i++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return {{3{lfsr[31]}}, lfsr[28:16], {3{lfsr[15]}}, lfsr[12:0]};
  endfunction

  // estimate beats, shown from a falling edge and taken at the next rising edge with tready
  typedef struct {
    logic [63:0] data;
    logic mark;
    logic last;
  } estimate_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [8:0] user;
    logic last;
  } sample_beat_t;

  estimate_beat_t estimates [$];
  sample_beat_t samples [$];

  function automatic void queue_estimate_packet(logic [3:0] layers, logic [7:0] prb);
    estimate_beat_t beat;
    beat.data = {32'h0100_0000, 16'd0, prb, 3'd0, 1'b1, layers};
    beat.mark = 1'b1;
    beat.last = 1'b0;
    estimates.push_back(beat);
    for (int row = 0; row < 256; row++) begin
      beat.data = {next_word(), next_word()};
      beat.mark = 1'b0;
      beat.last = row == 255;
      estimates.push_back(beat);
    end
  endfunction

  function automatic void queue_sample_packet(logic [7:0] prb);
    sample_beat_t beat;
    for (int index = 0; index < RES * 16; index++) begin
      beat.data = {next_word(), next_word(), next_word(), next_word()};
      beat.user = {index == 0, prb};
      beat.last = index == RES * 16 - 1;
      samples.push_back(beat);
    end
  endfunction

  logic estimate_ready_seen;
  logic sample_ready_seen;

  always @(negedge core_clk) begin
    // take the beats of the last rising edge
    if (estimate_tvalid === 1'b1 && estimate_ready_seen === 1'b1) begin
      if (estimates[0].mark && estimates[0].data[15:8] == ANSWERED)
        header_taken = cycle;
      void'(estimates.pop_front());
    end
    if (sample_tvalid === 1'b1 && sample_ready_seen === 1'b1) begin
      if (samples[0].user[8])
        first_sample_taken = cycle;
      void'(samples.pop_front());
    end
    estimate_ready_seen = estimate_tready;
    sample_ready_seen = sample_tready;

    // show the next beats once both resets are over
    estimate_tvalid <= core_rst_n && estimates.size() > 0;
    sample_tvalid <= core_rst_n && samples.size() > 0;
    if (estimates.size() > 0) begin
      estimate_tdata <= estimates[0].data;
      estimate_tuser <= estimates[0].mark;
      estimate_tlast <= estimates[0].last;
    end
    if (samples.size() > 0) begin
      sample_tdata <= samples[0].data;
      sample_tuser <= samples[0].user;
      sample_tlast <= samples[0].last;
    end
  end

  // check each layer beat, zeros for PRB 23 and nothing for the dropped PRBs
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && layer_tvalid === 1'b1) begin
      if (layer_beats == 0)
        first_layer_beat = cycle;
      if (layer_tuser[7:0] !== ANSWERED)
        fail($sformatf("a layer beat of PRB %0d, which was dropped", layer_tuser[7:0]));
      else if (layer_tdata !== 64'd0)
        fail($sformatf("beat %0d of PRB 23 is %h, not zero", layer_beats, layer_tdata));
      if (layer_tuser[8] !== (layer_beats == 0))
        fail($sformatf("beat %0d of PRB 23 has first mark %b", layer_beats, layer_tuser[8]));
      if (layer_tlast !== (layer_beats == RES - 1))
        fail($sformatf("beat %0d of PRB 23 has tlast %b", layer_beats, layer_tlast));
      layer_beats++;
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    lfsr = 32'h1d2c_3b4a ^ (32'(seed) * 32'h9e37_79b9);
    if (lfsr == 32'd0)
      lfsr = 32'h1d2c_3b4a;
    header_taken = -1;
    first_sample_taken = -1;
    first_layer_beat = -1;
    layer_beats = 0;
    layer_tready = 1'b1;
    estimate_tvalid = 1'b0;
    sample_tvalid = 1'b0;
    estimate_ready_seen = 1'b0;
    sample_ready_seen = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $timeformat(-9, 3, " ns", 0);

    // build the packets
    queue_estimate_packet(4'd8, 8'd20);
    queue_estimate_packet(4'd1, 8'd21);
    queue_estimate_packet(4'd0, 8'd22);
    queue_estimate_packet(4'd9, 8'd23);
    queue_sample_packet(ANSWERED);

    // release the fabric reset, then the core reset
    repeat (8) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    $display("pairing_behind_drops: resets released at cycle %0d", cycle);

    // wait for the whole answer and a quiet spell after it
    while (layer_beats < RES && cycle < WATCHDOG)
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);

    if (layer_beats != RES)
      fail($sformatf("PRB 23 gave %0d beats in %0d cycles, not %0d", layer_beats, WATCHDOG, RES));
    if (header_taken < 0 || first_sample_taken < 0)
      fail("the header or the first sample beat of PRB 23 was never taken");
    else if (first_layer_beat >= 0) begin
      longint ready;
      ready = header_taken > first_sample_taken ? header_taken : first_sample_taken;
      $display("pairing_behind_drops: PRB 23 header at cycle %0d, first sample beat at %0d, first layer beat at %0d (%0d cycles later)",
               header_taken, first_sample_taken, first_layer_beat, first_layer_beat - ready);
      if (first_layer_beat - ready > FIRST_BEAT_BOUND)
        fail($sformatf("PRB 23 waited %0d cycles for its first beat, over %0d: pairing waited behind the dropped contexts",
                       first_layer_beat - ready, FIRST_BEAT_BOUND));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
