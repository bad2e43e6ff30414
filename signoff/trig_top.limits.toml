# Saitama-TRIG top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0 }

[timing]
max_delay_ns = 13.333

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# DIGITIZER, SOUTH EDGE
[[timing.port]]
name = "dig_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# READOUT, NORTH EDGE
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# REGISTER PORT AND TIME SYNC, WEST EDGE
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ts_sync"
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH'S FIGURE LINES
[[goal]]
figure = "bench_frame_cycles"
max = 8

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 11

# OUTLINE AT RTL FREEZE
# Partitions at 48% (4 x 543,446 um2), SRAMs with 2.5 um halos
# (4 x 289,008 um2) and the top's 199,687 um2 of cells at 44% of what is
# left (453,834 um2): 3,783,651 um2, or about 4350 x 870 um at 5:1.
[[goal]]
figure = "die_area_um2"
max = 3790000
