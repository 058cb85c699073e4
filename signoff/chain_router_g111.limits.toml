kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "clk_frm"
modes = ["func", "capture"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk_mem"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sbi_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sbo_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "nbi_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "nbo_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_read_gbps"
min = 3.555

[[goal]]
figure = "bench_south_latency_cycles"
max = 3

[[goal]]
figure = "bench_north_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 3640000
