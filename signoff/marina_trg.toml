include = "signoff/marina_trg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/marina_trg/1_synth.v"
def = "build/marina_trg/final.def"
gds = "build/marina_trg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marina_trg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marina_trg_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "trg_group"
lef = "build/trg_group/trg_group.lef"
gds = "build/trg_group/final.gds"
lib = { slow = "build/trg_group/trg_group_ss_100C_1v60.lib", typical = "build/trg_group/trg_group_tt_025C_1v80.lib", fast = "build/trg_group/trg_group_ff_n40C_1v95.lib" }
