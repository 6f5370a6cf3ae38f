include = "signoff/pme_engine.limits.toml"
design = "design.json"

[files]
synth = "build/pme_engine/1_synth.v"
def = "build/pme_engine/6_final.def"
gds = "build/pme_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_engine.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pme_tile"
lef = "build/pme_tile/views/pme_tile.lef"
gds = "build/pme_tile/6_final.gds"
lib = { slow = "build/pme_tile/views/pme_tile_ss.lib", typical = "build/pme_tile/views/pme_tile_tt.lib", fast = "build/pme_tile/views/pme_tile_ff.lib" }

[[macro]]
name = "pme_collector"
lef = "build/pme_collector/views/pme_collector.lef"
gds = "build/pme_collector/6_final.gds"
lib = { slow = "build/pme_collector/views/pme_collector_ss.lib", typical = "build/pme_collector/views/pme_collector_tt.lib", fast = "build/pme_collector/views/pme_collector_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own reset synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; functional operation holds scan_en at 0"
