# mmse_detector sign-off, the part that releases 1.0 and 1.1 share

include = ["signoff/mmse_detector.limits.toml", "signoff/mmse_detector.shared.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# scan ports in functional mode, where the chains stand still; the SDC gives each core chain half a
# core period and the fabric chain half a fabric period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
