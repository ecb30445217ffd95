include = "signoff/meq_top.limits.toml"
design = "designs/meq_top.json"

[files]
synth = "build/top/1_synth.v"
def = "build/toppnr/5_2_route.def"
gds = "build/toppnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "meq_part"
lef = "build/part/meq_part.lef"
gds = "build/part/6_final.gds"
lib = { slow = "build/part/meq_part_ss.lib", typical = "build/part/meq_part_tt.lib", fast = "build/part/meq_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow of each level"

# Scan pins in functional mode: nominal budgets beside a false path, since the chains carry no
# function there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional budgets, so that every port stays timed while the chains shift.
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# crossings between clk and hclk, all in the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fabric_reset_flag", "u_regs.fabric_window", "u_regs.u_queue.publish_gray",
        "u_regs.config_request", "u_regs.bist_request", "u_regs.core_reset_flag",
        "u_regs.u_queue.read_gray", "u_regs.core_done_gray", "u_regs.core_error_toggle",
        "u_regs.core_status", "u_regs.config_ack", "u_regs.bist_ack"]
reason = "resets, four-phase requests and acknowledges, status levels and Gray pointers and counts, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_queue.entries", "u_regs.shadow_weight", "u_regs.shadow_part_mask",
        "u_regs.shadow_enable", "u_regs.shadow_restart", "u_regs.core_last_tag",
        "u_regs.core_bist_fail"]
reason = "queue entries, configuration shadows, the last tag and the BIST fail bits are held stable and taken under an enable from a synchronized pointer, request or event of the same domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the core reset asserts asynchronously and releases through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode passes rst_n straight to the core reset, which the tester holds during shift"

[power]
# bumps at 50 um over the die, 9 by 5, VDD and VSS alternating (written by the top's grid stage)
sources.VDD = [["M9", 20.651, 20.015], ["M9", 20.651, 120.015], ["M9", 20.651, 220.015], ["M9", 70.651, 70.015], ["M9", 70.651, 170.015], ["M9", 120.651, 20.015], ["M9", 120.651, 120.015], ["M9", 120.651, 220.015], ["M9", 170.651, 70.015], ["M9", 170.651, 170.015], ["M9", 220.651, 20.015], ["M9", 220.651, 120.015], ["M9", 220.651, 220.015], ["M9", 270.651, 70.015], ["M9", 270.651, 170.015], ["M9", 320.651, 20.015], ["M9", 320.651, 120.015], ["M9", 320.651, 220.015], ["M9", 370.651, 70.015], ["M9", 370.651, 170.015], ["M9", 420.651, 20.015], ["M9", 420.651, 120.015], ["M9", 420.651, 220.015]]
sources.VSS = [["M9", 26.901, 70.015], ["M9", 26.901, 170.015], ["M9", 76.901, 20.015], ["M9", 76.901, 120.015], ["M9", 76.901, 220.015], ["M9", 126.901, 70.015], ["M9", 126.901, 170.015], ["M9", 176.901, 20.015], ["M9", 176.901, 120.015], ["M9", 176.901, 220.015], ["M9", 226.901, 70.015], ["M9", 226.901, 170.015], ["M9", 276.901, 20.015], ["M9", 276.901, 120.015], ["M9", 276.901, 220.015], ["M9", 326.901, 70.015], ["M9", 326.901, 170.015], ["M9", 376.901, 20.015], ["M9", 376.901, 120.015], ["M9", 376.901, 220.015], ["M9", 426.901, 70.015], ["M9", 426.901, 170.015]]
