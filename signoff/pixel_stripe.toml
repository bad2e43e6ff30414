include = "signoff/pixel_stripe.limits.toml"
design = "designs/pixel_stripe.json"

[files]
synth = "build/pixel_stripe/results/sky130hd/pixel_stripe/base/1_2_yosys.v"
odb = "build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.odb"
gds = "build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.gds"

# PORT BUDGETS, AS IN constraints/pixel_stripe_budget.tcl
[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dig_sample*"
modes = ["func"]
input_ns = [0.0, 8.5]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dig_valid"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dig_slot*"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dig_*"
modes = ["shift"]
input_ns = [0.0, 21.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 24.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit"
output_ns = [0.0, 6.0]
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[mode]]
name = "func"
sdc = ["constraints/pixel_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pixel_stripe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches four chains after synthesis; the RTL ties scan_out low"
