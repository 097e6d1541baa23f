// Beam power seen outside the core reset

module beam_power_outside_reset (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        header_valid,
  input  logic        header_n_valid,
  input  logic        header_bundle,
  input  logic        beat_valid,
  input  logic [5:0]  beat_beam,
  input  logic [1:0]  beat_pair,
  input  logic [63:0] beat_data,
  input  logic        ranker_read,
  input  logic [5:0]  ranker_read_address,
  output logic        power_read_enable,
  output logic [5:0]  power_read_address,
  input  logic [63:0] power_read_data0,
  input  logic [63:0] power_read_data1,
  input  logic [63:0] power_read_data2,
  output logic        power_write_enable,
  output logic [5:0]  power_write_address,
  output logic [63:0] power_write_data0,
  output logic [63:0] power_write_data1,
  output logic [63:0] power_write_data2,
  output logic        totals_done,
  output logic        busy
);

  logic reset_seen_q;
  logic write_enable;
  logic unit_busy;

  beam_power u_power (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .header_valid(header_valid),
    .header_n_valid(header_n_valid),
    .header_bundle(header_bundle),
    .beat_valid(beat_valid),
    .beat_beam(beat_beam),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .ranker_read(ranker_read),
    .ranker_read_address(ranker_read_address),
    .power_read_enable(power_read_enable),
    .power_read_address(power_read_address),
    .power_read_data0(power_read_data0),
    .power_read_data1(power_read_data1),
    .power_read_data2(power_read_data2),
    .power_write_enable(write_enable),
    .power_write_address(power_write_address),
    .power_write_data0(power_write_data0),
    .power_write_data1(power_write_data1),
    .power_write_data2(power_write_data2),
    .totals_done(totals_done),
    .busy(unit_busy)
  );

  // mark the cycle after each core reset cycle
  always_ff @(posedge core_clk) begin
    reset_seen_q <= core_reset;
  end

  // hide the write enable and busy in a reset cycle and in the one after it
  assign power_write_enable = write_enable & ~core_reset & ~reset_seen_q;
  assign busy = unit_busy & ~core_reset & ~reset_seen_q;

endmodule
