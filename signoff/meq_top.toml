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

# AHB-Lite inputs that the register block has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register block takes every transfer as single and ignores protection, as the Interface specification states; the ports stay for the bus standard"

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
# Feed points: bumps at 50 um over the die, 9 by 5, VDD and VSS alternating, each a 16 um pad on
# the M9 strap of its net, one point a micron along it. Written by flow/top/2_grid.tcl into
# build/toppnr/power_sources.toml, and copied here whenever the die changes.
sources.VDD = [["M9", 28.157, 12.015], ["M9", 28.157, 13.015], ["M9", 28.157, 14.015], ["M9", 28.157, 15.015], ["M9", 28.157, 16.015], ["M9", 28.157, 17.015], ["M9", 28.157, 18.015], ["M9", 28.157, 19.015], ["M9", 28.157, 20.015], ["M9", 28.157, 21.015], ["M9", 28.157, 22.015], ["M9", 28.157, 23.015], ["M9", 28.157, 24.015], ["M9", 28.157, 25.015], ["M9", 28.157, 26.015], ["M9", 28.157, 27.015], ["M9", 28.157, 28.015], ["M9", 28.157, 112.015], ["M9", 28.157, 113.015], ["M9", 28.157, 114.015], ["M9", 28.157, 115.015], ["M9", 28.157, 116.015], ["M9", 28.157, 117.015], ["M9", 28.157, 118.015], ["M9", 28.157, 119.015], ["M9", 28.157, 120.015], ["M9", 28.157, 121.015], ["M9", 28.157, 122.015], ["M9", 28.157, 123.015], ["M9", 28.157, 124.015], ["M9", 28.157, 125.015], ["M9", 28.157, 126.015], ["M9", 28.157, 127.015], ["M9", 28.157, 128.015], ["M9", 28.157, 212.015], ["M9", 28.157, 213.015], ["M9", 28.157, 214.015], ["M9", 28.157, 215.015], ["M9", 28.157, 216.015], ["M9", 28.157, 217.015], ["M9", 28.157, 218.015], ["M9", 28.157, 219.015], ["M9", 28.157, 220.015], ["M9", 28.157, 221.015], ["M9", 28.157, 222.015], ["M9", 28.157, 223.015], ["M9", 28.157, 224.015], ["M9", 28.157, 225.015], ["M9", 28.157, 226.015], ["M9", 28.157, 227.015], ["M9", 28.157, 228.015], ["M9", 78.157, 62.015], ["M9", 78.157, 63.015], ["M9", 78.157, 64.015], ["M9", 78.157, 65.015], ["M9", 78.157, 66.015], ["M9", 78.157, 67.015], ["M9", 78.157, 68.015], ["M9", 78.157, 69.015], ["M9", 78.157, 70.015], ["M9", 78.157, 71.015], ["M9", 78.157, 72.015], ["M9", 78.157, 73.015], ["M9", 78.157, 74.015], ["M9", 78.157, 75.015], ["M9", 78.157, 76.015], ["M9", 78.157, 77.015], ["M9", 78.157, 78.015], ["M9", 78.157, 162.015], ["M9", 78.157, 163.015], ["M9", 78.157, 164.015], ["M9", 78.157, 165.015], ["M9", 78.157, 166.015], ["M9", 78.157, 167.015], ["M9", 78.157, 168.015], ["M9", 78.157, 169.015], ["M9", 78.157, 170.015], ["M9", 78.157, 171.015], ["M9", 78.157, 172.015], ["M9", 78.157, 173.015], ["M9", 78.157, 174.015], ["M9", 78.157, 175.015], ["M9", 78.157, 176.015], ["M9", 78.157, 177.015], ["M9", 78.157, 178.015], ["M9", 128.157, 12.015], ["M9", 128.157, 13.015], ["M9", 128.157, 14.015], ["M9", 128.157, 15.015], ["M9", 128.157, 16.015], ["M9", 128.157, 17.015], ["M9", 128.157, 18.015], ["M9", 128.157, 19.015], ["M9", 128.157, 20.015], ["M9", 128.157, 21.015], ["M9", 128.157, 22.015], ["M9", 128.157, 23.015], ["M9", 128.157, 24.015], ["M9", 128.157, 25.015], ["M9", 128.157, 26.015], ["M9", 128.157, 27.015], ["M9", 128.157, 28.015], ["M9", 128.157, 112.015], ["M9", 128.157, 113.015], ["M9", 128.157, 114.015], ["M9", 128.157, 115.015], ["M9", 128.157, 116.015], ["M9", 128.157, 117.015], ["M9", 128.157, 118.015], ["M9", 128.157, 119.015], ["M9", 128.157, 120.015], ["M9", 128.157, 121.015], ["M9", 128.157, 122.015], ["M9", 128.157, 123.015], ["M9", 128.157, 124.015], ["M9", 128.157, 125.015], ["M9", 128.157, 126.015], ["M9", 128.157, 127.015], ["M9", 128.157, 128.015], ["M9", 128.157, 212.015], ["M9", 128.157, 213.015], ["M9", 128.157, 214.015], ["M9", 128.157, 215.015], ["M9", 128.157, 216.015], ["M9", 128.157, 217.015], ["M9", 128.157, 218.015], ["M9", 128.157, 219.015], ["M9", 128.157, 220.015], ["M9", 128.157, 221.015], ["M9", 128.157, 222.015], ["M9", 128.157, 223.015], ["M9", 128.157, 224.015], ["M9", 128.157, 225.015], ["M9", 128.157, 226.015], ["M9", 128.157, 227.015], ["M9", 128.157, 228.015], ["M9", 178.157, 62.015], ["M9", 178.157, 63.015], ["M9", 178.157, 64.015], ["M9", 178.157, 65.015], ["M9", 178.157, 66.015], ["M9", 178.157, 67.015], ["M9", 178.157, 68.015], ["M9", 178.157, 69.015], ["M9", 178.157, 70.015], ["M9", 178.157, 71.015], ["M9", 178.157, 72.015], ["M9", 178.157, 73.015], ["M9", 178.157, 74.015], ["M9", 178.157, 75.015], ["M9", 178.157, 76.015], ["M9", 178.157, 77.015], ["M9", 178.157, 78.015], ["M9", 178.157, 162.015], ["M9", 178.157, 163.015], ["M9", 178.157, 164.015], ["M9", 178.157, 165.015], ["M9", 178.157, 166.015], ["M9", 178.157, 167.015], ["M9", 178.157, 168.015], ["M9", 178.157, 169.015], ["M9", 178.157, 170.015], ["M9", 178.157, 171.015], ["M9", 178.157, 172.015], ["M9", 178.157, 173.015], ["M9", 178.157, 174.015], ["M9", 178.157, 175.015], ["M9", 178.157, 176.015], ["M9", 178.157, 177.015], ["M9", 178.157, 178.015], ["M9", 228.157, 12.015], ["M9", 228.157, 13.015], ["M9", 228.157, 14.015], ["M9", 228.157, 15.015], ["M9", 228.157, 16.015], ["M9", 228.157, 17.015], ["M9", 228.157, 18.015], ["M9", 228.157, 19.015], ["M9", 228.157, 20.015], ["M9", 228.157, 21.015], ["M9", 228.157, 22.015], ["M9", 228.157, 23.015], ["M9", 228.157, 24.015], ["M9", 228.157, 25.015], ["M9", 228.157, 26.015], ["M9", 228.157, 27.015], ["M9", 228.157, 28.015], ["M9", 228.157, 112.015], ["M9", 228.157, 113.015], ["M9", 228.157, 114.015], ["M9", 228.157, 115.015], ["M9", 228.157, 116.015], ["M9", 228.157, 117.015], ["M9", 228.157, 118.015], ["M9", 228.157, 119.015], ["M9", 228.157, 120.015], ["M9", 228.157, 121.015], ["M9", 228.157, 122.015], ["M9", 228.157, 123.015], ["M9", 228.157, 124.015], ["M9", 228.157, 125.015], ["M9", 228.157, 126.015], ["M9", 228.157, 127.015], ["M9", 228.157, 128.015], ["M9", 228.157, 212.015], ["M9", 228.157, 213.015], ["M9", 228.157, 214.015], ["M9", 228.157, 215.015], ["M9", 228.157, 216.015], ["M9", 228.157, 217.015], ["M9", 228.157, 218.015], ["M9", 228.157, 219.015], ["M9", 228.157, 220.015], ["M9", 228.157, 221.015], ["M9", 228.157, 222.015], ["M9", 228.157, 223.015], ["M9", 228.157, 224.015], ["M9", 228.157, 225.015], ["M9", 228.157, 226.015], ["M9", 228.157, 227.015], ["M9", 228.157, 228.015], ["M9", 278.157, 62.015], ["M9", 278.157, 63.015], ["M9", 278.157, 64.015], ["M9", 278.157, 65.015], ["M9", 278.157, 66.015], ["M9", 278.157, 67.015], ["M9", 278.157, 68.015], ["M9", 278.157, 69.015], ["M9", 278.157, 70.015], ["M9", 278.157, 71.015], ["M9", 278.157, 72.015], ["M9", 278.157, 73.015], ["M9", 278.157, 74.015], ["M9", 278.157, 75.015], ["M9", 278.157, 76.015], ["M9", 278.157, 77.015], ["M9", 278.157, 78.015], ["M9", 278.157, 162.015], ["M9", 278.157, 163.015], ["M9", 278.157, 164.015], ["M9", 278.157, 165.015], ["M9", 278.157, 166.015], ["M9", 278.157, 167.015], ["M9", 278.157, 168.015], ["M9", 278.157, 169.015], ["M9", 278.157, 170.015], ["M9", 278.157, 171.015], ["M9", 278.157, 172.015], ["M9", 278.157, 173.015], ["M9", 278.157, 174.015], ["M9", 278.157, 175.015], ["M9", 278.157, 176.015], ["M9", 278.157, 177.015], ["M9", 278.157, 178.015], ["M9", 328.157, 12.015], ["M9", 328.157, 13.015], ["M9", 328.157, 14.015], ["M9", 328.157, 15.015], ["M9", 328.157, 16.015], ["M9", 328.157, 17.015], ["M9", 328.157, 18.015], ["M9", 328.157, 19.015], ["M9", 328.157, 20.015], ["M9", 328.157, 21.015], ["M9", 328.157, 22.015], ["M9", 328.157, 23.015], ["M9", 328.157, 24.015], ["M9", 328.157, 25.015], ["M9", 328.157, 26.015], ["M9", 328.157, 27.015], ["M9", 328.157, 28.015], ["M9", 328.157, 112.015], ["M9", 328.157, 113.015], ["M9", 328.157, 114.015], ["M9", 328.157, 115.015], ["M9", 328.157, 116.015], ["M9", 328.157, 117.015], ["M9", 328.157, 118.015], ["M9", 328.157, 119.015], ["M9", 328.157, 120.015], ["M9", 328.157, 121.015], ["M9", 328.157, 122.015], ["M9", 328.157, 123.015], ["M9", 328.157, 124.015], ["M9", 328.157, 125.015], ["M9", 328.157, 126.015], ["M9", 328.157, 127.015], ["M9", 328.157, 128.015], ["M9", 328.157, 212.015], ["M9", 328.157, 213.015], ["M9", 328.157, 214.015], ["M9", 328.157, 215.015], ["M9", 328.157, 216.015], ["M9", 328.157, 217.015], ["M9", 328.157, 218.015], ["M9", 328.157, 219.015], ["M9", 328.157, 220.015], ["M9", 328.157, 221.015], ["M9", 328.157, 222.015], ["M9", 328.157, 223.015], ["M9", 328.157, 224.015], ["M9", 328.157, 225.015], ["M9", 328.157, 226.015], ["M9", 328.157, 227.015], ["M9", 328.157, 228.015], ["M9", 378.157, 62.015], ["M9", 378.157, 63.015], ["M9", 378.157, 64.015], ["M9", 378.157, 65.015], ["M9", 378.157, 66.015], ["M9", 378.157, 67.015], ["M9", 378.157, 68.015], ["M9", 378.157, 69.015], ["M9", 378.157, 70.015], ["M9", 378.157, 71.015], ["M9", 378.157, 72.015], ["M9", 378.157, 73.015], ["M9", 378.157, 74.015], ["M9", 378.157, 75.015], ["M9", 378.157, 76.015], ["M9", 378.157, 77.015], ["M9", 378.157, 78.015], ["M9", 378.157, 162.015], ["M9", 378.157, 163.015], ["M9", 378.157, 164.015], ["M9", 378.157, 165.015], ["M9", 378.157, 166.015], ["M9", 378.157, 167.015], ["M9", 378.157, 168.015], ["M9", 378.157, 169.015], ["M9", 378.157, 170.015], ["M9", 378.157, 171.015], ["M9", 378.157, 172.015], ["M9", 378.157, 173.015], ["M9", 378.157, 174.015], ["M9", 378.157, 175.015], ["M9", 378.157, 176.015], ["M9", 378.157, 177.015], ["M9", 378.157, 178.015], ["M9", 428.157, 12.015], ["M9", 428.157, 13.015], ["M9", 428.157, 14.015], ["M9", 428.157, 15.015], ["M9", 428.157, 16.015], ["M9", 428.157, 17.015], ["M9", 428.157, 18.015], ["M9", 428.157, 19.015], ["M9", 428.157, 20.015], ["M9", 428.157, 21.015], ["M9", 428.157, 22.015], ["M9", 428.157, 23.015], ["M9", 428.157, 24.015], ["M9", 428.157, 25.015], ["M9", 428.157, 26.015], ["M9", 428.157, 27.015], ["M9", 428.157, 28.015], ["M9", 428.157, 112.015], ["M9", 428.157, 113.015], ["M9", 428.157, 114.015], ["M9", 428.157, 115.015], ["M9", 428.157, 116.015], ["M9", 428.157, 117.015], ["M9", 428.157, 118.015], ["M9", 428.157, 119.015], ["M9", 428.157, 120.015], ["M9", 428.157, 121.015], ["M9", 428.157, 122.015], ["M9", 428.157, 123.015], ["M9", 428.157, 124.015], ["M9", 428.157, 125.015], ["M9", 428.157, 126.015], ["M9", 428.157, 127.015], ["M9", 428.157, 128.015], ["M9", 428.157, 212.015], ["M9", 428.157, 213.015], ["M9", 428.157, 214.015], ["M9", 428.157, 215.015], ["M9", 428.157, 216.015], ["M9", 428.157, 217.015], ["M9", 428.157, 218.015], ["M9", 428.157, 219.015], ["M9", 428.157, 220.015], ["M9", 428.157, 221.015], ["M9", 428.157, 222.015], ["M9", 428.157, 223.015], ["M9", 428.157, 224.015], ["M9", 428.157, 225.015], ["M9", 428.157, 226.015], ["M9", 428.157, 227.015], ["M9", 428.157, 228.015]]
sources.VSS = [["M9", 34.407, 62.015], ["M9", 34.407, 63.015], ["M9", 34.407, 64.015], ["M9", 34.407, 65.015], ["M9", 34.407, 66.015], ["M9", 34.407, 67.015], ["M9", 34.407, 68.015], ["M9", 34.407, 69.015], ["M9", 34.407, 70.015], ["M9", 34.407, 71.015], ["M9", 34.407, 72.015], ["M9", 34.407, 73.015], ["M9", 34.407, 74.015], ["M9", 34.407, 75.015], ["M9", 34.407, 76.015], ["M9", 34.407, 77.015], ["M9", 34.407, 78.015], ["M9", 34.407, 162.015], ["M9", 34.407, 163.015], ["M9", 34.407, 164.015], ["M9", 34.407, 165.015], ["M9", 34.407, 166.015], ["M9", 34.407, 167.015], ["M9", 34.407, 168.015], ["M9", 34.407, 169.015], ["M9", 34.407, 170.015], ["M9", 34.407, 171.015], ["M9", 34.407, 172.015], ["M9", 34.407, 173.015], ["M9", 34.407, 174.015], ["M9", 34.407, 175.015], ["M9", 34.407, 176.015], ["M9", 34.407, 177.015], ["M9", 34.407, 178.015], ["M9", 84.407, 12.015], ["M9", 84.407, 13.015], ["M9", 84.407, 14.015], ["M9", 84.407, 15.015], ["M9", 84.407, 16.015], ["M9", 84.407, 17.015], ["M9", 84.407, 18.015], ["M9", 84.407, 19.015], ["M9", 84.407, 20.015], ["M9", 84.407, 21.015], ["M9", 84.407, 22.015], ["M9", 84.407, 23.015], ["M9", 84.407, 24.015], ["M9", 84.407, 25.015], ["M9", 84.407, 26.015], ["M9", 84.407, 27.015], ["M9", 84.407, 28.015], ["M9", 84.407, 112.015], ["M9", 84.407, 113.015], ["M9", 84.407, 114.015], ["M9", 84.407, 115.015], ["M9", 84.407, 116.015], ["M9", 84.407, 117.015], ["M9", 84.407, 118.015], ["M9", 84.407, 119.015], ["M9", 84.407, 120.015], ["M9", 84.407, 121.015], ["M9", 84.407, 122.015], ["M9", 84.407, 123.015], ["M9", 84.407, 124.015], ["M9", 84.407, 125.015], ["M9", 84.407, 126.015], ["M9", 84.407, 127.015], ["M9", 84.407, 128.015], ["M9", 84.407, 212.015], ["M9", 84.407, 213.015], ["M9", 84.407, 214.015], ["M9", 84.407, 215.015], ["M9", 84.407, 216.015], ["M9", 84.407, 217.015], ["M9", 84.407, 218.015], ["M9", 84.407, 219.015], ["M9", 84.407, 220.015], ["M9", 84.407, 221.015], ["M9", 84.407, 222.015], ["M9", 84.407, 223.015], ["M9", 84.407, 224.015], ["M9", 84.407, 225.015], ["M9", 84.407, 226.015], ["M9", 84.407, 227.015], ["M9", 84.407, 228.015], ["M9", 134.407, 62.015], ["M9", 134.407, 63.015], ["M9", 134.407, 64.015], ["M9", 134.407, 65.015], ["M9", 134.407, 66.015], ["M9", 134.407, 67.015], ["M9", 134.407, 68.015], ["M9", 134.407, 69.015], ["M9", 134.407, 70.015], ["M9", 134.407, 71.015], ["M9", 134.407, 72.015], ["M9", 134.407, 73.015], ["M9", 134.407, 74.015], ["M9", 134.407, 75.015], ["M9", 134.407, 76.015], ["M9", 134.407, 77.015], ["M9", 134.407, 78.015], ["M9", 134.407, 162.015], ["M9", 134.407, 163.015], ["M9", 134.407, 164.015], ["M9", 134.407, 165.015], ["M9", 134.407, 166.015], ["M9", 134.407, 167.015], ["M9", 134.407, 168.015], ["M9", 134.407, 169.015], ["M9", 134.407, 170.015], ["M9", 134.407, 171.015], ["M9", 134.407, 172.015], ["M9", 134.407, 173.015], ["M9", 134.407, 174.015], ["M9", 134.407, 175.015], ["M9", 134.407, 176.015], ["M9", 134.407, 177.015], ["M9", 134.407, 178.015], ["M9", 184.407, 12.015], ["M9", 184.407, 13.015], ["M9", 184.407, 14.015], ["M9", 184.407, 15.015], ["M9", 184.407, 16.015], ["M9", 184.407, 17.015], ["M9", 184.407, 18.015], ["M9", 184.407, 19.015], ["M9", 184.407, 20.015], ["M9", 184.407, 21.015], ["M9", 184.407, 22.015], ["M9", 184.407, 23.015], ["M9", 184.407, 24.015], ["M9", 184.407, 25.015], ["M9", 184.407, 26.015], ["M9", 184.407, 27.015], ["M9", 184.407, 28.015], ["M9", 184.407, 112.015], ["M9", 184.407, 113.015], ["M9", 184.407, 114.015], ["M9", 184.407, 115.015], ["M9", 184.407, 116.015], ["M9", 184.407, 117.015], ["M9", 184.407, 118.015], ["M9", 184.407, 119.015], ["M9", 184.407, 120.015], ["M9", 184.407, 121.015], ["M9", 184.407, 122.015], ["M9", 184.407, 123.015], ["M9", 184.407, 124.015], ["M9", 184.407, 125.015], ["M9", 184.407, 126.015], ["M9", 184.407, 127.015], ["M9", 184.407, 128.015], ["M9", 184.407, 212.015], ["M9", 184.407, 213.015], ["M9", 184.407, 214.015], ["M9", 184.407, 215.015], ["M9", 184.407, 216.015], ["M9", 184.407, 217.015], ["M9", 184.407, 218.015], ["M9", 184.407, 219.015], ["M9", 184.407, 220.015], ["M9", 184.407, 221.015], ["M9", 184.407, 222.015], ["M9", 184.407, 223.015], ["M9", 184.407, 224.015], ["M9", 184.407, 225.015], ["M9", 184.407, 226.015], ["M9", 184.407, 227.015], ["M9", 184.407, 228.015], ["M9", 234.407, 62.015], ["M9", 234.407, 63.015], ["M9", 234.407, 64.015], ["M9", 234.407, 65.015], ["M9", 234.407, 66.015], ["M9", 234.407, 67.015], ["M9", 234.407, 68.015], ["M9", 234.407, 69.015], ["M9", 234.407, 70.015], ["M9", 234.407, 71.015], ["M9", 234.407, 72.015], ["M9", 234.407, 73.015], ["M9", 234.407, 74.015], ["M9", 234.407, 75.015], ["M9", 234.407, 76.015], ["M9", 234.407, 77.015], ["M9", 234.407, 78.015], ["M9", 234.407, 162.015], ["M9", 234.407, 163.015], ["M9", 234.407, 164.015], ["M9", 234.407, 165.015], ["M9", 234.407, 166.015], ["M9", 234.407, 167.015], ["M9", 234.407, 168.015], ["M9", 234.407, 169.015], ["M9", 234.407, 170.015], ["M9", 234.407, 171.015], ["M9", 234.407, 172.015], ["M9", 234.407, 173.015], ["M9", 234.407, 174.015], ["M9", 234.407, 175.015], ["M9", 234.407, 176.015], ["M9", 234.407, 177.015], ["M9", 234.407, 178.015], ["M9", 284.407, 12.015], ["M9", 284.407, 13.015], ["M9", 284.407, 14.015], ["M9", 284.407, 15.015], ["M9", 284.407, 16.015], ["M9", 284.407, 17.015], ["M9", 284.407, 18.015], ["M9", 284.407, 19.015], ["M9", 284.407, 20.015], ["M9", 284.407, 21.015], ["M9", 284.407, 22.015], ["M9", 284.407, 23.015], ["M9", 284.407, 24.015], ["M9", 284.407, 25.015], ["M9", 284.407, 26.015], ["M9", 284.407, 27.015], ["M9", 284.407, 28.015], ["M9", 284.407, 112.015], ["M9", 284.407, 113.015], ["M9", 284.407, 114.015], ["M9", 284.407, 115.015], ["M9", 284.407, 116.015], ["M9", 284.407, 117.015], ["M9", 284.407, 118.015], ["M9", 284.407, 119.015], ["M9", 284.407, 120.015], ["M9", 284.407, 121.015], ["M9", 284.407, 122.015], ["M9", 284.407, 123.015], ["M9", 284.407, 124.015], ["M9", 284.407, 125.015], ["M9", 284.407, 126.015], ["M9", 284.407, 127.015], ["M9", 284.407, 128.015], ["M9", 284.407, 212.015], ["M9", 284.407, 213.015], ["M9", 284.407, 214.015], ["M9", 284.407, 215.015], ["M9", 284.407, 216.015], ["M9", 284.407, 217.015], ["M9", 284.407, 218.015], ["M9", 284.407, 219.015], ["M9", 284.407, 220.015], ["M9", 284.407, 221.015], ["M9", 284.407, 222.015], ["M9", 284.407, 223.015], ["M9", 284.407, 224.015], ["M9", 284.407, 225.015], ["M9", 284.407, 226.015], ["M9", 284.407, 227.015], ["M9", 284.407, 228.015], ["M9", 334.407, 62.015], ["M9", 334.407, 63.015], ["M9", 334.407, 64.015], ["M9", 334.407, 65.015], ["M9", 334.407, 66.015], ["M9", 334.407, 67.015], ["M9", 334.407, 68.015], ["M9", 334.407, 69.015], ["M9", 334.407, 70.015], ["M9", 334.407, 71.015], ["M9", 334.407, 72.015], ["M9", 334.407, 73.015], ["M9", 334.407, 74.015], ["M9", 334.407, 75.015], ["M9", 334.407, 76.015], ["M9", 334.407, 77.015], ["M9", 334.407, 78.015], ["M9", 334.407, 162.015], ["M9", 334.407, 163.015], ["M9", 334.407, 164.015], ["M9", 334.407, 165.015], ["M9", 334.407, 166.015], ["M9", 334.407, 167.015], ["M9", 334.407, 168.015], ["M9", 334.407, 169.015], ["M9", 334.407, 170.015], ["M9", 334.407, 171.015], ["M9", 334.407, 172.015], ["M9", 334.407, 173.015], ["M9", 334.407, 174.015], ["M9", 334.407, 175.015], ["M9", 334.407, 176.015], ["M9", 334.407, 177.015], ["M9", 334.407, 178.015], ["M9", 384.407, 12.015], ["M9", 384.407, 13.015], ["M9", 384.407, 14.015], ["M9", 384.407, 15.015], ["M9", 384.407, 16.015], ["M9", 384.407, 17.015], ["M9", 384.407, 18.015], ["M9", 384.407, 19.015], ["M9", 384.407, 20.015], ["M9", 384.407, 21.015], ["M9", 384.407, 22.015], ["M9", 384.407, 23.015], ["M9", 384.407, 24.015], ["M9", 384.407, 25.015], ["M9", 384.407, 26.015], ["M9", 384.407, 27.015], ["M9", 384.407, 28.015], ["M9", 384.407, 112.015], ["M9", 384.407, 113.015], ["M9", 384.407, 114.015], ["M9", 384.407, 115.015], ["M9", 384.407, 116.015], ["M9", 384.407, 117.015], ["M9", 384.407, 118.015], ["M9", 384.407, 119.015], ["M9", 384.407, 120.015], ["M9", 384.407, 121.015], ["M9", 384.407, 122.015], ["M9", 384.407, 123.015], ["M9", 384.407, 124.015], ["M9", 384.407, 125.015], ["M9", 384.407, 126.015], ["M9", 384.407, 127.015], ["M9", 384.407, 128.015], ["M9", 384.407, 212.015], ["M9", 384.407, 213.015], ["M9", 384.407, 214.015], ["M9", 384.407, 215.015], ["M9", 384.407, 216.015], ["M9", 384.407, 217.015], ["M9", 384.407, 218.015], ["M9", 384.407, 219.015], ["M9", 384.407, 220.015], ["M9", 384.407, 221.015], ["M9", 384.407, 222.015], ["M9", 384.407, 223.015], ["M9", 384.407, 224.015], ["M9", 384.407, 225.015], ["M9", 384.407, 226.015], ["M9", 384.407, 227.015], ["M9", 384.407, 228.015], ["M9", 434.407, 62.015], ["M9", 434.407, 63.015], ["M9", 434.407, 64.015], ["M9", 434.407, 65.015], ["M9", 434.407, 66.015], ["M9", 434.407, 67.015], ["M9", 434.407, 68.015], ["M9", 434.407, 69.015], ["M9", 434.407, 70.015], ["M9", 434.407, 71.015], ["M9", 434.407, 72.015], ["M9", 434.407, 73.015], ["M9", 434.407, 74.015], ["M9", 434.407, 75.015], ["M9", 434.407, 76.015], ["M9", 434.407, 77.015], ["M9", 434.407, 78.015], ["M9", 434.407, 162.015], ["M9", 434.407, 163.015], ["M9", 434.407, 164.015], ["M9", 434.407, 165.015], ["M9", 434.407, 166.015], ["M9", 434.407, 167.015], ["M9", 434.407, 168.015], ["M9", 434.407, 169.015], ["M9", 434.407, 170.015], ["M9", 434.407, 171.015], ["M9", 434.407, 172.015], ["M9", 434.407, 173.015], ["M9", 434.407, 174.015], ["M9", 434.407, 175.015], ["M9", 434.407, 176.015], ["M9", 434.407, 177.015], ["M9", 434.407, 178.015]]
