include = "signoff/pme_collector.limits.toml"
design = "designs/pme_collector.json"

[files]
synth = "build/pme_collector/1_synth.v"
def = "build/pme_collector/6_final.def"
gds = "build/pme_collector/6_final.gds"

# port budgets, the partition's share of the top's paths (see the specification, Budgets)
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.55]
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
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the top's buffers at the root of its enable tree come before this pin
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.1, 4.5]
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
sdc = ["constraints/pme_collector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_collector.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; functional operation holds scan_en at 0"

# idle is checked at the collector's own pins, because the top holds its stopped status back for
# four cycles after each beat and three after idle, which hides a short false idle
[[extra_bench]]
top = "pme_collector_idle_tb"
files = ["tb/unit/pme_collector_idle_tb.sv"]
timescale = "1ns/1ps"
