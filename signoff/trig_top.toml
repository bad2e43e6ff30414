include = "signoff/trig_top.limits.toml"
design = "designs/trig_top.json"
patience = 4

[files]
synth = "build/trig_top/results/sky130hd/trig_top/base/1_synth.v"
odb = "build/trig_top/results/sky130hd/trig_top/base/6_final.odb"
gds = "build/trig_top/results/sky130hd/trig_top/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/trig_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_top_shift.sdc"]
