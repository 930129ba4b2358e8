include = ["signoff/pbch.limits.toml", "signoff/pbch.power.toml"]
design = "design.json"

# the flow's results (make finish); -D results=... -D final=3_place reads another run or stage
[vars]
results = "build/pbch/results/asap7/pbch/base"
final = "6_final"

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

[[coverage.exclude]]
module = "pbch_polar_dec"
text = ["{4'd5, 6'd0}: begin"]
reason = "a stage-5 write-back has no betaL chain above it, so pbch_polar_seq always flags it as frozen or as a zero chain and the general arm is never selected"

[[coverage.exclude]]
module = "pbch_polar_dec"
text = ["wb_write_word = op_stage == 4'd6 ? 3'd1 : 3'd3;",
        "{4'd7, 6'd1}, {4'd8, 6'd1}: begin", "{4'd7, 6'd2}, {4'd8, 6'd2}: begin",
        "{4'd7, 6'd3}: begin", "{4'd7, 6'd4}: begin", "{4'd7, 6'd5}: begin",
        "{4'd8, 6'd3}: begin", "{4'd8, 6'd4}: begin", "{4'd8, 6'd5}: begin", "{4'd8, 6'd6}: begin",
        "{4'd8, 6'd7}: begin", "{4'd8, 6'd8}: begin", "{4'd8, 6'd9}: begin", "{4'd8, 6'd10}: begin",
        "{4'd8, 6'd11}: begin", "{4'd8, 6'd12}: begin", "{4'd8, 6'd13}: begin", "{4'd8, 6'd14}: begin",
        "SRC_V6: source = hold[32*l +: 32];", "SRC_V7_LOW: source = result_low[32*l +: 32];",
        "SRC_V7_HIGH: source = result_high[32*l +: 32];",
        "if (path_wb[l]) begin", "hold[32*l +: 32] <= path_wb[l] ?"]
reason = "the tree walk of pbch_polar_seq depends only on the K = 56 information set (TS 38.212, section 5.3.1.2), and that walk has no stage-7 or stage-8 write-back whose betaL chain is neither frozen nor all zero; these arms and the V6 and V7 words they load are never selected for any input"
