kind = "block"
kit = "asap7"

# the derivative with eight angle bins and fourteen macros, the size that the plan of about 50,000
# placed cells was made for; twice that, since synthesis settings alone move the count by half
cells = 100000

# the register clock is divided from clk at chip level and keeps a fixed phase to it
related_clocks = [["clk", "s_axi_aclk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# pixel stream
[[timing.port]]
name = "pi_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "po_*"
modes = ["func"]
output_ns = [0.0, 0.50]

# registrar results
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# core reset and test ports
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# outside drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput, latency and frame-gap update
[[goal]]
figure = "bench_px_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_latency_cycles"
max = 800

[[goal]]
figure = "bench_max_update_cycles"
max = 256

# outline fixed at the derivative's RTL freeze: the 1.6:1 die that 50% starting utilization gave
# (191.376 x 120.960 um, run d8a)
[[goal]]
figure = "die_area_um2"
max = 23149
