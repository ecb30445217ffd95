# Hand-off constraints of one level, mode and corner (HANDOFF_MODE, HANDOFF_SDC; the session's
# variables in session.tcl): the committed SDC as the timer holds it on the routed layout, one file
# with no source, its port budgets counted from numbers instead of a reference register

source flow/handoff/session.tcl
set mode $::env(HANDOFF_MODE)
set committed constraints/${level}_$mode.sdc
set work [file dirname $::env(HANDOFF_SDC)]/work/[file rootname [file tail $::env(HANDOFF_SDC)]]

read_sdc $committed
set_propagated_clock [all_clocks]
set committed_slacks [port_slacks]
write_sdc -digits 6 $work.written.sdc

# reference arrivals
# An input budget counts from the reference register's clock arrival, late for -max and early
# for -min. An output budget does too, with the sides swapped, but there the timer also credits
# the clock path that the launching register shares with the reference register. That credit
# differs by port, so each output delay takes it as a number, measured in a second pass below.
proc clock_arrivals {pin_name} {
    with_output_to_variable report { report_arrival -digits 6 [get_pins $pin_name] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "sdc: no rising clock arrival at $pin_name"
    }
    return [dict create early $early late $late]
}

set file [open $work.written.sdc]
set written [split [read $file] \n]
close $file
set arrivals {}
set resolved {}
foreach line $written {
    if {![regexp {^set_(input|output)_delay } $line]} {
        lappend resolved $line
        continue
    }
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> kind value rest]
        || [regexp -all {get_ports} $line] != 1} {
        error "sdc: unexpected delay line: $line"
    }
    if {![regexp {(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)} $rest -> head pin tail]} {
        lappend resolved $line
        continue
    }
    if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [clock_arrivals $pin]
    }
    set sides [regexp -inline {\-(max|min)} $head]
    set sides [expr {[llength $sides] ? [lindex $sides 1] : {max min}}]
    foreach side $sides {
        set edge [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]
        set at [dict get $arrivals $pin $edge]
        set number [expr {$kind eq "input" ? $value + $at : $value - $at}]
        set options [regsub { -(max|min)} $head ""]
        lappend resolved "set_${kind}_delay [format %.6f $number] ${options}-$side $tail"
    }
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}
write_lines $work.first.sdc $resolved

# common clock credit of the outputs
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $work.first.sdc
set first_slacks [port_slacks]
set final {}
foreach line $resolved {
    if {[regexp {^set_output_delay ([-0-9.]+) (.*-(max|min) .*\[get_ports \{([^\}]+)\}\])$} $line -> value rest side port]
        && [dict exists $committed_slacks $port $side] && [dict exists $first_slacks $port $side]} {
        set credit [expr {[dict get $committed_slacks $port $side] - [dict get $first_slacks $port $side]}]
        set value [expr {$side eq "max" ? $value - $credit : $value + $credit}]
        set line "set_output_delay [format %.6f $value] $rest"
    }
    lappend final $line
}

# header
set header [list "# $level, $mode mode, $corner corner (ps, fF), written by flow/handoff/sdc.tcl from $committed"]
lappend header "# on the routed layout. Port budgets count from the mean clock arrival at the registers. Here"
lappend header "# that is the clock arrival at the reference register below, added to the delays as a number:"
dict for {pin times} $arrivals {
    lappend header "#   $pin: early [format %.2f [dict get $times early]], late [format %.2f [dict get $times late]]"
}
lappend header "# Output delays also take the clock path that the port's worst launching register shares with"
lappend header "# that register, which the timer credits against a reference pin."
set body [lsearch -all -inline -not -regexp $final {^# (generated-by|libraries):}]
write_lines $::env(HANDOFF_SDC) [concat $header $body]

# read back against the committed constraints
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set final_slacks [port_slacks]
set ports 0
set worst 0.0
set worst_port none
dict for {port sides} $committed_slacks {
    dict for {side slack} $sides {
        incr ports
        if {![dict exists $final_slacks $port $side]} { error "sdc: $port has no $side path with $::env(HANDOFF_SDC)" }
        set gap [expr {abs([dict get $final_slacks $port $side] - $slack)}]
        if {$gap > $worst} { set worst $gap; set worst_port "$port $side" }
    }
}
if {[dict size $final_slacks] != [dict size $committed_slacks]} { error "sdc: the ports timed differ from those of $committed" }
puts [format "sdc: %d port sides, largest change against %s %.3f ps (%s)" $ports $committed $worst $worst_port]
if {$worst > 0.5} { error "sdc: $::env(HANDOFF_SDC) times a port $worst ps away from $committed" }
