# Read-back of one level's hand-off views at one corner and mode: netlist, parasitics, the SDC of
# HANDOFF_SDC and at the top the partition's Liberty. Prints the worst slacks and, with
# HANDOFF_PORTS, writes the worst slack at each port.

source flow/handoff/session.tcl
read_sdc $::env(HANDOFF_SDC)

foreach side {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1] { get_property $path slack }]
    if {![llength $slacks]} { error "timing: no $side path" }
    set worst($side) [tcl::mathfunc::min {*}$slacks]
}
puts [format "HANDOFF slack %s %s %s setup %.2f hold %.2f" $level $::env(HANDOFF_MODE) $corner $worst(max) $worst(min)]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {[info exists ::env(HANDOFF_PORTS)]} {
    set file [open $::env(HANDOFF_PORTS) w]
    dict for {port sides} [port_slacks] {
        dict for {side slack} $sides { puts $file [format "%s %s %.3f" $port $side $slack] }
    }
    close $file
}
