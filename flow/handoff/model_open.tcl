# The top's Liberty model at one corner written by OpenROAD's own model writer, as a stand-in for
# the hand-off's Liberty stage (model.tcl), whose model misses the read-back at the AHB read data
# (Integration notes, Release 1.2). Same netlist, parasitics, partition view and SDC without input
# drivers (PROBE_SDC); writes HANDOFF_LIB.

# OpenROAD's set_dont_use wants a linked design, which the session links only after the platform's
# views are read. The list bounds the cells that repairs may add, and this session repairs nothing.
rename set_dont_use set_dont_use_after_link
proc set_dont_use {args} {}
source flow/handoff/session.tcl
read_sdc $::env(PROBE_SDC)
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $::env(HANDOFF_LIB)
puts "PROBE open model $::env(HANDOFF_LIB)"
