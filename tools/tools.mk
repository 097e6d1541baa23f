# Tool commands of the flow

THREADS := 4

# synthesis, by a Tcl script that takes its inputs from the environment
SYNTHESIS := gatesyn tools/synthesis.tcl
SYNTHESIS_EFFORT := high

# the router, which runs the layout stages as OpenROAD Tcl
ROUTER := laypnr -threads $(THREADS) -exit

# the router's own steps in the stages from the clock tree on
FLOW_HOOKS := tools/hooks

# simulator and equivalence check
# The testbench runs on the RTL here, so it also builds its checks from
# inside the design, which the sign-off build leaves out.
SIMULATOR := poppy
SIMULATOR_SELFTEST := poppy sim --top model_selftest --seed 1 -f
SIMULATOR_BENCH := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps +define+INTERNAL_CHECKS --top mmse_detector_tb --seed 1 -f
# the same testbench on a netlist, on the kit's cell models with their timing off
SIMULATOR_BENCH_GATES := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top mmse_detector_tb --seed 1 -f
EQUIVALENCE := eqcheck --config

# reference and netlist of a small unit, for the mutant proofs
REFERENCE := gatesyn ref
UNIT_SYNTHESIS := gatesyn --same-polarity --registers keep

# versions, which count in the content sums
TOOL_VERSIONS := gatesyn 0.19.0; laypnr 0.25.0; poppy 2026-12-14; eqcheck 0.14.0

# equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# scan shift and power-up runs
# Netlists run on the kit's cell models with their timing off.
SIMULATOR_SCAN := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed 1 -f
SIMULATOR_POWERUP := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top powerup_tb --seed 1 -f
SIMULATOR_POWERUP_GATES := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top powerup_tb --seed 1 -f

# the sign-off configuration's extra benches, each with its own top
SIMULATOR_EXTRA_BENCH = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top $(1) --seed 1 -f
