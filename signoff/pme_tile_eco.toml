include = "signoff/pme_tile.limits.toml"
design = "designs/pme_tile_eco.json"

[files]
synth = "build/pme_tile_eco/1_synth.v"
def = "build/pme_tile_eco/6_final.def"
gds = "build/pme_tile_eco/6_final.gds"

# the anchored-literal ECO is made on the frozen tile's routed database, whose outline and pins must not move
[frozen]
start = "build/pme_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the inverter that drove the cfg_rdata[0] pin's buffer drives nothing once the flags' read-back is ORed in after the
# read data register, and the ECO stage removes it (its list of changes, build/pme_tile_eco/reports/eco_changes.txt)
except = ["_23090_"]
reason = "the tile's abstract stands four times in the top, whose floorplan is not redrawn for the ECO, and its frozen cells keep their places; the cell listed under except is the dead driver that the ECO removes"

# port budgets, the partition's share of the top's paths (see the specification, Budgets)
[[timing.port]]
name = "cls_code*"
modes = ["func"]
input_ns = [0.15, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "txt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adv"
modes = ["func"]
input_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cls_code*"
modes = ["shift"]
input_ns = [0.15, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the top's buffers at the root of its enable tree come before this pin
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.08, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/pme_tile.func.sdc", "eco/pme_tile_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; functional operation holds scan_en at 0"

# the top's collector reads hit_lane only as a count of the valid lanes below it, which hides the lane
# of a hit on a beat's first valid byte, so the tile's own bench checks hit_lane at its pins
[[extra_bench]]
top = "pme_tile_unit_tb"
files = ["build/eco/tb/unit/pme_tile_unit_tb.sv"]
timescale = "1ns/1ps"
