# The queue-space interrupt of revision 3 in spare cells of the routed top
#
# A signal is a base net ("base:NAME"), taken where the base netlist already carries the function, or
# a net of the change ("eco:NAME"). The base nets were found by simulating the routed netlist on
# random register states (flow/eco/taps.py), where queue_full and core_reset_seen are what STATUS
# reads at bits 5 and 0, and each is checked on every state of the registers that it depends on:
# some nets equal a function only in the states that the design reaches, and equiv, which compares
# every state, fails on them. equiv proves the whole change. Every new flop keeps the
# complement of its register on QN, as the base's flops do.
#
# Base nets and their functions, in the RTL's terms:
#   net491    hresetn                          net826    !hresetn
#   net11389  !queue_full                      net6999   !core_reset_seen
#   net7897   write_phase & data_index == 3    _21664_   write_phase & data_index == 4
#   net7468   ahb_hwdata[3]                    _24605_   next state of irq
#   _08160_   !(read_phase & data_index[3:0] == 0)
#   _07923_   data_index[4]
#   net2658   !(read_phase & !data_index[4])
#   _07900_   !(data_index[3:0] == 3)          _07908_   !(data_index[3:0] == 4)
#   net6205   read data bit 0 ahead of its output buffers
#   net6220   read data bit 3 ahead of its output buffers

# The register block's interrupt flops; the new flops take the clusters nearest to them.
near = ["u_regs.irq$_SDFF_PP0_", "u_regs.irq_status[0]$_SDFF_PP0_", "u_regs.irq_enable[0]$_SDFFE_PP0P_"]

# The hclk leaves that may clock the new flops: those that flow/eco/leaf.tcl finds qualified on the
# base (make eco-leaf: free-running, no sink with a north input, TT slew at most 40 ps, FF hold slack
# at least 50 ps, and a mean clock arrival within 25 ps of the chain flop that the new ones follow).
# Each flop takes the one with a sink nearest to it. Only clknet_leaf_7_hclk qualifies: a leaf whose
# sink stood 6.6 um from a cluster but 46 ps early broke the shift path out of the new flops at FF
# (-7.8 ps), and one leaf with 130 um of branches reached 76.9 ps of clock slew at TT.
clocks = ["base:clknet_leaf_7_hclk"]

# scan: the new flops follow this flop in the fabric-clock chain, in its free-running run
chain_after = "u_regs.irq_enable[0]$_SDFFE_PP0P_"

[[flop]]
register = "u_regs.queue_was_full"
D = "eco:queue_was_full_next"
QN = "eco:queue_was_full_n"

[[flop]]
register = "u_regs.irq_status[3]"
D = "eco:queue_space_next"
QN = "eco:queue_space_n"

[[flop]]
register = "u_regs.irq_enable[3]"
D = "eco:queue_space_enable_next"
QN = "eco:queue_space_enable_n"

# record that the queue was full: queue_full | (queue_was_full & core_reset_seen), under reset
[[gate]]
kind = "oai22"
A1 = "eco:queue_was_full_n"
A2 = "base:net6999"
B1 = "base:net11389"
B2 = "base:net11389"
Y = "eco:queue_full_or_held"

[[gate]]
kind = "ao22"
A1 = "base:net491"
A2 = "eco:queue_full_or_held"
B1 = "base:net491"
B2 = "eco:queue_full_or_held"
Y = "eco:queue_was_full_next"

# the event: the record set, the queue not full and the core out of reset
[[gate]]
kind = "nand2"
A = "base:net11389"
B = "base:net6999"
Y = "eco:queue_full_or_core_reset"

[[gate]]
kind = "nor2"
A = "eco:queue_was_full_n"
B = "eco:queue_full_or_core_reset"
Y = "eco:queue_space_event"

# IRQ_STATUS bit 3: kept unless a write of one clears it, set by the event, under reset
[[gate]]
kind = "aoi22"
A1 = "base:net7897"
A2 = "base:net7468"
B1 = "eco:queue_space_n"
B2 = "eco:queue_space_n"
Y = "eco:queue_space_kept"

[[gate]]
kind = "ao22"
A1 = "base:net491"
A2 = "eco:queue_space_kept"
B1 = "base:net491"
B2 = "eco:queue_space_event"
Y = "eco:queue_space_next"

# IRQ_ENABLE bit 3
[[gate]]
kind = "nor2"
A = "base:_21664_"
B = "eco:queue_space_enable_n"
Y = "eco:queue_space_enable_held"

[[gate]]
kind = "aoi22"
A1 = "base:_21664_"
A2 = "base:net7468"
B1 = "eco:queue_space_enable_held"
B2 = "eco:queue_space_enable_held"
Y = "eco:queue_space_enable_mux_n"

[[gate]]
kind = "nor2"
A = "base:net826"
B = "eco:queue_space_enable_mux_n"
Y = "eco:queue_space_enable_next"

# irq: the new bit and its enable, next to the base's term
[[gate]]
kind = "ao22"
A1 = "base:_24605_"
A2 = "base:_24605_"
B1 = "eco:queue_space_next"
B2 = "eco:queue_space_enable_next"
Y = "eco:irq_next"
load = "u_regs.irq$_SDFF_PP0_/D"

# Read data. The base reads zero at bit 0 of ID, so the new term there never meets a one of the
# base's, and an XOR2 adds it.
[[gate]]
kind = "nor2"
A = "base:_08160_"
B = "base:_07923_"
Y = "eco:read_id"

[[gate]]
kind = "xor2"
A = "base:net6205"
B = "eco:read_id"
Y = "eco:read_data_0"
load = "rebuffer8696/A"

[[gate]]
kind = "oai22"
A1 = "base:_07900_"
A2 = "eco:queue_space_n"
B1 = "base:_07908_"
B2 = "eco:queue_space_enable_n"
Y = "eco:read_irq_3"

[[gate]]
kind = "inv"
A = "base:net2658"
Y = "eco:read_low"

[[gate]]
kind = "ao22"
A1 = "base:net6220"
A2 = "base:net6220"
B1 = "eco:read_irq_3"
B2 = "eco:read_low"
Y = "eco:read_data_3"
load = "rebuffer8714/A"
