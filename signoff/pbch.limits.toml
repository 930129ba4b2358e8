kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0, fakeram7_128x64 = 1.0 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ring clock, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# tone stream from the abutting demapper
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# result stream to the search controller across the modem
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one SSB with both hypotheses decoded: 3,600 cycles at 8 PEs per path, 4,400 at 4, 3,300 at 16
[[goal]]
figure = "ssb_cycles_to_budget"
value = "bench_ssb_cycles / max(3300, 2800 + 6400 / bench_pe_per_path)"
max = 1.0

# outline fixed at RTL freeze: 2:1 at 46% starting utilization, die 351.000 x 175.500 um
[[goal]]
figure = "die_area_um2"
min = 61600.0
max = 61601.0
