kind = "block"
kit = "ihp-sg13g2"
cells = 14000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.326
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.4, 3.3]

[[timing.port]]
name = "bb*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "agc*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_chain_msps"
min = 546.0

[[goal]]
figure = "bench_lms_loop_cycles"
max = 6

[[goal]]
figure = "bench_agc_loop_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 5400000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05
