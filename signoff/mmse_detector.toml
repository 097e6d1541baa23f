# mmse_detector sign-off, release 1.0

include = "signoff/mmse_detector.common.toml"
design = "design.json"

[files]
synth = "build/synth/mmse_detector.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the project's own checks, each seen failing on a bad input in every whole run

[[fault]]
name = "scan_inverted_link"
build = "python3 tests/faults/scan_inverted_link.py"
command = "make scan-shift-only LAYOUT=1.0"
says = "scan: 1 of 48 chains fail"
needs = ["build/handoff/mmse_detector.v", "build/flow/scan_chains.txt"]

[[fault]]
patch = "tests/faults/powerup_tlast_reset.patch"
command = "make powerup-only LAYOUT=1.0"
says = "layer_tlast is x"
needs = ["build/handoff/mmse_detector.v"]

[[fault]]
name = "powerup_held_valid"
build = "python3 tests/faults/powerup_held_valid.py"
command = "make powerup-only LAYOUT=1.0"
says = "layer_tvalid is x"
needs = ["build/handoff/mmse_detector.v"]

[[fault]]
name = "long_scan_chain"
build = "python3 tests/faults/long_scan_chain.py"
command = "make check-floorplan-only LAYOUT=1.0"
says = "chain holds 301 flip-flops"
needs = ["build/flow/detail_place.def"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py"
command = "make check-slices-only LAYOUT=1.0"
says = "um from its site"
needs = ["build/flow/slices.def", "build/flow/detail_route.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py"
command = "make check-vt-only LAYOUT=1.0"
says = "is over 35%"
needs = ["build/flow/detail_route.def"]

[[fault]]
name = "stretched_outline"
build = "python3 tests/faults/stretch_outline.py"
command = "make check-outline-only LAYOUT=1.0"
says = "is not 3:2"
needs = ["build/flow/floorplan.def", "build/flow/detail_route.def"]

[[fault]]
name = "bypassed_clock_gate"
build = "python3 tests/faults/bypass_clock_gate.py"
command = "make check-clock-gating-only LAYOUT=1.0"
says = "is ungated and not listed"
needs = ["build/flow/detail_route.def"]

# committed hand-off views, equal to those that 'make handoff' builds ('make views' copies them)
[[rebuilt]]
committed = "views/mmse_detector.lef"
built = "build/handoff/mmse_detector.lef"

[[rebuilt]]
committed = "views/mmse_detector_*.lib"
built = "build/handoff/mmse_detector_*.lib"

# the bench's check on the inverse sequencer's bank index, which the patch builds in
[[fault]]
patch = "tests/faults/inverse_bank_past_end.patch"
fails = "bench:run/test=workload"
