# mmse_detector sign-off, release 1.1: the ECO on the routed layout of release 1.0 and the estimate-path
# ECO after it

include = "signoff/mmse_detector.common.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/mmse_detector.v"
def = "build/eco/fix/final.def"
gds = "build/eco/fix/final.gds"

# The two ECOs add five gates, two of the clear and three of the estimate path, and reroute only the
# nets whose pins changed. Fillers are not counted, so those that the new gates replace need no
# entry.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "netlist and logic are left out, since the changes are functional (five gates, fourteen nets); base_layers is left out, since with no spare cells on the die the new gates stand where fillers stood, so the change is not metal-only"

[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# the ECO's sources without its RTL patch, which the new runs must catch
[[fault]]
name = "eco_rtl_reverted"
build = "scripts/eco_sources.sh build/eco/src eco/tb.patch fix/rtl.patch fix/tb.patch"
fails = "bench:run/test=core_reset,seed=1"
needs = ["build/eco/src/design.json"]

# the project's own checks on the ECO layout, each seen failing on a bad input in every whole run

[[fault]]
name = "scan_inverted_link"
build = "python3 tests/faults/scan_inverted_link.py --netlist build/eco/handoff/mmse_detector.v"
command = "make scan-shift-only"
says = "scan: 1 of 48 chains fail"
needs = ["build/eco/handoff/mmse_detector.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "powerup_tlast_reset"
build = "scripts/eco_sources.sh build/eco/src eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/powerup_tlast_reset.patch"
command = "make powerup-only"
says = "layer_tlast is x"
needs = ["build/eco/handoff/mmse_detector.v", "build/eco/src/design.json"]

[[fault]]
name = "powerup_held_valid"
build = "python3 tests/faults/powerup_held_valid.py --netlist build/eco/handoff/mmse_detector.v"
command = "make powerup-only"
says = "layer_tvalid is x"
needs = ["build/eco/handoff/mmse_detector.v", "build/eco/src/design.json"]

[[fault]]
name = "long_scan_chain"
build = "python3 tests/faults/long_scan_chain.py"
command = "make check-floorplan-only"
says = "chain holds 301 flip-flops"
needs = ["build/flow/detail_place.def"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py --def build/eco/fix/detail_route.def"
command = "make check-slices-only"
says = "um from its site"
needs = ["build/flow/slices.def", "build/eco/fix/detail_route.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/swap_to_slvt.py --def build/eco/fix/detail_route.def"
command = "make check-vt-only"
says = "is over 35%"
needs = ["build/eco/fix/detail_route.def"]

[[fault]]
name = "stretched_outline"
build = "python3 tests/faults/stretch_outline.py --def build/eco/fix/detail_route.def"
command = "make check-outline-only"
says = "is not 3:2"
needs = ["build/flow/floorplan.def", "build/eco/fix/detail_route.def"]

[[fault]]
name = "bypassed_clock_gate"
build = "python3 tests/faults/bypass_clock_gate.py --def build/eco/fix/detail_route.def"
command = "make check-clock-gating-only"
says = "is ungated and not listed"
needs = ["build/eco/fix/detail_route.def"]

# the bench's check on the inverse sequencer's bank index, in the ECO's testbench
[[fault]]
name = "inverse_bank_past_end"
build = "scripts/eco_sources.sh build/eco/src eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/inverse_bank_past_end.patch"
fails = "bench:run/test=workload"
needs = ["build/eco/src/design.json"]

# committed hand-off views of the ECO layout, equal to those that 'make handoff' builds
[[rebuilt]]
committed = "views/1.1/mmse_detector.lef"
built = "build/eco/handoff/mmse_detector.lef"

[[rebuilt]]
committed = "views/1.1/mmse_detector_*.lib"
built = "build/eco/handoff/mmse_detector_*.lib"

# the estimate-path ECO undone in part: the context queue takes the offered half at header_valid,
# which the errors run's estimate half case must catch through the answer of the PRB behind it
[[fault]]
name = "half_from_offer"
build = "scripts/eco_sources.sh build/eco/src eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/half_from_offer.patch"
fails = "bench:run/test=errors"
needs = ["build/eco/src/design.json"]

# the estimate-path ECO undone in part: the last row counts before it moves, which the gap run's
# last row cases must catch as a stall of estimate_tready inside the packet
[[fault]]
name = "last_row_without_valid"
build = "scripts/eco_sources.sh build/eco/src eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch tests/faults/last_row_without_valid.patch"
fails = "bench:run/test=gap"
needs = ["build/eco/src/design.json"]
