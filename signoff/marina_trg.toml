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
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "trg_group"
lef = "build/trg_group/trg_group.lef"
gds = "build/trg_group/final.gds"
lib = { slow = "build/trg_group/trg_group_ss_100C_1v60.lib", typical = "build/trg_group/trg_group_tt_025C_1v80.lib", fast = "build/trg_group/trg_group_ff_n40C_1v95.lib" }

# MUTANTS
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the memory model delivers read data a set delay after the falling edge, which the mutated copy would lose"

[[mutants.keep]]
module = "trg_sram_512x32"
reason = "the wrapper is only the macro's pin wiring; a mutant point on a macro clock pin makes the simulator lose that macro's clock edges even while the mutant is off (seen: one macro read nothing in the run with no mutant on)"
