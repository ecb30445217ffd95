# Probe of the top's Liberty model at one corner against its own netlist, for the read-back's gap
# at the AHB read data (Integration notes, Release 1.2). One session: the hand-off's netlist,
# parasitics and partition view (session.tcl), the Liberty stage's SDC without input drivers
# (PROBE_SDC), and each input pin named in PROBE_OPEN (inst/pin, space-separated) moved to a net of
# its own with no driver, so that the register behind it no longer reaches that gate there.
# It writes the model of that netlist to PROBE_LIB, then times the same netlist under the
# conditions of the model's first table entries (40 ps clock slew, no output load, no derate) and
# writes the earliest arrival at each port of PROBE_PORTS, rise and fall, to PROBE_ARRIVALS.

source flow/handoff/session.tcl
read_sdc $::env(PROBE_SDC)

set number 0
foreach pin_name $::env(PROBE_OPEN) {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} { error "probe: no pin $pin_name" }
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} { error "probe: $pin_name is on no net" }
    set open_net probe_open_[incr number]
    make_net $open_net
    disconnect_pin $net $pin
    connect_pin $open_net $pin
    puts "PROBE opened $pin_name from [get_full_name $net]"
}

write_timing_model -library_name probe -cell_name $level $::env(PROBE_LIB)

unset_timing_derate
set_load 0 [all_outputs]
set_input_transition 40 [get_ports hclk]
set file [open $::env(PROBE_ARRIVALS) w]
foreach port_name $::env(PROBE_PORTS) {
    foreach edge {rise fall} {
        set path [find_timing_paths -path_delay min -${edge}_to [get_ports $port_name] -unconstrained]
        if {$path eq ""} { error "probe: no early $edge path to $port_name" }
        puts $file [format "%s %s %.3f %s" $port_name $edge [get_property $path arrival] \
            [get_full_name [get_property $path startpoint]]]
    }
}
close $file
