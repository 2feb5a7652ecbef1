# Limpkin-CHN sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram_256x64 = 4.0

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# front end and equalizer
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "eq*"
modes = ["func", "shift"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# MAC links
[[timing.port]]
name = "grant_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "report_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# register port
[[timing.port]]
name = "reg_req"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_we"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_addr*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_ack"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# test port while idle in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks and resets
[[timing.port]]
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[goal]]
figure = "bench_frame_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_min_cycles"
min = 320

[[goal]]
figure = "bench_latency_max_cycles"
max = 320

[[goal]]
figure = "bench_swap_channels"
min = 16

# outline at RTL freeze: 450.95 x 89.91 um, 5:1, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 40545
