// Inverse unit clock gate while the part is idle

`timescale 1ns/1ps

package inverse_gate_idle_pkg;
  bit found;
  bit reported;
endpackage

// The inverse sequencer and its FMA work from the start of an inversion until its rows have been
// read for the coefficients of that PRB, so a part that holds no PRB leaves them nothing to do. The
// specification (section "Clocks, resets and modes") has each unit's clock gate stop the unit when
// it is idle, so the gate of u_inverse must close soon after the part goes quiet and stay closed
// until the next PRB arrives. The bench is quiet when every accepted packet has been answered, no
// packet is half received and no estimate waits for its samples. The FMA pipe and the read tags of
// gram_ram drain within a few cycles, so 64 quiet cycles leave a wide margin.
module inverse_gate_idle #(
  parameter string UNIT = "cg_inverse",
  parameter int SETTLE_CYCLES = 64
) (
  input logic enable
);

  string path;
  bit watched;
  bit failed;
  bit closed_reported;
  longint quiet_cycles;
  longint open_cycles;
  longint judged_cycles;
  longint reset_distance;

  // find out whether this gate belongs to the watched unit
  function automatic bit names_unit(string text);
    for (int index = 0; index + UNIT.len() <= text.len(); index++)
      if (text.substr(index, index + UNIT.len() - 1) == UNIT) return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    watched = names_unit(path);
    if (watched) inverse_gate_idle_pkg::found = 1;
    failed = 0;
    closed_reported = 0;
    quiet_cycles = 0;
    open_cycles = 0;
    judged_cycles = 0;
    reset_distance = 0;
  end

  // The synchronized core reset opens every unit gate, so the count starts again after each core
  // reset and its synchronizer delay.
  always @(negedge mmse_detector_tb.core_clk) begin
    if (watched) begin
      if (mmse_detector_tb.core_rst_n !== 1'b1)
        reset_distance = 0;
      else if (reset_distance < 16)
        reset_distance++;

      if (reset_distance < 16 || !mmse_detector_tb.scoreboard.quiet()
          || mmse_detector_tb.scoreboard.unpaired_contexts() != 0) begin
        quiet_cycles = 0;
        open_cycles = 0;
        closed_reported = 0;
      end else begin
        quiet_cycles++;
        judge();
      end
    end
  end

  // judge one quiet cycle
  function automatic void judge();
    if (enable !== 1'b0) begin
      open_cycles++;
    end else if (!closed_reported) begin
      closed_reported = 1;
      $display("%0t: inverse_gate_idle: %s closed %0d cycles after the part went quiet", $realtime,
               UNIT, quiet_cycles);
    end
    if (quiet_cycles > SETTLE_CYCLES) begin
      judged_cycles++;
      if (enable !== 1'b0 && !failed) begin
        failed = 1;
        $error("inverse_gate_idle: %s: gate enable %b with the part quiet for %0d cycles, open in %0d of them",
               UNIT, enable, quiet_cycles, open_cycles);
      end
    end
  endfunction

  // The check must have run: the gate exists and the part stayed quiet past the settling time.
  final begin
    if (watched && judged_cycles == 0)
      $error("inverse_gate_idle: %s: the part was never quiet for more than %0d cycles, nothing judged",
             UNIT, SETTLE_CYCLES);
    if (!inverse_gate_idle_pkg::found && !inverse_gate_idle_pkg::reported) begin
      inverse_gate_idle_pkg::reported = 1;
      $error("inverse_gate_idle: no clock gate of %s in the design", UNIT);
    end
  end

endmodule

bind ICGx4_ASAP7_75t_L inverse_gate_idle inverse_idle (.enable(ENA));
