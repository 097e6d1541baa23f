// Power-up testbench

`timescale 1ns/1ps

module powerup_tb;

  localparam int CHAINS = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_SETTLE_CYCLES = 6;
  localparam int CORE_IDLE_CYCLES = 4000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic sample_tready;
  logic estimate_tready;
  logic [63:0] layer_tdata;
  logic [8:0] layer_tuser;
  logic layer_tvalid;
  logic layer_tlast;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [CHAINS-1:0] scan_out;

  // functional clocks, 941 ps and 2.5 ns
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end
  always #1.25 fabric_clk = ~fabric_clk;

  // every input idle, scan off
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
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int core_edges;
  int fabric_edges;
  int core_release_edge = -1;
  int faults;
  int checks;
  bit keep_going;
  string first_fault [string];

  // report a port that is unknown or off its defined value
  function automatic void fault(string port, string value, string rule);
    faults++;
    if (!first_fault.exists(port)) begin
      first_fault[port] = $sformatf("%s is %s at %0t (%s)", port, value, $realtime, rule);
      $display("ERROR: %s", first_fault[port]);
    end
  endfunction

  function automatic void known(string port, logic value, string rule);
    checks++;
    if ($isunknown(value)) begin
      fault(port, $sformatf("%b", value), rule);
    end
  endfunction

  function automatic void equal(string port, logic value, logic expected, string rule);
    checks++;
    if (value !== expected) begin
      fault(port, $sformatf("%b", value), rule);
    end
  endfunction

  // stop at the first edge with a fault, unless asked to go on
  function automatic void stop_on_fault();
    if (faults != 0 && !keep_going) begin
      $display("POWERUP FAIL");
      $fatal(1, "powerup: unknown or wrong control output, first at %0t", $realtime);
    end
  endfunction

  // core_clk outputs, sampled at each rising edge
  always @(posedge core_clk) begin
    core_edges++;
    checks++;
    if (scan_out !== '0) begin
      fault("scan_out", $sformatf("%h", scan_out), "0 with scan_en = 0");
    end
    // The synchronizer takes two edges and the handshake flip-flops one more.
    if (!core_rst_n && core_edges > 4) begin
      equal("sample_tready", sample_tready, 1'b0, "0 in core reset");
      equal("estimate_tready", estimate_tready, 1'b0, "0 in core reset");
      equal("layer_tvalid", layer_tvalid, 1'b0, "0 in core reset");
    end
    if (core_release_edge >= 0 && core_edges > core_release_edge + CORE_SETTLE_CYCLES) begin
      known("sample_tready", sample_tready, "after core reset");
      known("estimate_tready", estimate_tready, "after core reset");
      known("layer_tvalid", layer_tvalid, "after core reset");
      known("layer_tlast", layer_tlast, "after core reset");
    end
    stop_on_fault();
  end

  // fabric_clk outputs, loaded at the first edge
  always @(posedge fabric_clk) begin
    fabric_edges++;
    checks++;
    if (scan_out !== '0) begin
      fault("scan_out", $sformatf("%h", scan_out), "0 with scan_en = 0");
    end
    if (fabric_edges > 1) begin
      equal("ahb_hreadyout", ahb_hreadyout, 1'b1, "1 at all times");
      equal("ahb_hresp", ahb_hresp, 1'b0, "OKAY at all times");
    end
    stop_on_fault();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    keep_going = $test$plusargs("keep_going");
    $display("powerup: resets low from time 0, every register unknown");

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_edge = core_edges;
        $display("powerup: core_rst_n released at %0t after %0d core_clk edges", $realtime, core_edges);
      end
      begin
        // released just after a rising edge, as AHB-Lite requires
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        $display("powerup: fabric_rst_n released at %0t after %0d fabric_clk edges", $realtime, fabric_edges);
      end
    join

    for (int block = 1; block <= 4; block++) begin
      repeat (CORE_IDLE_CYCLES / 4) @(posedge core_clk);
      $display("powerup: %0d core_clk edges, %0d checks, %0d faults at %0t", core_edges, checks, faults, $realtime);
    end

    // outputs at the end, for the record
    $display("powerup: control outputs at the end: sample_tready %b, estimate_tready %b, layer_tvalid %b, layer_tlast %b, ahb_hreadyout %b, ahb_hresp %b",
             sample_tready, estimate_tready, layer_tvalid, layer_tlast, ahb_hreadyout, ahb_hresp);
    $display("powerup: data outputs at the end: layer_tdata %s, layer_tuser %s, ahb_hrdata %s (not checked)",
             $isunknown(layer_tdata) ? "unknown" : "known", $isunknown(layer_tuser) ? "unknown" : "known",
             $isunknown(ahb_hrdata) ? "unknown" : "known");
    if (faults != 0) begin
      foreach (first_fault[port]) begin
        $display("powerup: first fault of %s", first_fault[port]);
      end
      $display("POWERUP FAIL");
      $fatal(1, "powerup: %0d faults in %0d checks", faults, checks);
    end
    $display("powerup: %0d checks on %0d core_clk and %0d fabric_clk edges, no unknown control output", checks, core_edges, fabric_edges);
    $display("POWERUP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #((CORE_RESET_CYCLES + CORE_IDLE_CYCLES + 100) * 1ns);
    $fatal(1, "powerup: time-out");
  end

endmodule
