# Something of the worst path from each input and to each output: {port {max value min value}},
# with the value that the lambda gives for the path, left out where it gives nothing. The lambda
# sees each path at once, since the timer frees its paths at its next search.
proc port_paths {lambda} {
    set found {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set path [lindex [find_timing_paths $ends $port -path_delay $side] 0]
            if {$path eq ""} continue
            set value [apply $lambda $path]
            if {$value ne ""} { dict set found [get_full_name $port] $side $value }
        }
    }
    return $found
}
