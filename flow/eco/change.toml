# What the ECO changes, by the reference's register names (* matches any text)
top = "meq_top"
prefix = "eco_"

# registers whose next state is new or changed: the coalescing fields and timer, JOB_DONE and irq,
# and the bus response, whose decode now takes 0x028
registers = [
    "u_regs.coalesce_*",
    "u_regs.irq_status[0]$*",
    "u_regs.irq$*",
    "u_regs.read_phase$*",
    "u_regs.write_phase$*",
    "u_regs.error_phase$*",
    "u_regs.ahb_hreadyout$*",
    "u_regs.ahb_hresp$*",
]

# IRQ_COALESCE on the read data, at index 10 (0x028), and the ID's revision byte from 1 to 2
[read]
port = "ahb_hrdata"
index = "u_regs.data_index"
index_value = 10
phase = "u_regs.read_phase"
id_bits = { "0" = "clear", "1" = "set" }
fields = [
    { register = "u_regs.coalesce_count", low = 0, width = 4 },
    { register = "u_regs.coalesce_timeout", low = 8, width = 8 },
    { register = "u_regs.coalesce_pending", low = 16, width = 4 },
]
