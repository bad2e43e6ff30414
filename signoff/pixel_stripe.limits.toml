# Saitama-TRIG pixel partition: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# OUTLINE AT RTL FREEZE
# The partition starts at 48% utilization: 543,446 um2 at freeze.
[[goal]]
figure = "die_area_um2"
max = 548000
