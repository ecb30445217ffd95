# Top global route with repair on its wires; the stage stops on overflow or a setup miss beyond
# reach of the detailed route's repair

set input_stage 4_cts
source flow/top/session.tcl
read_top_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Wires are priced as extraction will price them, so that repair, hold repair above all, sees the
# offsets that the detailed route keeps: on the platform's layer averages a long clock feed read
# twice its routed delay.
estimate_as_extracted $platform_dir/rcx_patterns.rules

# M7 only over the partitions and the channel between the SRAM stacks
# Elsewhere M7 keeps its room for the supply straps and the top's own wiring stays on M2 to M6.
# The partitions' extent counts $edge_allowance um beyond their edges: the gcells in front of the
# result pins overflowed on M3 and M5 alone (43 edges below u_part2), and a short M7 jog there is
# still over the edge. The channel between the stacks carries the upper west SRAMs' wiring and the
# register strip's nets to the loader, dispatcher and interpolator across the strip's south edge,
# over 100 of them in every 2 um where M3 and M5 hold about 96 tracks, and routes bent round the
# edge far enough to break the slew limit.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend columns [list [expr {[ord::dbu_to_microns [$box xMin]] - $edge_allowance}] [expr {[ord::dbu_to_microns [$box xMax]] + $edge_allowance}]]
    lappend rows [list [expr {[ord::dbu_to_microns [$box yMin]] - $edge_allowance}] [expr {[ord::dbu_to_microns [$box yMax]] + $edge_allowance}]]
}
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
set stack_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $estimate_master} continue
    set box [$inst getBBox]
    dict set stack_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set stack_west [lindex [lsort -real [dict keys $stack_edges]] 0]
set stack_east [lindex [lsort -real [dict keys $stack_edges]] end]
set channel [list [dict get $stack_edges $stack_west] $stack_east]
set open_columns [lsort -real -index 0 [concat $columns [list $channel]]]

proc gaps {spans low high} {
    set result {}
    set edge $low
    foreach span $spans {
        lassign $span start end
        if {$start > $edge} { lappend result [list $edge $start] }
        set edge [expr {max($edge, $end)}]
    }
    if {$edge < $high} { lappend result [list $edge $high] }
    return $result
}

foreach gap [gaps $open_columns $die_x0 $die_x1] {
    lassign $gap x0 x1
    set_global_routing_region_adjustment [list $x0 $die_y0 $x1 $die_y1] -layer $partition_only_layer -adjustment 1.0
}
foreach column $columns {
    lassign $column x0 x1
    foreach gap [gaps $rows $die_y0 $die_y1] {
        lassign $gap y0 y1
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $partition_only_layer -adjustment 1.0
    }
}

# global route
# The first route may end with a few overflowing edges, which repair moves cells away from; the
# last one, ahead of the detailed route, stops on any overflow.
global_route -congestion_report_file $report_dir/5_1_groute_congestion_first.rpt -verbose -allow_congestion

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -verbose -allow_congestion
estimate_parasitics -global_routing

# Repair moves cells and wires, so while setup still misses it runs again on the new routes, up
# to $route_repair_rounds more times.
for {set round 0} {$round < $route_repair_rounds && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {incr round} {
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -verbose -allow_congestion
    estimate_parasitics -global_routing
}
global_route -congestion_report_file $report_dir/5_1_groute_congestion.rpt -verbose

# long wires over their limits
# A few nets still cross the die to a single load, such as one from a repair buffer at the east
# edge to a scan input in the spine head, and their far pins break the slew limit once routed.
# Each pin over its slew or load limit gets a buffer: a load pin halfway along from its driver, a
# driver beside itself. A load pin within 20 um of its driver that is still over its limit lies on
# a route that bends round a crowded spot, such as the mouth of the register strip between the SRAM
# stacks, where a buffer on the straight line would stand off the route. It gets its buffer beside
# the driver, which then drives the bend. The stage's slew repair would do more than that: it also
# buffers every net into or over a partition.
estimate_parasitics -global_routing

proc limit_violators {} {
    set pins {}
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    lsort -unique $pins
}

# the database's pins by the names that the timer prints
proc pins_by_name {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            dict set iterms [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
        }
    }
    return $iterms
}

set iterms [pins_by_name]
for {set round 0} {$round < 3} {incr round} {
    set violators [limit_violators]
    if {![llength $violators]} break
    foreach name $violators {
        if {![dict exists $iterms $name]} { error "groute: no pin $name in the database" }
        set iterm [dict get $iterms $name]
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            # by its loads, since the driver may be kept from repair (a west input's delay cell)
            set loads [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
            insert_buffer -buffer_cell $repeater -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } else {
            set driver_x $x
            set driver_y $y
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { lassign [$other getAvgXY] found driver_x driver_y }
            }
            if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 20]} {
                set driver_x [expr {($x + $driver_x) / 2}]
                set driver_y [expr {($y + $driver_y) / 2}]
            }
            insert_buffer -buffer_cell $repeater -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
                -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
        }
        puts "groute: a buffer for $name"
    }
    detailed_placement
    global_route -verbose
    estimate_parasitics -global_routing
    set iterms [pins_by_name]
}
set violators [limit_violators]
if {[llength $violators]} { error "groute: pins over their limits remain: [lrange $violators 0 4]" }
check_placement -verbose
check_top_constraints $report_dir/5_1_groute_unconstrained.txt

# timing on global routes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/5_1_groute_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/5_1_groute_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# The detailed route repairs a few ps at most, so a larger miss goes back to the clock tree stage.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$route_slack_reach} {
    error "groute: setup misses by [format %.1f [expr {-$setup_slack}]] ps, more than $route_slack_reach ps"
}

write_db $build_dir/5_1_groute.odb
write_guides $build_dir/5_1_groute.guide
