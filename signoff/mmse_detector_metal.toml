# mmse_detector sign-off, the metal revision of release 1.5 on the spare base with the estimate-path ECO

include = ["signoff/mmse_detector_metal.limits.toml", "signoff/mmse_detector.shared.toml"]
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/mmse_detector.v"
def = "build/metal/eco/final.def"
gds = "build/metal/eco/final.gds"

# the constraints of release 1.1 as they stand
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A change in metal and vias alone on the spare base's routed layout.
[frozen]
start = "build/spare/fix/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the metal revision connects spare cells of the spare base with metal and vias alone: every cell, filler included, keeps its master and place, and the abstract is the spare base's"

# ports that the specification's budgets leave out
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

# scan ports in functional mode, where the chains stand still; the SDC gives each core chain half the
# core period and the fabric chain half a fabric period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The workload with a monitor on every memory clock pin. A memory clock gate that opens without an
# access leaves the design working and the bench passing, so this bench fails on an edge without an
# access, on an access without an edge, and on more accesses than the workload's table allows, which
# is how an enable held high shows.
[[extra_bench]]
top = "mmse_detector_tb"
files = [
    "model/mmse_model_pkg.sv", "build/metal/src/tb/mmse_tb_pkg.sv", "build/metal/src/tb/stream_source.sv",
    "build/metal/src/tb/stream_sink.sv", "build/metal/src/tb/ahb_master.sv", "build/metal/src/tb/mmse_scoreboard.sv",
    "build/metal/src/tb/mmse_detector_tb.sv", "tests/gating/layout_names.sv",
    "tests/gating/gate_activity.sv",
]
plusargs = ["+test=workload +gate_activity_budget=tests/gating/workload_accesses.txt"]
timescale = "1ns/1ps"

# Cases of the estimate path that the design's bench never reaches, each checked against the model
# through the bench's scoreboard: every user's four kept beams after insertions at each entry,
# estimate_tready held while a short packet is padded, and a header that cuts a packet while both
# estimate halves are held. The three runs share one build.
[[extra_bench]]
top = "estimate_path_tb"
files = [
    "model/mmse_model_pkg.sv", "build/metal/src/tb/mmse_tb_pkg.sv", "build/metal/src/tb/stream_source.sv",
    "build/metal/src/tb/stream_sink.sv", "build/metal/src/tb/ahb_master.sv", "build/metal/src/tb/mmse_scoreboard.sv",
    "tests/mutants/estimate_path_tb.sv",
]
plusargs = ["+test=ranking", "+test=padding", "+test=cut_header"]
timescale = "1ns/1ps"

# One PRB and a long pause, with a monitor on the inverse unit's clock gate. The gate must close once
# the part holds no PRB, which the bench itself does not check, since a unit whose busy stays high
# still computes correctly.
[[extra_bench]]
top = "mmse_detector_tb"
files = [
    "model/mmse_model_pkg.sv", "build/metal/src/tb/mmse_tb_pkg.sv", "build/metal/src/tb/stream_source.sv",
    "build/metal/src/tb/stream_sink.sv", "build/metal/src/tb/ahb_master.sv", "build/metal/src/tb/mmse_scoreboard.sv",
    "build/metal/src/tb/mmse_detector_tb.sv", "tests/mutants/inverse_gate_idle.sv",
]
plusargs = ["+test=single"]
timescale = "1ns/1ps"

# The first PRB of the bench with a monitor on the unit gates of the estimate datapath, which must
# stay shut from the end of a core reset until the north port takes a beat. The second run starts
# every register at zero where the sign-off's simulator starts them at ones, since a core reset must
# leave nothing of the power-up state in use. The last +verilator+rand+reset plusarg given wins.
[[extra_bench]]
top = "mmse_detector_tb"
files = [
    "model/mmse_model_pkg.sv", "build/metal/src/tb/mmse_tb_pkg.sv", "build/metal/src/tb/stream_source.sv",
    "build/metal/src/tb/stream_sink.sv", "build/metal/src/tb/ahb_master.sv", "build/metal/src/tb/mmse_scoreboard.sv",
    "build/metal/src/tb/mmse_detector_tb.sv", "tests/gating/layout_names.sv",
    "tests/mutants/idle_units_after_reset.sv",
]
plusargs = ["+test=single", "+verilator+rand+reset+0 +test=single"]
timescale = "1ns/1ps"

