include = "signoff/pme_collector.limits.toml"
design = "designs/pme_collector.json"

[files]
synth = "build/pme_collector/1_synth.v"
def = "build/pme_collector/6_final.def"
gds = "build/pme_collector/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_collector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_collector.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
