# The free-running hclk leaves near the spare flops that the change uses, with the margins that
# decide which may take them: the worst clock slew at TT, the worst hold slack of the leaf's sinks at
# FF, whether a sink takes a north input straight from its port, and the branch that the new flops
# would add. On the mapped database the leaves that took the flops carry their branches, and their
# figures are the ones to check before routing.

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
set leaf_skew_most 25.0

# The new flops shift to and from their neighbours in the chain, so their leaf's clock must come with
# the neighbours' (skew: a leaf's mean arrival less that of the chain flop that the new ones follow).
set chain_flop [$block findInst [string map {[ \\[ ] \\]} $eco_chain_after]]
set chain_arrival [get_property [get_pins [$chain_flop getName]/CLK] arrival_max]
set rows {}
set report [open $::env(LEAF_REPORT) w]
puts $report [format "%-28s %6s %9s %9s %10s %11s %9s %6s %6s" leaf sinks distance branch slew_tt_ps hold_ff_ps skew_ps north gated]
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
    set arrival 0.0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $flop_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $flop_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [expr {max($slew, [get_property -object_type pin $pin slew_max_rise] )}]
        set arrival [expr {$arrival + [get_property $pin arrival_max] / [llength $sinks]}]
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
        $slew [expr {$hold eq "" ? 1e9 : $hold}] $takes_north $gated [expr {$arrival - $chain_arrival}]]
    lappend rows $row
    lassign $row name count distance length slew hold takes_north gated skew
    puts $report [format "%-28s %6d %9.1f %9.1f %10.1f %11s %9.1f %6s %6s" $name $count $distance $length $slew \
        [expr {$hold == 1e9 ? "-" : [format %.1f $hold]}] $skew [expr {$takes_north ? "yes" : "no"}] [expr {$gated ? "yes" : "no"}]]
}

# On the mapped database, the leaves that carry the new flops
if {$::env(LEAF_PARASITICS) ne "extracted"} {
    set carriers [lsort -unique [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }]]
    puts $report "carrying the new flops: [join $carriers] (placement estimates; the rows above are for reference)"
    close $report
    puts "leaf: the new flops are on [join $carriers]"
    return
}

# The leaves that may take new flops: free-running, without north-input sinks, with slew and hold
# margins to spare, and with the chain's clock. Each new flop takes the one with a sink nearest to it
# (flow/eco/map.py).
set qualified {}
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name count distance length slew hold takes_north gated skew
    if {!$takes_north && !$gated && $slew <= $leaf_slew_most && $hold >= $leaf_hold_least && abs($skew) <= $leaf_skew_most} {
        lappend qualified $name
    }
}
puts $report "qualified: [expr {[llength $qualified] ? [join $qualified] : "none"}] (free-running, no north input, TT slew at most $leaf_slew_most ps, FF hold slack at least $leaf_hold_least ps, within $leaf_skew_most ps of the chain's clock)"
close $report
puts "leaf: qualified [expr {[llength $qualified] ? [join $qualified] : "none"}]"
