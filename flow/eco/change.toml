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

# IRQ_COALESCE on the read data, at index 10 (0x028), and the ID's revision byte from 1 to 2. Each
# changed bit keeps its output buffer, with the new term ORed in ahead of it.
# Bits 1 and 18 take the reference's whole cone instead. The RTL reads weight[14] and weight[15] at
# indices 30 and 31, beyond the 14 weights, which no legal access reaches; synthesis gives those
# values freely, and for these two bits the reference chose otherwise than the base, so the base's
# cone with the term ORed in differs from the reference there.
[read]
port = "ahb_hrdata"
index = "u_regs.data_index"
index_value = 10
phase = "u_regs.read_phase"
id_bits = { "0" = "clear" }
copied_bits = [1, 18]
fields = [
    { register = "u_regs.coalesce_count", low = 0, width = 4 },
    { register = "u_regs.coalesce_timeout", low = 8, width = 8 },
    { register = "u_regs.coalesce_pending", low = 16, width = 4 },
]
