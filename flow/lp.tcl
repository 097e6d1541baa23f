# Layout settings of the low-power version, read after flow/settings.tcl
# The part keeps the floorplan, slices and Vt settings of release 1.1 unless set again here.

# pins
set pin_abstract views/1.1/mmse_detector.lef

# clock trees
# Each memory clock pin takes its own gate's clock and nothing else. The gate is placed beside the
# pin and clocked from the register tree at the level that clocks the pin ahead of the flip-flops
# that drive the memory, by the lead below at FF, so that hold into the memories needs no buffers.
set memory_clock_gates 1
set memory_clock_lead 30

# Synthesis mixes the flavours of the register clock gates. In SLVT the gates bring the trees' mean
# insertion delays back to those of release 1.1, to which the SoC balances its port flip-flops: in
# the first build the fabric_clk tree took 18 ps more at SS.
set clock_gate_vt SL

# routed hold repair
# The routed layout's hold margin at FF on the inputs from the estimate and sample ports fell to
# 0.9 ps in sign-off. The ECO stage buffers every hold path with less than this margin, in ps, on
# the routes' own parasitics.
set hold_eco_margin 5
