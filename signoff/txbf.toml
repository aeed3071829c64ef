include = "signoff/txbf.limits.toml"
design = "design.json"

[files]
synth = "build/txbf/synth/synth.v"
def = "build/txbf/final/final.def"
gds = "build/txbf/final/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/txbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_shift.sdc"]
