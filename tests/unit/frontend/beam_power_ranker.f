sim/fakeregfile_64x64.sv
rtl/register_file_64x64.sv
rtl/skid_buffer.sv
rtl/estimate_writer.sv
rtl/beam_power.sv
rtl/insertion_sorter.sv
rtl/beam_ranker.sv
tests/unit/frontend/skid_buffer_assertions.sv
tests/unit/frontend/tb_beam_power_ranker.sv
