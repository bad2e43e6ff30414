include = ["signoff/trig_top.limits.toml", "signoff/trig_top_sources.toml"]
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
# In func the scan ports carry no data, so they only settle within the cycle,
# less 1 ns for the neighbour's input.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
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

# CLOCK-DOMAIN CROSSINGS
# The register port's four-phase handshake: the request and the acknowledge
# each cross through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_bank.core_ack", "u_port.state[0]"]
reason = "request and acknowledge of the register port, each into a two-flop synchronizer"

# Address, data and direction are held in port registers from the request
# until the acknowledge, and read data in the core until the port takes it.
[[crossing]]
scheme = "qualified"
from = ["u_port.port_addr", "u_port.port_wdata", "u_port.port_write"]
reason = "held by the port from the request until the acknowledge; the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bank.core_rdata"]
to = ["u_port.cfg_rdata"]
reason = "held by the core until the request falls; the port takes it on its synchronized acknowledge"

# Resets assert asynchronously and are released by their own synchronizers.
# The shift constraints hold both pins inactive, so shift has no reset crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into two-flop reset synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's five chains after synthesis; chains 0 to 15 pass through the partitions"