# Three contexts dropped in a row ahead of a PRB with an invalid header, whose zeros must come out
# while the oldest dropped PRB is still being inverted.
[[extra_bench]]
top = "pairing_behind_drops_tb"
files = ["tests/mutants/pairing_behind_drops_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# the part's sources without the RTL patch of release 1.1, which the core reset runs must catch
[[fault]]
name = "eco_rtl_reverted"
build = "scripts/eco_sources.sh build/metal/src eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch"
fails = "bench:run/test=core_reset,seed=1"
needs = ["build/metal/src/design.json"]

# the bench's check on the inverse sequencer's bank index, in the part's testbench
[[fault]]
name = "inverse_bank_past_end"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/inverse_bank_past_end.patch"
fails = "bench:run/test=workload"
needs = ["build/metal/src/design.json"]

# the project's own checks on the part's layout, each seen failing on a bad input in every whole run

[[fault]]
name = "scan_inverted_link"
build = "python3 tests/faults/scan_inverted_link.py --netlist build/metal/handoff/mmse_detector.v --chains build/spare/flow/scan_chains.txt"
command = "make scan-shift-only LAYOUT=metal"
says = "scan: 1 of 48 chains fail"
needs = ["build/metal/handoff/mmse_detector.v", "build/spare/flow/scan_chains.txt"]

[[fault]]
name = "powerup_tlast_reset"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/powerup_tlast_reset.patch"
command = "make powerup-only LAYOUT=metal"
says = "layer_tlast is x"
needs = ["build/metal/handoff/mmse_detector.v", "build/metal/src/design.json"]

[[fault]]
name = "powerup_held_valid"
build = "python3 tests/faults/powerup_held_valid.py --netlist build/metal/handoff/mmse_detector.v"
command = "make powerup-only LAYOUT=metal"
says = "layer_tvalid is x"
needs = ["build/metal/handoff/mmse_detector.v", "build/metal/src/design.json"]

[[fault]]
name = "long_scan_chain"
build = "python3 tests/faults/long_scan_chain.py --def build/spare/flow/detail_place.def"
command = "make check-floorplan-only LAYOUT=metal"
says = "chain holds 301 flip-flops"
needs = ["build/spare/flow/detail_place.def"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py --def build/metal/eco/detail_route.def"
command = "make check-slices-only LAYOUT=metal"
says = "um from its site"
needs = ["build/spare/flow/slices.def", "build/metal/eco/detail_route.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py --def build/metal/eco/detail_route.def"
command = "make check-vt-only LAYOUT=metal"
says = "is over 35%"
needs = ["build/metal/eco/detail_route.def"]

[[fault]]
name = "stretched_outline"
build = "python3 tests/faults/stretch_outline.py --def build/metal/eco/detail_route.def"
command = "make check-outline-only LAYOUT=metal"
says = "is not 3:2"
needs = ["build/spare/flow/floorplan.def", "build/metal/eco/detail_route.def"]

[[fault]]
name = "bypassed_clock_gate"
build = "python3 tests/faults/bypass_clock_gate.py --def build/metal/eco/detail_route.def"
command = "make check-clock-gating-only LAYOUT=metal"
says = "is ungated and not listed"
needs = ["build/metal/eco/detail_route.def"]

[[fault]]
name = "ungated_memory_clock"
build = "python3 tests/faults/ungate_memory_clock.py --def build/metal/eco/detail_route.def"
command = "make check-clock-gating-only LAYOUT=metal"
says = "FAIL memory clock pin staging_ram0.macro/rclk"
needs = ["build/metal/eco/detail_route.def"]

# the gate activity runs, each memory clock gate held to the accesses of its pin on the workload
[[fault]]
name = "memory_gate_open_rtl"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/memory_gate_open.patch"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=rtl"
says = "gram_ram.macro/wclk: an edge without an access"
needs = ["build/metal/src/design.json"]

[[fault]]
name = "memory_gate_shut_rtl"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/memory_gate_shut.patch"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=rtl"
says = "estimate_ram0.macro/clk: an access without an edge"
needs = ["build/metal/src/design.json"]

[[fault]]
name = "memory_gate_open_netlist"
build = "python3 tests/faults/tie_memory_gate.py --netlist build/metal/handoff/mmse_detector.v --gate staging_ram0.read_gate.icg --enable 1"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=netlist"
says = "staging_ram0.macro/rclk: an edge without an access"
needs = ["build/metal/handoff/mmse_detector.v", "build/metal/src/design.json"]

[[fault]]
name = "memory_gate_shut_netlist"
build = "python3 tests/faults/tie_memory_gate.py --netlist build/metal/handoff/mmse_detector.v --gate staging_ram0.read_gate.icg --enable 0"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=netlist"
says = "staging_ram0.macro/rclk: an access without an edge"
needs = ["build/metal/handoff/mmse_detector.v", "build/metal/src/design.json"]

[[fault]]
name = "estimate_enable_held"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/estimate_enable_held.patch"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=rtl"
says = "accesses, over the 4848 of the access table"
needs = ["build/metal/src/design.json"]

# the extra benches of the mutant survivors, each in the four-state simulator on a fault of its kind
[[fault]]
name = "lane_operand_set_in_reset"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/lane_operand_set_in_reset.patch"
command = "make check-extra-benches-only LAYOUT=metal EXTRA_BENCH_SELECT=idle_units_after_reset"
says = "lane[0].cg_lane.icg opens"
needs = ["build/metal/src/design.json"]

[[fault]]
name = "data_layers_unloaded"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/data_layers_unloaded.patch"
command = "make check-extra-benches-only LAYOUT=metal EXTRA_BENCH_SELECT=rand+reset+0"
says = "still running after"
needs = ["build/metal/src/design.json"]

[[fault]]
name = "pairing_skips_fourth_context"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/pairing_skips_fourth_context.patch"
command = "make check-extra-benches-only LAYOUT=metal EXTRA_BENCH_SELECT=pairing_behind_drops"
says = "pairing waited behind the dropped contexts"
needs = ["build/metal/src/design.json"]

# the part's sources without its own RTL patch, whose memory clocks rise in every cycle
[[fault]]
name = "lp_rtl_reverted"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch"
command = "make check-gate-activity-only LAYOUT=metal GATE_ACTIVITY_RUNS=rtl"
says = "16 of 16 memory clock pins fail"
needs = ["build/metal/src/design.json"]

# the inverse unit's busy held high, whose clock gate the idle run must find open in a quiet part
[[fault]]
name = "inverse_busy_held"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/inverse_busy_held.patch"
command = "make check-inverse-idle-only LAYOUT=metal"
says = "gate enable 1 with the part quiet"
needs = ["build/metal/src/design.json"]

# committed hand-off views of the part, equal to those that 'make handoff-metal' builds
[[rebuilt]]
committed = "views/metal/mmse_detector.lef"
built = "build/metal/handoff/mmse_detector.lef"

[[rebuilt]]
committed = "views/metal/mmse_detector_*.lib"
built = "build/metal/handoff/mmse_detector_*.lib"

# the part's starting utilization, held at 65%: the outline of 53% must fail
[[fault]]
name = "outline_at_53_percent"
build = "python3 tests/faults/resize_outline.py --def build/spare/flow/floorplan.def --def build/metal/eco/detail_route.def --die 201.474 134.190"
command = "make check-outline-only LAYOUT=metal"
says = "is off 65%"
needs = ["build/spare/flow/floorplan.def", "build/metal/eco/detail_route.def"]

# a die off 3:2 by 0.324 um, past the 0.290 um that the floorplan formula can give
[[fault]]
name = "outline_past_formula_limit"
build = "python3 tests/faults/resize_outline.py --def build/spare/flow/floorplan.def --def build/metal/eco/detail_route.def --die 182.736 121.500"
command = "make check-outline-only LAYOUT=metal"
says = "die 182.736 x 121.500 um is not 3:2"
needs = ["build/spare/flow/floorplan.def", "build/metal/eco/detail_route.def"]

# a NAND2 moved into the channel between power_ram0 and power_ram1 of the routed layout
[[fault]]
name = "logic_in_channel"
build = "python3 tests/faults/logic_in_channel.py --def build/metal/eco/detail_route.def"
command = "make check-channels-only LAYOUT=metal"
says = "stands in the channel power_ram0-power_ram1"
needs = ["build/metal/eco/detail_route.def"]

# the spare check on the metal revision: a cluster taken out of the layout
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py --def build/metal/eco/detail_route.def --table flow/spares_compact.tsv --cluster spare_00"
command = "make check-spares-only LAYOUT=metal"
says = "cluster spare_00 at (109.242, 9.180) is missing"
needs = ["build/metal/eco/detail_route.def"]

# the part's sources without the metal revision's RTL patch, whose ID the bench reads first
[[fault]]
name = "metal_rtl_reverted"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch"
fails = "bench:run/test=core_reset,seed=1"
needs = ["build/metal/src/design.json"]

# a buffer put where a run of fillers stands, which changes the base layers
[[fault]]
name = "buffer_in_fillers"
build = "python3 tests/faults/buffer_in_fillers.py --def build/metal/eco/final.def"
fails = "frozen"
needs = ["build/metal/eco/final.def"]

# the estimate-path ECO undone in part: the context queue takes the offered half at header_valid,
# which the errors run's estimate half case must catch through the answer of the PRB behind it
[[fault]]
name = "half_from_offer"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/half_from_offer.patch"
fails = "bench:run/test=errors"
needs = ["build/metal/src/design.json"]

# the estimate-path ECO undone in part: the last row counts before it moves, which the gap run's
# last row cases must catch as a stall of estimate_tready inside the packet
[[fault]]
name = "last_row_without_valid"
build = "scripts/eco_sources.sh build/metal/src eco/rtl.patch eco/tb.patch lp/rtl.patch metal/rtl.patch metal/tb.patch fix/rtl.patch fix/tb.patch tests/faults/last_row_without_valid.patch"
fails = "bench:run/test=gap"
needs = ["build/metal/src/design.json"]
