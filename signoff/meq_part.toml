include = "signoff/meq_part.limits.toml"
design = "designs/meq_part.json"

[files]
synth = "build/part/1_synth.v"
def = "build/part/5_route.def"
gds = "build/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_part_shift.sdc"]

# Port budgets from the top's spine and merge registers (Constraints, Partition ports)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv", "macros/meq_sram_model.sv"]

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv", "macros/meq_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv", "macros/meq_sram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Release 1.2 goals: power and area recovered without spending the setup guard. The area bound is
# release 1.1's sign-off figure (6,380.89 um2) plus the 37 spare clusters of 1.81 um2 each.
[[goal]]
figure = "cell_area_um2"
max = 6447.8

[[goal]]
figure = "setup_slack_ns"
min = 0.015
