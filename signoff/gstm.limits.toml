# Gampaha-STM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_32x46 = 0.4
thermal_sensor = 0.2

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# sensor sample clock, core clock divided by 16
[[timing.clock]]
name = ["sensor_clk"]
modes = ["func"]
period_ns = 14.544
uncertainty_ns = [0.008, 0.027]

# fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["throttle"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clock, reset and test ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# peak throughput: 128-bit read responses per cycle, all eight cores, reads merging or in distinct banks
[[goal]]
figure = "bench_peak_reads_per_cycle"
min = 8.0

# longest request-to-data latency without contention, in cycles
[[goal]]
figure = "bench_read_latency_cycles"
max = 8
