include = "signoff/meq_top.limits.toml"
design = "designs/meq_top.json"

[files]
synth = "build/top/1_synth.v"
def = "build/toppnr/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/meq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "meq_part"
lef = "build/part/meq_part.lef"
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
