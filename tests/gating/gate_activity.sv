// Memory clock gate activity

`timescale 1ns/1ps

// A memory clock pin and the enable that the macro samples with it. Every rising edge at the pin
// must fall in a cycle whose enable is high, and every such cycle must have exactly one edge.
module gate_activity #(
  parameter string PIN = "clk"
) (
  input logic gated_clk,
  input logic enable
);

  localparam int SHOWN = 3;
  localparam string PREFIX = "mmse_detector_tb.dut.";

  string name;
  bit report;
  string budget_file;
  bit over_budget;
  bit started;
  bit judging;
  logic enable_at_edge;
  logic previous_clk;
  int cycle_edges;
  bit cycle_unknown;

  longint settling;
  longint cycles;
  longint edges;
  longint accesses;
  longint idle_edges;
  longint missed_edges;
  longint double_edges;
  longint unknown;

  // read the options and clear the counts
  initial begin
    name = {layout_names_pkg::bound_instance($sformatf("%m"), PREFIX), "/", PIN};
    report = $test$plusargs("gate_activity_report");
    if (!$value$plusargs("gate_activity_budget=%s", budget_file)) budget_file = "";
    over_budget = 0;
    started = 0;
    judging = 0;
    previous_clk = gated_clk;
    cycle_edges = 0;
    cycle_unknown = 0;
    settling = 0;
    cycles = 0;
    edges = 0;
    accesses = 0;
    idle_edges = 0;
    missed_edges = 0;
    double_edges = 0;
    unknown = 0;
  end

  // count the clean rising edges at the pin, and mark any unknown level
  always @(gated_clk) begin
    if (previous_clk === 1'b0 && gated_clk === 1'b1)
      cycle_edges++;
    else if ($isunknown(gated_clk) || $isunknown(previous_clk))
      cycle_unknown = 1;
    previous_clk = gated_clk;
  end

  // Close each cycle at the falling edge of core_clk. The enable is a flip-flop output that holds
  // from one rising edge to the next, so the value taken here is the one that the macro and the
  // gate see at the coming rising edge. Taking it at the rising edge itself would race the
  // zero-delay clock tree of a netlist.
  always @(negedge mmse_detector_tb.core_clk) begin
    if (started) judge();
    started = 1;
    enable_at_edge = enable;
    cycle_edges = 0;
    cycle_unknown = 0;
  end

  // judge the cycle just closed, from the first one whose enable and clock are known
  function automatic void judge();
    bit known;
    known = !$isunknown(enable_at_edge) && !cycle_unknown;
    if (!judging && !known) begin
      settling++;
      return;
    end
    judging = 1;
    cycles++;
    if (!known) begin
      unknown++;
      if (unknown <= SHOWN)
        $error("gate_activity: %s: unknown enable or clock in the cycle before %0t", name, $realtime);
      return;
    end
    edges += cycle_edges;
    if (enable_at_edge === 1'b1) accesses++;
    if (cycle_edges > 1) begin
      double_edges++;
      if (double_edges <= SHOWN)
        $error("gate_activity: %s: %0d edges in the cycle before %0t", name, cycle_edges, $realtime);
    end
    if (cycle_edges > 0 && enable_at_edge === 1'b0) begin
      idle_edges++;
      if (idle_edges <= SHOWN)
        $error("gate_activity: %s: an edge without an access in the cycle before %0t", name, $realtime);
    end
    if (cycle_edges == 0 && enable_at_edge === 1'b1) begin
      missed_edges++;
      if (missed_edges <= SHOWN)
        $error("gate_activity: %s: an access without an edge in the cycle before %0t", name, $realtime);
    end
  endfunction

  // Hold the accesses to the workload's table, where one is given. A gate held open by an enable
  // that rises in every cycle gives an access with each edge, which only the count shows. A run from
  // random registers can add a few accesses before the reset, hence the margin of 1%, at least 4.
  function automatic void check_budget();
    int file;
    string line;
    string pin;
    longint count;
    longint bound;
    bit found;
    over_budget = 1;
    file = $fopen(budget_file, "r");
    if (file == 0) begin
      $error("gate_activity: %s: no access table %s", name, budget_file);
      return;
    end
    // find this pin's row
    found = 0;
    while (!found && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d", pin, count) == 2 && pin == name) found = 1;
    end
    $fclose(file);
    if (!found) begin
      $error("gate_activity: %s: not in the access table %s", name, budget_file);
      return;
    end
    bound = count + ((count / 100 > 4) ? count / 100 : 4);
    over_budget = accesses > bound;
    if (over_budget)
      $error("gate_activity: %s: %0d accesses, over the %0d of the access table and its margin", name,
             accesses, count);
  endfunction

  // The counts are printed only on request, since the bench's verdict must stay its last line
  // where it runs as a bench of its own.
  final begin
    string label;
    if (budget_file != "") check_budget();
    if (report) begin
      label = name;
      while (label.len() < 28) label = {label, " "};
      $display("gate_activity: %s %8d cycles %8d edges %8d accesses %8d idle edges %8d missed edges %6d double %6d unknown %4d settling, %s",
               label, cycles, edges, accesses, idle_edges, missed_edges, double_edges, unknown, settling,
               (cycles > 0 && idle_edges + missed_edges + double_edges + unknown == 0 && !over_budget)
                   ? "pass" : "FAIL");
    end
  end

endmodule

// every clock pin of every memory
bind fakeregfile_64x64 gate_activity #(.PIN("rclk")) read_activity (.gated_clk(rclk), .enable(ren_in));
bind fakeregfile_64x64 gate_activity #(.PIN("wclk")) write_activity (.gated_clk(wclk), .enable(wen_in));
bind fakeregfile_128x64 gate_activity #(.PIN("rclk")) read_activity (.gated_clk(rclk), .enable(ren_in));
bind fakeregfile_128x64 gate_activity #(.PIN("wclk")) write_activity (.gated_clk(wclk), .enable(wen_in));
bind fakeram7_64x256 gate_activity #(.PIN("clk")) activity (.gated_clk(clk), .enable(ce_in));
