kind = "block"
kit = "asap7"
cells = 92000                      # ceiling: twice the estimated 46,000 placed instances

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["rd*_req_*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name = ["rd*_resp_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_128x64 = 2.0 }

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_served_read_pct"
min = 95.0

[[goal]]
figure = "bench_write_accept_pct"
min = 99.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: the scan netlist and macros at 56% of the core, height 1.3 times
# width, give a core of 163.242 x 212.220 um in a die of 165.402 x 214.920 um.
[[goal]]
figure = "die_area_um2"
max = 35549.0
