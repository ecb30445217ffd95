# Liberty model of the routed top at one corner (HANDOFF_LIB; the session's variables in
# session.tcl, the partition's view of the same corner), from the hand-off SDC of the functional
# mode (HANDOFF_SDC) without its input drivers, which the integration gives instead

source flow/handoff/session.tcl
set work [file dirname $::env(HANDOFF_LIB)]/work/[file rootname [file tail $::env(HANDOFF_LIB)]]

set file [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set file [open $work.undriven.sdc w]
puts $file [join $lines \n]
close $file
read_sdc $work.undriven.sdc

write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $::env(HANDOFF_LIB)
