# Dervock-NTW limits, from the block owner's requirements
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# 3 mW per SRAM for the static IR drop
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Clocks at SS 0.63 V 100 C; setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["net_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets by interface, against the mean clock arrival at the port registers
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# One 32-byte beat per core cycle: a 4 KiB H2C PDU in at most 131 core cycles
[[goal]]
figure = "bench_h2c_pdu_cycles"
max = 131

# Full line rate with 1 KiB data blocks over 1 us of host latency
[[goal]]
figure = "bench_net_rate_pct"
min = 99.0
