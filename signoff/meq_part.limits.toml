# Equalizer partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 56000   # twice the estimated 28,000 cells of a partition

[limits]
# 3% per rail at 1.25 times full load is 2.4% at the workload, of which the partition takes 0.6
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis, enabled every cycle
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# core clock 983.04 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: die 155.088 x 102.06 um, core 152.928 x 99.9 um, 54% utilization
[[goal]]
figure = "die_area_um2"
min = 15828
max = 15829
