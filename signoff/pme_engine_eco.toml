include = "signoff/pme_engine.limits.toml"
design = "designs/pme_engine_eco.json"

[files]
synth = "build/pme_engine_eco/1_synth.v"
def = "build/pme_engine_eco/6_final.def"
gds = "build/pme_engine_eco/6_final.gds"

# the top keeps its outline and pins, while its control logic changes with the tile's register map
[frozen]
start = "build/pme_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip places the engine from its abstract, so the rebuilt top keeps the frozen outline and pins"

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
lef = "build/pme_tile_eco/views/pme_tile.lef"
gds = "build/pme_tile_eco/6_final.gds"
lib = { slow = "build/pme_tile_eco/views/pme_tile_ss.lib", typical = "build/pme_tile_eco/views/pme_tile_tt.lib", fast = "build/pme_tile_eco/views/pme_tile_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each through its own reset synchroniser, in the shift mode"

# clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake.ack", "u_control.u_handshake.req", "u_station.u_handshake.ack", "u_station.u_handshake.req"]
reason = "request and acknowledge of the reset handshake, each held until the other domain answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.read_gray"]
gated_by = ["u_station.u_handshake.state", "u_control.u_handshake.state"]
reason = "Gray-coded pointers of the ring queue; the synchronisers are cleared from their own domain's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.response_toggle"]
gated_by = ["u_station.u_handshake.state"]
reason = "toggle that marks a new read response; the synchroniser is cleared from the ring side's reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_queue.entries"]
to = ["u_queue.head_entry"]
reason = "queue words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_queue.response_hold"]
to = ["u_station.response_word"]
reason = "read response, held from its toggle until the synchronised toggle has been seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; functional operation holds scan_en at 0"

