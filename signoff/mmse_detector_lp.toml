# mmse_detector sign-off, the low-power version of release 1.3

include = ["signoff/mmse_detector_lp.limits.toml", "signoff/mmse_detector.shared.toml"]
design = "build/lp/src/design.json"

[files]
synth = "build/lp/synth/mmse_detector.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

# the constraints of release 1.1 as they stand
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A new implementation in the outline and pins of release 1.1.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part is synthesized, placed and routed afresh with its memory clock gates, so netlist, logic, placement, clock_tree and base_layers are left out; what a drop-in must keep is the ports, the pin shapes and their order on each edge, and the die and core"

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

# the part's sources without the RTL patch of release 1.1, which the core reset runs must catch
[[fault]]
name = "eco_rtl_reverted"
build = "scripts/eco_sources.sh build/lp/src eco/tb.patch lp/rtl.patch"
fails = "bench:run/test=core_reset,seed=1"
needs = ["build/lp/src/design.json"]

# the bench's check on the inverse sequencer's bank index, in the part's testbench
[[fault]]
name = "inverse_bank_past_end"
build = "scripts/eco_sources.sh build/lp/src eco/rtl.patch eco/tb.patch lp/rtl.patch tests/faults/inverse_bank_past_end.patch"
fails = "bench:run/test=workload"
needs = ["build/lp/src/design.json"]

# the project's own checks on the part's layout, each seen failing on a bad input in every whole run

[[fault]]
name = "scan_inverted_link"
build = "python3 tests/faults/scan_inverted_link.py --netlist build/lp/handoff/mmse_detector.v --chains build/lp/flow/scan_chains.txt"
command = "make scan-shift-only LAYOUT=lp"
says = "scan: 1 of 48 chains fail"
needs = ["build/lp/handoff/mmse_detector.v", "build/lp/flow/scan_chains.txt"]

[[fault]]
name = "powerup_tlast_reset"
build = "scripts/eco_sources.sh build/lp/src eco/rtl.patch eco/tb.patch lp/rtl.patch tests/faults/powerup_tlast_reset.patch"
command = "make powerup-only LAYOUT=lp"
says = "layer_tlast is x"
needs = ["build/lp/handoff/mmse_detector.v", "build/lp/src/design.json"]

[[fault]]
name = "powerup_held_valid"
build = "python3 tests/faults/powerup_held_valid.py --netlist build/lp/handoff/mmse_detector.v"
command = "make powerup-only LAYOUT=lp"
says = "layer_tvalid is x"
needs = ["build/lp/handoff/mmse_detector.v", "build/lp/src/design.json"]

[[fault]]
name = "long_scan_chain"
build = "python3 tests/faults/long_scan_chain.py --def build/lp/flow/detail_place.def"
command = "make check-floorplan-only LAYOUT=lp"
says = "chain holds 301 flip-flops"
needs = ["build/lp/flow/detail_place.def"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py --def build/lp/flow/detail_route.def"
command = "make check-slices-only LAYOUT=lp"
says = "um from its site"
needs = ["build/lp/flow/slices.def", "build/lp/flow/detail_route.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py --def build/lp/flow/detail_route.def"
command = "make check-vt-only LAYOUT=lp"
says = "is over 35%"
needs = ["build/lp/flow/detail_route.def"]

[[fault]]
name = "stretched_outline"
build = "python3 tests/faults/stretch_outline.py --def build/lp/flow/detail_route.def"
command = "make check-outline-only LAYOUT=lp"
says = "is not 3:2"
needs = ["build/lp/flow/floorplan.def", "build/lp/flow/detail_route.def"]

[[fault]]
name = "bypassed_clock_gate"
build = "python3 tests/faults/bypass_clock_gate.py --def build/lp/flow/detail_route.def"
command = "make check-clock-gating-only LAYOUT=lp"
says = "is ungated and not listed"
needs = ["build/lp/flow/detail_route.def"]

# committed hand-off views of the part, equal to those that 'make handoff-lp' builds
[[rebuilt]]
committed = "views/lp/mmse_detector.lef"
built = "build/lp/handoff/mmse_detector.lef"

[[rebuilt]]
committed = "views/lp/mmse_detector_*.lib"
built = "build/lp/handoff/mmse_detector_*.lib"

# The frozen pins leave the supply pins out, so the project's own check compares the part's abstract,
# supply straps included, with that of release 1.1.
[[fault]]
name = "moved_supply_strap"
build = "python3 tests/faults/move_supply_strap.py --lef build/lp/handoff/mmse_detector.lef"
command = "make check-dropin-only LAYOUT=lp"
says = "pin VDD layer M9"
needs = ["build/lp/handoff/mmse_detector.lef"]
