// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  localparam int PORTS = 48;
  localparam int MARGIN = 128;
  localparam int SHIFTS = LONGEST + MARGIN;
  localparam int REPORTED = 4;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  logic sample_tready;
  logic estimate_tready;
  logic [63:0] layer_tdata;
  logic [8:0] layer_tuser;
  logic layer_tvalid;
  logic layer_tlast;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // both clocks at the shift period
  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  mmse_detector dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .sample_tdata    ('0),
    .sample_tuser    ('0),
    .sample_tvalid   (1'b0),
    .sample_tlast    (1'b0),
    .sample_tready   (sample_tready),
    .estimate_tdata  ('0),
    .estimate_tuser  (1'b0),
    .estimate_tvalid (1'b0),
    .estimate_tlast  (1'b0),
    .estimate_tready (estimate_tready),
    .layer_tdata     (layer_tdata),
    .layer_tuser     (layer_tuser),
    .layer_tvalid    (layer_tvalid),
    .layer_tlast     (layer_tlast),
    .layer_tready    (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [LONGEST-1:0] qn [CHAINS];

  scan_flops u_flops (
    .qn(qn)
  );

  bit sent [PORTS][SHIFTS];
  int out_errors [PORTS];
  int out_checked [PORTS];
  int flop_errors [PORTS];
  int flop_checked [PORTS];
  int gate_errors;
  bit [31:0] pattern_state [PORTS];

  // The last QN drives scan_out, so the output is inverted where the last flip-flop holds the bit
  // as it entered.
  function automatic bit out_inverted(int chain);
    return !HELD_INVERTED[chain][CHAIN_LENGTH[chain] - 1];
  endfunction

  // next bit of a chain's pattern, xorshift32
  function automatic bit next_bit(int chain);
    bit [31:0] s = pattern_state[chain];
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    pattern_state[chain] = s;
    return s[31];
  endfunction

  // compare every flip-flop with the bit it must hold
  task automatic check_flops(int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = ~(sent[chain][shifted - 1 - position] ^ HELD_INVERTED[chain][position]);
        flop_checked[chain]++;
        if (qn[chain][position] !== expected) begin
          if (flop_errors[chain] < REPORTED) begin
            $display("ERROR: chain %0d position %0d after %0d shifts: QN expected %b, got %b",
                     chain, position, shifted, expected, qn[chain][position]);
          end
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // scan_out must be 0 while scan_en is 0
  task automatic check_gated(string phase, int cycles);
    int faults_before = gate_errors;
    repeat (cycles) begin
      @(negedge core_clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          if (gate_errors < REPORTED) begin
            $display("ERROR: scan_out[%0d] is %b at %0t with scan_en = 0 (%s)", chain, scan_out[chain], $time, phase);
          end
          gate_errors++;
        end
      end
    end
    $display("scan: %0d scan_out faults in %0d cycles with scan_en = 0 (%s)", gate_errors - faults_before, cycles, phase);
  endtask

  initial begin
    int seed;
    int failed;
    seed = 1;
    failed = 0;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    if (CHAINS != PORTS) begin
      $fatal(1, "scan: the listing has %0d chains and the block %0d scan ports", CHAINS, PORTS);
    end
    for (int chain = 0; chain < PORTS; chain++) begin
      pattern_state[chain] = (32'h9E3779B9 * (chain + 1) ^ seed) | 32'd1;
    end
    $display("scan: %0d chains, longest %0d, %0d shifts, seed %0d", CHAINS, LONGEST, SHIFTS, seed);

    // functional mode of the outputs
    check_gated("before shift", 8);

    // shift every chain at once
    @(negedge core_clk);
    scan_en = 1'b1;
    for (int shifted = 0; shifted <= SHIFTS; shifted++) begin
      if (shifted > 0) begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < PORTS; chain++) begin
        if (shifted >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][shifted - CHAIN_LENGTH[chain]] ^ out_inverted(chain);
          out_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (out_errors[chain] < REPORTED) begin
              $display("ERROR: chain %0d cycle %0d: scan_out expected %b, got %b",
                       chain, shifted, expected, scan_out[chain]);
            end
            out_errors[chain]++;
          end
        end
      end
      if (shifted >= LONGEST) begin
        check_flops(shifted);
      end
      if (shifted < SHIFTS) begin
        for (int chain = 0; chain < PORTS; chain++) begin
          sent[chain][shifted] = next_bit(chain);
          scan_in[chain] = sent[chain][shifted];
        end
      end
      if (shifted % 100 == 0) begin
        $display("scan: %0d of %0d shifts at %0t", shifted, SHIFTS, $time);
      end
    end

    // loaded chains, shift off
    scan_en = 1'b0;
    check_gated("after shift", 8);

    // report each chain
    for (int chain = 0; chain < PORTS; chain++) begin
      string verdict;
      verdict = (out_errors[chain] == 0 && flop_errors[chain] == 0) ? "pass" : "FAIL";
      $display("scan: chain %2d, %3d flip-flops, scan_out %s: %0d of %0d bits wrong, %0d of %0d flip-flop reads wrong, %s",
               chain, CHAIN_LENGTH[chain], out_inverted(chain) ? "inverted" : "true",
               out_errors[chain], out_checked[chain], flop_errors[chain], flop_checked[chain], verdict);
      if (verdict != "pass") begin
        failed++;
      end
    end
    if (failed != 0 || gate_errors != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d of %0d chains fail, %0d gating faults", failed, PORTS, gate_errors);
    end
    $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #((SHIFTS + 100) * 10 * 1ns);
    $fatal(1, "scan: time-out");
  end

endmodule
