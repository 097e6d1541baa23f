rtl/skid_buffer.sv
rtl/estimate_writer.sv
tests/unit/frontend/skid_buffer_assertions.sv
tests/unit/frontend/tb_estimate_writer.sv
