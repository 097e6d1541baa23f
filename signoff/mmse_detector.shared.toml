# mmse_detector sign-off, the part that every release and grade shares

# scan shift, where every port keeps at least the shortest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# memories, with typical views only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# AHB-Lite inputs that the register map does not need: bursts and protection are not
# decoded, HTRANS[0] only tells SEQ from NONSEQ, and no register has a bit 31 that is written
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[31]"]
reason = "the slave decodes HSEL, HTRANS[1], HWRITE, HSIZE and HADDR; the register map has no bit 31 that takes a write"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops and the chains are stitched in layout"

# core reset
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset, synchronized by two flip-flops for assertion and release alike"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan_mode the port stands in for the synchronized reset, and it is held still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.link_reset_q*"]
reason = "the core reset as the fabric side sees it, synchronized by two flip-flops"

# configuration handshake, fabric_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_sender.request_q*", "u_registers.u_core.u_config_receiver.acknowledge_q*"]
reason = "request and acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_sender.held_data_q*"]
reason = "the configuration, held by the sender from its request until the acknowledge"

# status handshake, core_clk to fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.u_status_sender.request_q*", "u_registers.u_status_receiver.acknowledge_q*"]
reason = "request and acknowledge of the four-phase status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.u_status_sender.held_data_q*"]
reason = "the status, held by the sender from its request until the acknowledge"
