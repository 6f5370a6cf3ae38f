include = "signoff/pme_tile.limits.toml"
design = "designs/pme_tile.json"

[files]
synth = "build/pme_tile/1_synth.v"
def = "build/pme_tile/6_final.def"
gds = "build/pme_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
