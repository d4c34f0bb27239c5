include = "signoff/pcc.limits.toml"
design = "design.json"

[files]
synth = "build/pcc/1_synth.v"
odb = "build/pcc/final.odb"
gds = "build/pcc/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
