sim/fakeram7_64x256.sv
sim/fakeregfile_64x64.sv
sim/fakeregfile_128x64.sv
rtl/estimate_memory.sv
rtl/register_file_64x64.sv
rtl/register_file_128x64.sv
tests/unit/infra/memory_tb.sv
