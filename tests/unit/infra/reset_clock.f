sim/ICGx4_ASAP7_75t_L.sv
sim/AND2x2_ASAP7_75t_L.sv
rtl/synchronizer.sv
rtl/core_reset_control.sv
rtl/clock_gate.sv
tests/unit/infra/reset_clock_tb.sv
