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

# A port whose worst path is bounded by set_max_delay -ignore_clock_latency has that bound ignore the
# reference register's arrival too, so its delay goes into the file as committed.
set bounded [port_paths {{path} { expr {[$path is_path_delay] ? 1 : ""} }}]
write_sdc -digits 6 $work.written.sdc

# reference arrivals
# A budget counts from the reference register's clock arrival on the path's own side, late for -max
# and early for -min, inputs and outputs alike, with no credit for a clock path that the port's
# register shares with the reference register. That is how sign-off's timer holds a reference pin.
# The layout tool times one on an output as a capture clock instead (early for -max, with the shared
# path credited), so the committed outputs read back in this session differ from sign-off's.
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
set output_spreads {}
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
    if {![regexp {\[get_ports \{([^\}]+)\}\]} $tail -> port]} { error "sdc: no port in: $line" }
    foreach side $sides {
        set edge [expr {$side eq "max" ? "late" : "early"}]
        set at [expr {[dict exists $bounded $port $side] ? 0.0 : [dict get $arrivals $pin $edge]}]
        set number [expr {$kind eq "input" ? $value + $at : $value - $at}]
        set options [regsub { -(max|min)} $head ""]
        lappend resolved "set_${kind}_delay [format %.6f $number] ${options}-$side $tail"
        if {$kind eq "output" && ![dict exists $bounded $port $side]} {
            set spread [expr {[dict get $arrivals $pin late] - [dict get $arrivals $pin early]}]
            if {![dict exists $output_spreads $port $side] || $spread > [dict get $output_spreads $port $side]} {
                dict set output_spreads $port $side $spread
            }
        }
    }
}

# header
set header [list "# $level, $mode mode, $corner corner (ps, fF), written by flow/handoff/sdc.tcl from $committed"]
lappend header "# on the routed layout. Port budgets count from the mean clock arrival at the registers. Here"
lappend header "# that is the clock arrival at the reference register below, late for -max and early for -min,"
lappend header "# taken into the delays as a number:"
dict for {pin times} $arrivals {
    lappend header "#   $pin: early [format %.2f [dict get $times early]], late [format %.2f [dict get $times late]]"
}
if {[dict size $bounded]} {
    lappend header "# A port whose worst path has a bound that ignores clock latency keeps its committed delay:"
    lappend header "#   [join [lsort [dict keys $bounded]] { }]"
}
set body [lsearch -all -inline -not -regexp $resolved {^# (generated-by|libraries):}]
set file [open $::env(HANDOFF_SDC) w]
puts $file [join [concat $header $body] \n]
close $file

# read back against the committed constraints
# An input reads back as committed. An output may gain slack against the committed SDC as this
# session holds it, by the shared clock path that the layout tool credits and sign-off's timer does
# not. That gain is never negative and never more than the reference register's spread between its
# early and late arrival.
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set final_slacks [port_slacks]
set ports 0
set worst 0.0
set worst_port none
set faults {}
dict for {port sides} $committed_slacks {
    dict for {side slack} $sides {
        incr ports
        if {![dict exists $final_slacks $port $side]} { error "sdc: $port has no $side path with $::env(HANDOFF_SDC)" }
        set change [expr {[dict get $final_slacks $port $side] - $slack}]
        set spread [expr {[dict exists $output_spreads $port $side] ? [dict get $output_spreads $port $side] : 0.0}]
        set gap [expr {$change < 0 ? -$change : max(0.0, $change - $spread)}]
        if {$gap > $worst} { set worst $gap; set worst_port "$port $side" }
        if {$gap > 0.5} { lappend faults [format "%s %s %+.3f ps (spread %.3f)" $port $side $change $spread] }
    }
}
if {[dict size $final_slacks] != [dict size $committed_slacks]} { error "sdc: the ports timed differ from those of $committed" }
puts [format "sdc: %d port sides, largest change against %s beyond the reference spread %.3f ps (%s)" $ports $committed $worst $worst_port]
if {[llength $faults]} { error "sdc: $::env(HANDOFF_SDC) times [llength $faults] port sides away from $committed:\n[join [lrange $faults 0 9] \n]" }
