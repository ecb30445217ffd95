# The free-running hclk leaves near the spare flops that the change uses, with the margins that
# decide which one takes them: the worst clock slew at TT, the worst hold slack of the leaf's sinks at
# FF, whether a sink takes a north input straight from its port, and the load that the new branch
# would add. On the mapped database the chosen leaf carries that branch, and its figures are the
# ones to check before routing.

source flow/top/settings.tcl
set corners {TT FF}
source flow/common/platform.tcl
source flow/common/clocks.tcl
source flow/top/timing.tcl
set_thread_count $threads
read_lef $part_lef
foreach corner {tt ff} {
    read_liberty -corner $corner build/part/meq_part_$corner.lib
}
read_db $::env(LEAF_DATABASE)
source $platform_dir/setRC.tcl
read_top_constraints $sdc_file
set eco_dir build/ecopnr
source $eco_dir/map.tcl
set block [ord::get_db_block]

# the spare flops of the change and the point between them
set flops {}
foreach entry $eco_flops { lappend flops [$block findInst [lindex $entry 0]] }
set flop_x 0.0
set flop_y 0.0
foreach flop $flops {
    set box [$flop getBBox]
    set flop_x [expr {$flop_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $flops]}]
    set flop_y [expr {$flop_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $flops]}]
}

# Extracted wires where they exist; the mapped database's new branches are estimated from placement.
if {$::env(LEAF_PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set north [get_ports -filter "direction == input" ahb_*]
set north_loads {}
foreach port $north {
    foreach pin [get_fanout -from $port -endpoints_only -flat] { dict set north_loads [get_full_name $pin] 1 }
}

set leaf_slew_most 40.0
set leaf_hold_least 50.0
set rows {}
set report [open $::env(LEAF_REPORT) w]
puts $report [format "%-28s %6s %9s %9s %10s %11s %6s %6s" leaf sinks distance branch slew_tt_ps hold_ff_ps north gated]
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_hclk [$net getName]]} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set nearest ""
    set branch 0
    foreach flop $flops {
        set flop_box [$flop getBBox]
        set best ""
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        if {$best ne ""} { incr branch $best }
    }
    set slew 0.0
    set hold ""
    set takes_north 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $flop_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [expr {max($slew, [get_property -object_type pin $pin slew_max_rise] )}]
        foreach data [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[dict exists $north_loads [get_full_name $data]]} { set takes_north 1 }
            set path [find_timing_paths -path_delay min -corner ff -to $data]
            if {[llength $path]} {
                set slack [get_property [lindex $path 0] slack]
                if {$hold eq "" || $slack < $hold} { set hold $slack }
            }
        }
    }
    if {$nearest eq "" || [ord::dbu_to_microns [expr {int($nearest)}]] > $::env(LEAF_REACH)} continue
    set gated [expr {[clock_driver $net] ne "" && [string match *ICG* [[[clock_driver $net] getMaster] getName]]}]
    set row [list [$net getName] [llength $sinks] [ord::dbu_to_microns [expr {int($nearest)}]] [ord::dbu_to_microns $branch] \
        $slew [expr {$hold eq "" ? 1e9 : $hold}] $takes_north $gated]
    lappend rows $row
    lassign $row name count distance length slew hold takes_north gated
    puts $report [format "%-28s %6d %9.1f %9.1f %10.1f %11s %6s %6s" $name $count $distance $length $slew \
        [expr {$hold == 1e9 ? "-" : [format %.1f $hold]}] [expr {$takes_north ? "yes" : "no"}] [expr {$gated ? "yes" : "no"}]]
}

# The choice: a free-running leaf without north-input sinks, with slew and hold margins to spare,
# whose sinks lie nearest to the new flops.
set chosen ""
foreach row [lsort -real -index 3 $rows] {
    lassign $row name count distance length slew hold takes_north gated
    if {!$takes_north && !$gated && $slew <= $leaf_slew_most && $hold >= $leaf_hold_least} {
        set chosen $name
        break
    }
}
puts $report "chosen: [expr {$chosen eq "" ? "none" : $chosen}] (no north input, free-running, TT slew at most $leaf_slew_most ps, FF hold slack at least $leaf_hold_least ps, shortest branch)"
close $report
puts "leaf: chosen [expr {$chosen eq "" ? "none" : $chosen}]"