# bump feed points of the M8 and M9 mesh, as the top's grid script (flow/pme_engine/pdn.tcl) writes them to
# build/pme_engine/reports/power_sources.toml
# after a change of the die or the mesh, run make pme_engine-pdn and copy that file below
[power]
sources.VSS = [
  ["M9", 13.040, 13.040], ["M9", 13.040, 19.040], ["M9", 13.040, 57.040], ["M9", 13.040, 63.040],
  ["M9", 13.040, 69.040], ["M9", 13.040, 107.040], ["M9", 13.040, 113.040], ["M9", 13.040, 119.040],
  ["M9", 13.040, 157.040], ["M9", 13.040, 163.040], ["M9", 13.040, 169.040], ["M9", 13.040, 207.040],
  ["M9", 13.040, 213.040], ["M9", 13.040, 219.040], ["M9", 13.040, 257.040], ["M9", 13.040, 263.040],
  ["M9", 13.040, 269.040], ["M9", 13.040, 307.040], ["M9", 13.040, 313.040], ["M9", 63.040, 13.040],
  ["M9", 63.040, 19.040], ["M9", 63.040, 57.040], ["M9", 63.040, 63.040], ["M9", 63.040, 69.040],
  ["M9", 63.040, 107.040], ["M9", 63.040, 113.040], ["M9", 63.040, 119.040], ["M9", 63.040, 157.040],
  ["M9", 63.040, 163.040], ["M9", 63.040, 169.040], ["M9", 63.040, 207.040], ["M9", 63.040, 213.040],
  ["M9", 63.040, 219.040], ["M9", 63.040, 257.040], ["M9", 63.040, 263.040], ["M9", 63.040, 269.040],
  ["M9", 63.040, 307.040], ["M9", 63.040, 313.040], ["M9", 113.040, 13.040], ["M9", 113.040, 19.040],
  ["M9", 113.040, 57.040], ["M9", 113.040, 63.040], ["M9", 113.040, 69.040], ["M9", 113.040, 107.040],
  ["M9", 113.040, 113.040], ["M9", 113.040, 119.040], ["M9", 113.040, 157.040], ["M9", 113.040, 163.040],
  ["M9", 113.040, 169.040], ["M9", 113.040, 207.040], ["M9", 113.040, 213.040], ["M9", 113.040, 219.040],
  ["M9", 113.040, 257.040], ["M9", 113.040, 263.040], ["M9", 113.040, 269.040], ["M9", 113.040, 307.040],
  ["M9", 113.040, 313.040], ["M9", 163.040, 13.040], ["M9", 163.040, 19.040], ["M9", 163.040, 57.040],
  ["M9", 163.040, 63.040], ["M9", 163.040, 69.040], ["M9", 163.040, 107.040], ["M9", 163.040, 113.040],
  ["M9", 163.040, 119.040], ["M9", 163.040, 157.040], ["M9", 163.040, 163.040], ["M9", 163.040, 169.040],
  ["M9", 163.040, 207.040], ["M9", 163.040, 213.040], ["M9", 163.040, 219.040], ["M9", 163.040, 257.040],
  ["M9", 163.040, 263.040], ["M9", 163.040, 269.040], ["M9", 163.040, 307.040], ["M9", 163.040, 313.040],
  ["M9", 213.040, 13.040], ["M9", 213.040, 19.040], ["M9", 213.040, 57.040], ["M9", 213.040, 63.040],
  ["M9", 213.040, 69.040], ["M9", 213.040, 107.040], ["M9", 213.040, 113.040], ["M9", 213.040, 119.040],
  ["M9", 213.040, 157.040], ["M9", 213.040, 163.040], ["M9", 213.040, 169.040], ["M9", 213.040, 207.040],
  ["M9", 213.040, 213.040], ["M9", 213.040, 219.040], ["M9", 213.040, 257.040], ["M9", 213.040, 263.040],
  ["M9", 213.040, 269.040], ["M9", 213.040, 307.040], ["M9", 213.040, 313.040], ["M9", 263.040, 13.040],
  ["M9", 263.040, 19.040], ["M9", 263.040, 57.040], ["M9", 263.040, 63.040], ["M9", 263.040, 69.040],
  ["M9", 263.040, 107.040], ["M9", 263.040, 113.040], ["M9", 263.040, 119.040], ["M9", 263.040, 157.040],
  ["M9", 263.040, 163.040], ["M9", 263.040, 169.040], ["M9", 263.040, 207.040], ["M9", 263.040, 213.040],
  ["M9", 263.040, 219.040], ["M9", 263.040, 257.040], ["M9", 263.040, 263.040], ["M9", 263.040, 269.040],
  ["M9", 263.040, 307.040], ["M9", 263.040, 313.040], ["M9", 313.040, 13.040], ["M9", 313.040, 19.040],
  ["M9", 313.040, 57.040], ["M9", 313.040, 63.040], ["M9", 313.040, 69.040], ["M9", 313.040, 107.040],
  ["M9", 313.040, 113.040], ["M9", 313.040, 119.040], ["M9", 313.040, 157.040], ["M9", 313.040, 163.040],
  ["M9", 313.040, 169.040], ["M9", 313.040, 207.040], ["M9", 313.040, 213.040], ["M9", 313.040, 219.040],
  ["M9", 313.040, 257.040], ["M9", 313.040, 263.040], ["M9", 313.040, 269.040], ["M9", 313.040, 307.040],
  ["M9", 313.040, 313.040], ["M9", 363.040, 13.040], ["M9", 363.040, 19.040], ["M9", 363.040, 57.040],
  ["M9", 363.040, 63.040], ["M9", 363.040, 69.040], ["M9", 363.040, 107.040], ["M9", 363.040, 113.040],
  ["M9", 363.040, 119.040], ["M9", 363.040, 157.040], ["M9", 363.040, 163.040], ["M9", 363.040, 169.040],
  ["M9", 363.040, 207.040], ["M9", 363.040, 213.040], ["M9", 363.040, 219.040], ["M9", 363.040, 257.040],
  ["M9", 363.040, 263.040], ["M9", 363.040, 269.040], ["M9", 363.040, 307.040], ["M9", 363.040, 313.040],
  ["M9", 413.040, 13.040], ["M9", 413.040, 19.040], ["M9", 413.040, 57.040], ["M9", 413.040, 63.040],
  ["M9", 413.040, 69.040], ["M9", 413.040, 107.040], ["M9", 413.040, 113.040], ["M9", 413.040, 119.040],
  ["M9", 413.040, 157.040], ["M9", 413.040, 163.040], ["M9", 413.040, 169.040], ["M9", 413.040, 207.040],
  ["M9", 413.040, 213.040], ["M9", 413.040, 219.040], ["M9", 413.040, 257.040], ["M9", 413.040, 263.040],
  ["M9", 413.040, 269.040], ["M9", 413.040, 307.040], ["M9", 413.040, 313.040], ["M9", 463.040, 13.040],
  ["M9", 463.040, 19.040], ["M9", 463.040, 57.040], ["M9", 463.040, 63.040], ["M9", 463.040, 69.040],
  ["M9", 463.040, 107.040], ["M9", 463.040, 113.040], ["M9", 463.040, 119.040], ["M9", 463.040, 157.040],
  ["M9", 463.040, 163.040], ["M9", 463.040, 169.040], ["M9", 463.040, 207.040], ["M9", 463.040, 213.040],
  ["M9", 463.040, 219.040], ["M9", 463.040, 257.040], ["M9", 463.040, 263.040], ["M9", 463.040, 269.040],
  ["M9", 463.040, 307.040], ["M9", 463.040, 313.040], ["M9", 513.040, 13.040], ["M9", 513.040, 19.040],
  ["M9", 513.040, 57.040], ["M9", 513.040, 63.040], ["M9", 513.040, 69.040], ["M9", 513.040, 107.040],
  ["M9", 513.040, 113.040], ["M9", 513.040, 119.040], ["M9", 513.040, 157.040], ["M9", 513.040, 163.040],
  ["M9", 513.040, 169.040], ["M9", 513.040, 207.040], ["M9", 513.040, 213.040], ["M9", 513.040, 219.040],
  ["M9", 513.040, 257.040], ["M9", 513.040, 263.040], ["M9", 513.040, 269.040], ["M9", 513.040, 307.040],
  ["M9", 513.040, 313.040], ["M9", 563.040, 13.040], ["M9", 563.040, 19.040], ["M9", 563.040, 57.040],
  ["M9", 563.040, 63.040], ["M9", 563.040, 69.040], ["M9", 563.040, 107.040], ["M9", 563.040, 113.040],
  ["M9", 563.040, 119.040], ["M9", 563.040, 157.040], ["M9", 563.040, 163.040], ["M9", 563.040, 169.040],
  ["M9", 563.040, 207.040], ["M9", 563.040, 213.040], ["M9", 563.040, 219.040], ["M9", 563.040, 257.040],
  ["M9", 563.040, 263.040], ["M9", 563.040, 269.040], ["M9", 563.040, 307.040], ["M9", 563.040, 313.040],
  ["M9", 613.040, 13.040], ["M9", 613.040, 19.040], ["M9", 613.040, 57.040], ["M9", 613.040, 63.040],
  ["M9", 613.040, 69.040], ["M9", 613.040, 107.040], ["M9", 613.040, 113.040], ["M9", 613.040, 119.040],
  ["M9", 613.040, 157.040], ["M9", 613.040, 163.040], ["M9", 613.040, 169.040], ["M9", 613.040, 207.040],
  ["M9", 613.040, 213.040], ["M9", 613.040, 219.040], ["M9", 613.040, 257.040], ["M9", 613.040, 263.040],
  ["M9", 613.040, 269.040], ["M9", 613.040, 307.040], ["M9", 613.040, 313.040], ["M9", 663.040, 13.040],
  ["M9", 663.040, 19.040], ["M9", 663.040, 57.040], ["M9", 663.040, 63.040], ["M9", 663.040, 69.040],
  ["M9", 663.040, 107.040], ["M9", 663.040, 113.040], ["M9", 663.040, 119.040], ["M9", 663.040, 157.040],
  ["M9", 663.040, 163.040], ["M9", 663.040, 169.040], ["M9", 663.040, 207.040], ["M9", 663.040, 213.040],
  ["M9", 663.040, 219.040], ["M9", 663.040, 257.040], ["M9", 663.040, 263.040], ["M9", 663.040, 269.040],
  ["M9", 663.040, 307.040], ["M9", 663.040, 313.040], ["M9", 713.040, 13.040], ["M9", 713.040, 19.040],
  ["M9", 713.040, 57.040], ["M9", 713.040, 63.040], ["M9", 713.040, 69.040], ["M9", 713.040, 107.040],
  ["M9", 713.040, 113.040], ["M9", 713.040, 119.040], ["M9", 713.040, 157.040], ["M9", 713.040, 163.040],
  ["M9", 713.040, 169.040], ["M9", 713.040, 207.040], ["M9", 713.040, 213.040], ["M9", 713.040, 219.040],
  ["M9", 713.040, 257.040], ["M9", 713.040, 263.040], ["M9", 713.040, 269.040], ["M9", 713.040, 307.040],
  ["M9", 713.040, 313.040], ["M9", 763.040, 13.040], ["M9", 763.040, 19.040], ["M9", 763.040, 57.040],
  ["M9", 763.040, 63.040], ["M9", 763.040, 69.040], ["M9", 763.040, 107.040], ["M9", 763.040, 113.040],
  ["M9", 763.040, 119.040], ["M9", 763.040, 157.040], ["M9", 763.040, 163.040], ["M9", 763.040, 169.040],
  ["M9", 763.040, 207.040], ["M9", 763.040, 213.040], ["M9", 763.040, 219.040], ["M9", 763.040, 257.040],
  ["M9", 763.040, 263.040], ["M9", 763.040, 269.040], ["M9", 763.040, 307.040], ["M9", 763.040, 313.040],
  ["M9", 813.040, 13.040], ["M9", 813.040, 19.040], ["M9", 813.040, 57.040], ["M9", 813.040, 63.040],
  ["M9", 813.040, 69.040], ["M9", 813.040, 107.040], ["M9", 813.040, 113.040], ["M9", 813.040, 119.040],
  ["M9", 813.040, 157.040], ["M9", 813.040, 163.040], ["M9", 813.040, 169.040], ["M9", 813.040, 207.040],
  ["M9", 813.040, 213.040], ["M9", 813.040, 219.040], ["M9", 813.040, 257.040], ["M9", 813.040, 263.040],
  ["M9", 813.040, 269.040], ["M9", 813.040, 307.040], ["M9", 813.040, 313.040],
]
sources.VDD = [
  ["M9", 38.040, 38.040], ["M9", 38.040, 44.040], ["M9", 38.040, 82.040], ["M9", 38.040, 88.040],
  ["M9", 38.040, 94.040], ["M9", 38.040, 132.040], ["M9", 38.040, 138.040], ["M9", 38.040, 144.040],
  ["M9", 38.040, 182.040], ["M9", 38.040, 188.040], ["M9", 38.040, 194.040], ["M9", 38.040, 232.040],
  ["M9", 38.040, 238.040], ["M9", 38.040, 244.040], ["M9", 38.040, 282.040], ["M9", 38.040, 288.040],
  ["M9", 38.040, 294.040], ["M9", 38.040, 332.040], ["M9", 38.040, 338.040], ["M9", 88.040, 38.040],
  ["M9", 88.040, 44.040], ["M9", 88.040, 82.040], ["M9", 88.040, 88.040], ["M9", 88.040, 94.040],
  ["M9", 88.040, 132.040], ["M9", 88.040, 138.040], ["M9", 88.040, 144.040], ["M9", 88.040, 182.040],
  ["M9", 88.040, 188.040], ["M9", 88.040, 194.040], ["M9", 88.040, 232.040], ["M9", 88.040, 238.040],
  ["M9", 88.040, 244.040], ["M9", 88.040, 282.040], ["M9", 88.040, 288.040], ["M9", 88.040, 294.040],
  ["M9", 88.040, 332.040], ["M9", 88.040, 338.040], ["M9", 138.040, 38.040], ["M9", 138.040, 44.040],
  ["M9", 138.040, 82.040], ["M9", 138.040, 88.040], ["M9", 138.040, 94.040], ["M9", 138.040, 132.040],
  ["M9", 138.040, 138.040], ["M9", 138.040, 144.040], ["M9", 138.040, 182.040], ["M9", 138.040, 188.040],
  ["M9", 138.040, 194.040], ["M9", 138.040, 232.040], ["M9", 138.040, 238.040], ["M9", 138.040, 244.040],
  ["M9", 138.040, 282.040], ["M9", 138.040, 288.040], ["M9", 138.040, 294.040], ["M9", 138.040, 332.040],
  ["M9", 138.040, 338.040], ["M9", 188.040, 38.040], ["M9", 188.040, 44.040], ["M9", 188.040, 82.040],
  ["M9", 188.040, 88.040], ["M9", 188.040, 94.040], ["M9", 188.040, 132.040], ["M9", 188.040, 138.040],
  ["M9", 188.040, 144.040], ["M9", 188.040, 182.040], ["M9", 188.040, 188.040], ["M9", 188.040, 194.040],
  ["M9", 188.040, 232.040], ["M9", 188.040, 238.040], ["M9", 188.040, 244.040], ["M9", 188.040, 282.040],
  ["M9", 188.040, 288.040], ["M9", 188.040, 294.040], ["M9", 188.040, 332.040], ["M9", 188.040, 338.040],
  ["M9", 238.040, 38.040], ["M9", 238.040, 44.040], ["M9", 238.040, 82.040], ["M9", 238.040, 88.040],
  ["M9", 238.040, 94.040], ["M9", 238.040, 132.040], ["M9", 238.040, 138.040], ["M9", 238.040, 144.040],
  ["M9", 238.040, 182.040], ["M9", 238.040, 188.040], ["M9", 238.040, 194.040], ["M9", 238.040, 232.040],
  ["M9", 238.040, 238.040], ["M9", 238.040, 244.040], ["M9", 238.040, 282.040], ["M9", 238.040, 288.040],
  ["M9", 238.040, 294.040], ["M9", 238.040, 332.040], ["M9", 238.040, 338.040], ["M9", 288.040, 38.040],
  ["M9", 288.040, 44.040], ["M9", 288.040, 82.040], ["M9", 288.040, 88.040], ["M9", 288.040, 94.040],
  ["M9", 288.040, 132.040], ["M9", 288.040, 138.040], ["M9", 288.040, 144.040], ["M9", 288.040, 182.040],
  ["M9", 288.040, 188.040], ["M9", 288.040, 194.040], ["M9", 288.040, 232.040], ["M9", 288.040, 238.040],
  ["M9", 288.040, 244.040], ["M9", 288.040, 282.040], ["M9", 288.040, 288.040], ["M9", 288.040, 294.040],
  ["M9", 288.040, 332.040], ["M9", 288.040, 338.040], ["M9", 338.040, 38.040], ["M9", 338.040, 44.040],
  ["M9", 338.040, 82.040], ["M9", 338.040, 88.040], ["M9", 338.040, 94.040], ["M9", 338.040, 132.040],
  ["M9", 338.040, 138.040], ["M9", 338.040, 144.040], ["M9", 338.040, 182.040], ["M9", 338.040, 188.040],
  ["M9", 338.040, 194.040], ["M9", 338.040, 232.040], ["M9", 338.040, 238.040], ["M9", 338.040, 244.040],
  ["M9", 338.040, 282.040], ["M9", 338.040, 288.040], ["M9", 338.040, 294.040], ["M9", 338.040, 332.040],
  ["M9", 338.040, 338.040], ["M9", 388.040, 38.040], ["M9", 388.040, 44.040], ["M9", 388.040, 82.040],
  ["M9", 388.040, 88.040], ["M9", 388.040, 94.040], ["M9", 388.040, 132.040], ["M9", 388.040, 138.040],
  ["M9", 388.040, 144.040], ["M9", 388.040, 182.040], ["M9", 388.040, 188.040], ["M9", 388.040, 194.040],
  ["M9", 388.040, 232.040], ["M9", 388.040, 238.040], ["M9", 388.040, 244.040], ["M9", 388.040, 282.040],
  ["M9", 388.040, 288.040], ["M9", 388.040, 294.040], ["M9", 388.040, 332.040], ["M9", 388.040, 338.040],
  ["M9", 438.040, 38.040], ["M9", 438.040, 44.040], ["M9", 438.040, 82.040], ["M9", 438.040, 88.040],
  ["M9", 438.040, 94.040], ["M9", 438.040, 132.040], ["M9", 438.040, 138.040], ["M9", 438.040, 144.040],
  ["M9", 438.040, 182.040], ["M9", 438.040, 188.040], ["M9", 438.040, 194.040], ["M9", 438.040, 232.040],
  ["M9", 438.040, 238.040], ["M9", 438.040, 244.040], ["M9", 438.040, 282.040], ["M9", 438.040, 288.040],
  ["M9", 438.040, 294.040], ["M9", 438.040, 332.040], ["M9", 438.040, 338.040], ["M9", 488.040, 38.040],
  ["M9", 488.040, 44.040], ["M9", 488.040, 82.040], ["M9", 488.040, 88.040], ["M9", 488.040, 94.040],
  ["M9", 488.040, 132.040], ["M9", 488.040, 138.040], ["M9", 488.040, 144.040], ["M9", 488.040, 182.040],
  ["M9", 488.040, 188.040], ["M9", 488.040, 194.040], ["M9", 488.040, 232.040], ["M9", 488.040, 238.040],
  ["M9", 488.040, 244.040], ["M9", 488.040, 282.040], ["M9", 488.040, 288.040], ["M9", 488.040, 294.040],
  ["M9", 488.040, 332.040], ["M9", 488.040, 338.040], ["M9", 538.040, 38.040], ["M9", 538.040, 44.040],
  ["M9", 538.040, 82.040], ["M9", 538.040, 88.040], ["M9", 538.040, 94.040], ["M9", 538.040, 132.040],
  ["M9", 538.040, 138.040], ["M9", 538.040, 144.040], ["M9", 538.040, 182.040], ["M9", 538.040, 188.040],
  ["M9", 538.040, 194.040], ["M9", 538.040, 232.040], ["M9", 538.040, 238.040], ["M9", 538.040, 244.040],
  ["M9", 538.040, 282.040], ["M9", 538.040, 288.040], ["M9", 538.040, 294.040], ["M9", 538.040, 332.040],
  ["M9", 538.040, 338.040], ["M9", 588.040, 38.040], ["M9", 588.040, 44.040], ["M9", 588.040, 82.040],
  ["M9", 588.040, 88.040], ["M9", 588.040, 94.040], ["M9", 588.040, 132.040], ["M9", 588.040, 138.040],
  ["M9", 588.040, 144.040], ["M9", 588.040, 182.040], ["M9", 588.040, 188.040], ["M9", 588.040, 194.040],
  ["M9", 588.040, 232.040], ["M9", 588.040, 238.040], ["M9", 588.040, 244.040], ["M9", 588.040, 282.040],
  ["M9", 588.040, 288.040], ["M9", 588.040, 294.040], ["M9", 588.040, 332.040], ["M9", 588.040, 338.040],
  ["M9", 638.040, 38.040], ["M9", 638.040, 44.040], ["M9", 638.040, 82.040], ["M9", 638.040, 88.040],
  ["M9", 638.040, 94.040], ["M9", 638.040, 132.040], ["M9", 638.040, 138.040], ["M9", 638.040, 144.040],
  ["M9", 638.040, 182.040], ["M9", 638.040, 188.040], ["M9", 638.040, 194.040], ["M9", 638.040, 232.040],
  ["M9", 638.040, 238.040], ["M9", 638.040, 244.040], ["M9", 638.040, 282.040], ["M9", 638.040, 288.040],
  ["M9", 638.040, 294.040], ["M9", 638.040, 332.040], ["M9", 638.040, 338.040], ["M9", 688.040, 38.040],
  ["M9", 688.040, 44.040], ["M9", 688.040, 82.040], ["M9", 688.040, 88.040], ["M9", 688.040, 94.040],
  ["M9", 688.040, 132.040], ["M9", 688.040, 138.040], ["M9", 688.040, 144.040], ["M9", 688.040, 182.040],
  ["M9", 688.040, 188.040], ["M9", 688.040, 194.040], ["M9", 688.040, 232.040], ["M9", 688.040, 238.040],
  ["M9", 688.040, 244.040], ["M9", 688.040, 282.040], ["M9", 688.040, 288.040], ["M9", 688.040, 294.040],
  ["M9", 688.040, 332.040], ["M9", 688.040, 338.040], ["M9", 738.040, 38.040], ["M9", 738.040, 44.040],
  ["M9", 738.040, 82.040], ["M9", 738.040, 88.040], ["M9", 738.040, 94.040], ["M9", 738.040, 132.040],
  ["M9", 738.040, 138.040], ["M9", 738.040, 144.040], ["M9", 738.040, 182.040], ["M9", 738.040, 188.040],
  ["M9", 738.040, 194.040], ["M9", 738.040, 232.040], ["M9", 738.040, 238.040], ["M9", 738.040, 244.040],
  ["M9", 738.040, 282.040], ["M9", 738.040, 288.040], ["M9", 738.040, 294.040], ["M9", 738.040, 332.040],
  ["M9", 738.040, 338.040], ["M9", 788.040, 38.040], ["M9", 788.040, 44.040], ["M9", 788.040, 82.040],
  ["M9", 788.040, 88.040], ["M9", 788.040, 94.040], ["M9", 788.040, 132.040], ["M9", 788.040, 138.040],
  ["M9", 788.040, 144.040], ["M9", 788.040, 182.040], ["M9", 788.040, 188.040], ["M9", 788.040, 194.040],
  ["M9", 788.040, 232.040], ["M9", 788.040, 238.040], ["M9", 788.040, 244.040], ["M9", 788.040, 282.040],
  ["M9", 788.040, 288.040], ["M9", 788.040, 294.040], ["M9", 788.040, 332.040], ["M9", 788.040, 338.040],
  ["M9", 838.040, 38.040], ["M9", 838.040, 44.040], ["M9", 838.040, 82.040], ["M9", 838.040, 88.040],
  ["M9", 838.040, 94.040], ["M9", 838.040, 132.040], ["M9", 838.040, 138.040], ["M9", 838.040, 144.040],
  ["M9", 838.040, 182.040], ["M9", 838.040, 188.040], ["M9", 838.040, 194.040], ["M9", 838.040, 232.040],
  ["M9", 838.040, 238.040], ["M9", 838.040, 244.040], ["M9", 838.040, 282.040], ["M9", 838.040, 288.040],
  ["M9", 838.040, 294.040], ["M9", 838.040, 332.040], ["M9", 838.040, 338.040],
]
