# Equalizer engine top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 32000   # twice the estimated 16,000 cells of the top

[limits]
# 3% per rail at 1.25 times full load is 2.4% at the workload, of which the top takes 1.8
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# bound on every clock-domain crossing and asynchronous input
max_delay_ns = 1.0

[power]
# SRAM power for IR analysis, enabled every cycle
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

# core clock 983.04 MHz, fabric clock 500 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# west streams from the abutted channel estimator
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east results to the demapper across a channel
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north bus and interrupt on the fabric clock, 1.0 ns each way
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan pins in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one result every 8 cycles: four partitions at 32 cycles each
[[goal]]
figure = "bench_cycles_per_re"
max = 8.0

# sample handshake to east_valid
[[goal]]
figure = "bench_latency_cycles"
max = 192
