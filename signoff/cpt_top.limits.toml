kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 2.9]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "die_area_um2"
max = 9406800
