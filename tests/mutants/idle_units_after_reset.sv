// Unit gates after a core reset

`timescale 1ns/1ps

// A core reset clears all core state (the specification, section "Clocks, resets and modes"), and a
// unit gate opens only for the unit's busy signal, the reset or scan_en. The units that work on
// estimate packets alone (beam powers, ranker, Gram converter, inversion, coefficient scaling,
// output scaling and the lanes) then have nothing to do until the north port takes a beat, so their
// gates must stay shut from the end of the reset until then. The end of the reset is taken from
// sample_tready, which is 0 while the reset lasts and rises at the edge before the other core
// registers leave it. A register that the reset leaves set shows as a gate that stays open.

// counts over every bound gate
package idle_units_after_reset_pkg;
  localparam int GATES = 8;
  int gates_found = 0;
  longint cycles_judged = 0;
  bit reported = 0;
endpackage

module idle_units_after_reset (
  input logic enable,
  input logic test_enable
);

  localparam string PREFIX = "mmse_detector_tb.dut.";

  string name;
  bit checked;
  bit reset_seen;
  bit ready_low_seen;
  bit reset_over;
  bit idle;
  int shown;

  function automatic bit ends_with(string text, string suffix);
    return text.len() >= suffix.len() && text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  // pick the gates of the estimate datapath
  initial begin
    name = layout_names_pkg::bound_instance($sformatf("%m"), PREFIX);
    checked = 0;
    if (name inside {"cg_power.icg", "cg_ranker.icg", "cg_gram_convert.icg", "cg_inverse.icg",
                     "cg_coefficient_scale.icg", "cg_output_scaler.icg"})
      checked = 1;
    if (ends_with(name, ".cg_lane.icg"))
      checked = 1;
    idle_units_after_reset_pkg::gates_found += checked;
    reset_seen = 0;
    ready_low_seen = 0;
    reset_over = 0;
    idle = 0;
    shown = 0;
  end

  // The enable taken at a falling edge is the one that the gate's latch holds at the next rising
  // edge.
  always @(negedge mmse_detector_tb.core_clk) begin
    if (checked) begin
      if (mmse_detector_tb.core_rst_n !== 1'b1) begin
        reset_seen = 1;
        idle = 1;
        ready_low_seen = 0;
        reset_over = 0;
      end
      if (mmse_detector_tb.sample_tready !== 1'b1)
        ready_low_seen = 1;
      else if (ready_low_seen && mmse_detector_tb.core_rst_n === 1'b1)
        reset_over = 1;
      if (mmse_detector_tb.estimate_tvalid === 1'b1 && mmse_detector_tb.estimate_tready === 1'b1)
        idle = 0;
      if (reset_seen && idle && reset_over && test_enable === 1'b0)
        idle_units_after_reset_pkg::cycles_judged++;
      if (reset_seen && idle && reset_over && test_enable === 1'b0 && enable !== 1'b0) begin
        shown++;
        if (shown <= 3)
          $error("idle_units_after_reset: %s opens at %0t, after the core reset and before any estimate beat",
                 name, $realtime);
      end
    end
  end

  // A run that finds fewer gates or never sees the window has checked nothing.
  final begin
    if (!idle_units_after_reset_pkg::reported) begin
      idle_units_after_reset_pkg::reported = 1;
      if (idle_units_after_reset_pkg::gates_found != idle_units_after_reset_pkg::GATES)
        $error("idle_units_after_reset: %0d unit gates found, not %0d", idle_units_after_reset_pkg::gates_found,
               idle_units_after_reset_pkg::GATES);
      else if (idle_units_after_reset_pkg::cycles_judged == 0)
        $error("idle_units_after_reset: no cycle between a core reset and the first estimate beat was judged");
    end
  end

endmodule

bind ICGx4_ASAP7_75t_L idle_units_after_reset idle_after_reset (.enable(ENA), .test_enable(SE));
