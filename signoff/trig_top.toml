include = "signoff/trig_top.limits.toml"
design = "designs/trig_top.json"
patience = 4

[files]
synth = "build/trig_top/results/sky130hd/trig_top/base/1_2_yosys.v"
odb = "build/trig_top/results/sky130hd/trig_top/base/6_final.odb"
gds = "build/trig_top/results/sky130hd/trig_top/base/6_final.gds"

[[macro]]
name = "pixel_stripe"
lef = "build/pixel_stripe/views/pixel_stripe.lef"
gds = "build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.gds"
lib = { slow = "build/pixel_stripe/views/pixel_stripe_slow.lib", fast = "build/pixel_stripe/views/pixel_stripe_fast.lib", typical = "build/pixel_stripe/views/pixel_stripe_typical.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/trig_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/trig_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_top_shift.sdc"]

[[timing.macro_pin]]
name = ["u_buffer*/u_ram/u_macro/addr0", "u_buffer*/u_ram/u_macro/wmask0", "u_buffer*/u_ram/u_macro/addr1"]
reason = "the SRAM's 0.04 ns transition limit on address and mask pins is met by no cell at the slow corner; the SDC's 1.5 ns limit holds them"

# PORTS THAT THE LIMITS LEAVE OPEN IN FUNC
# In func the scan ports carry no data, so they only settle within the cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
