`timescale 1ns/1ps
// Detector smoke bench

module detector_smoke_tb #(
  parameter int LANES = 2,
  parameter int PRBS = 6
);

  import mmse_model_pkg::*;


  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [127:0] sample_tdata = '0;
  logic [8:0]   sample_tuser = '0;
  logic         sample_tvalid = 1'b0;
  logic         sample_tlast = 1'b0;
  logic         sample_tready;
  logic [63:0]  estimate_tdata = '0;
  logic         estimate_tuser = 1'b0;
  logic         estimate_tvalid = 1'b0;
  logic         estimate_tlast = 1'b0;
  logic         estimate_tready;
  logic [63:0]  layer_tdata;
  logic [8:0]   layer_tuser;
  logic         layer_tvalid;
  logic         layer_tlast;
  logic         layer_tready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [47:0]  scan_out;

  mmse_detector #(.LANES(LANES)) dut (
    .core_clk, .core_rst_n, .fabric_clk, .fabric_rst_n,
    .sample_tdata, .sample_tuser, .sample_tvalid, .sample_tlast, .sample_tready,
    .estimate_tdata, .estimate_tuser, .estimate_tvalid, .estimate_tlast, .estimate_tready,
    .layer_tdata, .layer_tuser, .layer_tvalid, .layer_tlast, .layer_tready,
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(48'd0), .scan_out
  );

  always #0.4705 core_clk = !core_clk;
  always #1.25 fabric_clk = !fabric_clk;

  // per PRB: whether its samples are sent, and a stale packet sent before them
  bit              sampled[PRBS];
  bit              stale[PRBS];
  int              answered[$];
  bit              mixed = 1'b0;
  int              ready_percent = 100;

  estimate_block_t estimates[PRBS];
  sample_block_t   samples[PRBS];
  logic [63:0]     headers[PRBS];
  beat_block_t     expected[PRBS];
  int              expected_count[PRBS];

  longint cycle = 0;
  longint last_beat_cycle[PRBS];
  longint first_beat_cycle[PRBS];

  int errors = 0;
  int received = 0;
  int packet = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic word_t random_word(int shift);
    return {16'(signed'(16'($urandom)) >>> shift), 16'(signed'(16'($urandom)) >>> shift)};
  endfunction

  // north: headers then rows, as fast as the port takes them
  // Inputs change at the falling edge. A beat has moved at the rising edge
  // when tready was 1 during the low phase before it.
  initial begin : north
    logic ready;
    @(posedge core_rst_n);
    repeat (40) @(negedge core_clk);
    for (int prb = 0; prb < PRBS; prb++) begin
      for (int beat = 0; beat <= 256; beat++) begin
        estimate_tvalid = 1'b1;
        estimate_tuser = beat == 0;
        estimate_tlast = beat == 256;
        if (beat == 0) begin
          estimate_tdata = headers[prb];
        end else begin
          estimate_tdata = {estimates[prb][(beat - 1) / 4][2 * ((beat - 1) % 4) + 1],
                            estimates[prb][(beat - 1) / 4][2 * ((beat - 1) % 4)]};
        end
        do begin
          ready = estimate_tready;
          @(negedge core_clk);
        end while (!ready);
      end
      estimate_tvalid = 1'b0;
      $display("smoke: estimates of PRB %0d sent at cycle %0d", prb, cycle);
    end
  end

  // west: samples in order
  initial begin : west
    logic ready;
    @(posedge core_rst_n);
    repeat (2000) @(negedge core_clk);
    for (int packet_index = 0; packet_index < 2 * PRBS; packet_index++) begin
      automatic int prb = packet_index / 2;
      automatic bit stale_packet = packet_index % 2 == 0;
      if (stale_packet ? !stale[prb] : !sampled[prb]) continue;
      for (int beat = 0; beat < 2304; beat++) begin
        sample_tvalid = 1'b1;
        sample_tuser = {beat == 0, 8'(headers[prb][15:8] - (stale_packet ? 8'd3 : 8'd0))};
        sample_tlast = beat == 2303;
        for (int k = 0; k < 4; k++) begin
          sample_tdata[32 * k +: 32] = samples[prb][beat / 16][4 * (beat % 16) + k];
        end
        do begin
          ready = sample_tready;
          @(negedge core_clk);
        end while (!ready);
      end
      sample_tvalid = 1'b0;
    end
  end

  // east: draw tready for the coming edge, then check the beat that it takes
  always @(negedge core_clk) begin
    layer_tready = $urandom_range(0, 99) < ready_percent;
    if (layer_tvalid && layer_tready && packet < answered.size()) begin
      automatic int prb = answered[packet];
      automatic logic [63:0] want = expected[prb][received];
      if (received == 0) first_beat_cycle[packet] = cycle;
      if (layer_tdata !== want || layer_tuser[7:0] !== headers[prb][15:8]
          || layer_tuser[8] !== (received == 0) || layer_tlast !== (received == expected_count[prb] - 1)) begin
        if (errors < 10) begin
          $display("smoke: PRB %0d beat %0d: got %h user %h last %b, want %h", prb, received,
                   layer_tdata, layer_tuser, layer_tlast, want);
        end
        errors++;
      end
      received++;
      if (received == expected_count[prb]) begin
        last_beat_cycle[packet] = cycle;
        $display("smoke: PRB %0d answered, %0d beats at cycles %0d to %0d", prb, received,
                 first_beat_cycle[packet], cycle);
        received = 0;
        packet++;
      end
    end
  end

  initial begin : main
    logic [5:0] beam_list [16];
    coef_block_t coefficients;
    logic signed [7:0] layer_exponent [8];
    logic [7:0] row_exponent [8];
    bit valid;
    bit hit;
    int n;
    int m;

    // stimulus and expected beats
    mixed = $test$plusargs("mixed");
    if (mixed) ready_percent = 70;
    model_reset();
    for (int prb = 0; prb < PRBS; prb++) begin
      n = 8;
      sampled[prb] = 1'b1;
      stale[prb] = 1'b0;
      if (mixed) begin
        automatic int draw = $urandom_range(0, 19);
        n = draw < 2 ? 9 * draw : draw == 2 ? 1 : $urandom_range(2, 8);
        sampled[prb] = prb == 0 || $urandom_range(0, 9) != 0;
        stale[prb] = prb > 0 && $urandom_range(0, 9) == 0;
      end
      if (sampled[prb]) answered.push_back(prb);
      headers[prb] = {32'(2000 + 100 * prb), 16'd0, 8'(prb + 7), 3'd0, 1'(prb == 0), 4'(n)};
      for (int beam = 0; beam < 64; beam++) begin
        for (int user = 0; user < 8; user++) begin
          estimates[prb][beam][user] = random_word(beam / 8 == user ? 0 : 4);
        end
      end
      for (int re = 0; re < 144; re++) begin
        for (int beam = 0; beam < 64; beam++) begin
          samples[prb][re][beam] = random_word(2);
        end
      end
      model_estimate(headers[prb], estimates[prb], 4, 31'h3F800000, valid, n, m, beam_list,
                     coefficients, layer_exponent, row_exponent, hit);
      model_data(valid, n, m, beam_list, coefficients, layer_exponent, samples[prb],
                 expected[prb], expected_count[prb]);
      $display("smoke: PRB %0d has %0d layers, %0d beams, %0d beats%s%s", prb, n, m, expected_count[prb],
               sampled[prb] ? "" : ", no samples", stale[prb] ? ", after a stale sample packet" : "");
    end

    repeat (5) @(posedge core_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;

    fork
      wait (packet == answered.size());
      begin
        repeat (200000) @(posedge core_clk);
        $display("smoke: watchdog after %0d PRBs", packet);
        errors++;
      end
    join_any

    for (int index = 1; index < packet; index++) begin
      $display("smoke: cycles from PRB %0d to PRB %0d: %0d", answered[index - 1], answered[index],
               last_beat_cycle[index] - last_beat_cycle[index - 1]);
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
