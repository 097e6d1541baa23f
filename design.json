{
  "top": "mmse_detector",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/core_reset_control.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/core_registers.sv",
    "rtl/ahb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sample_capture.sv",
    "rtl/estimate_writer.sv",
    "rtl/estimate_memory.sv",
    "rtl/register_file_64x64.sv",
    "rtl/register_file_128x64.sv",
    "rtl/beam_power.sv",
    "rtl/insertion_sorter.sv",
    "rtl/beam_ranker.sv",
    "rtl/booth_multiplier.sv",
    "rtl/leading_zero_anticipator.sv",
    "rtl/fma.sv",
    "rtl/inverse_sequencer.sv",
    "rtl/gram_convert.sv",
    "rtl/rounding_shifter.sv",
    "rtl/coefficient_scale.sv",
    "rtl/output_scaler.sv",
    "rtl/mac_lane.sv",
    "rtl/context_queue.sv",
    "rtl/stream_pairing.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mmse_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mmse_detector_tb",
    "files": [
      "model/mmse_model_pkg.sv",
      "tb/mmse_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/ahb_master.sv",
      "tb/mmse_scoreboard.sv",
      "tb/mmse_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=single",
      "+test=gap",
      "+test=in_order",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=layers",
      "+test=errors",
      "+test=numerics",
      "+test=core_reset +seed=1",
      "+test=fabric_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mmse_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
