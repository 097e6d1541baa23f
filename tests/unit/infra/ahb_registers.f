rtl/synchronizer.sv
rtl/core_reset_control.sv
rtl/handshake_sender.sv
rtl/handshake_receiver.sv
rtl/core_registers.sv
rtl/ahb_registers.sv
tests/unit/infra/ahb_registers_tb.sv
