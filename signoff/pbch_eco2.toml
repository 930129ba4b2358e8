include = ["signoff/pbch.limits.toml", "signoff/pbch.power.toml"]
name = "pbch_eco2"
design = "design.json"

# run inside the revision's source copy (eco/eco.mk); results is where the revision's layout will
# be, start is the base revision's final database, and both take -D with an absolute path there
[vars]
results = "build/rev_c/results/asap7/pbch/base"
final = "6_final"
start = "build/pbch/results/asap7/pbch/base/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

# timing
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, 40% of the period each side in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# streams keep their functional budgets while the chains shift
[[timing.port]]
name = ["tone_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.cfg_ask", "u_ring.cfg_req", "u_ring.sts_ack", "u_ring.sts_req"]
reason = "four-phase request and acknowledge between clk and ring_clk, each through a two-flop pbch_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "the core reset pin is asynchronous and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage1"]
reason = "the ring reset pin is asynchronous and is released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.status_copy"]
reason = "the core snapshot is held from the status request until the ring's acknowledge; status_copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.cfg"]
reason = "the ring holds the shadow until it sees the acknowledge through two ring_clk flops; cfg loads on the synchronized request"

# test
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and 16 chains are stitched by location after global placement; the scan ports stand in the RTL with outputs tied low"

# coverage
[[coverage.exclude]]
module = "pbch_ctrl"
text = ["if (ingesting == 2'b11) begin"]
reason = "ingest sends ssb_start and ssb_end through the same two flops from beats accepted in different cycles, so an SSB's end always reaches pbch_ctrl before the next SSB starts and never more than one bank is ingesting"

# eco on the base revision's signed-off database
[frozen]
start = "$start"
# the new status flops join existing clock-gate leaves, so the tree's sinks change by them alone.
# M8, M9 and the vias that reach them carry only the supply grid
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_ctrl.last_second_crc_ok$_SDFF_PN0_", "u_ring.snapshot[55]$_DFFE_PP_", "u_ring.status_copy[55]$_SDFF_PN0_", "_235910_"]
reason = "the flag's three registers are new sinks of the clk and ring_clk leaves that drive their neighbours; _235910_ drove the ring shift register's bit 95 (status bit 55, reserved in the base) and gives way to the logic that loads the flag"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 300
