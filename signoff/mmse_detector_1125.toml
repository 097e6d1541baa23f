# mmse_detector sign-off, the 1.125 GHz grade of release 1.2

include = ["signoff/mmse_detector_1125.limits.toml", "signoff/mmse_detector.shared.toml"]
design = "build/1125/fix-src/design.json"

[files]
synth = "build/1125/fix-synth/mmse_detector.v"
def = "build/1125/fix/final.def"
gds = "build/1125/fix/final.gds"

# The constraints of release 1.1 take the grade's period, and in shift mode the grade's bound on the
# core reset and the crossings, from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "888", SHIFT_BOUND = "10000" }

# A new implementation in the outline and pins of release 1.1.
[frozen]
start = "build/eco/fix/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is synthesized, placed and routed afresh at 888 ps, so netlist, logic, placement, clock_tree and base_layers are left out; what a drop-in must keep is the ports, the pin shapes and their order on each edge, and the die and core"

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
# grade's core period and the fabric chain half a fabric period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# the grade's sources without the RTL patch of release 1.1, which the core reset runs must catch
[[fault]]
name = "eco_rtl_reverted"
build = "scripts/grade_sources.sh build/1125/fix-src 888 eco/tb.patch fix/rtl.patch fix/tb.patch"
fails = "bench:run/test=core_reset,seed=1"
needs = ["build/1125/fix-src/design.json"]

# the bench's check on the inverse sequencer's bank index, in the grade's testbench
[[fault]]
name = "inverse_bank_past_end"
build = "scripts/grade_sources.sh build/1125/fix-src 888 eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/inverse_bank_past_end.patch"
fails = "bench:run/test=workload"
needs = ["build/1125/fix-src/design.json"]

# the project's own checks on the grade's layout, each seen failing on a bad input in every whole run

[[fault]]
name = "scan_inverted_link"
build = "python3 tests/faults/scan_inverted_link.py --netlist build/1125/handoff/mmse_detector.v --chains build/1125/flow/scan_chains.txt"
command = "make scan-shift-only LAYOUT=1125"
says = "scan: 1 of 48 chains fail"
needs = ["build/1125/handoff/mmse_detector.v", "build/1125/flow/scan_chains.txt"]

[[fault]]
name = "powerup_tlast_reset"
build = "scripts/grade_sources.sh build/1125/fix-src 888 eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/powerup_tlast_reset.patch"
command = "make powerup-only LAYOUT=1125"
says = "layer_tlast is x"
needs = ["build/1125/handoff/mmse_detector.v", "build/1125/fix-src/design.json"]

[[fault]]
name = "powerup_held_valid"
build = "python3 tests/faults/powerup_held_valid.py --netlist build/1125/handoff/mmse_detector.v"
command = "make powerup-only LAYOUT=1125"
says = "layer_tvalid is x"
needs = ["build/1125/handoff/mmse_detector.v", "build/1125/fix-src/design.json"]

[[fault]]
name = "long_scan_chain"
build = "python3 tests/faults/long_scan_chain.py --def build/1125/flow/detail_place.def"
command = "make check-floorplan-only LAYOUT=1125"
says = "chain holds 301 flip-flops"
needs = ["build/1125/flow/detail_place.def"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py --def build/1125/fix/detail_route.def"
command = "make check-slices-only LAYOUT=1125"
says = "um from its site"
needs = ["build/1125/flow/slices.def", "build/1125/fix/detail_route.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py --def build/1125/fix/detail_route.def"
command = "make check-vt-only LAYOUT=1125"
says = "is over 35%"
needs = ["build/1125/fix/detail_route.def"]

[[fault]]
name = "stretched_outline"
build = "python3 tests/faults/stretch_outline.py --def build/1125/fix/detail_route.def"
command = "make check-outline-only LAYOUT=1125"
says = "is not 3:2"
needs = ["build/1125/flow/floorplan.def", "build/1125/fix/detail_route.def"]

[[fault]]
name = "bypassed_clock_gate"
build = "python3 tests/faults/bypass_clock_gate.py --def build/1125/fix/detail_route.def"
command = "make check-clock-gating-only LAYOUT=1125"
says = "is ungated and not listed"
needs = ["build/1125/fix/detail_route.def"]

# committed hand-off views of the grade, equal to those that 'make handoff-1125' builds
[[rebuilt]]
committed = "views/1125/mmse_detector.lef"
built = "build/1125/handoff/mmse_detector.lef"

[[rebuilt]]
committed = "views/1125/mmse_detector_*.lib"
built = "build/1125/handoff/mmse_detector_*.lib"

# The frozen pins leave the supply pins out, so the project's own check compares the grade's abstract,
# supply straps included, with that of release 1.1.
[[fault]]
name = "moved_supply_strap"
build = "python3 tests/faults/move_supply_strap.py --lef build/1125/handoff/mmse_detector.lef"
command = "make check-dropin-only LAYOUT=1125"
says = "pin VDD layer M9"
needs = ["build/1125/handoff/mmse_detector.lef"]

# the estimate-path ECO undone in part: the context queue takes the offered half at header_valid,
# which the errors run's estimate half case must catch through the answer of the PRB behind it
[[fault]]
name = "half_from_offer"
build = "scripts/grade_sources.sh build/1125/fix-src 888 eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/half_from_offer.patch"
fails = "bench:run/test=errors"
needs = ["build/1125/fix-src/design.json"]

# the estimate-path ECO undone in part: the last row counts before it moves, which the gap run's
# last row cases must catch as a stall of estimate_tready inside the packet
[[fault]]
name = "last_row_without_valid"
build = "scripts/grade_sources.sh build/1125/fix-src 888 eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/last_row_without_valid.patch"
fails = "bench:run/test=gap"
needs = ["build/1125/fix-src/design.json"]
