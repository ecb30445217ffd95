# Flat timing of the top with its partitions, split by where each path starts and ends: inside one
# partition, in the top, or across a partition's edge. The recovery loop reads it to tell which
# level's stop to raise. One corner a session: CHECK_CORNER, TOP_NETLIST, TOP_SPEF, PART_NETLIST,
# PART_SPEF
set corner $::env(CHECK_CORNER)
set macro_names {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
source flow/common/platform.tcl

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier meq_top

read_spef $::env(TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(PART_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/meq_top_func.sdc
set_propagated_clock [all_clocks]

proc level_of {pin} {
    if {[regexp {^(u_part[0-3])/} [get_full_name $pin] -> part]} { return $part }
    return top
}

# worst path of each endpoint within 200 ps of the worst
foreach side {max min} {
    array unset worst
    foreach where {inside outside across} { set worst($where) {} }
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]] + 200}]]
    foreach path $paths {
        set start [level_of [get_property $path startpoint]]
        set end [level_of [get_property $path endpoint]]
        if {$start ne $end} {
            set where across
        } else {
            set where [expr {$end eq "top" ? "outside" : "inside"}]
        }
        set slack [get_property $path slack]
        if {$worst($where) eq "" || $slack < [lindex $worst($where) 0]} {
            set worst($where) [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    foreach where {inside outside across} {
        if {$worst($where) eq ""} {
            puts "FLAT $corner $side $where none"
        } else {
            puts [format "FLAT %s %s %s %.2f %s" $corner $side $where {*}$worst($where)]
        }
    }
}
puts "FLAT $corner split end"
