rtl/skid_buffer.sv
rtl/sample_capture.sv
tests/unit/frontend/skid_buffer_assertions.sv
tests/unit/frontend/sample_capture_assertions.sv
tests/unit/frontend/tb_sample_capture.sv
